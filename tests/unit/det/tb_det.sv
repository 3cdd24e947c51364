// Testbench of the detector, hop by hop from a file of scores and settings.
module tb_det;

  parameter int HYPOTHESIS_COUNT = 8;

  // CLOCK AND RESET
  // The unit clock stops while rst_n is low, as the unit's root gate does on
  // the chip.
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic clock_on = 1'b1;
  logic unit_clk;

  always #5 clk = ~clk;

  assign unit_clk = clk & clock_on;

  // DUT
  logic                          start = 1'b0;
  logic                          done;
  logic [HYPOTHESIS_COUNT*20-1:0] scores = '0;
  logic [HYPOTHESIS_COUNT*16-1:0] lane_sums = '0;
  logic [15:0]                   det_threshold = '0;
  logic [7:0]                    det_guard = '0;
  logic                          detect_enable = 1'b0;
  logic [15:0]                   frame_number = '0;
  logic [7:0]                    ctx_busy = '0;
  logic                          grant;
  logic [2:0]                    grant_ctx;
  logic [3:0]                    grant_hyp;
  logic [15:0]                   grant_frame;
  logic                          missed;
  logic                          strobe_hop = 1'b0;
  logic                          hop_done = 1'b0;
  logic                          det_strobe;
  logic                          rx_enable_rise = 1'b0;

  jrx_det #(.HYPOTHESIS_COUNT(HYPOTHESIS_COUNT)) u_dut (
    .clk            (unit_clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .scores         (scores),
    .lane_sums      (lane_sums),
    .det_threshold  (det_threshold),
    .det_guard      (det_guard),
    .detect_enable  (detect_enable),
    .frame_number   (frame_number),
    .ctx_busy       (ctx_busy),
    .grant          (grant),
    .grant_ctx      (grant_ctx),
    .grant_hyp      (grant_hyp),
    .grant_frame    (grant_frame),
    .missed         (missed),
    .strobe_hop     (strobe_hop),
    .hop_done       (hop_done),
    .det_strobe     (det_strobe),
    .rx_enable_rise (rx_enable_rise)
  );

  // STROBE PULSES
  int strobe_length = 0;
  int strobe_pulses = 0;
  int strobe_errors = 0;

  always @(posedge clk) begin
    if (det_strobe) begin
      strobe_length <= strobe_length + 1;
    end else if (strobe_length != 0) begin
      strobe_pulses <= strobe_pulses + 1;
      if (strobe_length != 16) begin
        strobe_errors <= strobe_errors + 1;
      end
      strobe_length <= 0;
    end
  end

  // HOPS
  // Inputs change on the falling edge, away from every rising edge of the gated clocks.
  string       directory;
  int          input_file;
  int          output_file;
  int          items;
  logic [31:0] value;
  logic        reset_history;
  int          reset_after;
  int          cycles;
  int          grants;
  int          misses;
  logic [2:0]  seen_ctx;
  logic [3:0]  seen_hyp;
  logic [15:0] seen_frame;
  logic [3:0]  held_before;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    input_file = $fopen({directory, "/hops.txt"}, "r");
    output_file = $fopen({directory, "/grants.txt"}, "w");

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    forever begin
      items = $fscanf(input_file, "%h", value);
      if (items != 1) begin
        break;
      end
      reset_history = value[0];
      items = $fscanf(input_file, "%h", value);
      detect_enable = value[0];
      items = $fscanf(input_file, "%h", value);
      frame_number = value[15:0];
      items = $fscanf(input_file, "%h", value);
      ctx_busy = value[7:0];
      items = $fscanf(input_file, "%h", value);
      det_threshold = value[15:0];
      items = $fscanf(input_file, "%h", value);
      det_guard = value[7:0];
      items = $fscanf(input_file, "%h", value);
      strobe_hop = value[0];
      items = $fscanf(input_file, "%h", value);
      reset_after = int'(value[3:0]);
      for (int d = 0; d < HYPOTHESIS_COUNT; d++) begin
        items = $fscanf(input_file, "%h", value);
        scores[20*d +: 20] = value[19:0];
      end
      for (int d = 0; d < HYPOTHESIS_COUNT; d++) begin
        items = $fscanf(input_file, "%h", value);
        lane_sums[16*d +: 16] = value[15:0];
      end

      if (reset_history) begin
        rx_enable_rise = 1'b1;
        @(negedge clk);
        rx_enable_rise = 1'b0;
        @(negedge clk);
      end

      // The lane for the next arrival is internal, and is read before and after the hop.
      held_before = u_dut.held_lane;
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      grants = 0;
      misses = 0;

      // rst_n for 100 ns that many cycles after the start, then receive enable
      if (reset_after != 0) begin
        repeat (reset_after - 1) begin
          if (grant || missed || done) begin
            grants += 100;
          end
          @(negedge clk);
        end
        #2;
        clock_on = 1'b0;
        rst_n = 1'b0;
        #100;
        rst_n = 1'b1;
        @(negedge clk);
        clock_on = 1'b1;
        @(negedge clk);
        rx_enable_rise = 1'b1;
        @(negedge clk);
        rx_enable_rise = 1'b0;
        repeat (30) begin
          if (grant || missed || done) begin
            grants += 100;
          end
          @(negedge clk);
        end
        $fwrite(output_file, "hop cycles 0 grants %0d misses 0 grant - - - strobes %0d strobe_errors %0d held %0d %0d\n",
                grants, strobe_pulses, strobe_errors, held_before, u_dut.held_lane);
        continue;
      end

      while (!done) begin
        if (grant) begin
          grants++;
          seen_ctx = grant_ctx;
          seen_hyp = grant_hyp;
          seen_frame = grant_frame;
        end
        if (missed) begin
          misses++;
        end
        @(negedge clk);
        cycles++;
        if (cycles > 20) begin
          $fatal(1, "no done");
        end
      end
      if (grant) begin
        grants++;
        seen_ctx = grant_ctx;
        seen_hyp = grant_hyp;
        seen_frame = grant_frame;
      end
      if (missed) begin
        misses++;
      end
      repeat (3) @(negedge clk);
      hop_done = 1'b1;
      @(negedge clk);
      hop_done = 1'b0;
      repeat (24) @(negedge clk);

      if (grants == 1) begin
        $fwrite(output_file, "hop cycles %0d grants %0d misses %0d grant %0d %0d %0d strobes %0d strobe_errors %0d held %0d %0d\n",
                cycles, grants, misses, seen_ctx, seen_hyp, seen_frame, strobe_pulses, strobe_errors, held_before,
                u_dut.held_lane);
      end else begin
        $fwrite(output_file, "hop cycles %0d grants %0d misses %0d grant - - - strobes %0d strobe_errors %0d held %0d %0d\n",
                cycles, grants, misses, strobe_pulses, strobe_errors, held_before, u_dut.held_lane);
      end
    end
    $fclose(output_file);
    $finish;
  end

endmodule
