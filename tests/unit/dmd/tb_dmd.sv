// Demodulator unit testbench driven by a command file from the context model.
module tb_dmd;

  parameter int HYPOTHESIS_COUNT = 8;

  // COMMANDS
  localparam int OP_CONFIG = 1;
  localparam int OP_PATTERN = 2;
  localparam int OP_PAIR = 3;
  localparam int OP_FRAME = 4;
  localparam int OP_CONTEXT = 5;
  localparam int OP_GRANT = 6;
  localparam int OP_HOP = 7;
  localparam int OP_SET = 8;
  localparam int OP_CLEAR = 9;
  localparam int OP_END = 10;
  localparam int HOP_TIMEOUT = 2000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #4 clk = ~clk;

  // DUT
  logic              start = 1'b0;
  logic              done;
  logic              grant = 1'b0;
  logic [2:0]        grant_ctx = '0;
  logic [3:0]        grant_hyp = '0;
  logic [15:0]       grant_frame = '0;
  logic [7:0]        ctx_busy;
  logic              busy_clear = 1'b0;
  logic              busy_set_valid = 1'b0;
  logic [7:0]        busy_set = '0;
  logic [15:0]       frame_number = '0;
  logic [6:0]        frame_valid_count = '0;
  logic [7:0]        band_base = '0;
  logic [9:0]        packet_len = 10'd144;
  logic [15:0]       track_margin = 16'd64;
  logic [32*4-1:0]   hop_pattern = '0;
  logic [16*14-1:0]  tone_pairs = '0;
  logic              x_req;
  logic              x_we;
  logic [7:0]        x_addr;
  logic [47:0]       x_wdata;
  logic [47:0]       x_rdata;
  logic              b_req;
  logic [8:0]        b_addr;
  logic [63:0]       b0_rdata;
  logic [63:0]       b1_rdata;
  logic              rec_valid;
  logic [15:0]       rec_word;
  logic [9:0]        fifo_free;
  logic              drop;
  logic              missed;

  jrx_dmd #(.HYPOTHESIS_COUNT(HYPOTHESIS_COUNT)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .grant          (grant),
    .grant_ctx      (grant_ctx),
    .grant_hyp      (grant_hyp),
    .grant_frame    (grant_frame),
    .ctx_busy       (ctx_busy),
    .busy_clear     (busy_clear),
    .busy_set_valid (busy_set_valid),
    .busy_set       (busy_set),
    .frame_number   (frame_number),
    .frame_valid_count (frame_valid_count),
    .band_base      (band_base),
    .packet_len     (packet_len),
    .track_margin   (track_margin),
    .hop_pattern    (hop_pattern),
    .tone_pairs     (tone_pairs),
    .x_req          (x_req),
    .x_we           (x_we),
    .x_addr         (x_addr),
    .x_wdata        (x_wdata),
    .x_rdata        (x_rdata),
    .b_req          (b_req),
    .b_addr         (b_addr),
    .b0_rdata       (b0_rdata),
    .b1_rdata       (b1_rdata),
    .rec_valid      (rec_valid),
    .rec_word       (rec_word),
    .fifo_free      (fifo_free),
    .drop           (drop),
    .missed         (missed)
  );

  // MEMORIES
  // Macro output one cycle after the request, wrapper register one cycle later.
  logic [63:0] b0_mem [512];
  logic [63:0] b1_mem [512];
  logic [47:0] x_mem [256];
  logic [63:0] b0_macro;
  logic [63:0] b1_macro;
  logic [47:0] x_macro;
  int          b_reads;
  int          x_accesses;

  always @(posedge clk) begin
    if (b_req) begin
      b0_macro <= b0_mem[b_addr];
      b1_macro <= b1_mem[b_addr];
      b_reads <= b_reads + 1;
    end
    if (x_req) begin
      if (x_we) begin
        x_mem[x_addr] <= x_wdata;
      end else begin
        x_macro <= x_mem[x_addr];
      end
      x_accesses <= x_accesses + 1;
      if (x_addr > 8'd7) begin
        $display("ERROR X address %0d", x_addr);
        errors++;
      end
    end
    b0_rdata <= b0_macro;
    b1_rdata <= b1_macro;
    x_rdata <= x_macro;
  end

  // FIFO FREE COUNT
  // Same lag as the output FIFO: the count moves two cycles after a written word.
  int budget;
  int written;

  always @(posedge clk) begin
    if (rec_valid) begin
      written <= written + 1;
    end
    fifo_free <= (budget > written) ? 10'(budget - written) : 10'd0;
  end

  // RECORDS AND PULSES
  int out;
  int drops;
  int misses;
  int errors;

  always @(posedge clk) begin
    if (rec_valid) begin
      $fwrite(out, "R %04x\n", rec_word);
    end
    if (drop) begin
      drops++;
    end
    if (missed) begin
      misses++;
    end
  end

  // COMMAND LOOP
  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic report();
    $fwrite(out, "P %0d %0d %02x\n", drops, misses, ctx_busy);
    drops = 0;
    misses = 0;
  endtask

  initial begin
    string stimulus;
    string result;
    int fd;
    int code;
    int op;
    logic [63:0] a;
    logic [63:0] b;
    logic [63:0] c;
    logic [63:0] d;
    int hop_cycles;
    int max_cycles;
    int hops;

    if (!$value$plusargs("stimulus=%s", stimulus)) begin
      stimulus = "stimulus.txt";
    end
    if (!$value$plusargs("result=%s", result)) begin
      result = "result.txt";
    end
    fd = $fopen(stimulus, "r");
    out = $fopen(result, "w");
    for (int k = 0; k < 512; k++) begin
      b0_mem[k] = '0;
      b1_mem[k] = '0;
    end
    for (int k = 0; k < 256; k++) begin
      x_mem[k] = '0;
    end
    b_reads = 0;
    x_accesses = 0;
    budget = 512;
    written = 0;
    drops = 0;
    misses = 0;
    errors = 0;
    max_cycles = 0;
    hops = 0;
    cycles(3);
    rst_n = 1'b1;
    cycles(3);

    op = 0;
    while (op != OP_END) begin
      code = $fscanf(fd, "%d %h %h %h %h\n", op, a, b, c, d);
      if (code != 5) begin
        $display("ERROR bad command line");
        errors++;
        break;
      end
      case (op)
        OP_CONFIG: begin
          band_base = a[7:0];
          packet_len = b[9:0];
          track_margin = c[15:0];
        end
        OP_PATTERN: hop_pattern[4*a[4:0] +: 4] = b[3:0];
        OP_PAIR: tone_pairs[14*a[3:0] +: 14] = {b[14:8], b[6:0]};
        OP_FRAME: begin
          b0_mem[a[8:0]] = b;
          b1_mem[a[8:0]] = c;
        end
        OP_CONTEXT: x_mem[a[7:0]] = b[47:0];
        OP_GRANT: begin
          budget = int'(d);
          written = 0;
          cycles(3);
          grant = 1'b1;
          grant_ctx = a[2:0];
          grant_hyp = b[3:0];
          grant_frame = c[15:0];
          cycles(1);
          grant = 1'b0;
          cycles(4);
          report();
        end
        OP_HOP: begin
          budget = int'(b);
          written = 0;
          frame_number = a[15:0];
          frame_valid_count = c[6:0];
          cycles(3);
          start = 1'b1;
          cycles(1);
          start = 1'b0;
          hop_cycles = 1;
          while (!done && hop_cycles < HOP_TIMEOUT) begin
            cycles(1);
            hop_cycles++;
          end
          if (!done) begin
            $display("ERROR no done");
            errors++;
          end
          if (hop_cycles > max_cycles) begin
            max_cycles = hop_cycles;
          end
          hops++;
          cycles(2);
          report();
        end
        OP_SET: begin
          busy_set_valid = 1'b1;
          busy_set = a[7:0];
          cycles(1);
          busy_set_valid = 1'b0;
          cycles(1);
        end
        OP_CLEAR: begin
          busy_clear = 1'b1;
          cycles(1);
          busy_clear = 1'b0;
          cycles(1);
        end
        OP_END: begin
          for (int k = 0; k < 8; k++) begin
            $fwrite(out, "X %0d %012x\n", k, x_mem[k]);
          end
        end
        default: begin
          $display("ERROR unknown command %0d", op);
          errors++;
        end
      endcase
    end
    $fwrite(out, "S hops %0d max_cycles %0d b_reads %0d x_accesses %0d errors %0d\n",
            hops, max_cycles, b_reads, x_accesses, errors);
    $fclose(out);
    $finish;
  end

endmodule
