`timescale 1ns / 1ps

// Top-level testbench of jrx_chip, one run per +test plusarg.
module jrx_tb;

  // ADDRESS MAP
  localparam logic [15:0] ID            = 16'h000;
  localparam logic [15:0] CTRL          = 16'h001;
  localparam logic [15:0] STATUS        = 16'h002;
  localparam logic [15:0] ADC_DIV       = 16'h003;
  localparam logic [15:0] ADC_SAMPLE_AT = 16'h004;
  localparam logic [15:0] PREAMBLE_LEN  = 16'h005;
  localparam logic [15:0] PACKET_LEN    = 16'h006;
  localparam logic [15:0] BAND_BASE     = 16'h007;
  localparam logic [15:0] DET_THRESHOLD = 16'h008;
  localparam logic [15:0] DET_GUARD     = 16'h009;
  localparam logic [15:0] TRACK_MARGIN  = 16'h00A;
  localparam logic [15:0] CTX_BUSY      = 16'h00B;
  localparam logic [15:0] HOP_CYCLES_LAST = 16'h00C;
  localparam logic [15:0] HOP_CYCLES_MAX  = 16'h00D;
  localparam logic [15:0] HOP_COUNT     = 16'h00E;
  localparam logic [15:0] DROP_COUNT    = 16'h00F;
  localparam logic [15:0] MISSED_COUNT  = 16'h010;
  localparam logic [15:0] BIST_RESULT   = 16'h011;
  localparam logic [15:0] FIFO_LEVEL    = 16'h012;
  localparam logic [15:0] PREAMBLE_TONE = 16'h020;
  localparam logic [15:0] HOP_PATTERN   = 16'h040;
  localparam logic [15:0] TONE_PAIR     = 16'h060;

  localparam logic [15:0] RX_ENABLE  = 16'h0001;
  localparam logic [15:0] BIST_START = 16'h0002;

  localparam logic [15:0] IDLE         = 16'h0001;
  localparam logic [15:0] BIST_BUSY    = 16'h0002;
  localparam logic [15:0] BIST_DONE    = 16'h0004;
  localparam logic [15:0] BIST_FAIL    = 16'h0008;
  localparam logic [15:0] ACCESS_ERROR = 16'h0010;
  localparam logic [15:0] OVERRUN      = 16'h0020;

  localparam int REGION_C  = 5;
  localparam int REGION_X  = 10;

  localparam int MAX_WORDS = 65536;

  // PINS
  logic       clk = 1'b0;
  logic       rst_n = 1'b1;
  logic       host_clk = 1'b0;
  logic       host_rst_n = 1'b1;
  logic       scan_clk = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic [3:0] scan_in = 4'h0;
  wire  [3:0] scan_out;
  wire        spi_sclk;
  wire        spi_cs_n;
  wire        spi_mosi;
  wire        spi_miso;
  wire        det_strobe;
  wire  [3:0] adc_sdata;
  wire        adc_bclk;
  wire        adc_fsync;
  wire  [7:0] host_data;
  wire        host_valid;
  wire        host_ready;

  // RESET TRACKING
  // Outputs are judged only once rst_n has been held low for its minimum and
  // released. Gate simulation starts every flop at random, so before that the
  // outputs toggle freely.
  bit      reset_done = 1'b0;
  realtime reset_fall = 0.0;

  // DESIGN AND MODELS
  jrx_chip dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .spi_sclk   (spi_sclk),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .det_strobe (det_strobe),
    .adc_sdata  (adc_sdata),
    .adc_bclk   (adc_bclk),
    .adc_fsync  (adc_fsync),
    .host_clk   (host_clk),
    .host_rst_n (host_rst_n),
    .host_data  (host_data),
    .host_valid (host_valid),
    .host_ready (host_ready),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_clk   (scan_clk),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  jrx_adc_model #(.HYDROPHONE(0)) adc0 (.reset_done(reset_done), .clk(clk), .adc_bclk(adc_bclk), .adc_fsync(adc_fsync),
                                          .adc_sdata(adc_sdata[0]));
  jrx_adc_model #(.HYDROPHONE(1)) adc1 (.reset_done(reset_done), .clk(clk), .adc_bclk(adc_bclk), .adc_fsync(adc_fsync),
                                          .adc_sdata(adc_sdata[1]));
  jrx_adc_model #(.HYDROPHONE(2)) adc2 (.reset_done(reset_done), .clk(clk), .adc_bclk(adc_bclk), .adc_fsync(adc_fsync),
                                          .adc_sdata(adc_sdata[2]));
  jrx_adc_model #(.HYDROPHONE(3)) adc3 (.reset_done(reset_done), .clk(clk), .adc_bclk(adc_bclk), .adc_fsync(adc_fsync),
                                          .adc_sdata(adc_sdata[3]));

  jrx_spi_master spi (.sclk(spi_sclk), .cs_n(spi_cs_n), .mosi(spi_mosi), .miso(spi_miso));

  jrx_host_reader host (.reset_done(reset_done), .clk(clk), .host_clk(host_clk), .host_data(host_data),
                        .host_valid(host_valid), .host_ready(host_ready));

`ifdef SRAM_MONITOR
  jrx_chip_state chip_state (.reset_done(reset_done), .rst_n(rst_n), .host_rst_n(host_rst_n), .test_mode(test_mode),
                             .scan_en(scan_en), .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi),
                             .spi_miso(spi_miso));
`endif
`ifdef CLOCK_MONITOR
  jrx_clock_state clock_state (.rst_n(rst_n), .host_rst_n(host_rst_n), .host_clk(host_clk), .host_valid(host_valid),
                               .spi_sclk(spi_sclk), .spi_cs_n(spi_cs_n), .spi_mosi(spi_mosi), .spi_miso(spi_miso));
`endif

  // CLOCKS
  realtime period = 8.477ns;
  realtime host_period = 40.0ns;
  bit host_clock_on = 1'b1;
  realtime host_rise = -1.0;

  initial begin
    real period_ns;
    longint period_ps;
    if ($value$plusargs("period_ns=%f", period_ns))
      period = period_ns * 1.0ns;
    period_ps = longint'(period / 1ps);
    host.clock_period = period;
    spi.clock_period = period;
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  // host_clk stops low when switched off
  // Rising edges lie on a grid of 3.1 ns + k * 20 ns, 40 ns apart while the
  // clock runs. A stopped clock sleeps until it is switched on and then
  // rejoins that grid, so that the long runs with the host away do not wake
  // the simulator every 20 ns for nothing. Each falling edge is moved to the
  // core clock edge nearest to 20 ns after its rise (17.9 to 22.1 ns at 8.477
  // ns), so that it adds no time step of its own. The chip uses the rising
  // edge only.
  initial begin
    longint grid_ps;
    longint phase_ps;
    grid_ps = longint'(host_period / 2 / 1ps);
    #(3.1ns + host_period / 2);
    forever begin
      if (!host_clock_on) begin
        while (!host_clock_on)
          wait_change();
        phase_ps = longint'(($realtime - 3.1ns) / 1ps) % grid_ps;
        if (phase_ps != 0)
          #((grid_ps - phase_ps) * 1ps);
      end
      if (host_clock_on) begin
        host_clk = 1'b1;
        host_rise = $realtime;
        #(spi.core_edge_near(host_rise + host_period / 2) - $realtime);
        host_clk = 1'b0;
        #(host_rise + host_period - $realtime);
      end
    end
  end

  // CHECKS
  int errors = 0;
  int checks = 0;
  string test_name = "";
  string case_dir = "tests/cases";
  bit finished = 1'b0;

  function automatic void check(input bit ok, input string message);
    checks++;
    if (ok) begin
      $display("ok    %9.1f us  %s", $realtime / 1.0us, message);
    end else begin
      errors++;
      $display("BENCH FAIL: %s (at %0.1f us)", message, $realtime / 1.0us);
    end
  endfunction

  function automatic void note(input string message);
    $display("note  %s", message);
  endfunction

  function automatic int model_errors();
    int total;
    total = adc0.errors + adc1.errors + adc2.errors + adc3.errors + host.errors + strobe_errors;
`ifdef SRAM_MONITOR
    total += jrx_sram_check::violations() + jrx_sram_check::port_count_errors();
`endif
`ifdef CLOCK_MONITOR
    total += jrx_clock_check::violations();
`endif
    return total;
  endfunction

  task automatic finish_run();
    $display("%0d checks, %0d bench errors, %0d model and protocol errors, %0.1f us simulated",
             checks, errors, model_errors(), $realtime / 1.0us);
    finished = 1'b1;
    $finish;
  endtask

  final begin
`ifdef SRAM_MONITOR
    chip_state.update();
    jrx_sram_check::report();
`endif
`ifdef CLOCK_MONITOR
    jrx_clock_check::report();
`endif
    if (finished && errors + model_errors() == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
  end

  task automatic watchdog(input realtime limit);
    fork
      begin
        #(limit);
        $display("BENCH FAIL: watchdog after %0.1f us in run %s", limit / 1.0us, test_name);
        errors++;
        finished = 1'b1;
        $finish;
      end
    join_none
  endtask

  // DETECTION STROBE
  // A pulse counts only if it rose after the reset has acted, and one that a
  // later reset cuts short is not judged.
  realtime strobe_rise [$];
  event strobe_seen;               // after a rise is recorded
  int strobe_errors = 0;
  realtime strobe_last_rise = 0.0;
  bit strobe_judged = 1'b0;

  always @(det_strobe) begin
    int width;
    if (det_strobe) begin
      strobe_judged = reset_done && rst_n;
      if (strobe_judged) begin
        strobe_last_rise = $realtime;
        strobe_rise.push_back($realtime);
        -> strobe_seen;
      end
    end else begin
      width = int'(($realtime - strobe_last_rise) / period);
      if (strobe_judged && rst_n && width != 16) begin
        $display("BENCH FAIL: det_strobe high for %0d cycles", width);
        strobe_errors++;
      end
      strobe_judged = 1'b0;
    end
  end

  // reset tracking and the strobe at the release
  always @(posedge rst_n or negedge rst_n)
    if (!rst_n) begin
      reset_fall = $realtime;
    end else begin
      if ($realtime - reset_fall >= 100.0ns && det_strobe) begin
        $display("BENCH FAIL: det_strobe high at the release of rst_n (at %0.1f us)", $realtime / 1.0us);
        strobe_errors++;
      end
      if ($realtime - reset_fall >= 100.0ns)
        reset_done = 1'b1;
    end

  // WAITS
  // Every wait on a bench event or pin goes through this one event control.
  // Each distinct event control gets a trigger scheduler of its own, and
  // every scheduler is called in every iteration of every time step, so the
  // bench has this one and the SPI handshake the other. Callers test their
  // own condition again after each wake-up.
  task automatic wait_change();
    @(adc0.sample_sent or strobe_seen or host.byte_moved or host_valid or host_clock_on or posedge host_clk);
  endtask

  task automatic wait_host_valid();
    while (!host_valid)
      wait_change();
  endtask

  // the next rising edge of host_clk
  task automatic wait_host_rise();
    realtime start;
    start = $realtime;
    do
      wait_change();
    while (!(host_clk && host_rise == $realtime && $realtime > start));
  endtask

  task automatic wait_host_bytes(input int count);
    while (host.bytes < count)
      wait_change();
  endtask

  task automatic wait_next_strobe();
    int seen;
    seen = strobe_rise.size();
    while (strobe_rise.size() == seen)
      wait_change();
  endtask

  // BASIC SEQUENCES
  task automatic wait_cycles(input int count);
    #(count * period);
  endtask

  task automatic set_host_reset(input bit asserted);
    if (asserted) begin
      host_rst_n = 1'b0;
      host.reset_stream(1'b1);
    end else begin
      host_rst_n = 1'b1;
      host.reset_stream(1'b0);
    end
  endtask

  task automatic power_on();
    adc_set_div(60);
    host.mode = host.ALWAYS;
    // Both resets stay high for a few clocks first. Verilator starts every
    // flop at zero, so the synchronized resets inside would otherwise never
    // fall and flops with a nonzero reset value would keep zero.
    if ($realtime < 120.0ns)
      #(120.0ns - $realtime);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    host.reset_stream(1'b1);
    #300.0ns;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    host.reset_stream(1'b0);
    #200.0ns;
  endtask

  // REGISTER HELPERS
  task automatic reg_write(input logic [15:0] address, input logic [15:0] data);
    logic [15:0] words[$];
    words = {data};
    spi.write(address, words);
  endtask

  task automatic reg_read(input logic [15:0] address, output logic [15:0] data);
    spi.read(address, data);
  endtask

  task automatic expect_reg(input logic [15:0] address, input logic [15:0] expected, input string name,
                            input logic [15:0] mask = 16'hFFFF);
    logic [15:0] data;
    reg_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("%s reads %04h (expected %04h, mask %04h)", name, data, expected, mask));
  endtask

  function automatic logic [15:0] memory_address(input int region, input int word, input int chunk);
    return 16'((region << 12) | ((word & 511) << 2) | (chunk & 3));
  endfunction

  function automatic int chunks_of(input int region);
    case (region)
      1, 2, 3, 4, 5, 8, 9: return 4;
      6, 7: return 2;
      10: return 3;
      default: return 1;
    endcase
  endfunction

  task automatic mem_write(input int region, input int word, input logic [63:0] value);
    logic [15:0] words[$];
    words = {};
    for (int chunk = 0; chunk < chunks_of(region); chunk++)
      words.push_back(value[16 * chunk +: 16]);
    spi.write(memory_address(region, word, 0), words);
  endtask

  task automatic mem_read(input int region, input int word, output logic [63:0] value);
    logic [15:0] data;
    value = '0;
    for (int chunk = 0; chunk < chunks_of(region); chunk++) begin
      spi.read(memory_address(region, word, chunk), data);
      value[16 * chunk +: 16] = data;
    end
  endtask

  function automatic logic [63:0] width_mask(input int region);
    return (chunks_of(region) == 4) ? 64'hFFFF_FFFF_FFFF_FFFF : ((64'd1 << (16 * chunks_of(region))) - 64'd1);
  endfunction

  task automatic wait_status(input logic [15:0] mask, input logic [15:0] value, input realtime limit,
                             input string what, output bit reached);
    logic [15:0] data;
    realtime start;
    start = $realtime;
    reached = 1'b0;
    while ($realtime - start < limit) begin
      reg_read(STATUS, data);
      if ((data & mask) == value) begin
        reached = 1'b1;
        break;
      end
      #(1.0us);
    end
    check(reached, $sformatf("%s within %0.0f us", what, limit / 1.0us));
  endtask

  task automatic wait_idle(input realtime limit = 2.0ms);
    bit reached;
    wait_status(IDLE, IDLE, limit, "STATUS.IDLE rises", reached);
  endtask

  // ADC STREAM
  task automatic adc_set_div(input int divider);
    adc0.expected_div = divider;
    adc1.expected_div = divider;
    adc2.expected_div = divider;
    adc3.expected_div = divider;
    adc0.clock_period = period;
    adc1.clock_period = period;
    adc2.clock_period = period;
    adc3.clock_period = period;
  endtask

  task automatic adc_restart();
    adc0.restart();
    adc1.restart();
    adc2.restart();
    adc3.restart();
  endtask

  task automatic wait_samples(input int count);
    while (adc0.frames_sent < count)
      wait_change();
  endtask

  // Write CTRL with receive enabled, and start a new sample stream with it.
  task automatic receive_on(input logic [15:0] control);
    adc_restart();
    reg_write(CTRL, control | RX_ENABLE);
  endtask

  // The bit clock may stop inside a slot, so the ADC models stop checking it.
  task automatic adc_stop();
    adc0.stopping = 1'b1;
    adc1.stopping = 1'b1;
    adc2.stopping = 1'b1;
    adc3.stopping = 1'b1;
  endtask

  task automatic receive_off(input logic [15:0] control);
    adc_stop();
    reg_write(CTRL, control & ~RX_ENABLE);
  endtask

  function automatic realtime hop_time(input int divider);
    return 256 * 24 * divider * period;
  endfunction

  // Bench set-up for the short detection runs.
  task automatic fast_adc();
    reg_write(ADC_DIV, 16'd12);
    reg_write(ADC_SAMPLE_AT, 16'd8);
    adc_set_div(12);
  endtask

  // Context word: F0 in bits 47-32, tau 31-16, hypothesis 15-12, chip 9-0.
  function automatic logic [63:0] context_word(input int hypothesis, input int first_frame, input int tau, input int chip);
    return {16'h0, 16'(first_frame), 16'(tau), 4'(hypothesis), 2'b00, 10'(chip)};
  endfunction

  // Contexts seeded 40 frames behind the first frame emit a chip every hop
  // until they catch up.
  task automatic seed_contexts(input logic [7:0] busy);
    for (int context_index = 0; context_index < 8; context_index++)
      if (busy[context_index])
        mem_write(REGION_X, context_index, context_word(context_index, -40 - context_index, 0, 0));
    reg_write(CTX_BUSY, {8'h00, busy});
  endtask

  // CASE FILES
  logic [31:0] setup_words [MAX_WORDS];
  logic [15:0] expect_words [MAX_WORDS];
  int setup_count;
  int expect_count;
  int case_hops;
  logic [15:0] case_control;
  int case_grants;
  int case_missed;
  logic [15:0] expected [$];
  logic [47:0] hop_writes [1024];  // hop, address, data
  int hop_write_count;
  logic [31:0] memory_words [4096];  // address, data read once idle
  int memory_count;

  localparam int HEADER = 16;

  task automatic load_case(input string name, output bit ok);
    string directory;
    int corrupt;
    directory = {case_dir, "/", name};
    for (int i = 0; i < MAX_WORDS; i++) begin
      setup_words[i] = 32'hFFFF_FFFF;
      expect_words[i] = 16'hFFFF;
    end
    $readmemh({directory, "/setup.hex"}, setup_words);
    $readmemh({directory, "/expect.hex"}, expect_words);
    for (int i = 0; i < 1024; i++)
      hop_writes[i] = '1;
    for (int i = 0; i < 4096; i++)
      memory_words[i] = '1;
    $readmemh({directory, "/hops.hex"}, hop_writes);
    $readmemh({directory, "/memory.hex"}, memory_words);
    hop_write_count = int'(hop_writes[0]);
    memory_count = int'(memory_words[0]);
    ok = setup_words[0] != 32'hFFFF_FFFF && expect_words[0] != 16'hFFFF && hop_writes[0] != '1
         && memory_words[0] != '1;
    check(ok, $sformatf("case files of %s read from %s", name, directory));
    if (!ok)
      return;
    setup_count = int'(setup_words[0]);
    case_hops = int'(expect_words[0]);
    expect_count = int'(expect_words[1]);
    case_control = expect_words[2];
    case_grants = int'(expect_words[5]);
    case_missed = int'(expect_words[6]);
    expected = {};
    for (int i = 0; i < expect_count; i++)
      expected.push_back(expect_words[HEADER + i]);
    // a wrong expected word, to see the stream check fail
    if ($value$plusargs("corrupt_word=%d", corrupt) && corrupt >= 0 && corrupt < expect_count) begin
      expected[corrupt] ^= 16'h0001;
      note($sformatf("expected word %0d corrupted to %04h", corrupt, expected[corrupt]));
    end
    adc0.load({directory, "/adc0.hex"}, case_hops * 256 + 256);
    adc1.load({directory, "/adc1.hex"}, case_hops * 256 + 256);
    adc2.load({directory, "/adc2.hex"}, case_hops * 256 + 256);
    adc3.load({directory, "/adc3.hex"}, case_hops * 256 + 256);
    note($sformatf("case %s: %0d set-up writes, %0d hops, %0d expected words, %0d grants, %0d hop writes, %0d memory reads",
                   name, setup_count, case_hops, expect_count, case_grants, hop_write_count, memory_count));
  endtask

  // Set-up writes go out as bursts of consecutive addresses.
  task automatic apply_setup();
    int index;
    index = 1;
    while (index <= setup_count) begin
      logic [15:0] start;
      logic [15:0] words[$];
      start = setup_words[index][31:16];
      words = {setup_words[index][15:0]};
      index++;
      while (index <= setup_count && setup_words[index][31:16] == start + 16'(words.size()) && words.size() < 1024) begin
        words.push_back(setup_words[index][15:0]);
        index++;
      end
      spi.write(start, words);
    end
  endtask

  // RECORD CHECKS
  function automatic bit record_well_formed(input logic [15:0] word0);
    case (word0[15:14])
      2'b01: return word0[10:4] == 7'h00;
      2'b10: return word0[10] == 1'b0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic string record_text(input logic [15:0] word0, input logic [15:0] word1);
    if (word0[15:14] == 2'b01)
      return $sformatf("start ctx %0d hyp %0d F0 %0d", word0[13:11], word0[3:0], word1);
    if (word0[15:14] == 2'b10)
      return $sformatf("chip ctx %0d index %0d m1 %0d m0 %0d", word0[13:11], word0[9:0], word1[15:8], word1[7:0]);
    return $sformatf("bad record %04h %04h", word0, word1);
  endfunction

  // Received words from first to last (exclusive) must be whole records.
  task automatic check_whole_records(input int first, input int last, input string what);
    int bad;
    bad = 0;
    if ((last - first) % 2 != 0) begin
      check(1'b0, $sformatf("%s: odd word count %0d", what, last - first));
      return;
    end
    for (int i = first; i < last; i += 2)
      if (!record_well_formed(host.words[i])) begin
        if (bad < 4)
          $display("      word %0d: %04h %04h", i, host.words[i], host.words[i + 1]);
        bad++;
      end
    check(bad == 0, $sformatf("%s: %0d records, %0d malformed", what, (last - first) / 2, bad));
  endtask

  // Chip indices of each context run on without gaps once a packet start
  // or first chip is seen, unless records were dropped.
  task automatic count_gaps(input int first, input int last, output int gaps);
    int next_index [8];
    gaps = 0;
    for (int c = 0; c < 8; c++)
      next_index[c] = -1;
    for (int i = first; i + 1 < last; i += 2) begin
      logic [15:0] word0;
      int c;
      word0 = host.words[i];
      c = int'(word0[13:11]);
      if (word0[15:14] == 2'b01) begin
        next_index[c] = 0;
      end else if (word0[15:14] == 2'b10) begin
        if (next_index[c] >= 0 && int'(word0[9:0]) != next_index[c])
          gaps++;
        next_index[c] = int'(word0[9:0]) + 1;
      end
    end
  endtask

  task automatic check_exact(input string what);
    int count;
    int first_bad;
    count = host.words.size();
    first_bad = -1;
    for (int i = 0; i < count && i < expected.size(); i++)
      if (host.words[i] != expected[i]) begin
        first_bad = i;
        break;
      end
    if (first_bad >= 0) begin
      $display("      first difference at word %0d: got %04h, expected %04h", first_bad, host.words[first_bad], expected[first_bad]);
      for (int i = first_bad - (first_bad % 2); i < first_bad + 6 && i + 1 < count && i + 1 < expected.size(); i += 2)
        $display("      got %-40s expected %s", record_text(host.words[i], host.words[i + 1]), record_text(expected[i], expected[i + 1]));
    end
    check(first_bad < 0 && count == expected.size(),
          $sformatf("%s: host stream of %0d words equals the %0d expected words", what, count, expected.size()));
  endtask

  // Memory words of the case, read once idle: intermediate results of the
  // last hop that the metrics would round away.
  task automatic check_memories(input string what);
    int wrong [12];
    int total [12];
    int shown;
    logic [15:0] data;
    string names [12] = '{"registers", "H0", "H1", "H2", "H3", "C", "F0", "F1", "B0", "B1", "X", "Q"};
    shown = 0;
    for (int region = 0; region < 12; region++) begin
      wrong[region] = 0;
      total[region] = 0;
    end
    for (int i = 1; i <= memory_count; i++) begin
      logic [15:0] address;
      int region;
      address = memory_words[i][31:16];
      region = int'(address[15:12]);
      reg_read(address, data);
      total[region]++;
      if (data != memory_words[i][15:0]) begin
        wrong[region]++;
        if (shown < 6)
          $display("      %s word %0d chunk %0d: got %04h, expected %04h", names[region], address[10:2], address[1:0],
                   data, memory_words[i][15:0]);
        shown++;
      end
    end
    for (int region = 1; region < 12; region++)
      if (total[region] > 0)
        check(wrong[region] == 0, $sformatf("%s: %s holds the model's words once idle (%0d of %0d chunks differ)",
                                            what, names[region], wrong[region], total[region]));
    expect_reg(STATUS, IDLE, {what, ": memory reads while idle raise no ACCESS_ERROR"}, IDLE | ACCESS_ERROR);
  endtask

  // Wait until the host has taken everything and the FIFO is empty.
  task automatic drain_host(input realtime limit = 500.0us);
    logic [15:0] level;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(FIFO_LEVEL, level);
      if (level == 16'h0 && !host_valid && $realtime - host.last_move > 2.0us)
        break;
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("FIFO drained within %0.0f us (FIFO_LEVEL %0d)", limit / 1.0us, level));
        break;
      end
      #(2.0us);
    end
  endtask

  // RUN REGISTERS
`ifdef SRAM_MONITOR
  // Sixteen scan_clk periods of shift before the first reset, to see every
  // macro clock follow scan_clk.
  task automatic shift_macro_clocks();
    localparam int SCAN_EDGES = 16;
    test_mode = 1'b1;
    scan_en = 1'b1;
    #20.0ns;
    repeat (SCAN_EDGES) begin
      #20.0ns scan_clk = 1'b1;
      #20.0ns scan_clk = 1'b0;
    end
    #20.0ns;
    scan_en = 1'b0;
    test_mode = 1'b0;
    jrx_sram_check::check_shift(SCAN_EDGES);
  endtask
`endif

  task automatic run_registers();
    watchdog(4.0ms);
`ifdef SRAM_MONITOR
    shift_macro_clocks();
`endif
    power_on();
    host_clock_on = 1'b0;

    // reset values
    expect_reg(ID, 16'h4A52, "ID");
    expect_reg(CTRL, 16'h0000, "CTRL after reset");
    expect_reg(STATUS, 16'h0001, "STATUS after reset");
    expect_reg(ADC_DIV, 16'd60, "ADC_DIV after reset");
    expect_reg(ADC_SAMPLE_AT, 16'd32, "ADC_SAMPLE_AT after reset");
    expect_reg(PREAMBLE_LEN, 16'd2, "PREAMBLE_LEN after reset");
    expect_reg(PACKET_LEN, 16'd144, "PACKET_LEN after reset");
    expect_reg(BAND_BASE, 16'd56, "BAND_BASE after reset");
    expect_reg(DET_THRESHOLD, 16'hFFFF, "DET_THRESHOLD after reset");
    expect_reg(DET_GUARD, 16'd8, "DET_GUARD after reset");
    expect_reg(TRACK_MARGIN, 16'd64, "TRACK_MARGIN after reset");
    expect_reg(CTX_BUSY, 16'h0, "CTX_BUSY after reset");
    expect_reg(HOP_CYCLES_LAST, 16'h0, "HOP_CYCLES_LAST after reset");
    expect_reg(HOP_CYCLES_MAX, 16'h0, "HOP_CYCLES_MAX after reset");
    expect_reg(HOP_COUNT, 16'h0, "HOP_COUNT after reset");
    expect_reg(DROP_COUNT, 16'h0, "DROP_COUNT after reset");
    expect_reg(MISSED_COUNT, 16'h0, "MISSED_COUNT after reset");
    expect_reg(BIST_RESULT, 16'h0, "BIST_RESULT after reset");
    expect_reg(FIFO_LEVEL, 16'h0, "FIFO_LEVEL after reset");
    for (int i = 0; i < 32; i += 7) begin
      expect_reg(PREAMBLE_TONE + 16'(i), 16'h0, $sformatf("PREAMBLE_TONE[%0d] after reset", i));
      expect_reg(HOP_PATTERN + 16'(i), 16'h0, $sformatf("HOP_PATTERN[%0d] after reset", i));
    end
    expect_reg(TONE_PAIR + 16'd15, 16'h0, "TONE_PAIR[15] after reset");

    // read and write
    reg_write(CTRL, 16'hFFFC);
    expect_reg(CTRL, 16'h00F4, "CTRL keeps STROBE_HOP and LIVE_MASK, reads 0 elsewhere");
    reg_write(CTRL, 16'h0050);
    expect_reg(CTRL, 16'h0050, "CTRL LIVE_MASK 0101");
    reg_write(CTRL, 16'h0000);
    reg_write(ADC_SAMPLE_AT, 16'h0015);
    expect_reg(ADC_SAMPLE_AT, 16'h0015, "ADC_SAMPLE_AT read and write");
    reg_write(ADC_SAMPLE_AT, 16'd32);
    reg_write(PREAMBLE_LEN, 16'hFFFD);
    expect_reg(PREAMBLE_LEN, 16'h0001, "PREAMBLE_LEN keeps bits 1-0");
    reg_write(PREAMBLE_LEN, 16'h0002);
    reg_write(PACKET_LEN, 16'hFD55);
    expect_reg(PACKET_LEN, 16'h0155, "PACKET_LEN keeps bits 9-0");
    reg_write(PACKET_LEN, 16'h02AA);
    expect_reg(PACKET_LEN, 16'h02AA, "PACKET_LEN 0x2AA");
    reg_write(BAND_BASE, 16'd128);
    expect_reg(BAND_BASE, 16'd128, "BAND_BASE 128");
    reg_write(BAND_BASE, 16'd33);
    expect_reg(BAND_BASE, 16'd33, "BAND_BASE 33");
    reg_write(DET_THRESHOLD, 16'hA5C3);
    expect_reg(DET_THRESHOLD, 16'hA5C3, "DET_THRESHOLD A5C3");
    reg_write(DET_THRESHOLD, 16'h5A3C);
    expect_reg(DET_THRESHOLD, 16'h5A3C, "DET_THRESHOLD 5A3C");
    reg_write(DET_GUARD, 16'hFFAA);
    expect_reg(DET_GUARD, 16'h00AA, "DET_GUARD keeps bits 7-0");
    reg_write(TRACK_MARGIN, 16'hC001);
    expect_reg(TRACK_MARGIN, 16'hC001, "TRACK_MARGIN C001");

    // ADC_DIV rounding and floor
    begin
      int written [8] = '{5, 0, 12, 13, 61, 100, 254, 255};
      int wanted [8] = '{12, 12, 12, 12, 60, 100, 254, 254};
      for (int i = 0; i < 8; i++) begin
        reg_write(ADC_DIV, 16'(written[i]));
        expect_reg(ADC_DIV, 16'(wanted[i]), $sformatf("ADC_DIV written %0d", written[i]));
      end
      reg_write(ADC_DIV, 16'd60);
    end

    // read-only registers ignore writes
    reg_write(ID, 16'h0000);
    expect_reg(ID, 16'h4A52, "ID ignores a write");
    reg_write(HOP_CYCLES_MAX, 16'h1234);
    expect_reg(HOP_CYCLES_MAX, 16'h0, "HOP_CYCLES_MAX ignores a write");
    reg_write(HOP_COUNT, 16'h1234);
    expect_reg(HOP_COUNT, 16'h0, "HOP_COUNT ignores a write");
    reg_write(BIST_RESULT, 16'h07FF);
    expect_reg(BIST_RESULT, 16'h0, "BIST_RESULT ignores a write");
    reg_write(FIFO_LEVEL, 16'h0155);
    expect_reg(FIFO_LEVEL, 16'h0, "FIFO_LEVEL ignores a write");
    reg_write(STATUS, 16'hFFFE);
    expect_reg(STATUS, 16'h0001, "STATUS holds IDLE after writing ones");

    // tables in one burst each
    begin
      logic [15:0] words[$];
      words = {};
      for (int i = 0; i < 32; i++)
        words.push_back(16'hFF80 | 16'((i * 37 + 5) & 16'h7F));
      spi.write(PREAMBLE_TONE, words);
      words = {};
      for (int i = 0; i < 32; i++)
        words.push_back(16'hFFF0 | 16'((i * 7 + 3) & 16'hF));
      spi.write(HOP_PATTERN, words);
      words = {};
      for (int i = 0; i < 16; i++)
        words.push_back(16'h8080 | 16'((i * 11 + 1) & 16'h7F) | (16'((i * 5 + 64) & 16'h7F) << 8));
      spi.write(TONE_PAIR, words);
      for (int i = 0; i < 32; i++)
        expect_reg(PREAMBLE_TONE + 16'(i), 16'((i * 37 + 5) & 16'h7F), $sformatf("PREAMBLE_TONE[%0d]", i));
      for (int i = 0; i < 32; i++)
        expect_reg(HOP_PATTERN + 16'(i), 16'((i * 7 + 3) & 16'hF), $sformatf("HOP_PATTERN[%0d]", i));
      for (int i = 0; i < 16; i++)
        expect_reg(TONE_PAIR + 16'(i), 16'((i * 11 + 1) & 16'h7F) | (16'((i * 5 + 64) & 16'h7F) << 8),
                   $sformatf("TONE_PAIR[%0d]", i));
    end

    // unlisted addresses
    begin
      logic [15:0] unlisted [9] = '{16'h013, 16'h01F, 16'h070, 16'h07F, 16'h0FF, 16'h800, 16'h0FFF, 16'hC000, 16'hF3A5};
      for (int i = 0; i < 9; i++) begin
        reg_write(unlisted[i], 16'hBEEF);
        expect_reg(unlisted[i], 16'h0000, $sformatf("unlisted address %04h reads 0 after a write", unlisted[i]));
      end
      expect_reg(PREAMBLE_TONE, 16'd5, "PREAMBLE_TONE[0] untouched by unlisted writes");
    end

    spi_frame_checks();
    sram_idle_checks();
    refused_while_receiving();
    finish_run();
  endtask

  // SPI FRAMES
  task automatic spi_frame_checks();
    logic [15:0] data;
    logic [15:0] words[$];
    logic [15:0] table_before [32];

    for (int i = 0; i < 32; i++) begin
      reg_read(PREAMBLE_TONE + 16'(i), data);
      table_before[i] = data;
    end

    // one word at the minimum CS hold, then the next frame after the minimum gap
    spi.hold_time = 25.0ns;
    spi.gap_time = 100.0ns;
    reg_write(PREAMBLE_TONE + 16'd4, 16'h0011);
    reg_read(PREAMBLE_TONE + 16'd5, data);
    check(data == table_before[5], "one-word frame at 25 ns hold: next word untouched");
    reg_read(PREAMBLE_TONE + 16'd4, data);
    check(data == 16'h0011, "one-word frame at 25 ns hold: word written");

    // two words at minimum hold, then a write frame at once
    words = {16'h0021, 16'h0022};
    spi.write(PREAMBLE_TONE + 16'd8, words);
    reg_write(PREAMBLE_TONE + 16'd20, 16'h0033);
    reg_read(PREAMBLE_TONE + 16'd10, data);
    check(data == table_before[10], "two-word frame at 25 ns hold: no third write");
    reg_read(PREAMBLE_TONE + 16'd8, data);
    check(data == 16'h0021, "two-word frame: first word written");
    reg_read(PREAMBLE_TONE + 16'd9, data);
    check(data == 16'h0022, "two-word frame: second word written");
    reg_read(PREAMBLE_TONE + 16'd20, data);
    check(data == 16'h0033, "frame started 100 ns after a 25 ns hold is written");
    reg_read(PREAMBLE_TONE + 16'd21, data);
    check(data == table_before[21], "frame after the minimum gap: next word untouched");

    // a read right after a write returns the new value
    reg_write(DET_GUARD, 16'h0042);
    reg_read(DET_GUARD, data);
    check(data == 16'h0042, "read at the minimum gap after a write sees the new value");

    // cut inside the second data word: first written, second not
    for (int cut = 0; cut < 16; cut += 5) begin
      words = {16'h0040 | 16'(cut), 16'h007F};
      reg_write(PREAMBLE_TONE + 16'd13, 16'h0001);
      spi.write(PREAMBLE_TONE + 16'd12, words, 40 + cut);
      reg_read(PREAMBLE_TONE + 16'd12, data);
      check(data == (16'h0040 | 16'(cut)), $sformatf("frame cut %0d bits into word 2: word 1 written", cut));
      reg_read(PREAMBLE_TONE + 16'd13, data);
      check(data == 16'h0001, $sformatf("frame cut %0d bits into word 2: word 2 not written", cut));
    end
    spi.write(PREAMBLE_TONE + 16'd13, {16'h0055}, 39);
    reg_read(PREAMBLE_TONE + 16'd13, data);
    check(data == 16'h0001, "CS raised one bit before the end of a word: no write");

    // cut inside command, address or first word
    begin
      int cuts [7] = '{4, 8, 16, 23, 24, 31, 38};
      for (int i = 0; i < 7; i++) begin
        spi.write(PREAMBLE_TONE + 16'd14, {16'h006E}, cuts[i]);
        reg_read(PREAMBLE_TONE + 16'd14, data);
        check(data == table_before[14], $sformatf("frame cut after %0d bits makes no write", cuts[i]));
      end
    end

    // other command bytes are ignored until CS rises
    begin
      logic [7:0] commands [5] = '{8'h00, 8'h01, 8'h04, 8'h82, 8'hFF};
      for (int i = 0; i < 5; i++) begin
        spi.raw(commands[i], PREAMBLE_TONE + 16'd16, {16'h0055, 16'h0056});
        reg_read(PREAMBLE_TONE + 16'd16, data);
        check(data == table_before[16], $sformatf("command %02h ignored", commands[i]));
      end
      reg_read(PREAMBLE_TONE + 16'd17, data);
      check(data == table_before[17], "ignored commands write nothing after their address");
    end

    reg_write(DROP_COUNT, 16'h0);
    expect_reg(DROP_COUNT, 16'h0, "DROP_COUNT write clears");
  endtask

  // SRAM ACCESS
  task automatic sram_idle_checks();
    logic [63:0] value;
    logic [63:0] written;
    int last_word;

    for (int region = 1; region <= 11; region++) begin
      last_word = (region == 5 || region == 10) ? 255 : 511;
      for (int k = 0; k < 2; k++) begin
        int word;
        word = (k == 0) ? 0 : last_word;
        written = {16'(region * 4096 + 'h0A00 + word), 16'(region * 4096 + 'h0B00 + k),
                   16'(16'h5A00 ^ word), 16'(16'hC300 + region)} & width_mask(region);
        mem_write(region, word, written);
        mem_read(region, word, value);
        check(value == written, $sformatf("region %0d word %0d reads back %016h (wrote %016h)",
                                          region, word, value, written));
      end
    end

    // staged chunks commit only with the highest chunk
    for (int region = 1; region <= 10; region++) begin
      logic [15:0] words[$];
      logic [63:0] old_word;
      logic [63:0] new_word;
      int top;
      top = chunks_of(region) - 1;
      mem_write(region, 7, 64'h1111_2222_3333_4444 & width_mask(region));
      mem_read(region, 7, old_word);
      words = {};
      for (int chunk = 0; chunk < top; chunk++)
        words.push_back(16'hE000 + 16'(chunk));
      spi.write(memory_address(region, 7, 0), words);
      mem_read(region, 7, new_word);
      check(new_word == old_word, $sformatf("region %0d: chunks below the highest do not write", region));
      spi.write(memory_address(region, 7, top), {16'hD00D});
      mem_read(region, 7, new_word);
      written = 64'h0;
      for (int chunk = 0; chunk < top; chunk++)
        written[16 * chunk +: 16] = 16'hE000 + 16'(chunk);
      written[16 * top +: 16] = 16'hD00D;
      check(new_word == written, $sformatf("region %0d: highest chunk commits the staged word (%016h)", region, new_word));
    end

    expect_reg(STATUS, 16'h0001, "no ACCESS_ERROR after accesses while idle");
  endtask

  task automatic refused_while_receiving();
    logic [63:0] value;
    logic [15:0] data;

    mem_write(REGION_C, 3, 64'h0123_4567_89AB_CDEF);
    mem_write(REGION_X, 2, 64'h0000_5555_6666_7777);
    fast_adc();
    receive_on(16'h0010);
    #(2.0us);
    expect_reg(STATUS, 16'h0000, "STATUS while receiving: IDLE low, no error", IDLE | ACCESS_ERROR);

    mem_write(REGION_C, 3, 64'hFFFF_0000_FFFF_0000);
    expect_reg(STATUS, ACCESS_ERROR, "C write while receiving sets ACCESS_ERROR", ACCESS_ERROR | IDLE);
    reg_write(STATUS, ACCESS_ERROR);
    expect_reg(STATUS, 16'h0000, "ACCESS_ERROR clears on writing 1", ACCESS_ERROR);
    reg_read(memory_address(REGION_C, 3, 0), data);
    check(data == 16'h0, $sformatf("C read while receiving returns 0 (got %04h)", data));
    expect_reg(STATUS, ACCESS_ERROR, "C read while receiving sets ACCESS_ERROR", ACCESS_ERROR);
    reg_write(STATUS, ACCESS_ERROR);
    reg_read(memory_address(REGION_X, 2, 1), data);
    check(data == 16'h0, $sformatf("X read while receiving returns 0 (got %04h)", data));
    reg_write(STATUS, ACCESS_ERROR);

    reg_write(CTX_BUSY, 16'h00FF);
    expect_reg(CTX_BUSY, 16'h0000, "CTX_BUSY write while receiving is ignored");
    reg_write(DET_GUARD, 16'h0017);
    expect_reg(DET_GUARD, 16'h0017, "registers stay writable while receiving");

    reg_write(CTRL, 16'h0011 | BIST_START);
    expect_reg(STATUS, ACCESS_ERROR, "BIST start while receiving refused with ACCESS_ERROR",
               ACCESS_ERROR | BIST_BUSY | BIST_DONE);
    expect_reg(CTRL, 16'h0011, "BIST_START reads 0");
    reg_write(STATUS, ACCESS_ERROR);

    receive_off(16'h0010);
    wait_idle();
    mem_read(REGION_C, 3, value);
    check(value == 64'h0123_4567_89AB_CDEF, $sformatf("refused C write left the word as it was (%016h)", value));
    mem_read(REGION_X, 2, value);
    check(value == 64'h0000_5555_6666_7777, "X word unchanged while receiving");
    expect_reg(STATUS, IDLE, "STATUS idle without error at the end", IDLE | ACCESS_ERROR | OVERRUN);
  endtask

  // EPOCH CHECKS
  // Words between host resets must be whole records; the epoch that a reset
  // or a flush cut short may end inside a record.
  task automatic check_epochs(input string what);
    int starts [$];
    starts = host.epoch_start;
    starts.push_front(0);
    starts.push_back(host.words.size());
    for (int e = 0; e + 1 < starts.size(); e++) begin
      int first;
      int last;
      first = starts[e];
      last = starts[e + 1];
      if (e + 2 < starts.size())
        last = first + ((last - first) / 2) * 2;
      if (last > first)
        check_whole_records(first, last, $sformatf("%s, stream %0d", what, e));
    end
  endtask

  // RUN RESETS
  int unsigned seed = 1;

  function automatic int unsigned random_below(input int unsigned limit);
    seed = seed * 32'd1664525 + 32'd1013904223;
    return (seed >> 8) % limit;
  endfunction

  // Tables are read in full, PREAMBLE_TONE alone, or not at all, as far as
  // they were written since the last reset.
  typedef enum int {TABLES_NONE, TABLES_PREAMBLE, TABLES_ALL} tables_t;

  task automatic check_reset_values(input string when, input tables_t tables = TABLES_ALL);
    logic [15:0] data;
    int wrong;
    string what;
    logic [15:0] addresses [19] = '{ID, CTRL, STATUS, ADC_DIV, ADC_SAMPLE_AT, PREAMBLE_LEN, PACKET_LEN, BAND_BASE,
                                    DET_THRESHOLD, DET_GUARD, TRACK_MARGIN, CTX_BUSY, HOP_CYCLES_LAST,
                                    HOP_CYCLES_MAX, HOP_COUNT, DROP_COUNT, MISSED_COUNT, BIST_RESULT, FIFO_LEVEL};
    logic [15:0] values [19] = '{16'h4A52, 16'h0, 16'h1, 16'd60, 16'd32, 16'd2, 16'd144, 16'd56, 16'hFFFF, 16'd8,
                                 16'd64, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0, 16'h0};
    wrong = 0;
    for (int i = 0; i < 19; i++) begin
      reg_read(addresses[i], data);
      if (data != values[i]) begin
        $display("      register %03h reads %04h, reset value %04h", addresses[i], data, values[i]);
        wrong++;
      end
    end
    if (tables != TABLES_NONE)
      for (int i = 0; i < 32; i++) begin
        reg_read(PREAMBLE_TONE + 16'(i), data);
        if (data != 0) wrong++;
      end
    if (tables == TABLES_ALL) begin
      for (int i = 0; i < 32; i++) begin
        reg_read(HOP_PATTERN + 16'(i), data);
        if (data != 0) wrong++;
      end
      for (int i = 0; i < 16; i++) begin
        reg_read(TONE_PAIR + 16'(i), data);
        if (data != 0) wrong++;
      end
    end
    case (tables)
      TABLES_ALL: what = "every register and table";
      TABLES_PREAMBLE: what = "every register and PREAMBLE_TONE";
      default: what = "every register";
    endcase
    check(wrong == 0, $sformatf("%s: %s at its reset value (%0d wrong)", when, what, wrong));
  endtask

  // rst_n low for its minimum with CS high, then CS high for 100 ns more
  task automatic pulse_chip_reset(input realtime length = 100.0ns);
    adc_stop();
    rst_n = 1'b0;
    host.reset_stream(1'b1);
    #(length);
    rst_n = 1'b1;
    if (host_rst_n)
      host.reset_stream(1'b0);
    spi.cs_rise_time = $realtime;
  endtask

  task automatic fill_registers();
    logic [15:0] words[$];
    reg_write(DET_THRESHOLD, 16'h1234);
    reg_write(DET_GUARD, 16'h0003);
    reg_write(PACKET_LEN, 16'h0033);
    words = {};
    for (int i = 0; i < 32; i++)
      words.push_back(16'(i + 1));
    spi.write(PREAMBLE_TONE, words);
  endtask

  // The seeded contexts emit a record every hop from the first.
  task automatic start_traffic(input logic [7:0] contexts);
    fast_adc();
    reg_write(PACKET_LEN, 16'd1023);
    seed_contexts(contexts);
    receive_on(16'h0010);
  endtask

  // Records of one hop from eight seeded contexts, less the word that the
  // host side may already hold.
  localparam int BATCH = 14;

  task automatic wait_fifo_level(input int words, input realtime limit, output bit reached);
    logic [15:0] level;
    realtime start;
    start = $realtime;
    reached = 1'b0;
    while ($realtime - start < limit) begin
      reg_read(FIFO_LEVEL, level);
      if (int'(level) >= words) begin
        reached = 1'b1;
        break;
      end
      #(5.0us);
    end
    if (!reached) begin
      logic [15:0] busy;
      logic [15:0] hops;
      reg_read(CTX_BUSY, busy);
      reg_read(HOP_COUNT, hops);
      note($sformatf("FIFO_LEVEL %0d after %0.0f us, CTX_BUSY %02h, HOP_COUNT %0d, %0d bytes taken",
                     level, limit / 1.0us, busy, hops, host.bytes));
    end
  endtask

  task automatic run_resets();
    logic [15:0] data;
    logic [15:0] words[$];
    bit reached;
    int moved;
    watchdog(12.0ms);
    void'($value$plusargs("seed=%d", seed));
    note($sformatf("random start from seed %0d", seed));
    power_on();

    // random start with the receiver running, then the shortest chip reset
    fast_adc();
    receive_on(16'h00F4);
    // random ADC_DIV writes change the bit clock, which the models then ignore
    adc_stop();
    for (int i = 0; i < 60; i++) begin
      logic [15:0] address;
      address = 16'(random_below(32'h80));
      if (address == CTRL)
        data = 16'(random_below(32'h100)) & 16'hFFF5;
      else
        data = 16'(random_below(32'h10000));
      if (random_below(4) == 0)
        spi.write(address, {data, ~data}, 24 + int'(random_below(32)));
      else
        reg_write(address, data);
    end
    pulse_chip_reset(100.0ns);
    check_reset_values("after random writes and a 100 ns rst_n");

    // rst_n alone, minimum length, with an access 100 ns after release
    fill_registers();
    pulse_chip_reset(100.0ns);
    reg_read(DET_THRESHOLD, data);
    check(data == 16'hFFFF, "read 100 ns after a 100 ns rst_n returns the reset value");
    reg_read(ID, data);
    check(data == 16'h4A52, "ID after a 100 ns rst_n");

    // CS high alone: frame cut inside a burst, next frame after 100 ns
    words = {};
    for (int i = 0; i < 8; i++)
      words.push_back(16'(16'h40 + i));
    spi.write(PREAMBLE_TONE, words, 24 + 16 * 3 + 7);
    spi.write(PREAMBLE_TONE + 16'd10, {16'h0077});
    reg_read(PREAMBLE_TONE + 16'd2, data);
    check(data == 16'h42, "burst cut by CS: words before the cut written");
    reg_read(PREAMBLE_TONE + 16'd3, data);
    check(data == 16'h0, "burst cut by CS: cut word not written");
    reg_read(PREAMBLE_TONE + 16'd10, data);
    check(data == 16'h77, "frame 100 ns after the cut written");

    // rst_n in the middle of a burst
    fill_registers();
    fork
      begin
        words = {};
        for (int i = 0; i < 32; i++)
          words.push_back(16'h55);
        spi.write(PREAMBLE_TONE, words, 24 + 16 * 10 + 9);
      end
      begin
        #(24 * 50.0ns + 16 * 50.0ns * 6 + 10.0ns);
        rst_n = 1'b0;
        host.reset_stream(1'b1);
      end
    join
    #(150.0ns);
    rst_n = 1'b1;
    host.reset_stream(1'b0);
    spi.cs_rise_time = $realtime;
    check_reset_values("after rst_n in the middle of a burst", TABLES_PREAMBLE);

    // a read frame with rst_n low all through returns zeros
    reg_write(DET_THRESHOLD, 16'h1234);
    fork
      reg_read(DET_THRESHOLD, data);
      begin
        #(10.0ns);
        rst_n = 1'b0;
        host.reset_stream(1'b1);
      end
    join
    rst_n = 1'b1;
    host.reset_stream(1'b0);
    spi.cs_rise_time = $realtime;
    check(data == 16'h0, $sformatf("read frame inside rst_n returns 0 (got %04h)", data));
    expect_reg(DET_THRESHOLD, 16'hFFFF, "DET_THRESHOLD after rst_n over a read frame");

    // rst_n swept over the bits of a data word and the crossing after it
    for (int step = 0; step < 30; step++) begin
      realtime offset;
      // bit by bit over the word, then core cycle by core cycle from two
      // before its last edge to eleven after
      offset = (step < 16) ? (24 * 50.0ns + step * 50.0ns + 20.0ns)
                           : (24 * 50.0ns + 15 * 50.0ns + 25.0ns + (step - 18) * period);
      reg_write(DET_GUARD, 16'h0003);
      fork
        spi.write(DET_GUARD, {16'h00A5}, 40);
        begin
          #(offset);
          rst_n = 1'b0;
          host.reset_stream(1'b1);
        end
      join
      #(100.0ns);
      rst_n = 1'b1;
      host.reset_stream(1'b0);
      spi.cs_rise_time = $realtime;
      // the read samples about 1.2 us after the release, long after a late
      // load from the held word would have landed
      reg_read(DET_GUARD, data);
      if (data != 16'd8)
        check(1'b0, $sformatf("rst_n %0.1f ns into a write frame: DET_GUARD %02h, reset value 08", offset / 1.0ns, data));
    end
    reg_write(DET_GUARD, 16'h0005);
    expect_reg(DET_GUARD, 16'h0005, "rst_n swept over 30 points of an SPI word: no late write, SPI works after");

    // CS raised at each bit of a data word
    reg_write(DET_GUARD, 16'h0003);
    for (int cut = 0; cut < 16; cut++)
      spi.write(DET_GUARD, {16'h00A5}, 24 + cut);
    expect_reg(DET_GUARD, 16'h0003, "CS raised at each of the 16 bits of a word: no write");

    // host traffic from seeded contexts
    host.mode = host.NEVER;
    start_traffic(8'hFF);
    wait_fifo_level(BATCH, 1.5 * hop_time(12), reached);
    check(reached, "records waiting in the FIFO");

    // host_rst_n at minimum length over a byte transfer, twice with the
    // host clock running and then with it stopped after one of three
    // successive edges, so that the read side holds its state in reset;
    // each reset flushes the FIFO, so every step takes the next hop
    for (int step = 0; step < 5 && reached; step++) begin
      host.mode = host.ALWAYS;
      wait_bytes(5, 5.0us, reached);
      if (step < 2) begin
        #(1.0ns + step * 20.0ns);
      end else begin
        repeat (step - 1) wait_host_rise();
        host_clock_on = 1'b0;
        #(30.0ns);
      end
      set_host_reset(1'b1);
      #(2.0ns);
      check(!host_valid, $sformatf("host_valid low at once in host_rst_n, step %0d", step));
      #(98.0ns);
      moved = host.bytes;
      set_host_reset(1'b0);
      if (!host_clock_on) begin
        #(100.0ns);
        host_clock_on = 1'b1;
      end
      #(1.0us);
      check(host.bytes == moved, $sformatf("host ready from the first cycle after host_rst_n, no stale byte, step %0d", step));
      reg_read(FIFO_LEVEL, data);
      check(data == 16'h0, $sformatf("FIFO empty after host_rst_n, step %0d (FIFO_LEVEL %0d)", step, data));
      host.mode = host.NEVER;
      wait_fifo_level(BATCH, 1.5 * hop_time(12), reached);
      check(reached, $sformatf("whole records again after host_rst_n step %0d", step));
    end

    // host_rst_n held over a hop: the core runs on and drops its records
    // as for a full FIFO
    if (reached) begin
      int hop;
      reg_write(DROP_COUNT, 16'h0);
      set_host_reset(1'b1);
      hop = adc0.frames_sent / 256;
      wait_samples((hop + 1) * 256);
      #(250.0us);
      set_host_reset(1'b0);
      expect_reg(DROP_COUNT, 16'd8, "records of a hop in host_rst_n dropped and counted");
      expect_reg(FIFO_LEVEL, 16'h0, "FIFO empty after a hop in host_rst_n");
    end

    // chip reset while the host reads the next hop's records, in its
    // demodulation
    host.mode = host.ALWAYS;
    reg_write(CTRL, 16'h0015);
    wait_next_strobe();
    moved = host.bytes;
    wait_bytes(4, 20.0us, reached);
    check(reached, "records again after host_rst_n held over a hop");
    pulse_chip_reset(100.0ns);
    check(host.bytes - moved < 4 * 8, $sformatf("rst_n came before the last record of the hop (%0d bytes)", host.bytes - moved));
    reg_read(STATUS, data);
    check(data == 16'h0001, $sformatf("STATUS idle after rst_n in traffic (%04h)", data));
    reg_read(CTX_BUSY, data);
    check(data == 16'h0, "contexts free after rst_n in traffic");
    moved = host.bytes;
    #(20.0us);
    check(host.bytes == moved && !host_valid, "no host byte after rst_n flushed the FIFO");

    // all three resets together at minimum length, in traffic
    host.mode = host.NEVER;
    start_traffic(8'hFF);
    wait_fifo_level(BATCH, 1.5 * hop_time(12), reached);
    host.mode = host.ALWAYS;
    wait_bytes(16, 5.0us, reached);
    // contexts 40 frames behind read frames not held since the enable
    begin
      int first;
      int wrong;
      first = host.epoch_start[host.epoch_start.size() - 1];
      wrong = 0;
      for (int r = 0; r < 4; r++)
        if (host.words.size() < first + 2 * r + 2 || host.words[first + 2 * r] != (16'h8000 | 16'(r << 11))
            || host.words[first + 2 * r + 1] != 16'h0000)
          wrong++;
      check(wrong == 0, $sformatf("first records after rst_n in demodulation are chip 0 of contexts 0-3 with metrics 0 (%0d wrong)",
                                  wrong));
    end
    #(3.0ns);
    fork
      pulse_chip_reset(100.0ns);
      begin
        set_host_reset(1'b1);
        #(100.0ns);
        set_host_reset(1'b0);
      end
      spi.write(DET_GUARD, {16'h0011}, 30);
    join
    reg_read(ID, data);
    check(data == 16'h4A52, "SPI works 100 ns after all three resets together");
    check_reset_values("after all three resets together", TABLES_NONE);
    moved = host.bytes;
    #(10.0us);
    check(host.bytes == moved && !host_valid, "host port quiet after all three resets");

    check_epochs("host stream over the resets");
    finish_run();
  endtask

  // RUN BIST
  task automatic run_bist_and_wait(input string what, input realtime limit);
    logic [15:0] data;
    bit reached;
    reg_read(CTRL, data);
    reg_write(CTRL, data | BIST_START);
    wait_status(BIST_DONE | BIST_BUSY, BIST_DONE, limit, {what, ": BIST done"}, reached);
    reg_read(STATUS, data);
    check((data & (BIST_FAIL | BIST_BUSY | ACCESS_ERROR)) == 0 && (data & IDLE) != 0,
          $sformatf("%s: STATUS %04h without BIST_FAIL or ACCESS_ERROR, idle again", what, data));
    expect_reg(BIST_RESULT, 16'h0000, {what, ": BIST_RESULT"});
    reg_read(CTRL, data);
    check((data & BIST_START) == 0, {what, ": BIST_START reads 0"});
  endtask

  // Polls every 20 ns from the start, and the runs depend on the poll at
  // which the task returns. Bytes move only at rising edges of host_clk, so
  // while the clock runs the task sleeps until a byte moves and resumes at
  // the first poll after it, the poll that would have seen it first. The
  // polls between would each have taken a time step of their own.
  task automatic wait_bytes(input int count, input realtime limit, output bit reached);
    int target;
    int seen;
    longint start_ps;
    longint end_ps;
    longint poll_ps;
    longint now_ps;
    target = host.bytes + count;
    start_ps = longint'($realtime / 1ps);
    end_ps = start_ps + longint'(limit / 1ps);
    poll_ps = start_ps;
    forever begin
      now_ps = longint'($realtime / 1ps);
      if (poll_ps > now_ps)
        #((poll_ps - now_ps) * 1ps);
      if (host.bytes >= target || poll_ps >= end_ps)
        break;
      poll_ps += 20000;
      seen = host.bytes;
      while (host_clock_on && host.bytes == seen && longint'($realtime / 1ps) + 40000 < end_ps)
        wait_change();
      now_ps = longint'($realtime / 1ps);
      if (host.bytes != seen)
        now_ps++;
      if (now_ps > poll_ps)
        poll_ps = start_ps + (now_ps - start_ps + 19999) / 20000 * 20000;
    end
    reached = host.bytes >= target;
    if (!reached)
      check(1'b0, $sformatf("%0d host bytes within %0.1f us", count, limit / 1.0us));
  endtask

  task automatic run_bist();
    logic [15:0] data;
    bit reached;
    int moved;
    int boundary;
    watchdog(4.0ms);
    power_on();

    // context 7 waits for a frame far ahead and emits nothing
    host.mode = host.NEVER;
    mem_write(REGION_X, 7, context_word(7, 300, 0, 0));
    reg_write(CTX_BUSY, 16'h0080);
    start_traffic(8'h7F);
    wait_fifo_level(BATCH - 2, 1.5 * hop_time(12), reached);
    check(reached, "records waiting in the FIFO before BIST");
    receive_off(16'h0010);
    wait_idle();
    expect_reg(CTX_BUSY, 16'h0000, "contexts cleared by receive disable");

    // BIST started while the host holds off a byte with its clock running:
    // the read side stops only after that byte, so BIST must wait for it,
    // here longer than the 10,240 cycles of a whole march
    wait_host_valid();
    moved = host.bytes;
    reg_read(CTRL, data);
    reg_write(CTRL, data | BIST_START);
    #(120.0us);
    reg_read(STATUS, data);
    check((data & (BIST_BUSY | BIST_DONE)) == BIST_BUSY,
          $sformatf("BIST waits while the host holds its byte (STATUS %04h)", data));
    check(host_valid && host.bytes == moved, "the held byte is still offered during the wait");
    host.mode = host.ALWAYS;
    wait_status(BIST_DONE, BIST_DONE, 1.0ms, "BIST done once the byte moved", reached);
    check(host.bytes - moved == 1, $sformatf("exactly the held byte moved (%0d bytes)", host.bytes - moved));
    reg_read(STATUS, data);
    check((data & (BIST_FAIL | BIST_BUSY | ACCESS_ERROR)) == 0, $sformatf("BIST passed, STATUS %04h", data));
    expect_reg(BIST_RESULT, 16'h0, "BIST_RESULT after BIST during host reads");
    expect_reg(FIFO_LEVEL, 16'h0, "FIFO flushed by BIST");
    expect_reg(CTX_BUSY, 16'h0, "contexts cleared by BIST");
    moved = host.bytes;
    #(20.0us);
    check(host.bytes == moved && !host_valid, "no stale byte after BIST");
    host.reset_stream(1'b0);
    boundary = host.words.size();

    // traffic resumes from chip 0; host_rst_n falls in the host cycle that
    // fetches the second word, and BIST then runs with the read side in reset
    host.mode = host.NEVER;
    start_traffic(8'h03);
    wait_fifo_level(3, 1.5 * hop_time(12), reached);
    check(reached, "records waiting in the FIFO after the first BIST");
    receive_off(16'h0010);
    wait_idle();
    wait_host_valid();
    moved = host.bytes;
    host.mode = host.ALWAYS;
    wait_host_bytes(moved + 2);
    wait_host_rise();
    #(5.0ns);
    set_host_reset(1'b1);
    check(host.words.size() == boundary + 1 && host.words[boundary] == 16'h8000,
          $sformatf("first word after BIST is chip 0 of context 0 (%0d words)", host.words.size() - boundary));
    run_bist_and_wait("BIST with the read side reset in a fetch", 1.0ms);
    set_host_reset(1'b0);
    expect_reg(FIFO_LEVEL, 16'h0, "FIFO flushed by BIST in host_rst_n");
    moved = host.bytes;
    #(10.0us);
    check(host.bytes == moved && !host_valid, "no stale byte after BIST in host_rst_n");
    finish_run();
  endtask

  task automatic run_bist_nohost();
    watchdog(3.0ms);
    power_on();

    host_clock_on = 1'b0;
    #(1.0us);
    run_bist_and_wait("host_clk stopped", 2.0ms);

    host_clock_on = 1'b1;
    set_host_reset(1'b1);
    #(1.0us);
    run_bist_and_wait("host_rst_n held low", 2.0ms);

    host_clock_on = 1'b0;
    #(1.0us);
    run_bist_and_wait("host_clk stopped and host_rst_n low", 2.0ms);

    host_clock_on = 1'b1;
    #(1.0us);
    set_host_reset(1'b0);
    #(5.0us);
    check(!host_valid, "host port quiet after BIST without host");
    expect_reg(FIFO_LEVEL, 16'h0, "FIFO empty after BIST without host");
    run_bist_and_wait("host_clk running", 2.0ms);
    pulse_chip_reset(100.0ns);
    expect_reg(STATUS, IDLE, "rst_n clears BIST_DONE");
    finish_run();
  endtask

  // RUN BIST_STOP
  // After a flush the first record must be chip 0 of context 0. The context
  // is seeded 40 frames behind, in frames not written since the enable,
  // which read as 0, so its metrics are 0.
  task automatic check_first_record(input int first, input string what);
    int count;
    count = host.words.size() - first;
    check(count >= 2 && host.words[first] == 16'h8000,
          $sformatf("first record %s is chip 0 of context 0 (%0d words%s)", what, count,
                    count > 0 ? $sformatf(", first %04h", host.words[first]) : ""));
    if (count >= 2)
      check(host.words[first + 1] == 16'h0000,
            $sformatf("first record %s has metrics 0 from frames not held (%04h)", what, host.words[first + 1]));
  endtask

  task automatic resume_traffic(input int first, input string what);
    bit reached;
    host.mode = host.ALWAYS;
    start_traffic(8'h03);
    wait_bytes(8, 1.5 * hop_time(12), reached);
    receive_off(16'h0010);
    wait_idle();
    drain_host();
    check_first_record(first, what);
    check_whole_records(first, host.words.size(), {"records ", what});
  endtask

  task automatic stopped_bist(input string what);
    int moved;
    #(1.0us);
    run_bist_and_wait({"host_clk stopped ", what}, 1.0ms);
    expect_reg(FIFO_LEVEL, 16'h0, {"FIFO flushed by BIST with host_clk stopped ", what});
    moved = host.bytes;
    host_clock_on = 1'b1;
    #(10.0us);
    check(host.bytes == moved && !host_valid, {"no stale byte once host_clk runs again, stopped ", what});
    host.reset_stream(1'b0);
  endtask

  // BIST with host_clk stopped while the read pointer is not zero: in the
  // host cycle after a fetch, which leaves the read request high, and with
  // the FIFO emptied by the host. Traffic after each BIST must start with a
  // whole record.
  task automatic run_bist_stop();
    bit reached;
    int moved;
    int boundary;
    watchdog(5.0ms);
    power_on();

    // BIST leaves its last pattern in B0 and B1, which is not held
    run_bist_and_wait("host_clk running", 1.0ms);

    // two records wait, less the word that the host side holds
    host.mode = host.NEVER;
    start_traffic(8'h03);
    wait_fifo_level(3, 1.5 * hop_time(12), reached);
    check(reached, "records waiting in the FIFO");
    receive_off(16'h0010);
    wait_idle();
    wait_host_valid();
    moved = host.bytes;
    host.mode = host.ALWAYS;
    wait_host_bytes(moved + 4);
    wait_host_rise();
    host_clock_on = 1'b0;
    check_first_record(0, "after BIST with host_clk running");
    stopped_bist("after a fetch");
    boundary = host.words.size();
    resume_traffic(boundary, "after BIST with host_clk stopped after a fetch");

    // the host empties the FIFO and stops its clock
    pulse_chip_reset(100.0ns);
    #(1.0us);
    boundary = host.words.size();
    resume_traffic(boundary, "after rst_n");
    host_clock_on = 1'b0;
    stopped_bist("with the FIFO empty");
    boundary = host.words.size();
    resume_traffic(boundary, "after BIST with host_clk stopped and the FIFO empty");
    finish_run();
  endtask

  // RUN DISABLE
  task automatic run_disable();
    logic [15:0] data;
    logic [63:0] value;
    int strobes;
    watchdog(4.0ms);
    power_on();
    host_clock_on = 1'b0;
    fast_adc();
    mem_write(REGION_C, 10, 64'h1111_2222_3333_4444);
    reg_write(PACKET_LEN, 16'd1023);
    seed_contexts(8'h0F);
    // contexts 4 and 7 start 100 frames behind, older than the frames held
    mem_write(REGION_X, 4, context_word(4, -100, 0, 0));
    mem_write(REGION_X, 7, context_word(1, -100, 0, 0));
    reg_write(CTX_BUSY, 16'h0090);
    expect_reg(CTX_BUSY, 16'h009F, "CTX_BUSY set while idle");
    receive_on(16'h00F4);
    expect_reg(CTX_BUSY, 16'h009F, "busy flags kept through receive enable");

    // disable while hop 0 is processed
    wait_samples(256);
    wait_cycles(100);
    strobes = strobe_rise.size();
    check(strobes == 0, $sformatf("hop 0 still processed at the disable (%0d strobes)", strobes));
    receive_off(16'h00F4);
    mem_write(REGION_C, 10, 64'h5555_6666_7777_8888);
    reg_write(CTRL, 16'h00F4 | BIST_START);
    reg_read(STATUS, data);
    check((data & (IDLE | BIST_BUSY | BIST_DONE)) == 0 && (data & ACCESS_ERROR) != 0,
          $sformatf("C write and BIST start refused before idle (STATUS %04h)", data));
    check(strobe_rise.size() == strobes, "refusals came while hop 0 was processed");
    wait_idle();
    check(strobe_rise.size() == strobes + 1, $sformatf("hop 0 finished before IDLE (%0d strobes)", strobe_rise.size()));
    expect_reg(HOP_COUNT, 16'd1, "HOP_COUNT after the disable");
    expect_reg(MISSED_COUNT, 16'd2, "contexts 4 and 7 freed on stale frames and counted");
    expect_reg(CTX_BUSY, 16'h0000, "contexts busy before the disable are cleared");
    mem_read(REGION_C, 10, value);
    check(value == 64'h1111_2222_3333_4444, $sformatf("refused C write left %016h", value));
    reg_write(STATUS, ACCESS_ERROR);
    expect_reg(STATUS, IDLE, "ACCESS_ERROR cleared", IDLE | ACCESS_ERROR);
    mem_write(REGION_C, 10, 64'h5555_6666_7777_8888);
    mem_read(REGION_C, 10, value);
    check(value == 64'h5555_6666_7777_8888, "C write accepted once idle");
    #(5.0us);
    check(!adc_bclk && !adc_fsync, "ADC bit clock and frame sync low while disabled");
    run_bist_and_wait("BIST once idle", 2.0ms);
    expect_reg(STATUS, IDLE | BIST_DONE, "STATUS after BIST", IDLE | ACCESS_ERROR | BIST_DONE | BIST_FAIL);
    finish_run();
  endtask

  // HOP TIMING
  task automatic wait_until(input realtime at);
    if (at > $realtime)
      #(at - $realtime);
  endtask

  // The hop's last sample is written in the first cycle of its slot 17, and
  // the hop event is the cycle after that write. Its start is taken from the
  // bit clock eight samples ahead.
  task automatic wait_hop_ahead(input int hop, output realtime event_time);
    wait_samples(256 * hop + 248);
    event_time = $realtime + ((8 * 24 + 1) * adc0.expected_div + 1) * period;
  endtask

  // RUN RX_RESTART
  // A one-word write frame has its last SCLK edge 1,975 ns after CS falls,
  // and the next frame's last edge comes 2,100 ns after it at the earliest.
  task automatic restart_receive(input int after_event, input int apart, output realtime event_time);
    wait_hop_ahead(0, event_time);
    wait_until(event_time + after_event * period - 1975.0ns);
    receive_off(16'h00F0);
    #(apart * period - 2100.0ns);
    receive_on(16'h00F0);
  endtask

  // Receive disabled in the polyphase pass of hop 0 and enabled again before
  // STATUS.IDLE, three times over. The finishing hop belongs to the old
  // session, so the contexts are freed after it, and each new session must
  // start as one enabled from idle.
  task automatic run_rx_restart();
    int after_event [3] = '{20, 300, 600};
    int apart [3] = '{250, 520, 900};
    realtime event_time;
    logic [15:0] data;
    logic [15:0] words[$];
    watchdog(6.0ms);
    power_on();
    fast_adc();
    words = {};
    for (int i = 0; i < 64; i++)
      words.push_back(16'(i * 499 + 1200));
    spi.write(memory_address(REGION_C, 0, 0), words);
    reg_write(PACKET_LEN, 16'd1023);
    seed_contexts(8'h07);
    receive_on(16'h00F0);

    for (int attempt = 0; attempt < 3; attempt++) begin
      string what;
      what = $sformatf("enable %0d cycles after the disable, %0d cycles into hop 0", apart[attempt], after_event[attempt]);
      restart_receive(after_event[attempt], apart[attempt], event_time);
      // the finishing hop is done about 200 us after its event, and the new
      // session's first hop event comes 625 us after its start
      wait_until(event_time + 300.0us);
      expect_reg(CTX_BUSY, 16'h0000, {what, ": contexts freed after the finishing hop"});
      expect_reg(HOP_COUNT, 16'h0000, {what, ": HOP_COUNT cleared for the new session"});
      expect_reg(HOP_CYCLES_MAX, 16'h0000, {what, ": HOP_CYCLES_MAX cleared for the new session"});
      expect_reg(STATUS, 16'h0000, {what, ": receiving, no OVERRUN or ACCESS_ERROR"}, IDLE | OVERRUN | ACCESS_ERROR);
      check(adc0.frames_sent < 256, $sformatf("%s: registers read before the new session's first hop event (%0d samples)",
                                              what, adc0.frames_sent));
    end

    // the last session runs one hop on its own
    wait_samples(256);
    #(250.0us);
    expect_reg(HOP_COUNT, 16'd1, "HOP_COUNT after the first hop of the last session");
    reg_read(HOP_CYCLES_MAX, data);
    check(int'(data) >= 2048 + 4 * 4200 && int'(data) <= 2048 + 4 * 4200 + 2100,
          $sformatf("HOP_CYCLES_MAX %0d for one hop with four live hydrophones", data));
    receive_off(16'h00F0);
    wait_idle();
    expect_reg(HOP_COUNT, 16'd1, "HOP_COUNT once idle");
    expect_reg(STATUS, IDLE, "idle without OVERRUN or ACCESS_ERROR", IDLE | OVERRUN | ACCESS_ERROR);
    expect_reg(CTX_BUSY, 16'h0000, "no context busy once idle");
    drain_host();

    // chip 0 of contexts 0 to 2 from the first finishing hop, and nothing after
    begin
      int wrong;
      wrong = 0;
      for (int r = 0; r < 3; r++)
        if (host.words.size() < 2 * r + 2 || host.words[2 * r] != (16'h8000 | 16'(r << 11)) || host.words[2 * r + 1] != 16'h0)
          wrong++;
      for (int i = 0; i + 1 < host.words.size() && i < 12; i += 2)
        $display("      record %0d: %s", i / 2, record_text(host.words[i], host.words[i + 1]));
      check(wrong == 0 && host.words.size() == 6,
            $sformatf("host stream is chip 0 of contexts 0 to 2 and nothing else (%0d words, %0d wrong)",
                      host.words.size(), wrong));
    end
    finish_run();
  endtask

  // RUN BIST_RESET
  // rst_n for its minimum at points through a BIST, from the port B switch
  // to the flush, and then BIST again. The March starts about 0.3 us after
  // the write and takes 10,240 cycles, and the flush ends about 87.7 us after
  // the write.
  task automatic run_bist_reset();
    realtime points [6] = '{0.1us, 0.4us, 30.0us, 60.0us, 86.5us, 87.4us};
    logic [63:0] value;
    realtime start;
    watchdog(3.0ms);
    power_on();

    // rst_n in the done cycle
    // With the host clock stopped and the write started on a core clock
    // edge, the BIST reports done exactly 10,623 cycles after that edge, and
    // rst_n falls half a cycle later. A change of the BIST length moves the
    // done cycle, and this point must move with it.
    host_clock_on = 1'b0;
    wait_until(spi.cs_rise_time + spi.gap_time);
    @(posedge clk);
    start = $realtime;
    reg_write(CTRL, BIST_START);
    wait_until(start + 10623.5 * period);
    pulse_chip_reset(100.0ns);
    host_clock_on = 1'b1;
    expect_reg(STATUS, IDLE, "rst_n in the cycle of BIST done: STATUS after the reset");

    for (int i = 0; i < 6; i++) begin
      string what;
      what = $sformatf("rst_n %0.1f us after BIST_START", points[i] / 1.0us);
      reg_write(CTRL, BIST_START);
      #(points[i]);
      pulse_chip_reset(100.0ns);
      expect_reg(STATUS, IDLE, {what, ": STATUS after the reset"});
      run_bist_and_wait(what, 1.0ms);
    end
    mem_write(REGION_C, 21, 64'h0F1E_2D3C_4B5A_6978);
    mem_read(REGION_C, 21, value);
    check(value == 64'h0F1E_2D3C_4B5A_6978, $sformatf("C word written and read after the BIST runs (%016h)", value));
    expect_reg(STATUS, IDLE | BIST_DONE, "no ACCESS_ERROR after the BIST runs", IDLE | BIST_DONE | ACCESS_ERROR);
    finish_run();
  endtask

  // RUN DET_RESET
  // rst_n for its minimum in the first, second or third of the four detect
  // and allocate cycles, before the grant, and then receive again.
  // HOP_CYCLES_LAST counts from the cycle after the hop event to the last of
  // those cycles, so the first is cycle HOP_CYCLES_LAST - 3.
  task automatic det_reset_setup();
    fast_adc();
    reg_write(PREAMBLE_LEN, 16'd0);
    reg_write(DET_THRESHOLD, 16'h0000);
    reg_write(DET_GUARD, 16'h0000);
  endtask

  task automatic reset_after_det_start(input realtime event_time, input int hop_cycles, input int after_start,
                                       input string what);
    int strobes;
    wait_until(event_time + (hop_cycles - 4 + after_start) * period + period / 2);
    strobes = strobe_rise.size();
    pulse_chip_reset(100.0ns);
    check(strobe_rise.size() == strobes, {what, ": rst_n came before the end of the hop"});
    check_reset_values(what, TABLES_NONE);
  endtask

  task automatic run_det_reset();
    logic [15:0] data;
    realtime event_time;
    int hop_cycles;
    watchdog(6.0ms);
    power_on();
    det_reset_setup();
    receive_on(16'h0014);
    wait_samples(256);
    wait_next_strobe();
    reg_read(HOP_CYCLES_LAST, data);
    hop_cycles = int'(data);
    note($sformatf("hop 0 with one live hydrophone: HOP_CYCLES_LAST %0d", hop_cycles));

    for (int after_start = 1; after_start <= 3; after_start++) begin
      string what;
      what = $sformatf("rst_n in detect and allocate cycle %0d", after_start);
      wait_hop_ahead(after_start == 1 ? 1 : 0, event_time);
      reset_after_det_start(event_time, hop_cycles, after_start, what);
      det_reset_setup();
      receive_on(16'h0014);
    end

    // a whole hop after the last reset
    wait_samples(256);
    wait_next_strobe();
    expect_reg(HOP_COUNT, 16'd1, "HOP_COUNT after one hop since the last reset");
    expect_reg(HOP_CYCLES_LAST, 16'(hop_cycles), "HOP_CYCLES_LAST as before the resets");
    expect_reg(CTX_BUSY, 16'h0000, "no context granted");
    expect_reg(MISSED_COUNT, 16'h0000, "no arrival missed");
    receive_off(16'h0014);
    wait_idle();
    expect_reg(STATUS, IDLE, "idle without OVERRUN or ACCESS_ERROR", IDLE | OVERRUN | ACCESS_ERROR);
    check(host.words.size() == 0, $sformatf("no host words (%0d)", host.words.size()));
    finish_run();
  endtask

  // RUN DET_RESET_PEAK
  // The guard case, whose only arrival is granted in its last hop, with
  // rst_n in the second detect and allocate cycle of that hop. The taps come
  // from the detect set-up. The run takes 27 hops, too long for the time
  // budget, and is started by hand.
  task automatic run_det_reset_peak();
    bit ok;
    logic [15:0] data;
    realtime event_time;
    int hop_cycles;
    int last;
    watchdog(25.0ms);
    power_on();
    load_case("detect", ok);
    if (ok)
      for (int i = 1; i <= setup_count; i++)
        if (setup_words[i][31:28] == 4'(REGION_C))
          spi.write(setup_words[i][31:16], {setup_words[i][15:0]});
    if (ok)
      load_case("guard", ok);
    if (ok) begin
      case_div = int'(expect_words[8]);
      apply_setup();
      reg_write(DET_GUARD, 16'h0000);
      adc_set_div(case_div);
      last = case_hops - 1;
      receive_on(case_control | 16'h0004);
      for (int hop = 0; hop < last; hop++) begin
        wait_samples((hop + 1) * 256);
        for (int i = 1; i <= hop_write_count; i++)
          if (int'(hop_writes[i][47:32]) == hop)
            reg_write(hop_writes[i][31:16], hop_writes[i][15:0]);
      end
      wait_next_strobe();
      reg_read(HOP_CYCLES_LAST, data);
      hop_cycles = int'(data);
      note($sformatf("hop %0d: HOP_CYCLES_LAST %0d", last - 1, hop_cycles));
      check(strobe_rise.size() == last, $sformatf("a strobe for each of the %0d hops before the peak", last));

      wait_hop_ahead(last, event_time);
      wait_samples((last + 1) * 256);
      for (int i = 1; i <= hop_write_count; i++)
        if (int'(hop_writes[i][47:32]) == last)
          reg_write(hop_writes[i][31:16], hop_writes[i][15:0]);
      reset_after_det_start(event_time, hop_cycles, 2, "rst_n in detect and allocate cycle 2 of the hop of the peak");

      fast_adc();
      receive_on(16'h0014);
      wait_samples(256);
      wait_next_strobe();
      expect_reg(HOP_COUNT, 16'd1, "HOP_COUNT after one hop since the reset");
      expect_reg(CTX_BUSY, 16'h0000, "no context granted");
      receive_off(16'h0014);
      wait_idle();
      expect_reg(STATUS, IDLE, "idle without OVERRUN or ACCESS_ERROR", IDLE | OVERRUN | ACCESS_ERROR);
      check(host.words.size() == 0, $sformatf("no host words (%0d)", host.words.size()));
    end
    finish_run();
  endtask

  // RUN BIST_HOST_RESET
  // host_rst_n falls while BIST waits in its stop step, each time at another
  // phase of clk, and BIST must run to its end. A BIST that never ends is
  // cleared with rst_n, so that the next fall is still tried.
  realtime host_reset_planned = -1.0;   // for the gate-level bench, set ahead of each fall

  task automatic host_reset_in_stop(input realtime after_start, input bit byte_held, input string what);
    logic [15:0] data;
    logic [63:0] value;
    bit reached;
    realtime started;
    reg_read(CTRL, data);
    reg_write(CTRL, data | BIST_START);
    started = $realtime;
    if (byte_held) begin
      reg_read(STATUS, data);
      check((data & (BIST_BUSY | BIST_DONE)) == BIST_BUSY && host_valid,
            $sformatf("%s: BIST waits for the held byte (STATUS %04h)", what, data));
    end
    host_reset_planned = started + after_start;
    wait_until(host_reset_planned);
    set_host_reset(1'b1);
    #(100.0ns);
    set_host_reset(1'b0);
    host.mode = host.ALWAYS;
    wait_status(BIST_DONE | BIST_BUSY, BIST_DONE, 1.0ms, {what, ": BIST done"}, reached);
    if (reached) begin
      reg_read(STATUS, data);
      check((data & (BIST_FAIL | ACCESS_ERROR)) == 0 && (data & IDLE) != 0,
            $sformatf("%s: STATUS %04h without BIST_FAIL or ACCESS_ERROR, idle", what, data));
      expect_reg(BIST_RESULT, 16'h0000, {what, ": BIST_RESULT"});
      expect_reg(FIFO_LEVEL, 16'h0000, {what, ": FIFO flushed"});
      mem_write(REGION_C, 9, {16'hC0DE, 16'(after_start / 1ps), 32'h1234_5678});
      mem_read(REGION_C, 9, value);
      reg_read(STATUS, data);
      check(value == {16'hC0DE, 16'(after_start / 1ps), 32'h1234_5678} && (data & ACCESS_ERROR) == 0,
            $sformatf("%s: C word written and read after BIST (%016h, STATUS %04h)", what, value, data));
    end else begin
      reg_read(CTRL, data);
      reg_write(CTRL, data | BIST_START);
      mem_write(REGION_C, 9, 64'h0);
      reg_read(STATUS, data);
      note($sformatf("%s: STATUS %04h after a further BIST start and a C write%s", what, data,
                     (data & (BIST_BUSY | ACCESS_ERROR)) == (BIST_BUSY | ACCESS_ERROR) ? ", both refused" : ""));
      pulse_chip_reset(100.0ns);
      #(1.0us);
    end
  endtask

  task automatic run_bist_host_reset();
    realtime step;
    bit reached;
    watchdog(6.0ms);
    power_on();
    step = period / 8;

    // host_clk stopped: the watchdog takes it as stopped after 64 cycles
    host_clock_on = 1'b0;
    for (int i = 0; i < 6; i++)
      host_reset_in_stop(100.0ns + i * (95.0ns + step), 1'b0,
                         $sformatf("host_clk stopped, host_rst_n %0.2f ns after BIST_START", 100.0 + i * (95.0 + step / 1ns)));
    host_clock_on = 1'b1;

    // host_clk running with the FIFO empty: the read side acknowledges at once
    for (int i = 0; i < 3; i++)
      host_reset_in_stop(10.0ns + i * (30.0ns + 2 * step), 1'b0,
                         $sformatf("host_clk running, host_rst_n %0.2f ns after BIST_START", 10.0 + i * (30.0 + 2 * step / 1ns)));

    // the host holds off a byte, so the stop step waits for it
    for (int i = 0; i < 2; i++) begin
      host.mode = host.NEVER;
      start_traffic(8'h03);
      wait_fifo_level(3, 1.5 * hop_time(12), reached);
      check(reached, $sformatf("records waiting in the FIFO, attempt %0d", i));
      receive_off(16'h0010);
      wait_idle();
      wait_host_valid();
      host_reset_in_stop(5.0us + (4 * i + 1) * step, 1'b1,
                         $sformatf("byte held, host_rst_n %0.2f ns after BIST_START", 5000.0 + (4 * i + 1) * step / 1ns));
    end

    run_bist_and_wait("BIST after the host resets", 1.0ms);
    finish_run();
  endtask

  // CASE RUNS
  int case_div;
  int hop_cycles_last [$];
  int port_cycles [$];

  // Runs the hops of a loaded case, then disables receive and drains the host.
  // With measure set, each hop is timed at the pins against HOP_CYCLES_LAST;
  // with read_cycles set, HOP_CYCLES_LAST is only read once the hop is done.
  task automatic run_case_hops(input bit measure, input bit read_cycles = 1'b0);
    logic [15:0] data;
    adc_set_div(case_div);
    strobe_rise = {};
    receive_on(case_control);
    for (int hop = 0; hop < case_hops; hop++) begin
      wait_samples((hop + 1) * 256);
      for (int i = 1; i <= hop_write_count; i++)
        if (int'(hop_writes[i][47:32]) == hop)
          reg_write(hop_writes[i][31:16], hop_writes[i][15:0]);
      if (measure) begin
        realtime last_bit;
        int count;
        last_bit = adc0.hop_last_bit[hop];
        while (strobe_rise.size() == 0 || strobe_rise[strobe_rise.size() - 1] <= last_bit)
          wait_change();
        count = int'((strobe_rise[strobe_rise.size() - 1] - last_bit) / period);
        port_cycles.push_back(count);
        #(300.0ns);
        reg_read(HOP_CYCLES_LAST, data);
        hop_cycles_last.push_back(int'(data));
        note($sformatf("hop %0d: %0d cycles from the last sample to det_strobe, HOP_CYCLES_LAST %0d",
                       hop, count, data));
      end else if (read_cycles) begin
        // the hop is processed about 180 us after its last sample
        if ($realtime < adc0.hop_last_bit[hop] + 250.0us)
          #(adc0.hop_last_bit[hop] + 250.0us - $realtime);
        reg_read(HOP_CYCLES_LAST, data);
        hop_cycles_last.push_back(int'(data));
      end
    end
    receive_off(case_control);
    wait_idle(5.0ms);
    expect_reg(HOP_COUNT, 16'(case_hops), "HOP_COUNT equals the hops sent");
    expect_reg(STATUS, IDLE, "no OVERRUN or ACCESS_ERROR", IDLE | OVERRUN | ACCESS_ERROR);
    drain_host();
  endtask

  task automatic prepare_case(input string name, output bit ok, input bit fresh = 1'b1);
    load_case(name, ok);
    if (!ok)
      return;
    case_div = int'(expect_words[8]);
    if (fresh)
      power_on();
    apply_setup();
    expect_reg(ADC_DIV, 16'(case_div), "ADC_DIV from the case set-up");
    expect_reg(CTX_BUSY, expect_words[9], "CTX_BUSY seeded from the case");
  endtask

  // Hops of a loaded case with the host clock stopped until the records of
  // hop host_from - 1 are written; the model's host takes nothing before
  // then and empties the FIFO before the next demodulation. With host_from
  // equal to the hops the FIFO never fills, and the host starts with the
  // last hop.
  task automatic run_case_hops_host_away(input bit read_cycles);
    int host_from;
    host_from = int'(expect_words[11]);
    host.mode = host.NEVER;
    host_clock_on = 1'b0;
    fork
      run_case_hops(1'b0, read_cycles);
      begin
        wait_samples(host_from * 256);
        if (host_from < case_hops)
          #(250.0us);
        host_clock_on = 1'b1;
        host.mode = host.RANDOM;
        host.ready_percent = 60;
      end
    join
  endtask

  // Eight contexts fill the FIFO while the host is away, hydrophones 1 to 3
  // become live on the way, and the packets arrive first with every context
  // busy, then with contexts 5 and 6 free. The last grant has DET_GUARD 255,
  // and the guard session that follows must still grant its first arrival.
  // The guard session needs 26 more hops, which leave no room in the 40 s
  // budget of the CI runs, so only run detect_guard has it.
  task automatic run_detect(input bit with_guard);
    bit ok;
    int gaps;
    watchdog(with_guard ? 45.0ms : 25.0ms);
    prepare_case("detect", ok);
    if (ok) begin
      run_case_hops_host_away(1'b1);
      check_exact("detect");
      check_memories("detect");
      check_whole_records(0, host.words.size(), "detect records");
      count_gaps(0, host.words.size(), gaps);
      check(gaps > 0, $sformatf("chip index gaps show the drops (%0d gaps)", gaps));
      check(strobe_rise.size() == case_grants, $sformatf("%0d det_strobe pulses for %0d grants", strobe_rise.size(), case_grants));
      check(case_missed > 0 && expect_words[10] > 0, "the case has an arrival with every context busy and a full FIFO");
      expect_reg(MISSED_COUNT, 16'(case_missed), "MISSED_COUNT equals the model's");
      expect_reg(DROP_COUNT, expect_words[10], "DROP_COUNT equals the model's");
      reg_write(DROP_COUNT, 16'h0);
      expect_reg(DROP_COUNT, 16'h0, "DROP_COUNT cleared by a write");
      reg_write(MISSED_COUNT, 16'h0);
      expect_reg(MISSED_COUNT, 16'h0, "MISSED_COUNT cleared by a write");
      check(hop_cycles_last.size() == case_hops, $sformatf("HOP_CYCLES_LAST read after each of %0d hops", case_hops));
      check_fft_passes();
      expect_reg(DET_GUARD, 16'd255, "DET_GUARD 255 for the last grant of detect");

      // the taps stay in C from the detect set-up
      host.words.delete();
      if (with_guard)
        prepare_case("guard", ok, 1'b0);
    end

    if (ok && with_guard) begin
      run_case_hops_host_away(1'b0);
      check_exact("guard");
      check_memories("guard");
      check(strobe_rise.size() == case_grants && case_grants == 1,
            $sformatf("guard: %0d det_strobe pulses for %0d grant in the first hop with detection",
                      strobe_rise.size(), case_grants));
      expect_reg(MISSED_COUNT, 16'(case_missed), "guard: MISSED_COUNT equals the model's");
    end
    finish_run();
  endtask

  // A hop takes one FFT pass of about 4,200 cycles for each live hydrophone,
  // after a polyphase pass of about 2,060 and before about 1,060 more.
  task automatic check_fft_passes();
    logic [3:0] live;
    int passes;
    int wrong;
    int longest [5] = '{default: 0};
    live = case_control[7:4];
    wrong = 0;
    for (int hop = 0; hop < hop_cycles_last.size(); hop++) begin
      passes = $countones(live);
      if (hop_cycles_last[hop] > longest[passes])
        longest[passes] = hop_cycles_last[hop];
      if (hop_cycles_last[hop] < 2048 + passes * 4200 || hop_cycles_last[hop] > 2048 + passes * 4200 + 2100) begin
        $display("      hop %0d: %0d cycles with %0d live hydrophones", hop, hop_cycles_last[hop], passes);
        wrong++;
      end
      // LIVE_MASK written after this hop's samples acts from the next hop
      for (int i = 1; i <= hop_write_count; i++)
        if (int'(hop_writes[i][47:32]) == hop && hop_writes[i][31:16] == CTRL)
          live = hop_writes[i][7:4];
    end
    note($sformatf("longest HOP_CYCLES_LAST with 1 to 4 live hydrophones: %0d %0d %0d %0d",
                   longest[1], longest[2], longest[3], longest[4]));
    check(wrong == 0, $sformatf("one FFT pass a live hydrophone in each of %0d hops (%0d wrong)",
                                hop_cycles_last.size(), wrong));
  endtask

  // Port count from the last bit of a hop to its strobe, against the register.
  task automatic check_hop_latency();
    int latency;
    for (int hop = 0; hop < port_cycles.size(); hop++) begin
      latency = port_cycles[hop] - hop_cycles_last[hop];
      check(latency >= case_div && latency <= case_div + 4,
            $sformatf("hop %0d: port count %0d minus HOP_CYCLES_LAST %0d is %0d, allowed %0d to %0d",
                      hop, port_cycles[hop], hop_cycles_last[hop], latency, case_div, case_div + 4));
    end
  endtask

  task automatic run_full_load();
    bit ok;
    logic [15:0] data;
    int worst;
    int worst_register;
    int latency;
    watchdog(12.0ms);
    prepare_case("full_load", ok);
    if (ok) begin
      check(case_div == 60, "full_load runs at ADC_DIV 60");
      check(case_control == 16'h00F5, $sformatf("four live hydrophones with the hop strobe (CTRL %04h)", case_control));
      check(expect_words[9] == 16'h00FF, "all eight contexts seeded busy");

      // The host clock stops until the last sample of hop 0, because nothing
      // is written to the FIFO before, and then runs through the power window.
      host_clock_on = 1'b0;
      fork
        run_case_hops(1'b1);
        begin
          wait_samples(256);
          host_clock_on = 1'b1;
        end
      join
      check_exact("full_load");
      check_memories("full_load");
      check_hop_latency();
      worst = 0;
      worst_register = 0;
      for (int hop = 0; hop < port_cycles.size(); hop++) begin
        if (port_cycles[hop] > worst)
          worst = port_cycles[hop];
        if (hop_cycles_last[hop] > worst_register)
          worst_register = hop_cycles_last[hop];
      end
      reg_read(HOP_CYCLES_MAX, data);
      check(int'(data) == worst_register, $sformatf("HOP_CYCLES_MAX %0d is the largest HOP_CYCLES_LAST", data));
      latency = worst - int'(data);
      check(latency >= case_div && latency <= case_div + 4,
            $sformatf("worst port count %0d minus HOP_CYCLES_MAX %0d is %0d, allowed %0d to %0d",
                      worst, data, latency, case_div, case_div + 4));
      check(port_cycles.size() >= 2, $sformatf("%0d full hops measured", port_cycles.size()));
      $display("FIGURE hop_cycles %0d", worst);

      // Power window: the polyphase pass of hop 1, four memory reads a cycle, the busiest phase.
      $display("FIGURE power_from_ns %0d", $rtoi((adc0.hop_last_bit[1] + 65 * period) / 1ns) + 1);
      $display("FIGURE power_to_ns %0d", $rtoi((adc0.hop_last_bit[1] + 2114 * period) / 1ns));
    end
    finish_run();
  endtask

  // RUN LONG_PACKET
  // A 32-chip preamble and a packet of 144 chips at ADC_DIV 60 with every
  // hydrophone live, 364 hops. The run is too long for the time budget
  // and is started by hand (make bench-long). The host is away until the
  // last hop, since the FIFO holds the whole packet.
  task automatic run_long_packet();
    bit ok;
    logic [15:0] data;
    int passes;
    watchdog(1.3s);
    prepare_case("long_packet", ok);
    if (ok) begin
      check(case_div == 60, "long_packet runs at ADC_DIV 60");
      expect_reg(PREAMBLE_LEN, 16'd2, "PREAMBLE_LEN 2, a preamble of 32 chips");
      expect_reg(PACKET_LEN, 16'd144, "PACKET_LEN 144");
      run_case_hops_host_away(1'b0);
      check_exact("long_packet");
      check_memories("long_packet");
      check_whole_records(0, host.words.size(), "long_packet records");
      check(strobe_rise.size() == case_grants && case_grants == 1,
            $sformatf("long_packet: %0d det_strobe pulses for %0d grant", strobe_rise.size(), case_grants));
      expect_reg(MISSED_COUNT, 16'(case_missed), "long_packet: MISSED_COUNT equals the model's");
      expect_reg(DROP_COUNT, expect_words[10], "long_packet: DROP_COUNT equals the model's");
      expect_reg(CTX_BUSY, 16'h0, "long_packet: context freed after PACKET_LEN chips");
      passes = $countones(case_control[7:4]);
      reg_read(HOP_CYCLES_MAX, data);
      check(int'(data) >= 2048 + passes * 4200 && int'(data) <= 2048 + passes * 4200 + 2100,
            $sformatf("long_packet: HOP_CYCLES_MAX %0d for %0d live hydrophones", data, passes));
      note($sformatf("long_packet: %0d hops, %0d host words", case_hops, host.words.size()));
    end
    finish_run();
  endtask

  // DISPATCH
  // Each run has its own process, so that Verilator compiles them apart.
  function automatic string run_name();
    string name;
    name = "";
    void'($value$plusargs("test=%s", name));
    return name;
  endfunction

  localparam string RUNS = {"spi resets bist bist_nohost bist_stop bist_reset bist_host_reset disable rx_restart ",
                            "det_reset detect full_load long_packet detect_guard det_reset_peak"};

  initial begin
    bit known;
    test_name = run_name();
    void'($value$plusargs("cases=%s", case_dir));
    $display("run %s, core clock %0.3f ns", test_name, period / 1.0ns);
    known = 1'b0;
    known |= test_name == "spi";
    known |= test_name == "resets";
    known |= test_name == "bist";
    known |= test_name == "bist_nohost";
    known |= test_name == "bist_stop";
    known |= test_name == "disable";
    known |= test_name == "rx_restart";
    known |= test_name == "bist_reset";
    known |= test_name == "bist_host_reset";
    known |= test_name == "det_reset";
    known |= test_name == "det_reset_peak";
    known |= test_name == "detect";
    known |= test_name == "full_load";
    known |= test_name == "long_packet";
    known |= test_name == "detect_guard";
    if (!known) begin
      check(1'b0, $sformatf("unknown run '%s', runs are: %s", test_name, RUNS));
      finish_run();
    end
  end

  initial if (run_name() == "spi") run_registers();
  initial if (run_name() == "resets") run_resets();
  initial if (run_name() == "bist") run_bist();
  initial if (run_name() == "bist_nohost") run_bist_nohost();
  initial if (run_name() == "bist_stop") run_bist_stop();
  initial if (run_name() == "disable") run_disable();
  initial if (run_name() == "rx_restart") run_rx_restart();
  initial if (run_name() == "bist_reset") run_bist_reset();
  initial if (run_name() == "bist_host_reset") run_bist_host_reset();
  initial if (run_name() == "det_reset") run_det_reset();
  initial if (run_name() == "det_reset_peak") run_det_reset_peak();
  initial if (run_name() == "detect") run_detect(1'b0);
  initial if (run_name() == "detect_guard") run_detect(1'b1);
  initial if (run_name() == "full_load") run_full_load();
  initial if (run_name() == "long_packet") run_long_packet();

endmodule
