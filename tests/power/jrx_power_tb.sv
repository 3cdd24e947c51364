`timescale 1ns / 1ps

// Power testbench: jrx_chip on a gate netlist under one workload, with its activity windows.
module jrx_power_tb;

  import "DPI-C" function void activity_window(input int window, input int open);
  import "DPI-C" function void harness_result(input int errors);

  localparam int HOP_WINDOW = 0;
  localparam int POLYPHASE_WINDOW = 1;

  // ADDRESS MAP
  localparam logic [15:0] CTRL            = 16'h001;
  localparam logic [15:0] STATUS          = 16'h002;
  localparam logic [15:0] ADC_DIV         = 16'h003;
  localparam logic [15:0] CTX_BUSY        = 16'h00B;
  localparam logic [15:0] HOP_CYCLES_LAST = 16'h00C;
  localparam logic [15:0] HOP_COUNT       = 16'h00E;
  localparam logic [15:0] MISSED_COUNT    = 16'h010;
  localparam logic [15:0] FIFO_LEVEL      = 16'h012;

  localparam logic [15:0] RX_ENABLE  = 16'h0001;
  localparam logic [15:0] STROBE_HOP = 16'h0004;
  localparam logic [15:0] IDLE       = 16'h0001;
  localparam logic [15:0] OVERRUN    = 16'h0020;
  localparam logic [15:0] ACCESS_ERROR = 16'h0010;

  localparam int MAX_WORDS = 65536;
  localparam int HOP_CYCLES = 368640;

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

  // DESIGN AND MODELS
  bit reset_done = 1'b0;   // chip reset applied and released, for the models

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

  // Activity is dumped for the chip alone.
  /*verilator tracing_off*/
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

  // CLOCKS
  realtime period = 8.477ns;
  realtime host_period = 40.0ns;

  initial begin
    real period_ns;
    longint period_ps;
    if ($value$plusargs("period_ns=%f", period_ns))
      period = period_ns * 1.0ns;
    period_ps = longint'(period / 1ps);
    host.clock_period = period;
    spi.clock_period = period;
    adc0.clock_period = period;
    adc1.clock_period = period;
    adc2.clock_period = period;
    adc3.clock_period = period;
    forever begin
      #((period_ps / 2) * 1ps);
      clk = 1'b1;
      #((period_ps - period_ps / 2) * 1ps);
      clk = 1'b0;
    end
  end

  initial begin
    #3.1ns;
    forever begin
      #(host_period / 2);
      host_clk = ~host_clk;
    end
  end

  // CHECKS
  int errors = 0;
  string workload = "";
  string case_dir = "tests/cases";

  function automatic void check(input bit ok, input string message);
    if (ok) begin
      $display("ok    %s", message);
    end else begin
      errors++;
      $display("POWER FAIL: %s", message);
    end
  endfunction

  function automatic int model_errors();
    return adc0.errors + adc1.errors + adc2.errors + adc3.errors + host.errors;
  endfunction

  task automatic finish_run();
    check(model_errors() == 0, $sformatf("%0d model and protocol errors", model_errors()));
    $display("%0.1f us simulated", $realtime / 1.0us);
    if (errors == 0)
      $display("POWER RUN PASS");
    else
      $display("POWER RUN FAIL");
    harness_result(errors);
    $finish;
  endtask

  initial begin
    realtime limit;
    limit = 15.0ms;
    #(limit);
    check(1'b0, $sformatf("watchdog after %0.1f ms", limit / 1.0ms));
    finish_run();
  end

  // HOP STROBE
  realtime strobe_rise [$];

  always @(posedge det_strobe)
    strobe_rise.push_back($realtime);

  // POLYPHASE WINDOW
  // The pass reads the four history memories in parallel, so the window runs from the first
  // cycle with all four read until the first cycle with none of them enabled.
  wire [3:0] history_read = {
    dut.\u_core.g_history[3].u_sram_h.u_macro .A_REN,
    dut.\u_core.g_history[2].u_sram_h.u_macro .A_REN,
    dut.\u_core.g_history[1].u_sram_h.u_macro .A_REN,
    dut.\u_core.g_history[0].u_sram_h.u_macro .A_REN
  };
  wire [3:0] history_enable = {
    dut.\u_core.g_history[3].u_sram_h.u_macro .A_MEN,
    dut.\u_core.g_history[2].u_sram_h.u_macro .A_MEN,
    dut.\u_core.g_history[1].u_sram_h.u_macro .A_MEN,
    dut.\u_core.g_history[0].u_sram_h.u_macro .A_MEN
  };
  bit      polyphase_armed = 1'b0;
  bit      polyphase_open = 1'b0;
  realtime polyphase_from = 0.0;
  realtime polyphase_to = 0.0;
  int      polyphase_cycles = 0;

  always @(posedge clk) begin
    if (polyphase_open) begin
      polyphase_cycles++;
      if (history_enable == 4'h0) begin
        polyphase_open = 1'b0;
        polyphase_armed = 1'b0;
        polyphase_to = $realtime;
        activity_window(POLYPHASE_WINDOW, 0);
      end
    end else if (polyphase_armed && history_read == 4'hF) begin
      polyphase_open = 1'b1;
      polyphase_from = $realtime;
      activity_window(POLYPHASE_WINDOW, 1);
    end
  end

  // SPI AND RESET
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
    check((data & mask) == (expected & mask), $sformatf("%s reads %04h (expected %04h)", name, data, expected));
  endtask

  // Same reset sequence as the chip-level bench, with the resets high for a few clocks first.
  task automatic power_on();
    host.mode = host.ALWAYS;
    #(120.0ns);
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    host.reset_stream(1'b1);
    #300.0ns;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    host.reset_stream(1'b0);
    reset_done = 1'b1;
    #200.0ns;
  endtask

  task automatic wait_idle(input realtime limit);
    logic [15:0] data;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(STATUS, data);
      if (data & IDLE)
        break;
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("STATUS.IDLE within %0.0f us", limit / 1.0us));
        break;
      end
      #(1.0us);
    end
  endtask

  task automatic drain_host(input realtime limit = 500.0us);
    logic [15:0] level;
    realtime start;
    start = $realtime;
    forever begin
      reg_read(FIFO_LEVEL, level);
      if (level == 16'h0 && !host_valid && $realtime - host.last_move > 2.0us)
        break;
      if ($realtime - start > limit) begin
        check(1'b0, $sformatf("FIFO drained within %0.0f us", limit / 1.0us));
        break;
      end
      #(2.0us);
    end
  endtask

  // CASE FILES
  logic [31:0] setup_words [MAX_WORDS];
  logic [15:0] expect_words [MAX_WORDS];
  int setup_count;
  int case_hops;
  int case_div;
  logic [15:0] case_control;
  logic [15:0] case_busy;
  logic [15:0] expected [$];

  localparam int HEADER = 16;

  // A workload without packets leaves the sample files out, and the ADC models send noise.
  task automatic load_case(input string name, input bit load_samples);
    string directory;
    directory = {case_dir, "/", name};
    setup_words[0] = 32'hFFFF_FFFF;
    expect_words[0] = 16'hFFFF;
    $readmemh({directory, "/setup.hex"}, setup_words);
    $readmemh({directory, "/expect.hex"}, expect_words);
    check(setup_words[0] != 32'hFFFF_FFFF && expect_words[0] != 16'hFFFF, {"case files read from ", directory});
    setup_count = int'(setup_words[0]);
    case_hops = int'(expect_words[0]);
    case_control = expect_words[2];
    case_div = int'(expect_words[8]);
    case_busy = expect_words[9];
    expected = {};
    for (int i = 0; i < int'(expect_words[1]); i++)
      expected.push_back(expect_words[HEADER + i]);
    if (load_samples) begin
      adc0.load({directory, "/adc0.hex"}, case_hops * 256 + 256);
      adc1.load({directory, "/adc1.hex"}, case_hops * 256 + 256);
      adc2.load({directory, "/adc2.hex"}, case_hops * 256 + 256);
      adc3.load({directory, "/adc3.hex"}, case_hops * 256 + 256);
    end
  endtask

  // Set-up writes go out in bursts of consecutive addresses, as in the bench; a workload without
  // packets leaves out the CTX_BUSY write.
  task automatic apply_setup(input bit seed_contexts);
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
      if (start == CTX_BUSY && words.size() == 1 && !seed_contexts)
        continue;
      spi.write(start, words);
    end
  endtask

  // ADC STREAM
  task automatic adc_start();
    adc0.expected_div = case_div;
    adc1.expected_div = case_div;
    adc2.expected_div = case_div;
    adc3.expected_div = case_div;
    adc0.clock_period = period;
    adc1.clock_period = period;
    adc2.clock_period = period;
    adc3.clock_period = period;
    adc0.restart();
    adc1.restart();
    adc2.restart();
    adc3.restart();
  endtask

  task automatic adc_stop();
    adc0.stopping = 1'b1;
    adc1.stopping = 1'b1;
    adc2.stopping = 1'b1;
    adc3.stopping = 1'b1;
  endtask

  // HOP WINDOW
  // The window opens at the strobe that ends hop 0 and closes at the one that ends hop 1, so
  // that it holds exactly one hop of reception and processing.
  task automatic hop_window(input logic [15:0] control, output int cycles_last);
    logic [15:0] data;
    int strobe_cycles;
    strobe_rise = {};
    wait (strobe_rise.size() == 1);
    activity_window(HOP_WINDOW, 1);
    polyphase_armed = 1'b1;
    #(300.0ns);
    reg_read(HOP_CYCLES_LAST, data);
    wait (strobe_rise.size() == 2);
    activity_window(HOP_WINDOW, 0);
    strobe_cycles = int'((strobe_rise[1] - strobe_rise[0]) / period + 0.5);
    // Sample-write stalls move the end of processing by a cycle or two from hop to hop.
    check(strobe_cycles >= HOP_CYCLES - 4 && strobe_cycles <= HOP_CYCLES + 4,
          $sformatf("window of %0d cycles between hop strobes", strobe_cycles));
    $display("WINDOW hop from_ns %0.3f to_ns %0.3f cycles %0d", strobe_rise[0] / 1.0ns, strobe_rise[1] / 1.0ns,
             strobe_cycles);
    #(300.0ns);
    reg_read(HOP_CYCLES_LAST, data);
    cycles_last = int'(data);
    $display("HOP_CYCLES_LAST %0d", cycles_last);
    receive_stop(control);
  endtask

  task automatic receive_stop(input logic [15:0] control);
    adc_stop();
    reg_write(CTRL, control & ~RX_ENABLE);
    wait_idle(5.0ms);
  endtask

  // WORKLOADS
  task automatic run_full_load();
    int cycles_last;
    bit exact;
    load_case("full_load", 1'b1);
    power_on();
    apply_setup(1'b1);
    check(case_div == 60 && case_control == 16'h00F5 && case_busy == 16'h00FF,
          $sformatf("full_load case: ADC_DIV %0d, CTRL %04h, CTX_BUSY %04h", case_div, case_control, case_busy));
    expect_reg(ADC_DIV, 16'(case_div), "ADC_DIV from the case set-up");
    expect_reg(CTX_BUSY, case_busy, "eight contexts seeded busy");
    adc_start();
    reg_write(CTRL, case_control);
    hop_window(case_control, cycles_last);
    check(cycles_last > 2048 + 3 * 4200, $sformatf("four FFT passes in the hop (%0d cycles)", cycles_last));
    check(polyphase_to > polyphase_from, "polyphase window closed inside the hop window");
    check(polyphase_cycles >= 2048 && polyphase_cycles <= 2200,
          $sformatf("polyphase window of %0d cycles", polyphase_cycles));
    $display("WINDOW polyphase from_ns %0.3f to_ns %0.3f cycles %0d", polyphase_from / 1.0ns, polyphase_to / 1.0ns,
             polyphase_cycles);
    $display("WINDOW polyphase from %0d to %0d cycles after the last bit of hop 1",
             int'((polyphase_from - adc0.hop_last_bit[1]) / period + 0.5),
             int'((polyphase_to - adc0.hop_last_bit[1]) / period + 0.5));
    expect_reg(HOP_COUNT, 16'(case_hops), "HOP_COUNT equals the hops sent");
    expect_reg(STATUS, IDLE, "no OVERRUN or ACCESS_ERROR", IDLE | OVERRUN | ACCESS_ERROR);
    drain_host();
    exact = host.words.size() == expected.size();
    for (int i = 0; i < host.words.size() && exact; i++)
      exact = host.words[i] == expected[i];
    check(exact, $sformatf("host stream of %0d words equals the %0d expected words", host.words.size(),
                           expected.size()));
    finish_run();
  endtask

  task automatic run_one_live();
    int cycles_last;
    logic [15:0] control;
    load_case("full_load", 1'b0);
    power_on();
    apply_setup(1'b0);
    expect_reg(CTX_BUSY, 16'h0000, "no context busy");
    control = 16'h0010 | STROBE_HOP | RX_ENABLE;
    adc_start();
    reg_write(CTRL, control);
    hop_window(control, cycles_last);
    check(cycles_last < 2048 + 2 * 4200, $sformatf("one FFT pass in the hop (%0d cycles)", cycles_last));
    expect_reg(CTX_BUSY, 16'h0000, "no packet started");
    expect_reg(MISSED_COUNT, 16'h0000, "no arrival missed");
    expect_reg(STATUS, IDLE, "no OVERRUN or ACCESS_ERROR", IDLE | OVERRUN | ACCESS_ERROR);
    check(host.bytes == 0, $sformatf("no record on the host port (%0d bytes)", host.bytes));
    finish_run();
  endtask

  // With receive disabled there is no hop strobe, so the window is one hop of core cycles.
  task automatic run_disabled();
    bit bit_clock_seen;
    load_case("full_load", 1'b0);
    power_on();
    apply_setup(1'b0);
    reg_write(CTRL, case_control & ~RX_ENABLE);
    expect_reg(STATUS, IDLE, "idle with receive disabled", IDLE);
    #(10.0us);
    @(posedge clk);
    strobe_rise = {};
    bit_clock_seen = 1'b0;
    activity_window(HOP_WINDOW, 1);
    $display("WINDOW hop from_ns %0.3f to_ns %0.3f cycles %0d", $realtime / 1.0ns,
             ($realtime + HOP_CYCLES * period) / 1.0ns, HOP_CYCLES);
    fork
      repeat (HOP_CYCLES) @(posedge clk);
      @(posedge adc_bclk) bit_clock_seen = 1'b1;
    join_any
    disable fork;
    activity_window(HOP_WINDOW, 0);
    check(!bit_clock_seen, "adc_bclk stays low in the window");
    check(strobe_rise.size() == 0, "no det_strobe in the window");
    expect_reg(HOP_COUNT, 16'h0000, "no hop processed");
    finish_run();
  endtask

  // DISPATCH
  initial begin
    void'($value$plusargs("workload=%s", workload));
    void'($value$plusargs("cases=%s", case_dir));
    $display("workload %s, core clock %0.3f ns", workload, period / 1.0ns);
    case (workload)
      "full_load": run_full_load();
      "one_live": run_one_live();
      "disabled": run_disabled();
      default: begin
        check(1'b0, $sformatf("unknown workload '%s' (full_load, one_live, disabled)", workload));
        finish_run();
      end
    endcase
  end

endmodule
