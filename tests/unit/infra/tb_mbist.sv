// Memory self test of all eleven wrappers on the kit models, with the clock cluster and a host read side stand-in.
`timescale 1ns/1ps
module tb_mbist;

  localparam realtime CORE_HALF = 4.2385ns;
  localparam realtime HOST_HALF = 20.0ns;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic host_run = 1'b1;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic start = 1'b0;
  logic start_ahead = 1'b0;
  int   errors = 0;

  always #CORE_HALF clk = ~clk;

  initial begin
    #1.7ns;
    forever begin
      #HOST_HALF;
      if (host_run) host_clk = ~host_clk;
    end
  end

  // CLOCK CLUSTER
  logic clk_core, clk_mbist, clk_host, clk_host_mux;
  logic rst_core_n, rst_host_n, rst_host_core_n;
  logic host_reset_level;
  logic host_select_core, host_force_core, host_core_selected, host_toggle;
  logic busy, done;
  logic [10:0] fail;
  logic stop_req;

  // The register file that gives the start runs while it does so, which keeps the cluster open; its
  // request stands in for that here. The memory root gates follow the self test as in the core.
  jrx_clkrst u_clkrst (
    .clk                (clk),
    .spi_sclk           (1'b0),
    .spi_cs_n           (1'b1),
    .host_clk           (host_clk),
    .scan_clk           (1'b0),
    .test_mode          (1'b0),
    .scan_en            (1'b0),
    .rst_n              (rst_n),
    .host_rst_n         (host_rst_n),
    .adc_enable         (1'b0),
    .ppf_enable         (1'b0),
    .fft_enable         (1'b0),
    .pwr_enable         (1'b0),
    .corr_enable        (1'b0),
    .det_enable         (1'b0),
    .dmd_enable         (1'b0),
    .ofifo_enable       (1'b0),
    .cfg_enable         (1'b1),
    .mbist_enable       (start_ahead | busy | stop_req),
    .seq_enable         (1'b0),
    .memory_enable      ({5{start_ahead | busy | stop_req}}),
    .host_enable        (1'b1),
    .host_select_core   (host_select_core),
    .host_force_core    (host_force_core),
    .spi_toggle         (1'b0),
    .spi_toggle_sync    (),
    .host_core_selected (host_core_selected),
    .host_toggle        (host_toggle),
    .clk_core           (clk_core),
    .clk_adc            (),
    .clk_ppf            (),
    .clk_fft            (),
    .clk_pwr            (),
    .clk_corr           (),
    .clk_det            (),
    .clk_dmd            (),
    .clk_ofifo          (),
    .clk_cfg            (),
    .clk_mbist          (clk_mbist),
    .clk_seq            (),
    .clk_memory         (),
    .clk_spi            (),
    .clk_host           (clk_host),
    .clk_host_mux       (clk_host_mux),
    .rst_core_n         (rst_core_n),
    .rst_host_n         (rst_host_n),
    .rst_host_core_n    (rst_host_core_n)
  );

  // The self test takes the host reset through a synchronizer on the ungated clock, as in the core.
  jrx_sync2 u_host_reset_level (.clk (clk_core), .rst_n (rst_core_n), .d (rst_host_core_n), .q (host_reset_level));

  // SELF TEST
  logic        bist_en, bist_b_req, bist_we, bist_data, stop_ack, flush;
  logic [10:0] bist_req;
  logic [8:0]  bist_addr;
  logic [10:0] bist_compare;
  logic        bist_b_compare, bist_expect, bist_clear;
  logic [10:0] memory_fail;
  logic        qb_fail;

  jrx_mbist u_mbist (
    .clk                (clk_mbist),
    .rst_n              (rst_core_n),
    .start              (start),
    .busy               (busy),
    .done               (done),
    .bist_en            (bist_en),
    .bist_req           (bist_req),
    .bist_b_req         (bist_b_req),
    .bist_we            (bist_we),
    .bist_addr          (bist_addr),
    .bist_data          (bist_data),
    .bist_compare       (bist_compare),
    .bist_b_compare     (bist_b_compare),
    .bist_expect        (bist_expect),
    .bist_clear         (bist_clear),
    .stop_req           (stop_req),
    .stop_ack           (stop_ack),
    .host_reset_level   (host_reset_level),
    .host_toggle        (host_toggle),
    .host_select_core   (host_select_core),
    .host_force_core    (host_force_core),
    .host_core_selected (host_core_selected),
    .flush              (flush)
  );

  // MEMORIES
  logic idle;
  assign idle = !busy;

  for (genvar index = 0; index < 4; index++) begin : g_h
    jrx_sram_512x64 u_h (
      .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
      .req (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .wmask ('0), .rdata (),
      .bist_en (bist_en), .bist_req (bist_req[index]), .bist_we (bist_we), .bist_addr (bist_addr),
      .bist_data (bist_data), .bist_compare (bist_compare[index]), .bist_expect (bist_expect),
      .bist_clear (bist_clear), .bist_fail (memory_fail[index])
    );
  end

  jrx_sram_256x64 u_c (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
    .req (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (),
    .bist_en (bist_en), .bist_req (bist_req[4]), .bist_we (bist_we), .bist_addr (bist_addr[7:0]),
    .bist_data (bist_data), .bist_compare (bist_compare[4]), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (memory_fail[4])
  );

  jrx_sram_512x32 u_f0 (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
    .req (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (),
    .bist_en (bist_en), .bist_req (bist_req[5]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_compare (bist_compare[5]), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (memory_fail[5])
  );

  jrx_sram_512x32 u_f1 (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
    .req (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (),
    .bist_en (bist_en), .bist_req (bist_req[6]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_compare (bist_compare[6]), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (memory_fail[6])
  );

  jrx_sram_512x64 u_b0 (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
    .req (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .wmask ('1), .rdata (),
    .bist_en (bist_en), .bist_req (bist_req[7]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_compare (bist_compare[7]), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (memory_fail[7])
  );

  jrx_sram_512x64 u_b1 (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
    .req (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .wmask ('1), .rdata (),
    .bist_en (bist_en), .bist_req (bist_req[8]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_compare (bist_compare[8]), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (memory_fail[8])
  );

  jrx_sram_256x48 u_x (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
    .req (1'b0), .we (1'b0), .addr ('0), .wdata ('0), .rdata (),
    .bist_en (bist_en), .bist_req (bist_req[9]), .bist_we (bist_we), .bist_addr (bist_addr[7:0]),
    .bist_data (bist_data), .bist_compare (bist_compare[9]), .bist_expect (bist_expect),
    .bist_clear (bist_clear), .bist_fail (memory_fail[9])
  );

  logic       qb_req;
  logic [8:0] qb_addr;

  jrx_sram_2p_512x16 u_q (
    .clk (clk_core), .rst_n (rst_core_n), .scan_en (1'b0), .idle (idle),
    .a_req (1'b0), .a_we (1'b0), .a_addr ('0), .a_wdata ('0), .a_rdata (),
    .clk_b (clk_host_mux), .b_req (qb_req), .b_addr (qb_addr), .b_rdata (),
    .bist_en (bist_en), .bist_req (bist_req[10]), .bist_we (bist_we), .bist_addr (bist_addr),
    .bist_data (bist_data), .bist_b_req (bist_b_req), .bist_compare (bist_compare[10]),
    .bist_b_compare (bist_b_compare), .bist_expect (bist_expect), .bist_clear (bist_clear),
    .bist_fail (memory_fail[10]), .bist_b_fail (qb_fail)
  );

  assign fail = {memory_fail[10] | qb_fail, memory_fail[9:0]};

  // HOST READ SIDE STAND-IN
  // Reads port B in bursts of four words and stops between bursts when asked.
  logic       stop_host;
  logic       host_stopped;
  logic [2:0] burst;
  logic       ack_core;

  jrx_sync2 u_stop_sync (.clk (clk_host), .rst_n (rst_host_n), .d (stop_req), .q (stop_host));

  always_ff @(posedge clk_host or negedge rst_host_n) begin
    if (!rst_host_n) begin
      burst        <= '0;
      qb_req       <= 1'b0;
      qb_addr      <= '0;
      host_stopped <= 1'b0;
    end else begin
      host_stopped <= stop_host && (burst == 3'd0);
      qb_req       <= !(stop_host && burst == 3'd0) && burst[0];
      burst        <= (stop_host && burst == 3'd0) ? burst : burst + 3'd1;
      if (qb_req) qb_addr <= qb_addr + 9'd1;
    end
  end

  jrx_sync2 u_ack_sync (.clk (clk_core), .rst_n (rst_core_n), .d (host_stopped), .q (ack_core));
  assign stop_ack = ack_core;

  // No port B request may reach the memory while its clock comes from the core
  always @(posedge clk_host_mux) begin
    if (host_core_selected && qb_req) begin
      errors++;
      $display("FAIL port B request on the core clock");
    end
  end

  // RUN
  int  cycles;
  logic done_seen = 1'b0;
  int  flushes = 0;
  int  forced = 0;
  logic [10:0] expected_fail;

  always @(posedge clk_core) if (flush) flushes++;
  always @(posedge host_force_core) forced++;

  // STUCK BITS
  // +fault=NAME holds one output bit of that macro port for the whole run, and +fault_x expects the
  // stuck cell of the faulty X model.
  string fault = "";

  initial begin
    expected_fail = '0;
    if ($test$plusargs("fault_x")) expected_fail = 11'b010_0000_0000;
    void'($value$plusargs("fault=%s", fault));
    case (fault)
      "":   ;
      "h0": begin expected_fail = 11'b000_0000_0001; force g_h[0].u_h.macro_dout[0] = 1'b1; end
      "h1": begin expected_fail = 11'b000_0000_0010; force g_h[1].u_h.macro_dout[63] = 1'b0; end
      "h2": begin expected_fail = 11'b000_0000_0100; force g_h[2].u_h.macro_dout[60] = 1'b0; end
      "h3": begin expected_fail = 11'b000_0000_1000; force g_h[3].u_h.macro_dout[17] = 1'b1; end
      "c":  begin expected_fail = 11'b000_0001_0000; force u_c.macro_dout[40] = 1'b0; end
      "f0": begin expected_fail = 11'b000_0010_0000; force u_f0.macro_dout[31] = 1'b1; end
      "f1": begin expected_fail = 11'b000_0100_0000; force u_f1.macro_dout[8] = 1'b0; end
      "b0": begin expected_fail = 11'b000_1000_0000; force u_b0.macro_dout[33] = 1'b1; end
      "b1": begin expected_fail = 11'b001_0000_0000; force u_b1.macro_dout[2] = 1'b0; end
      "x":  begin expected_fail = 11'b010_0000_0000; force u_x.macro_dout[47] = 1'b1; end
      "qa": begin expected_fail = 11'b100_0000_0000; force u_q.a_dout[9] = 1'b0; end
      "qb": begin expected_fail = 11'b100_0000_0000; force u_q.b_dout[5] = 1'b1; end
      default: begin
        errors++;
        $display("FAIL unknown fault %s", fault);
      end
    endcase
    #100ns;
    rst_n = 1'b1;
    host_rst_n = 1'b1;
    #500ns;
    if ($test$plusargs("host_stop")) begin
      wait (clk_host == 1'b1);
      host_run = 1'b0;
    end
    if ($test$plusargs("host_reset")) host_rst_n = 1'b0;

    // start request one cycle ahead of the start pulse
    @(posedge clk_core);
    #1ns;
    start_ahead = 1'b1;
    @(posedge clk_core);
    #1ns;
    start = 1'b1;
    @(posedge clk_core);
    #1ns;
    start = 1'b0;
    start_ahead = 1'b0;
    cycles = 1;
    while (!done_seen && cycles < 20000) begin
      @(posedge clk_core);
      done_seen = done;
      cycles++;
    end
    #1ns;
    $display("BIST done after %0d cycles, fail %b, forced %0d, flushes %0d", cycles, fail, forced, flushes);

    if (!done_seen) begin
      errors++;
      $display("FAIL no done");
    end
    if (fail !== expected_fail) begin
      errors++;
      $display("FAIL fail flags %b, expected %b", fail, expected_fail);
    end
    if ({memory_fail[10], qb_fail} !== {fault == "qa", fault == "qb"}) begin
      errors++;
      $display("FAIL FIFO port flags A %b B %b", memory_fail[10], qb_fail);
    end
    if (flushes != 1) begin
      errors++;
      $display("FAIL %0d flush pulses", flushes);
    end
    if (($test$plusargs("host_stop") ? 1 : 0) != forced) begin
      errors++;
      $display("FAIL forced switch count %0d", forced);
    end

    // host side resumes on its own clock
    host_run = 1'b1;
    host_rst_n = 1'b1;
    #1us;
    if (host_core_selected || stop_req || busy) begin
      errors++;
      $display("FAIL port B clock not handed back");
    end
    if (errors == 0) $display("PASS tb_mbist");
    else $display("FAIL tb_mbist: %0d errors", errors);
    $finish;
  end

endmodule
