// Output FIFO unit testbench: byte stream under host back-pressure, resets of each side, BIST stop.
`timescale 1ns/1ps
module tb_ofifo;

  localparam int FLUSH_HOLD = 16;
  localparam int ACK_TIMEOUT = 2000;

  // CLOCKS
  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic use_core = 1'b0;                 // port-B clock on the core clock during BIST
  logic use_host = 1'b1;
  logic host_clk_b;

  always #4.2 clk = ~clk;
  always #20.3 host_clk = ~host_clk;

  // A side is removed while its clock is low and the other added while that one is low.
  assign host_clk_b = (use_core & clk) | (use_host & host_clk);

  task automatic select_core();
    @(negedge host_clk);
    use_host = 1'b0;
    @(negedge clk);
    use_core = 1'b1;
  endtask

  task automatic select_host();
    @(negedge clk);
    use_core = 1'b0;
    @(negedge host_clk);
    use_host = 1'b1;
  endtask

  // RESETS
  // Same arrangement as the clock cluster: the core copy of the host reset follows the host-side release.
  logic rst_pad_n = 1'b0;
  logic host_rst_pad_n = 1'b0;
  logic host_clear_n;
  logic rst_n;
  logic host_rst_n_sync;
  logic host_rst_core_n;
  logic host_reset_level;

  assign host_clear_n = rst_pad_n & host_rst_pad_n;

  jrx_sync2 u_core_reset (.clk(clk), .rst_n(rst_pad_n), .d(1'b1), .q(rst_n));
  jrx_sync2 u_host_reset (.clk(host_clk), .rst_n(host_clear_n), .d(1'b1), .q(host_rst_n_sync));
  jrx_sync2 u_host_core_reset (.clk(clk), .rst_n(host_clear_n), .d(host_rst_n_sync), .q(host_rst_core_n));
  jrx_sync2 u_host_reset_level (.clk(clk), .rst_n(rst_n), .d(host_rst_core_n), .q(host_reset_level));

  // DUT
  logic        rec_valid = 1'b0;
  logic [15:0] rec_word = '0;
  logic [9:0]  fifo_free;
  logic [9:0]  fifo_level;
  logic        qa_req;
  logic        qa_we;
  logic [8:0]  qa_addr;
  logic [15:0] qa_wdata;
  logic        qb_req;
  logic [8:0]  qb_addr;
  logic [15:0] qb_rdata;
  logic [7:0]  host_data;
  logic        host_valid;
  logic        host_ready = 1'b0;
  logic        flush = 1'b0;
  logic        stop_req = 1'b0;
  logic        stop_ack;

  jrx_ofifo u_dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .rec_valid       (rec_valid),
    .rec_word        (rec_word),
    .fifo_free       (fifo_free),
    .fifo_level      (fifo_level),
    .qa_req          (qa_req),
    .qa_we           (qa_we),
    .qa_addr         (qa_addr),
    .qa_wdata        (qa_wdata),
    .host_clk_b      (host_clk_b),
    .host_rst_n_sync (host_rst_n_sync),
    .qb_req          (qb_req),
    .qb_addr         (qb_addr),
    .qb_rdata        (qb_rdata),
    .host_data       (host_data),
    .host_valid      (host_valid),
    .host_ready      (host_ready),
    .flush           (flush),
    .stop_req        (stop_req),
    .stop_ack        (stop_ack),
    .host_reset_level (host_reset_level)
  );

  // FIFO MEMORY
  // Port B: macro output after the request, wrapper register one cycle later.
  logic [15:0] q_mem [512];
  logic [15:0] qb_macro;
  logic        qb_pending;
  logic        bist_b_req = 1'b0;
  logic [8:0]  bist_addr = '0;

  always @(posedge clk) begin
    if (qa_req && qa_we) begin
      q_mem[qa_addr] <= qa_wdata;
    end
  end

  always @(posedge host_clk_b) begin
    if (qb_req) begin
      qb_macro <= q_mem[qb_addr];
    end else if (bist_b_req) begin
      qb_macro <= q_mem[bist_addr];
    end
    qb_pending <= qb_req || bist_b_req;
    if (qb_pending) begin
      qb_rdata <= qb_macro;
    end
  end

  // WRITER
  // Records of two words with the demodulator's check of the free count.
  logic writing = 1'b0;
  int   gap;
  int   words_sent;
  int   records_dropped;
  logic [15:0] sequence_word;
  logic        second;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_valid <= 1'b0;
      second <= 1'b0;
      gap <= 4;
    end else begin
      rec_valid <= 1'b0;
      if (second) begin
        rec_valid <= 1'b1;
        rec_word <= sequence_word;
        sequence_word <= sequence_word + 16'd1;
        second <= 1'b0;
        gap <= 4 + $urandom_range(0, 200);
      end else if (gap > 0) begin
        gap <= gap - 1;
      end else if (writing) begin
        if (fifo_free >= 10'd2) begin
          rec_valid <= 1'b1;
          rec_word <= sequence_word;
          sequence_word <= sequence_word + 16'd1;
          second <= 1'b1;
        end else begin
          records_dropped++;
          gap <= 4;
        end
      end
    end
  end

  // EXPECTED STREAM
  logic [15:0] expected [$];
  int          errors;
  int          words_checked;
  int          break_at;

  always @(posedge clk) begin
    if (rec_valid && host_reset_level && rst_n) begin
      expected.push_back(rec_word);
      words_sent++;
      if (expected.size() > 513) begin
        $display("ERROR %0t: %0d words outstanding", $time, expected.size());
        errors++;
      end
    end
    if (rst_n && fifo_level > 10'd512) begin
      $display("ERROR %0t: level %0d", $time, fifo_level);
      errors++;
    end
    if (rst_n && host_reset_level && fifo_free + fifo_level != 10'd512 && fifo_level <= 10'd512) begin
      if (u_dut.host_running) begin
        $display("ERROR %0t: free %0d level %0d", $time, fifo_free, fifo_level);
        errors++;
      end
    end
  end

  // Each reset loses everything written before it, and the host drops a half word.
  logic       have_high;
  logic [7:0] high_byte;

  always @(negedge host_clear_n) begin
    expected.delete();
    have_high = 1'b0;
  end

  // READER
  logic       last_valid;
  logic       last_ready;
  logic [7:0] last_data;
  int         ready_percent = 50;

  always @(negedge host_clk) begin
    host_ready <= ($urandom_range(0, 99) < ready_percent);
  end

  always @(posedge host_clk_b) begin
    if (use_host) begin
      if (!host_rst_n_sync && host_valid) begin
        $display("ERROR %0t: host_valid in reset", $time);
        errors++;
      end
      if (host_rst_n_sync && last_valid && !last_ready && (!host_valid || host_data != last_data)) begin
        $display("ERROR %0t: byte withdrawn or changed before it moved", $time);
        errors++;
      end
      if (host_valid && host_ready) begin
        if (!have_high) begin
          high_byte = host_data;
          have_high = 1'b1;
        end else begin
          logic [15:0] want;
          have_high = 1'b0;
          if (expected.size() == 0) begin
            $display("ERROR %0t: word %04x with none expected", $time, {high_byte, host_data});
            errors++;
          end else begin
            want = expected.pop_front();
            if (words_checked == break_at) begin
              want = want ^ 16'h0001;
            end
            words_checked++;
            if ({high_byte, host_data} != want) begin
              $display("ERROR %0t: word %04x expected %04x", $time, {high_byte, host_data}, want);
              errors++;
            end
          end
        end
      end
      last_valid <= host_valid;
      last_ready <= host_ready;
      last_data <= host_data;
    end else if (host_valid) begin
      $display("ERROR %0t: host_valid during BIST", $time);
      errors++;
    end
  end

  // BIST STOP AND FLUSH
  task automatic bist(input bit host_in_reset);
    int wait_cycles;
    writing = 1'b0;
    repeat (30) @(posedge clk);
    stop_req = 1'b1;
    wait_cycles = 0;
    while (!stop_ack && wait_cycles < ACK_TIMEOUT) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (!stop_ack) begin
      $display("ERROR %0t: no stop acknowledge", $time);
      errors++;
    end
    if (host_valid && !host_in_reset) begin
      $display("ERROR %0t: acknowledge with a byte shown", $time);
      errors++;
    end
    select_core();

    // march stand-in: overwrite the memory and read port B on the core clock
    for (int k = 0; k < 512; k++) begin
      @(negedge clk);
      q_mem[k] = 16'($urandom);
      bist_addr = 9'(k);
      bist_b_req = 1'b1;
    end
    @(negedge clk);
    bist_b_req = 1'b0;
    repeat (4) @(negedge clk);
    select_host();
    @(negedge clk);
    flush = 1'b1;
    @(negedge clk);
    flush = 1'b0;
    expected.delete();
    have_high = 1'b0;
    repeat (FLUSH_HOLD) @(negedge clk);
    stop_req = 1'b0;
    repeat (20) @(posedge host_clk);
    if (fifo_level != 0) begin
      $display("ERROR %0t: level %0d after the flush", $time, fifo_level);
      errors++;
    end
    writing = 1'b1;
  endtask

  task automatic run_for(input int ns);
    #(ns * 1ns);
  endtask

  // SEQUENCE
  initial begin
    int stop_with_byte;
    int dropped_before;
    errors = 0;
    words_sent = 0;
    words_checked = 0;
    records_dropped = 0;
    sequence_word = '0;
    have_high = 1'b0;
    last_valid = 1'b0;
    last_ready = 1'b0;
    last_data = '0;
    if (!$value$plusargs("break=%d", break_at)) begin
      break_at = -1;
    end
    for (int k = 0; k < 512; k++) begin
      q_mem[k] = '0;
    end

    run_for(200);
    rst_pad_n = 1'b1;
    host_rst_pad_n = 1'b1;
    run_for(500);
    writing = 1'b1;

    // traffic under random back-pressure
    run_for(200000);
    $display("traffic: %0d words checked, %0d records dropped", words_checked, records_dropped);

    // host stalls until the FIFO is full, then drains
    ready_percent = 0;
    dropped_before = records_dropped;
    for (int k = 0; k < 100 && records_dropped < dropped_before + 5; k++) begin
      run_for(10000);
    end
    if (records_dropped < dropped_before + 5 || fifo_free > 10'd1) begin
      $display("ERROR full FIFO not reached (free %0d)", fifo_free);
      errors++;
    end
    ready_percent = 70;
    run_for(150000);
    $display("full: %0d words checked, %0d records dropped", words_checked, records_dropped);

    // host reset alone, three times at random points
    for (int k = 0; k < 3; k++) begin
      run_for($urandom_range(1000, 20000));
      host_rst_pad_n = 1'b0;
      run_for(150);
      if (fifo_free != 0 || stop_ack != 1'b1) begin
        $display("ERROR %0t: host reset not seen by the core (free %0d)", $time, fifo_free);
        errors++;
      end
      run_for($urandom_range(0, 2000));
      host_rst_pad_n = 1'b1;
      run_for(20000);
    end
    $display("host resets: %0d words checked", words_checked);

    // core reset alone, three times
    for (int k = 0; k < 3; k++) begin
      run_for($urandom_range(1000, 20000));
      rst_pad_n = 1'b0;
      run_for(150);
      rst_pad_n = 1'b1;
      run_for(20000);
    end
    $display("core resets: %0d words checked", words_checked);

    // BIST with the host reading, once with a byte held by the host
    for (int k = 0; k < 4; k++) begin
      run_for($urandom_range(1000, 20000));
      bist(1'b0);
      run_for(20000);
    end
    ready_percent = 0;
    run_for(5000);
    stop_with_byte = host_valid;
    fork
      bist(1'b0);
      begin
        run_for(3000);
        ready_percent = 60;
      end
    join
    if (!stop_with_byte) begin
      $display("ERROR no byte was held at the stop");
      errors++;
    end
    run_for(20000);

    // BIST with the host side in reset
    host_rst_pad_n = 1'b0;
    run_for(300);
    bist(1'b1);
    host_rst_pad_n = 1'b1;
    run_for(20000);
    $display("stops: %0d words checked", words_checked);

    // drain
    writing = 1'b0;
    ready_percent = 100;
    run_for(100000);
    if (expected.size() != 0 || fifo_level != 0) begin
      $display("ERROR %0d words not delivered, level %0d", expected.size(), fifo_level);
      errors++;
    end
    $display("words sent %0d checked %0d, records dropped %0d, errors %0d",
             words_sent, words_checked, records_dropped, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
