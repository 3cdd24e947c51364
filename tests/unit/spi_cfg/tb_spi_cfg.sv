// Unit testbench of the SPI slave and the register file.
`timescale 1ns / 1ps

module tb_spi_cfg;

  localparam realtime CLOCK_HALF = 4.2385;   // 117.96 MHz
  localparam realtime SCLK_HALF  = 25.0;     // 20 MHz
  localparam realtime CS_HOLD    = 25.0;
  localparam realtime CS_GAP     = 100.0;

  localparam logic [7:0] COMMAND_WRITE = 8'h02;
  localparam logic [7:0] COMMAND_READ  = 8'h03;

  // CLOCKS AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic scan_en = 1'b0;

  always #(CLOCK_HALF) clk = !clk;

  // SPI PINS
  logic spi_sclk = 1'b0;
  logic spi_cs_n = 1'b1;
  logic spi_mosi = 1'b0;
  logic spi_miso;

  // CROSSING
  logic        req_toggle;
  logic [15:0] req_addr;
  logic [15:0] req_wdata;
  logic        req_we;
  logic        resp_toggle;
  logic [15:0] resp_rdata;

  // CORE SIDE
  logic            rx_enable;
  logic            rx_enable_rise;
  logic            strobe_hop;
  logic [3:0]      live_mask;
  logic            bist_start;
  logic            busy_set_valid;
  logic [7:0]      busy_set;
  logic [7:0]      adc_div;
  logic [7:0]      adc_sample_at;
  logic [1:0]      preamble_len;
  logic [9:0]      packet_len;
  logic [7:0]      band_base;
  logic [15:0]     det_threshold;
  logic [7:0]      det_guard;
  logic [15:0]     track_margin;
  logic [32*7-1:0] preamble_tones;
  logic [32*4-1:0] hop_pattern;
  logic [16*14-1:0] tone_pairs;

  logic        idle = 1'b1;
  logic        overrun = 1'b0;
  logic        bist_busy = 1'b0;
  logic        bist_done = 1'b0;
  logic [10:0] bist_result = 11'h000;
  logic [15:0] hop_cycles_last = 16'h1234;
  logic [15:0] hop_cycles_max = 16'h2345;
  logic [15:0] hop_count = 16'h3456;
  logic [9:0]  fifo_level = 10'h2C3;
  logic [7:0]  ctx_busy = 8'hA5;
  logic        drop = 1'b0;
  logic        det_missed = 1'b0;
  logic        dmd_missed = 1'b0;

  // MEMORY PORTS
  logic        h0_req, h1_req, h2_req, h3_req, c_req, f0_req, f1_req, b0_req, b1_req, x_req, q_req;
  logic        h0_we, h1_we, h2_we, h3_we, c_we, f0_we, f1_we, b0_we, b1_we, x_we, q_we;
  logic [8:0]  h0_addr, h1_addr, h2_addr, h3_addr, f0_addr, f1_addr, b0_addr, b1_addr, q_addr;
  logic [7:0]  c_addr, x_addr;
  logic [63:0] h0_wdata, h1_wdata, h2_wdata, h3_wdata, c_wdata, b0_wdata, b1_wdata;
  logic [63:0] h0_rdata, h1_rdata, h2_rdata, h3_rdata, c_rdata, b0_rdata, b1_rdata;
  logic [31:0] f0_wdata, f1_wdata, f0_rdata, f1_rdata;
  logic [47:0] x_wdata, x_rdata;
  logic [15:0] q_wdata, q_rdata;

  // DEVICES UNDER TEST
  jrx_spi u_spi (
    .spi_sclk_g  (spi_sclk),
    .spi_cs_n    (spi_cs_n),
    .spi_mosi    (spi_mosi),
    .spi_miso    (spi_miso),
    .rst_n       (rst_n),
    .req_toggle  (req_toggle),
    .req_addr    (req_addr),
    .req_wdata   (req_wdata),
    .req_we      (req_we),
    .resp_toggle (resp_toggle),
    .resp_rdata  (resp_rdata)
  );

  // CLOCK GATE OF THE REGISTER FILE
  // As in the clock cluster, the unit clock opens one cycle after its request. Status events
  // come with a request one cycle ahead of them, as the units that raise them give it.
  logic req_toggle_sync;
  logic clk_cfg;
  logic active;
  logic memory_step;
  logic event_ahead = 1'b0;
  logic gate_enable = 1'b0;
  int   cfg_edges = 0;

  jrx_sync2 #(.RESET_VALUE(1'b0)) u_toggle_sync (.clk(clk), .rst_n(rst_n), .d(req_toggle), .q(req_toggle_sync));

  always @(posedge clk) gate_enable <= active | event_ahead;
  always @(posedge clk_cfg) cfg_edges++;

  jrx_clkgate u_cfg_gate (.clk(clk), .en(gate_enable), .test_en(1'b0), .gclk(clk_cfg));

  jrx_cfg u_cfg (.*, .clk(clk_cfg));

  // MEMORY MODELS
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(9), .MEMORY_ID(1))  u_h0 (.clk, .req(h0_req), .we(h0_we), .addr(h0_addr), .wdata(h0_wdata), .rdata(h0_rdata));
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(9), .MEMORY_ID(2))  u_h1 (.clk, .req(h1_req), .we(h1_we), .addr(h1_addr), .wdata(h1_wdata), .rdata(h1_rdata));
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(9), .MEMORY_ID(3))  u_h2 (.clk, .req(h2_req), .we(h2_we), .addr(h2_addr), .wdata(h2_wdata), .rdata(h2_rdata));
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(9), .MEMORY_ID(4))  u_h3 (.clk, .req(h3_req), .we(h3_we), .addr(h3_addr), .wdata(h3_wdata), .rdata(h3_rdata));
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(8), .MEMORY_ID(5))  u_c  (.clk, .req(c_req),  .we(c_we),  .addr(c_addr),  .wdata(c_wdata),  .rdata(c_rdata));
  tb_sram_model #(.WIDTH(32), .ADDR_WIDTH(9), .MEMORY_ID(6))  u_f0 (.clk, .req(f0_req), .we(f0_we), .addr(f0_addr), .wdata(f0_wdata), .rdata(f0_rdata));
  tb_sram_model #(.WIDTH(32), .ADDR_WIDTH(9), .MEMORY_ID(7))  u_f1 (.clk, .req(f1_req), .we(f1_we), .addr(f1_addr), .wdata(f1_wdata), .rdata(f1_rdata));
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(9), .MEMORY_ID(8))  u_b0 (.clk, .req(b0_req), .we(b0_we), .addr(b0_addr), .wdata(b0_wdata), .rdata(b0_rdata));
  tb_sram_model #(.WIDTH(64), .ADDR_WIDTH(9), .MEMORY_ID(9))  u_b1 (.clk, .req(b1_req), .we(b1_we), .addr(b1_addr), .wdata(b1_wdata), .rdata(b1_rdata));
  tb_sram_model #(.WIDTH(48), .ADDR_WIDTH(8), .MEMORY_ID(10)) u_x  (.clk, .req(x_req),  .we(x_we),  .addr(x_addr),  .wdata(x_wdata),  .rdata(x_rdata));
  tb_sram_model #(.WIDTH(16), .ADDR_WIDTH(9), .MEMORY_ID(11)) u_q  (.clk, .req(q_req),  .we(q_we),  .addr(q_addr),  .wdata(q_wdata),  .rdata(q_rdata));

  // CHECKS
  int errors = 0;
  int checks = 0;

  task automatic check(input bit ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL at %0.1f ns: %s", $realtime, what);
    end
  endtask

  task automatic check_equal(input logic [63:0] actual, input logic [63:0] expected, input string what);
    check(actual === expected, $sformatf("%s: got 0x%0h, expected 0x%0h", what, actual, expected));
  endtask

  // EVENT MONITORS
  // Register writes the core performs, requests the SPI side issues, pulses
  int core_writes = 0;
  int spi_requests = 0;
  int rise_pulses = 0;
  int bist_pulses = 0;
  int busy_pulses = 0;
  logic [7:0] busy_set_seen;
  realtime request_time;
  realtime response_latency_max = 0.0;
  logic response_pending = 1'b0;

  always @(posedge clk) begin
    if (u_cfg.write_strobe) begin
      core_writes++;
    end
    if (rx_enable_rise) begin
      rise_pulses++;
    end
    if (bist_start) begin
      bist_pulses++;
    end
    if (busy_set_valid) begin
      busy_pulses++;
      busy_set_seen = busy_set;
    end
  end

  always @(req_toggle) begin
    if (rst_n) begin
      spi_requests++;
      request_time     = $realtime;
      response_pending = 1'b1;
    end
  end

  always @(resp_toggle) begin
    if (rst_n && response_pending) begin
      response_pending = 1'b0;
      if ($realtime - request_time > response_latency_max) begin
        response_latency_max = $realtime - request_time;
      end
    end
  end

  // SPI HOST
  // The frame start is moved by a varying fraction of the core period, so
  // that SCLK meets clk at many phases.
  int phase_state = 17;

  task automatic spi_transfer(input bit mosi_bits[$], output bit miso_bits[$], input realtime hold);
    phase_state = (phase_state * 1103515245 + 12345) & 32'h7FFF_FFFF;
    #(real'(phase_state % 8477) / 1000.0);
    miso_bits = {};
    spi_cs_n = 1'b0;
    #(SCLK_HALF);
    foreach (mosi_bits[position]) begin
      spi_mosi = mosi_bits[position];
      #(SCLK_HALF);
      miso_bits.push_back(spi_miso);
      spi_sclk = 1'b1;
      #(SCLK_HALF);
      spi_sclk = 1'b0;
    end
    if (hold > SCLK_HALF) begin
      #(hold - SCLK_HALF);
    end
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  function automatic void push_bits(ref bit bits[$], input logic [15:0] value, input int width);
    for (int position = width - 1; position >= 0; position--) begin
      bits.push_back(value[position]);
    end
  endfunction

  task automatic spi_write(input logic [15:0] address, input logic [15:0] words[$], input int cut_bits = 0);
    bit mosi_bits[$];
    bit miso_bits[$];
    push_bits(mosi_bits, 16'(COMMAND_WRITE), 8);
    push_bits(mosi_bits, address, 16);
    foreach (words[position]) begin
      push_bits(mosi_bits, words[position], 16);
    end
    repeat (cut_bits) void'(mosi_bits.pop_back());
    spi_transfer(mosi_bits, miso_bits, CS_HOLD);
    #(CS_GAP);
  endtask

  task automatic spi_write_word(input logic [15:0] address, input logic [15:0] word);
    logic [15:0] words[$];
    words.push_back(word);
    spi_write(address, words);
  endtask

  task automatic spi_read(input logic [15:0] address, output logic [15:0] word);
    bit mosi_bits[$];
    bit miso_bits[$];
    push_bits(mosi_bits, 16'(COMMAND_READ), 8);
    push_bits(mosi_bits, address, 16);
    push_bits(mosi_bits, 16'h00FF, 8);
    push_bits(mosi_bits, 16'hFFFF, 16);
    spi_transfer(mosi_bits, miso_bits, CS_HOLD);
    for (int position = 0; position < 16; position++) begin
      word[15 - position] = miso_bits[32 + position];
    end
    #(CS_GAP);
  endtask

  task automatic spi_raw(input bit mosi_bits[$]);
    bit miso_bits[$];
    spi_transfer(mosi_bits, miso_bits, CS_HOLD);
    #(CS_GAP);
  endtask

  task automatic expect_register(input logic [15:0] address, input logic [15:0] expected, input string what);
    logic [15:0] word;
    spi_read(address, word);
    check_equal(64'(word), 64'(expected), $sformatf("%s (0x%04h)", what, address));
  endtask

  // Chunk address of a memory word
  function automatic logic [15:0] memory_address(input int region, input int word, input int part);
    return {4'(region), 1'b0, 9'(word), 2'(part)};
  endfunction

  function automatic logic [15:0] preset(input int memory_id, input int word, input int part);
    return {4'(memory_id), 2'(part), 10'(word)};
  endfunction

  task automatic pulse(ref logic signal_pulse, input int cycles);
    @(negedge clk);
    event_ahead = 1'b1;
    @(negedge clk);
    signal_pulse = 1'b1;
    repeat (cycles) @(negedge clk);
    signal_pulse = 1'b0;
    event_ahead = 1'b0;
  endtask

  int memory_region_width [12] = '{0, 64, 64, 64, 64, 64, 32, 32, 64, 64, 48, 16};

  function automatic int memory_writes(input int region);
    case (region)
      1:  return u_h0.write_count;
      2:  return u_h1.write_count;
      3:  return u_h2.write_count;
      4:  return u_h3.write_count;
      5:  return u_c.write_count;
      6:  return u_f0.write_count;
      7:  return u_f1.write_count;
      8:  return u_b0.write_count;
      9:  return u_b1.write_count;
      10: return u_x.write_count;
      default: return u_q.write_count;
    endcase
  endfunction

  function automatic int memory_accesses();
    return u_h0.write_count + u_h1.write_count + u_h2.write_count + u_h3.write_count + u_c.write_count
         + u_f0.write_count + u_f1.write_count + u_b0.write_count + u_b1.write_count + u_x.write_count
         + u_q.write_count + u_h0.read_count + u_h1.read_count + u_h2.read_count + u_h3.read_count
         + u_c.read_count + u_f0.read_count + u_f1.read_count + u_b0.read_count + u_b1.read_count
         + u_x.read_count + u_q.read_count;
  endfunction

  // TESTS
  logic [15:0] word;
  logic [15:0] words[$];
  int          writes_before;
  int          accesses_before;
  int          protocol_errors;
  int          idle_edges;

  task automatic test_reset_values();
    $display("-- reset values");
    expect_register(16'h000, 16'h4A52, "ID");
    expect_register(16'h001, 16'h0000, "CTRL");
    expect_register(16'h002, 16'h0001, "STATUS");
    expect_register(16'h003, 16'd60, "ADC_DIV");
    expect_register(16'h004, 16'd32, "ADC_SAMPLE_AT");
    expect_register(16'h005, 16'd2, "PREAMBLE_LEN");
    expect_register(16'h006, 16'd144, "PACKET_LEN");
    expect_register(16'h007, 16'd56, "BAND_BASE");
    expect_register(16'h008, 16'hFFFF, "DET_THRESHOLD");
    expect_register(16'h009, 16'd8, "DET_GUARD");
    expect_register(16'h00A, 16'd64, "TRACK_MARGIN");
    expect_register(16'h00B, 16'h00A5, "CTX_BUSY");
    expect_register(16'h00C, 16'h1234, "HOP_CYCLES_LAST");
    expect_register(16'h00D, 16'h2345, "HOP_CYCLES_MAX");
    expect_register(16'h00E, 16'h3456, "HOP_COUNT");
    expect_register(16'h00F, 16'h0000, "DROP_COUNT");
    expect_register(16'h010, 16'h0000, "MISSED_COUNT");
    expect_register(16'h011, 16'h0000, "BIST_RESULT");
    expect_register(16'h012, 16'h02C3, "FIFO_LEVEL");
    expect_register(16'h03F, 16'h0000, "PREAMBLE_TONE[31]");
    expect_register(16'h05F, 16'h0000, "HOP_PATTERN[31]");
    expect_register(16'h06F, 16'h0000, "TONE_PAIR[15]");
  endtask

  task automatic test_register_write_read();
    logic [15:0] adc_in [7] = '{16'd5, 16'd11, 16'd12, 16'd13, 16'd61, 16'd255, 16'h1234};
    logic [15:0] adc_out [7] = '{16'd12, 16'd12, 16'd12, 16'd12, 16'd60, 16'd254, 16'd52};
    logic [15:0] unlisted [6] = '{16'h013, 16'h01F, 16'h070, 16'h07F, 16'h0080, 16'hC000};
    $display("-- register write and read");

    spi_write_word(16'h001, 16'hFFF5);
    expect_register(16'h001, 16'h00F5, "CTRL");
    check(rx_enable && strobe_hop && live_mask == 4'hF, "CTRL outputs");
    check_equal(64'(rise_pulses), 64'd1, "rx_enable_rise pulses after enable");
    spi_write_word(16'h001, 16'h0035);
    check_equal(64'(rise_pulses), 64'd1, "rx_enable_rise pulses after second write of 1");
    spi_write_word(16'h001, 16'h0000);
    spi_write_word(16'h001, 16'h0001);
    check_equal(64'(rise_pulses), 64'd2, "rx_enable_rise pulses after 0 then 1");
    spi_write_word(16'h001, 16'h0000);
    check(!rx_enable && !strobe_hop && live_mask == 4'h0, "CTRL outputs cleared");

    for (int position = 0; position < 7; position++) begin
      spi_write_word(16'h003, adc_in[position]);
      expect_register(16'h003, adc_out[position], $sformatf("ADC_DIV after writing %0d", adc_in[position]));
      check_equal(64'(adc_div), 64'(adc_out[position]), "adc_div port");
    end

    spi_write_word(16'h004, 16'hFF37);
    spi_write_word(16'h005, 16'hFFFF);
    spi_write_word(16'h006, 16'hFFFF);
    spi_write_word(16'h007, 16'h1280);
    spi_write_word(16'h008, 16'h1357);
    spi_write_word(16'h009, 16'hFF21);
    spi_write_word(16'h00A, 16'hBEEF);
    expect_register(16'h004, 16'h0037, "ADC_SAMPLE_AT");
    expect_register(16'h005, 16'h0003, "PREAMBLE_LEN");
    expect_register(16'h006, 16'h03FF, "PACKET_LEN");
    expect_register(16'h007, 16'h0080, "BAND_BASE");
    expect_register(16'h008, 16'h1357, "DET_THRESHOLD");
    expect_register(16'h009, 16'h0021, "DET_GUARD");
    expect_register(16'h00A, 16'hBEEF, "TRACK_MARGIN");
    check(adc_sample_at == 8'h37 && preamble_len == 2'd3 && packet_len == 10'h3FF && band_base == 8'h80
          && det_threshold == 16'h1357 && det_guard == 8'h21 && track_margin == 16'hBEEF, "configuration ports");

    // Read-only and unlisted addresses
    spi_write_word(16'h000, 16'h0000);
    spi_write_word(16'h00E, 16'h0000);
    expect_register(16'h000, 16'h4A52, "ID after write");
    expect_register(16'h00E, 16'h3456, "HOP_COUNT after write");
    foreach (unlisted[position]) begin
      spi_write_word(unlisted[position], 16'hFFFF);
      expect_register(unlisted[position], 16'h0000, "unlisted address");
    end
    expect_register(16'h000, 16'h4A52, "ID after unlisted writes");
    expect_register(16'h020, 16'h0000, "PREAMBLE_TONE[0] after unlisted writes");
    expect_register(16'h00A, 16'hBEEF, "TRACK_MARGIN after unlisted writes");
  endtask

  task automatic test_tables();
    logic [15:0] values[$];
    $display("-- tables by burst");

    values = {};
    for (int row = 0; row < 32; row++) values.push_back(16'hFF80 | 16'((row * 37 + 5) & 8'h7F));
    spi_write(16'h020, values);
    for (int row = 0; row < 32; row++) begin
      expect_register(16'(16'h020 + row), values[row] & 16'h007F, $sformatf("PREAMBLE_TONE[%0d]", row));
      check_equal(64'(preamble_tones[7*row +: 7]), 64'(values[row] & 16'h007F), "preamble_tones port");
    end

    values = {};
    for (int row = 0; row < 32; row++) values.push_back(16'hFFF0 | 16'((row * 7 + 3) & 4'hF));
    spi_write(16'h040, values);
    for (int row = 0; row < 32; row++) begin
      expect_register(16'(16'h040 + row), values[row] & 16'h000F, $sformatf("HOP_PATTERN[%0d]", row));
      check_equal(64'(hop_pattern[4*row +: 4]), 64'(values[row] & 16'h000F), "hop_pattern port");
    end

    values = {};
    for (int row = 0; row < 16; row++) values.push_back(16'(row * 16'h1B3D + 16'h8091));
    spi_write(16'h060, values);
    for (int row = 0; row < 16; row++) begin
      expect_register(16'(16'h060 + row), values[row] & 16'h7F7F, $sformatf("TONE_PAIR[%0d]", row));
      check_equal(64'(tone_pairs[14*row +: 14]), 64'({values[row][14:8], values[row][6:0]}), "tone_pairs port");
    end
  endtask

  task automatic test_bursts_at_minimum_hold();
    logic [15:0] values[$];
    $display("-- bursts of 1 and 2 words, select raised 25 ns after the last edge");

    spi_write_word(16'h007, 16'h0011);
    spi_write_word(16'h008, 16'h0022);
    spi_write_word(16'h009, 16'h0033);
    spi_write_word(16'h00A, 16'h0044);

    // spi_write leaves exactly CS_GAP before the next frame starts
    writes_before = core_writes;
    values = {16'h0055};
    spi_write(16'h008, values);
    check_equal(64'(core_writes - writes_before), 64'd1, "core writes for a 1-word burst");
    writes_before = core_writes;
    values = {16'h0066, 16'h0077};
    spi_write(16'h009, values);
    check_equal(64'(core_writes - writes_before), 64'd2, "core writes for a 2-word burst");
    expect_register(16'h007, 16'h0011, "BAND_BASE untouched");
    expect_register(16'h008, 16'h0055, "DET_THRESHOLD from 1-word burst");
    expect_register(16'h009, 16'h0066, "DET_GUARD from 2-word burst");
    expect_register(16'h00A, 16'h0077, "TRACK_MARGIN from 2-word burst");
    expect_register(16'h00B, 16'h00A5, "CTX_BUSY untouched");
    check_equal(64'(busy_pulses), 64'd0, "no CTX_BUSY write");
    check_equal(64'(core_writes - writes_before), 64'd2, "no write from the reads");
  endtask

  task automatic test_cut_frames();
    logic [15:0] values[$];
    bit          bits[$];
    logic [7:0]  commands [4] = '{8'h00, 8'h01, 8'h82, 8'hFF};
    $display("-- frames cut short and unknown commands");

    spi_write_word(16'h024, 16'h0001);
    spi_write_word(16'h025, 16'h0002);

    writes_before = core_writes;
    values = {16'h0041, 16'h0042};
    spi_write(16'h024, values, 7);
    check_equal(64'(core_writes - writes_before), 64'd1, "writes of a frame cut in the second word");
    expect_register(16'h024, 16'h0041, "first word of the cut frame");
    expect_register(16'h025, 16'h0002, "second word of the cut frame not written");

    writes_before = core_writes;
    values = {16'h0043};
    spi_write(16'h025, values, 1);
    spi_write(16'h025, values, 16);
    spi_write(16'h025, values, 22);
    spi_write(16'h025, values, 35);
    check_equal(64'(core_writes - writes_before), 64'd0, "writes of frames cut in data, address and command");
    expect_register(16'h025, 16'h0002, "PREAMBLE_TONE[5] after cut frames");

    // Read frame cut in the turnaround, then a normal frame
    bits = {};
    push_bits(bits, 16'(COMMAND_READ), 8);
    push_bits(bits, 16'h0025, 16);
    push_bits(bits, 16'h0000, 4);
    spi_raw(bits);
    spi_write_word(16'h025, 16'h0044);
    expect_register(16'h025, 16'h0044, "write after a cut read");

    // Unknown commands
    writes_before = core_writes;
    foreach (commands[command]) begin
      bits = {};
      push_bits(bits, 16'(commands[command]), 8);
      push_bits(bits, 16'h0025, 16);
      push_bits(bits, 16'h0055, 16);
      push_bits(bits, 16'h0056, 16);
      spi_raw(bits);
    end
    check_equal(64'(core_writes - writes_before), 64'd0, "writes of unknown commands");
    expect_register(16'h025, 16'h0044, "PREAMBLE_TONE[5] after unknown commands");
  endtask

  task automatic test_memory_idle();
    logic [15:0] values[$];
    logic [63:0] word64;
    $display("-- memory access while idle");

    // Every memory returns its preset chunks
    for (int region = 1; region <= 11; region++) begin
      for (int part = 0; part < 4; part++) begin
        int address = (region * 37 + part * 11) % 256;
        logic [15:0] expected = part < memory_region_width[region] / 16 ? preset(region, address, part) : 16'h0000;
        expect_register(memory_address(region, address, part), expected,
                        $sformatf("preset of region %0d word %0d chunk %0d", region, address, part));
      end
    end

    // Chunks below the highest only stage
    accesses_before = memory_accesses();
    values = {16'h1111, 16'h2222, 16'h3333};
    spi_write(memory_address(1, 5, 0), values);
    check_equal(64'(memory_accesses() - accesses_before), 64'd0, "memory accesses for staged chunks");
    spi_write_word(memory_address(1, 5, 3), 16'h4444);
    check_equal(64'(memory_writes(1)), 64'd1, "H0 writes after the highest chunk");
    check_equal(u_h0.memory[5], 64'h4444_3333_2222_1111, "H0 word 5");
    for (int part = 0; part < 4; part++) begin
      expect_register(memory_address(1, 5, part), 16'(16'h1111 * (part + 1)), "H0 word 5 read back");
    end

    // The staging register keeps its chunks after a commit
    spi_write_word(memory_address(3, 7, 3), 16'h5555);
    check_equal(u_h2.memory[7], 64'h5555_3333_2222_1111, "H2 word 7 from kept staging");

    // Whole-word bursts for each width
    values = {16'hC000, 16'hC001, 16'hC002, 16'hC003};
    spi_write(memory_address(5, 255, 0), values);
    check_equal(u_c.memory[255], 64'hC003_C002_C001_C000, "C word 255");
    values = {16'hF100, 16'hF101};
    spi_write(memory_address(7, 300, 0), values);
    check_equal(64'(u_f1.memory[300]), 64'hF101_F100, "F1 word 300");
    values = {16'hB100, 16'hB101, 16'hB102, 16'hB103};
    spi_write(memory_address(9, 511, 0), values);
    check_equal(u_b1.memory[511], 64'hB103_B102_B101_B100, "B1 word 511");
    values = {16'hA000, 16'hA001, 16'hA002};
    spi_write(memory_address(10, 200, 0), values);
    check_equal(64'(u_x.memory[200]), 64'hA002_A001_A000, "X word 200");
    spi_write_word(memory_address(11, 400, 0), 16'h9119);
    check_equal(64'(u_q.memory[400]), 64'h9119, "Q word 400");
    expect_register(memory_address(11, 400, 0), 16'h9119, "Q word 400 read back");
    expect_register(memory_address(10, 200, 2), 16'hA002, "X word 200 chunk 2 read back");
    expect_register(memory_address(7, 300, 1), 16'hF101, "F1 word 300 chunk 1 read back");

    // Chunks above the highest are dropped
    accesses_before = memory_accesses();
    word64 = 64'(u_x.memory[201]);
    spi_write_word(memory_address(10, 201, 3), 16'hDEAD);
    spi_write_word(memory_address(11, 401, 2), 16'hDEAD);
    check_equal(64'(memory_accesses() - accesses_before), 64'd0, "memory accesses for chunks above the highest");
    check_equal(64'(u_x.memory[201]), word64, "X word 201 untouched");
    spi_write_word(memory_address(6, 9, 1), 16'hF009);
    check_equal(64'(u_f0.memory[9]), 64'hF009_A000, "F0 word 9 with staged chunk 0 of the X burst");
    expect_register(16'h002, 16'h0001, "STATUS without access error");
  endtask

  task automatic test_memory_busy();
    logic [63:0] word64;
    logic [15:0] values[$];
    $display("-- memory access and BIST start refused while not idle");

    idle = 1'b0;
    accesses_before = memory_accesses();
    word64 = u_h1.memory[9];
    values = {16'h0BAD, 16'h1BAD, 16'h2BAD, 16'h3BAD};
    spi_write(memory_address(2, 9, 0), values);
    expect_register(memory_address(2, 9, 3), 16'h0000, "H1 read while not idle");
    check_equal(64'(memory_accesses() - accesses_before), 64'd0, "memory accesses while not idle");
    check_equal(u_h1.memory[9], word64, "H1 word 9 untouched");
    expect_register(16'h002, 16'h0010, "STATUS with access error");
    spi_write_word(16'h002, 16'h0020);
    expect_register(16'h002, 16'h0010, "access error kept by a write of another bit");
    spi_write_word(16'h002, 16'h0010);
    expect_register(16'h002, 16'h0000, "access error cleared");

    spi_write_word(16'h001, 16'h0002);
    check_equal(64'(bist_pulses), 64'd0, "BIST start while not idle");
    expect_register(16'h002, 16'h0010, "STATUS after refused BIST start");
    expect_register(16'h001, 16'h0000, "CTRL reads BIST_START as 0");
    spi_write_word(16'h00B, 16'h0033);
    check_equal(64'(busy_pulses), 64'd0, "CTX_BUSY write while not idle");
    idle = 1'b1;
    spi_write_word(16'h002, 16'h0010);

    // Receive enabled while the sequencer still shows idle
    spi_write_word(16'h001, 16'h0001);
    accesses_before = memory_accesses();
    spi_write_word(memory_address(2, 9, 3), 16'h6BAD);
    expect_register(memory_address(2, 9, 0), 16'h0000, "H1 read with receive enabled");
    check_equal(64'(memory_accesses() - accesses_before), 64'd0, "memory accesses with receive enabled");
    expect_register(16'h002, 16'h0011, "STATUS after access with receive enabled");
    spi_write_word(16'h001, 16'h0000);
    spi_write_word(16'h002, 16'h0010);

    // Staging untouched by the refused chunks
    spi_write_word(memory_address(2, 9, 3), 16'h7777);
    check_equal(u_h1.memory[9], 64'h7777_B102_A001_A000, "H1 word 9 with staging from before");

    // Accepted BIST start, done and fail flags
    spi_write_word(16'h001, 16'h0002);
    check_equal(64'(bist_pulses), 64'd1, "BIST start while idle");
    bist_busy = 1'b1;
    expect_register(16'h002, 16'h0003, "STATUS with BIST busy");
    expect_register(memory_address(1, 5, 0), 16'h0000, "H0 read during BIST");
    spi_write_word(16'h001, 16'h0002);
    check_equal(64'(bist_pulses), 64'd1, "BIST start during BIST");
    bist_result = 11'h401;
    bist_busy = 1'b0;
    pulse(bist_done, 1);
    expect_register(16'h002, 16'h001D, "STATUS after BIST with a fail");
    expect_register(16'h011, 16'h0401, "BIST_RESULT");
    spi_write_word(16'h002, 16'h0010);
    bist_result = 11'h000;
    expect_register(16'h002, 16'h0005, "STATUS after BIST without a fail");
    spi_write_word(16'h001, 16'h0002);
    check_equal(64'(bist_pulses), 64'd2, "second BIST start");
    expect_register(16'h002, 16'h0001, "BIST done cleared by the start");
    spi_write_word(16'h001, 16'h0003);
    check_equal(64'(bist_pulses), 64'd2, "BIST start together with receive enable");
    spi_write_word(16'h001, 16'h0000);
    spi_write_word(16'h002, 16'h0010);

    spi_write_word(16'h00B, 16'h0033);
    check_equal(64'(busy_pulses), 64'd1, "CTX_BUSY write while idle");
    check_equal(64'(busy_set_seen), 64'h33, "busy_set value");

    pulse(overrun, 1);
    expect_register(16'h002, 16'h0021, "STATUS with overrun");
    spi_write_word(16'h002, 16'h0020);
    expect_register(16'h002, 16'h0001, "overrun cleared");
  endtask

  task automatic test_counters();
    $display("-- event counters");
    repeat (5) begin
      pulse(drop, 1);
      @(negedge clk);
    end
    repeat (3) begin
      pulse(det_missed, 1);
      @(negedge clk);
    end
    pulse(dmd_missed, 1);
    @(negedge clk);
    event_ahead = 1'b1;
    @(negedge clk);
    det_missed = 1'b1;
    dmd_missed = 1'b1;
    @(negedge clk);
    det_missed = 1'b0;
    dmd_missed = 1'b0;
    event_ahead = 1'b0;
    expect_register(16'h00F, 16'd5, "DROP_COUNT");
    expect_register(16'h010, 16'd6, "MISSED_COUNT");
    spi_write_word(16'h00F, 16'h1234);
    expect_register(16'h00F, 16'd0, "DROP_COUNT cleared");
    expect_register(16'h010, 16'd6, "MISSED_COUNT kept");
    spi_write_word(16'h010, 16'h0000);
    expect_register(16'h010, 16'd0, "MISSED_COUNT cleared");
    pulse(drop, 70000);
    expect_register(16'h00F, 16'hFFFF, "DROP_COUNT saturated");
    spi_write_word(16'h00F, 16'h0000);
  endtask

  task automatic test_reset_during_frames();
    logic [15:0] values[$];
    $display("-- frames during reset");
    spi_write_word(16'h009, 16'h0012);
    #(200.0);
    rst_n = 1'b0;
    #(150.0);
    values = {16'h00AB};
    spi_write(16'h009, values);
    spi_read(16'h000, word);
    check_equal(64'(word), 64'h0, "read during reset");
    @(negedge clk);
    rst_n = 1'b1;
    #(CS_GAP);
    expect_register(16'h009, 16'd8, "DET_GUARD at its reset value after reset");
    expect_register(16'h000, 16'h4A52, "ID after reset");
  endtask

  // Reset asserted by an edge, so that every asynchronous reset is seen
  initial begin
    #(1.0);
    rst_n = 1'b0;
    #(120.0);
    @(negedge clk);
    rst_n = 1'b1;
    #(CS_GAP);

    test_reset_values();
    test_register_write_read();
    test_tables();
    test_bursts_at_minimum_hold();
    test_cut_frames();
    test_memory_idle();
    test_memory_busy();
    test_counters();
    test_reset_during_frames();

    $display("requests %0d, core writes %0d, longest request to response %0.1f ns (%0.1f core cycles)",
             spi_requests, core_writes, response_latency_max, response_latency_max / (2.0 * CLOCK_HALF));
    check(response_latency_max < 6.0 * 2.0 * SCLK_HALF, "response within six SCLK periods");
    protocol_errors = u_h0.protocol_errors + u_h1.protocol_errors + u_h2.protocol_errors + u_h3.protocol_errors
                    + u_c.protocol_errors + u_f0.protocol_errors + u_f1.protocol_errors + u_b0.protocol_errors
                    + u_b1.protocol_errors + u_x.protocol_errors + u_q.protocol_errors;
    check_equal(64'(protocol_errors), 64'd0, "memory port protocol errors");

    idle_edges = cfg_edges;
    repeat (200) @(posedge clk);
    check_equal(64'(cfg_edges - idle_edges), 64'd0, "register file clock stopped between requests");
    if (errors != 0) begin
      $fatal(1, "FAILED: %0d of %0d checks", errors, checks);
    end
    $display("PASSED: %0d checks", checks);
    $finish;
  end

endmodule
