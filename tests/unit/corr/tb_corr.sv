// Testbench of the correlator bank against frame memories read from files.
module tb_corr;

  parameter int HYPOTHESIS_COUNT = 8;
  localparam int CASE_LIMIT = 64;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // DUT
  logic                          start = 1'b0;
  logic                          done;
  logic [1:0]                    preamble_len = '0;
  logic [32*7-1:0]               preamble_tones = '0;
  logic [7:0]                    band_base = '0;
  logic [15:0]                   frame_number = '0;
  logic                          b_req;
  logic [8:0]                    b_addr;
  logic [63:0]                   b0_rdata;
  logic [63:0]                   b1_rdata;
  logic [HYPOTHESIS_COUNT*20-1:0] scores;
  logic [HYPOTHESIS_COUNT*16-1:0] lane_sums;

  jrx_corr #(.HYPOTHESIS_COUNT(HYPOTHESIS_COUNT)) u_dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .start          (start),
    .done           (done),
    .preamble_len   (preamble_len),
    .preamble_tones (preamble_tones),
    .band_base      (band_base),
    .frame_number   (frame_number),
    .b_req          (b_req),
    .b_addr         (b_addr),
    .b0_rdata       (b0_rdata),
    .b1_rdata       (b1_rdata),
    .scores         (scores),
    .lane_sums      (lane_sums)
  );

  // FRAME MEMORIES
  // Read data is valid two cycles after the request and holds until the next read.
  logic [63:0] b0_memory [CASE_LIMIT*512];
  logic [63:0] b1_memory [CASE_LIMIT*512];
  logic [15:0] settings [CASE_LIMIT*40];
  int          case_index = 0;
  logic        request_delayed = 1'b0;
  logic [8:0]  address_delayed = '0;
  int          request_count = 0;
  logic [8:0]  expected_address = '0;
  int          address_errors = 0;

  always @(posedge clk) begin
    request_delayed <= b_req;
    address_delayed <= b_addr;
    if (request_delayed) begin
      b0_rdata <= b0_memory[case_index*512 + int'(address_delayed)];
      b1_rdata <= b1_memory[case_index*512 + int'(address_delayed)];
    end
    if (start) begin
      request_count <= 0;
      expected_address <= {frame_number[5:0] + 6'd1, 3'd0};
    end else if (b_req) begin
      if (b_addr != expected_address) begin
        address_errors <= address_errors + 1;
      end
      expected_address <= b_addr + 9'd1;
      request_count <= request_count + 1;
    end
  end

  // CASES
  string directory;
  int    case_count;
  int    output_file;
  int    cycles;

  initial begin
    if (!$value$plusargs("dir=%s", directory)) begin
      directory = ".";
    end
    if (!$value$plusargs("cases=%d", case_count)) begin
      case_count = 1;
    end
    $readmemh({directory, "/b0.hex"}, b0_memory);
    $readmemh({directory, "/b1.hex"}, b1_memory);
    $readmemh({directory, "/settings.hex"}, settings);
    output_file = $fopen({directory, "/scores.txt"}, "w");
    if ($test$plusargs("trace")) begin
      $dumpfile({directory, "/tb_corr.vcd"});
      $dumpvars(0, tb_corr);
    end

    // Inputs change on the falling edge, away from every rising edge of the gated clocks.
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(negedge clk);

    for (int c = 0; c < case_count; c++) begin
      case_index = c;
      preamble_len = settings[c*40][1:0];
      band_base = settings[c*40 + 1][7:0];
      frame_number = settings[c*40 + 2];
      for (int t = 0; t < 32; t++) begin
        preamble_tones[7*t +: 7] = settings[c*40 + 3 + t][6:0];
      end
      @(negedge clk);
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      cycles = 1;
      while (!done) begin
        @(negedge clk);
        cycles++;
        if (cycles > 2000) begin
          $fatal(1, "case %0d: no done", c);
        end
      end
      $fwrite(output_file, "case %0d cycles %0d requests %0d address_errors %0d scores", c, cycles, request_count, address_errors);
      for (int d = 0; d < HYPOTHESIS_COUNT; d++) begin
        $fwrite(output_file, " %0d", scores[20*d +: 20]);
      end
      $fwrite(output_file, " lane_sums");
      for (int d = 0; d < HYPOTHESIS_COUNT; d++) begin
        $fwrite(output_file, " %0d", $signed(lane_sums[16*d +: 16]));
      end
      $fwrite(output_file, "\n");
      repeat (5) @(negedge clk);
    end
    $fclose(output_file);
    $finish;
  end

endmodule
