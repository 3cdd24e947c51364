// Clock cluster of the chip: test clock muxes, master gate, root gates with their controller, reset synchronizers.
module jrx_clkrst (
  input  logic clk,
  input  logic spi_sclk,
  input  logic spi_cs_n,
  input  logic host_clk,
  input  logic scan_clk,
  input  logic test_mode,
  input  logic scan_en,
  input  logic rst_n,
  input  logic host_rst_n,
  input  logic adc_enable,
  input  logic ppf_enable,
  input  logic fft_enable,
  input  logic pwr_enable,
  input  logic corr_enable,
  input  logic det_enable,
  input  logic dmd_enable,
  input  logic ofifo_enable,
  input  logic cfg_enable,
  input  logic mbist_enable,
  input  logic seq_enable,
  input  logic [4:0] memory_enable,
  input  logic host_enable,
  input  logic host_request,
  input  logic host_select_core,
  input  logic host_force_core,
  input  logic spi_toggle,
  output logic spi_toggle_sync,
  output logic host_core_selected,
  output logic host_toggle,
  output logic clk_core,
  output logic clk_adc,
  output logic clk_ppf,
  output logic clk_fft,
  output logic clk_pwr,
  output logic clk_corr,
  output logic clk_det,
  output logic clk_dmd,
  output logic clk_ofifo,
  output logic clk_cfg,
  output logic clk_mbist,
  output logic clk_seq,
  output logic [4:0] clk_memory,
  output logic clk_spi,
  output logic clk_host,
  output logic clk_host_mux,
  output logic rst_core_n,
  output logic rst_host_n,
  output logic rst_host_core_n
);

  localparam int UNIT_COUNT = 11;
  localparam int GATE_COUNT = UNIT_COUNT + 5;

  logic                  clk_test;
  logic                  host_clk_test;
  logic                  spi_sclk_test;
  logic                  core_clear_n;
  logic                  host_clear_n;
  logic                  core_sync_n;
  logic                  host_sync_n;
  logic                  host_core_sync_n;
  logic [GATE_COUNT-1:0] unit_request;
  logic [GATE_COUNT-1:0] unit_gate_enable;
  logic [GATE_COUNT-1:0] unit_clk;
  logic                  master_enable;
  logic                  clk_cluster;
  logic                  controller_clk;
  logic                  host_gate_enable;
  logic                  host_request_sync;

  // TEST CLOCK MUXES
  jrx_clkmux u_core_mux (
    .clk       (clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (clk_test)
  );

  jrx_clkmux u_spi_mux (
    .clk       (spi_sclk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (spi_sclk_test)
  );

  jrx_clkmux u_host_mux (
    .clk       (host_clk),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk_out   (host_clk_test)
  );

  assign clk_core = clk_test;

  // RESET SYNCHRONIZERS
  // Scan shift keeps every reset inactive, both at the synchronizer flops and at their outputs.
  assign core_clear_n = rst_n | test_mode;
  assign host_clear_n = (host_rst_n & rst_n) | test_mode;

  jrx_sync2 #(.RESET_VALUE(1'b0)) u_core_reset_sync (
    .clk   (clk_test),
    .rst_n (core_clear_n),
    .d     (1'b1),
    .q     (core_sync_n)
  );

  jrx_sync2 #(.RESET_VALUE(1'b0)) u_host_reset_sync (
    .clk   (host_clk_test),
    .rst_n (host_clear_n),
    .d     (1'b1),
    .q     (host_sync_n)
  );

  // The core copy follows the host-side release, so the core never sees the read side out of reset early.
  jrx_sync2 #(.RESET_VALUE(1'b0)) u_host_core_reset_sync (
    .clk   (clk_test),
    .rst_n (host_clear_n),
    .d     (host_sync_n),
    .q     (host_core_sync_n)
  );

  assign rst_core_n      = core_sync_n | test_mode;
  assign rst_host_n      = host_sync_n | test_mode;
  assign rst_host_core_n = host_core_sync_n | test_mode;

  // MASTER GATE
  // The cluster runs while any gate is requested or still open. A unit that asks for its clock while
  // the cluster is stopped therefore gets its first edge one cycle later than usual. Every request
  // that can rise then (the SPI word arrival and the host reset edge) holds until it is served.
  assign unit_request = {memory_enable, seq_enable, mbist_enable, cfg_enable, ofifo_enable, dmd_enable,
                         det_enable, corr_enable, pwr_enable, fft_enable, ppf_enable, adc_enable};

  always_ff @(posedge clk_test or negedge rst_core_n) begin
    if (!rst_core_n) begin
      master_enable <= 1'b0;
    end else begin
      master_enable <= (|unit_request) | (|unit_gate_enable);
    end
  end

  jrx_clkgate u_master_gate (
    .clk     (clk_test),
    .en      (master_enable),
    .test_en (scan_en),
    .gclk    (clk_cluster)
  );

  // CLOCK CONTROLLER
  // The enable registers load only when a request changes, which is the same as loading on every
  // edge of the cluster.
  jrx_clkgate u_controller_gate (
    .clk     (clk_cluster),
    .en      (|(unit_request ^ unit_gate_enable)),
    .test_en (scan_en),
    .gclk    (controller_clk)
  );

  always_ff @(posedge controller_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      unit_gate_enable <= '0;
    end else begin
      unit_gate_enable <= unit_request;
    end
  end

  // SPI WORD CROSSING
  // The only synchronizer of core data on the ungated clock: a completed SPI word must wake the
  // register file with every unit clock stopped.
  jrx_sync2 #(.RESET_VALUE(1'b0)) u_spi_toggle_sync (
    .clk   (clk_test),
    .rst_n (rst_core_n),
    .d     (spi_toggle),
    .q     (spi_toggle_sync)
  );

  // The read side runs while it is busy or while the core has words or a stop for it.
  jrx_sync2 #(.RESET_VALUE(1'b1)) u_host_request_sync (
    .clk   (host_clk_test),
    .rst_n (rst_host_n),
    .d     (host_request),
    .q     (host_request_sync)
  );

  always_ff @(posedge host_clk_test or negedge rst_host_n) begin
    if (!rst_host_n) begin
      host_gate_enable <= 1'b1;
    end else begin
      host_gate_enable <= host_enable | host_request_sync;
    end
  end

  // ROOT GATES
  // Gates 11 to 15 feed the memory wrappers: H0-H3, C, F0 and F1, B0 and B1, X and port A of Q.
  for (genvar unit = 0; unit < GATE_COUNT; unit++) begin : g_unit_gate
    jrx_clkgate u_gate (
      .clk     (clk_cluster),
      .en      (unit_gate_enable[unit]),
      .test_en (scan_en),
      .gclk    (unit_clk[unit])
    );
  end

  assign clk_adc   = unit_clk[0];
  assign clk_ppf   = unit_clk[1];
  assign clk_fft   = unit_clk[2];
  assign clk_pwr   = unit_clk[3];
  assign clk_corr  = unit_clk[4];
  assign clk_det   = unit_clk[5];
  assign clk_dmd   = unit_clk[6];
  assign clk_ofifo = unit_clk[7];
  assign clk_cfg   = unit_clk[8];
  assign clk_mbist = unit_clk[9];
  assign clk_seq   = unit_clk[10];
  assign clk_memory = unit_clk[15:11];

  // SCLK idles low between frames, so the select can open the gate directly.
  jrx_clkgate u_spi_gate (
    .clk     (spi_sclk_test),
    .en      (~spi_cs_n),
    .test_en (scan_en),
    .gclk    (clk_spi)
  );

  jrx_clkgate u_host_gate (
    .clk     (host_clk_test),
    .en      (host_gate_enable),
    .test_en (scan_en),
    .gclk    (clk_host)
  );

  // HOST CLOCK WATCHDOG SOURCE
  // Reset by the core only, so that a host reset does not look like a stopped clock.
  always_ff @(posedge host_clk_test or negedge rst_core_n) begin
    if (!rst_core_n) begin
      host_toggle <= 1'b0;
    end else begin
      host_toggle <= ~host_toggle;
    end
  end

  // PORT B CLOCK OF THE FIFO MEMORY
  // The mux's core-side flops run on the falling edge, so their reset has a
  // synchronizer of its own on that edge; from the rising-edge one the
  // recovery check would get half a cycle at the end of the reset tree.
  logic mux_reset_stage;
  logic mux_reset_n;

  always_ff @(negedge clk_test or negedge core_clear_n) begin
    if (!core_clear_n) begin
      mux_reset_stage <= 1'b0;
      mux_reset_n <= 1'b0;
    end else begin
      mux_reset_stage <= 1'b1;
      mux_reset_n <= mux_reset_stage;
    end
  end

  // Both inputs are gated clocks, so port B of Q hangs behind the host gate or behind the root gate of
  // X and Q. Each gate is open while its side of the mux switches: the host side through the host
  // request during the self test, the core side through the self-test request.
  jrx_clkmux_gf u_host_mux_gf (
    .clk_host      (clk_host),
    .clk_core      (unit_clk[15]),
    .rst_n         (mux_reset_n | test_mode),
    .test_mode     (test_mode),
    .select_core   (host_select_core),
    .force_core    (host_force_core),
    .core_selected (host_core_selected),
    .clk_out       (clk_host_mux)
  );

endmodule
