// Wrapper read and write through the functional and BIST ports on the kit memory models.
`timescale 1ns/1ps
module tb_sram;

  logic clk = 1'b0;
  logic clk_b = 1'b0;
  logic rst_n = 1'b0;
  logic idle = 1'b0;
  int   errors = 0;

  always #4.2385 clk = ~clk;
  always #20.0 clk_b = ~clk_b;

  // WIDE MEMORY WITH BIT MASK
  logic        h_req = 1'b0;
  logic        h_we = 1'b0;
  logic [8:0]  h_addr = '0;
  logic [63:0] h_wdata = '0;
  logic [63:0] h_wmask = '0;
  logic [63:0] h_rdata;
  logic        bist_en = 1'b0;
  logic        h_bist_req = 1'b0;
  logic        bist_we = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic        bist_data = 1'b0;
  logic        h_bist_compare = 1'b0;
  logic        bist_expect = 1'b0;
  logic        bist_clear = 1'b0;
  logic        h_bist_fail;

  jrx_sram_512x64 u_h (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (1'b0),
    .idle       (idle),
    .req        (h_req),
    .we         (h_we),
    .addr       (h_addr),
    .wdata      (h_wdata),
    .wmask      (h_wmask),
    .rdata      (h_rdata),
    .bist_en    (bist_en),
    .bist_req   (h_bist_req),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_data    (bist_data),
    .bist_compare (h_bist_compare),
    .bist_expect  (bist_expect),
    .bist_clear   (bist_clear),
    .bist_fail    (h_bist_fail)
  );

  // WHOLE-WORD MEMORIES
  logic        c_req = 1'b0, f_req = 1'b0, x_req = 1'b0;
  logic        word_we = 1'b0;
  logic [8:0]  word_addr = '0;
  logic [63:0] word_wdata = '0;
  logic [63:0] c_rdata;
  logic [31:0] f_rdata;
  logic [47:0] x_rdata;

  jrx_sram_256x64 u_c (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .idle (idle),
    .req (c_req), .we (word_we), .addr (word_addr[7:0]), .wdata (word_wdata), .rdata (c_rdata),
    .bist_en (bist_en), .bist_req (1'b0), .bist_we (bist_we), .bist_addr (bist_addr[7:0]),
    .bist_data (bist_data), .bist_compare (1'b0), .bist_expect (1'b0), .bist_clear (1'b0), .bist_fail ()
  );

  jrx_sram_512x32 u_f (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .idle (idle),
    .req (f_req), .we (word_we), .addr (word_addr), .wdata (word_wdata[31:0]), .rdata (f_rdata),
    .bist_en (bist_en), .bist_req (1'b0), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_compare (1'b0), .bist_expect (1'b0), .bist_clear (1'b0), .bist_fail ()
  );

  jrx_sram_256x48 u_x (
    .clk (clk), .rst_n (rst_n), .scan_en (1'b0), .idle (idle),
    .req (x_req), .we (word_we), .addr (word_addr[7:0]), .wdata (word_wdata[47:0]), .rdata (x_rdata),
    .bist_en (bist_en), .bist_req (1'b0), .bist_we (bist_we), .bist_addr (bist_addr[7:0]),
    .bist_data (bist_data), .bist_compare (1'b0), .bist_expect (1'b0), .bist_clear (1'b0), .bist_fail ()
  );

  // FIFO MEMORY
  logic        qa_req = 1'b0;
  logic        qa_we = 1'b0;
  logic [8:0]  qa_addr = '0;
  logic [15:0] qa_wdata = '0;
  logic [15:0] qa_rdata;
  logic        qb_req = 1'b0;
  logic [8:0]  qb_addr = '0;
  logic [15:0] qb_rdata;
  logic        q_bist_req = 1'b0;
  logic        q_bist_b_req = 1'b0;

  jrx_sram_2p_512x16 u_q (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .idle         (idle),
    .a_req        (qa_req),
    .a_we         (qa_we),
    .a_addr       (qa_addr),
    .a_wdata      (qa_wdata),
    .a_rdata      (qa_rdata),
    .clk_b        (clk_b),
    .b_req        (qb_req),
    .b_addr       (qb_addr),
    .b_rdata      (qb_rdata),
    .bist_en      (bist_en),
    .bist_req     (q_bist_req),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_b_req     (q_bist_b_req),
    .bist_compare   (1'b0),
    .bist_b_compare (1'b0),
    .bist_expect    (1'b0),
    .bist_clear     (1'b0),
    .bist_fail      (),
    .bist_b_fail    ()
  );

  // MACRO CLOCK PULSES AND ACCESSES
  int h_pulses = 0;
  int h_accesses = 0;
  always @(posedge u_h.macro_clk) h_pulses++;
  always @(posedge clk) if (h_req || h_bist_req) h_accesses++;

  task automatic check(input string what, input logic [63:0] got, input logic [63:0] expected);
    if (got !== expected) begin
      errors++;
      $display("FAIL %s: got %h expected %h", what, got, expected);
    end
  endtask

  // Drive inputs just after an edge, so that the request is seen at the next edge.
  task automatic cycle();
    @(posedge clk);
    #1;
  endtask

  logic [63:0] image [512];
  logic [63:0] word;

  initial begin
    repeat (3) cycle();
    rst_n = 1'b1;
    cycle();
    check("h fail after reset", 64'(h_bist_fail), 64'd0);

    // masked writes of the wide memory
    for (int a = 0; a < 512; a++) begin
      image[a] = {$urandom, $urandom};
      h_req = 1'b1; h_we = 1'b1; h_addr = 9'(a); h_wdata = image[a]; h_wmask = '1;
      cycle();
    end
    for (int a = 0; a < 512; a += 7) begin
      word = {$urandom, $urandom};
      h_wmask = 64'hFFFF << (16 * (a % 4));
      h_req = 1'b1; h_we = 1'b1; h_addr = 9'(a); h_wdata = word;
      image[a] = (image[a] & ~h_wmask) | (word & h_wmask);
      cycle();
    end
    h_req = 1'b0; h_we = 1'b0;
    cycle();

    // back-to-back reads, data two cycles after each request
    for (int a = 0; a < 514; a++) begin
      h_req = (a < 512); h_we = 1'b0; h_addr = 9'(a);
      @(posedge clk);
      if (a >= 2) check($sformatf("h read %0d", a - 2), h_rdata, image[a - 2]);
      #1;
    end
    h_req = 1'b0;

    // read data holds over idle cycles and writes
    h_req = 1'b1; h_addr = 9'd100;
    cycle();
    h_req = 1'b0;
    cycle();
    h_req = 1'b1; h_we = 1'b1; h_addr = 9'd100; h_wdata = '0; h_wmask = '1;
    cycle();
    h_req = 1'b0; h_we = 1'b0;
    repeat (4) cycle();
    check("h hold", h_rdata, image[100]);
    image[100] = '0;

    // BIST port: one data bit on every data input
    repeat (2) cycle();
    bist_en = 1'b1;
    cycle();
    h_bist_req = 1'b1; bist_we = 1'b1; bist_addr = 9'd33; bist_data = 1'b1;
    cycle();
    h_bist_req = 1'b1; bist_we = 1'b1; bist_addr = 9'd34; bist_data = 1'b0;
    cycle();
    h_bist_req = 1'b1; bist_we = 1'b0; bist_addr = 9'd33;
    cycle();
    h_bist_req = 1'b1; bist_we = 1'b0; bist_addr = 9'd34;
    cycle();
    h_bist_req = 1'b0;
    check("h bist read 33", h_rdata, '1);

    // BIST compare and sticky fail flag on the read register
    h_bist_compare = 1'b1; bist_expect = 1'b1;
    cycle();
    check("h bist read 34", h_rdata, '0);
    check("h fail after a matching compare", 64'(h_bist_fail), 64'd0);
    h_bist_compare = 1'b0;
    cycle();
    check("h fail on a mismatch without compare", 64'(h_bist_fail), 64'd0);
    h_bist_compare = 1'b1;
    cycle();
    check("h fail on a mismatch", 64'(h_bist_fail), 64'd1);
    bist_expect = 1'b0;
    cycle();
    h_bist_compare = 1'b0;
    check("h fail held over a matching compare", 64'(h_bist_fail), 64'd1);
    cycle();
    bist_clear = 1'b1;
    cycle();
    bist_clear = 1'b0;
    check("h fail cleared", 64'(h_bist_fail), 64'd0);
    bist_en = 1'b0;
    repeat (2) cycle();
    h_req = 1'b1; h_addr = 9'd35;
    cycle();
    h_req = 1'b0;
    cycle();
    check("h read after bist", h_rdata, image[35]);

    // whole-word memories
    for (int a = 0; a < 256; a++) begin
      c_req = 1'b1; f_req = 1'b1; x_req = 1'b1; word_we = 1'b1;
      word_addr = 9'(a); word_wdata = {32'(a * 3 + 1), 32'(~a)};
      cycle();
    end
    c_req = 1'b0; f_req = 1'b0; x_req = 1'b0; word_we = 1'b0;
    for (int a = 0; a < 258; a++) begin
      c_req = (a < 256); f_req = (a < 256); x_req = (a < 256); word_addr = 9'(a);
      @(posedge clk);
      if (a >= 2) begin
        word = {32'((a - 2) * 3 + 1), 32'(~(a - 2))};
        check($sformatf("c read %0d", a - 2), c_rdata, word);
        check($sformatf("f read %0d", a - 2), 64'(f_rdata), 64'(word[31:0]));
        check($sformatf("x read %0d", a - 2), 64'(x_rdata), 64'(word[47:0]));
      end
      #1;
    end
    c_req = 1'b0; f_req = 1'b0; x_req = 1'b0;

    // FIFO memory: write on port A, read on both ports
    for (int a = 0; a < 512; a++) begin
      qa_req = 1'b1; qa_we = 1'b1; qa_addr = 9'(a); qa_wdata = 16'(a * 77 + 5);
      cycle();
    end
    qa_req = 1'b0; qa_we = 1'b0;
    qa_req = 1'b1; qa_addr = 9'd300;
    cycle();
    qa_req = 1'b0;
    cycle();
    check("qa read", 64'(qa_rdata), {48'd0, 16'(300 * 77 + 5)});
    @(posedge clk_b);
    #1;
    for (int a = 0; a < 40; a++) begin
      qb_req = (a < 38); qb_addr = 9'(a * 13);
      @(posedge clk_b);
      if (a >= 2) check($sformatf("qb read %0d", (a - 2) * 13), 64'(qb_rdata), {48'd0, 16'((a - 2) * 13 * 77 + 5)});
      #1;
    end
    qb_req = 1'b0;

    // idle violation, expected to stop the run on the wrapper check
    if ($test$plusargs("bad_idle")) begin
      idle = 1'b1;
      h_req = 1'b1; h_addr = 9'd1;
      cycle();
      h_req = 1'b0;
      cycle();
    end

    check("macro clock pulses", 64'(h_pulses), 64'(h_accesses));
    $display("macro clock pulses %0d, accesses %0d", h_pulses, h_accesses);
    if (errors == 0) $display("PASS tb_sram");
    else $display("FAIL tb_sram: %0d errors", errors);
    $finish;
  end

endmodule
