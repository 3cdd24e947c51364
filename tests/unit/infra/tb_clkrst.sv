// Reset synchronizers, root gate controller timing and test mode of the clock cluster.
`timescale 1ns/1ps
module tb_clkrst;

  localparam realtime CORE_HALF = 4.2385ns;

  logic clk = 1'b0;
  logic host_clk = 1'b0;
  logic spi_sclk = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic rst_n = 1'b0;
  logic host_rst_n = 1'b0;
  logic spi_cs_n = 1'b1;
  logic adc_enable = 1'b0;
  logic cfg_enable = 1'b0;
  logic [4:0] memory_enable = 5'b00000;
  logic host_enable = 1'b1;
  int   errors = 0;

  always #CORE_HALF clk = ~clk;
  initial begin
    #7.3ns;
    forever #20ns host_clk = ~host_clk;
  end
  always #25ns spi_sclk = ~spi_sclk;
  always #20ns scan_clk = ~scan_clk;

  logic clk_core, clk_adc, clk_ppf, clk_spi, clk_host;
  logic [4:0] clk_memory;
  logic rst_core_n, rst_host_n, rst_host_core_n;

  jrx_clkrst u_dut (
    .clk                (clk),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .host_clk           (host_clk),
    .scan_clk           (scan_clk),
    .test_mode          (test_mode),
    .scan_en            (1'b0),
    .rst_n              (rst_n),
    .host_rst_n         (host_rst_n),
    .adc_enable         (adc_enable),
    .ppf_enable         (1'b0),
    .fft_enable         (1'b0),
    .pwr_enable         (1'b0),
    .corr_enable        (1'b0),
    .det_enable         (1'b0),
    .dmd_enable         (1'b0),
    .ofifo_enable       (1'b0),
    .cfg_enable         (cfg_enable),
    .mbist_enable       (1'b0),
    .seq_enable         (1'b0),
    .memory_enable      (memory_enable),
    .host_enable        (host_enable),
    .host_select_core   (1'b0),
    .host_force_core    (1'b0),
    .spi_toggle         (1'b0),
    .spi_toggle_sync    (),
    .host_core_selected (),
    .host_toggle        (),
    .clk_core           (clk_core),
    .clk_adc            (clk_adc),
    .clk_ppf            (clk_ppf),
    .clk_fft            (),
    .clk_pwr            (),
    .clk_corr           (),
    .clk_det            (),
    .clk_dmd            (),
    .clk_ofifo          (),
    .clk_cfg            (),
    .clk_mbist          (),
    .clk_seq            (),
    .clk_memory         (clk_memory),
    .clk_spi            (clk_spi),
    .clk_host           (clk_host),
    .clk_host_mux       (),
    .rst_core_n         (rst_core_n),
    .rst_host_n         (rst_host_n),
    .rst_host_core_n    (rst_host_core_n)
  );

  task automatic expect_level(input string what, input logic got, input logic expected);
    if (got !== expected) begin
      errors++;
      $display("FAIL %s at %0t: %b, expected %b", what, $realtime, got, expected);
    end
  endtask

  // Edges of a clock until a signal rises
  task automatic edges_until_core(output int count);
    count = 0;
    while (!rst_core_n) begin
      @(posedge clk);
      #0.1ns;
      count++;
    end
  endtask

  int adc_edges = 0;
  int ppf_edges = 0;
  int spi_edges = 0;
  int host_edges = 0;
  int cluster_edges = 0;
  int memory_edges = 0;
  always @(posedge clk_adc) adc_edges++;
  always @(posedge clk_ppf) ppf_edges++;
  always @(posedge clk_spi) spi_edges++;
  always @(posedge clk_host) host_edges++;
  always @(posedge u_dut.clk_cluster) cluster_edges++;
  always @(posedge clk_memory[2]) memory_edges++;

  int count;
  int first_edge;
  int last_edge;
  int cycle_number = 0;
  always @(posedge clk) cycle_number++;

  initial begin
    // power-on: every reset asserted
    #1ns;
    expect_level("core reset at power-on", rst_core_n, 1'b0);
    expect_level("host reset at power-on", rst_host_n, 1'b0);
    expect_level("host reset in core at power-on", rst_host_core_n, 1'b0);

    // core release after two edges
    #33.3ns;
    rst_n = 1'b1;
    edges_until_core(count);
    if (count != 2) begin
      errors++;
      $display("FAIL core reset released after %0d edges", count);
    end

    // host release on host_clk, then into the core
    host_rst_n = 1'b1;
    @(posedge host_clk);
    #0.1ns;
    expect_level("host reset after one host edge", rst_host_n, 1'b0);
    @(posedge host_clk);
    #0.1ns;
    expect_level("host reset after two host edges", rst_host_n, 1'b1);
    expect_level("host reset in core before core edges", rst_host_core_n, 1'b0);
    @(posedge clk);
    #0.1ns;
    expect_level("host reset in core after one edge", rst_host_core_n, 1'b0);
    @(posedge clk);
    #0.1ns;
    expect_level("host reset in core after two edges", rst_host_core_n, 1'b1);

    // asynchronous assertion between edges
    @(posedge clk);
    #2ns;
    host_rst_n = 1'b0;
    #0.1ns;
    expect_level("host reset assert", rst_host_n, 1'b0);
    expect_level("host reset assert in core", rst_host_core_n, 1'b0);
    expect_level("core reset kept by host reset", rst_core_n, 1'b1);
    #100ns;
    host_rst_n = 1'b1;
    #200ns;
    expect_level("host reset released", rst_host_core_n, 1'b1);
    @(posedge clk);
    #2ns;
    rst_n = 1'b0;
    #0.1ns;
    expect_level("core reset assert", rst_core_n, 1'b0);
    expect_level("core reset clears host side", rst_host_n, 1'b0);
    expect_level("core reset clears host side in core", rst_host_core_n, 1'b0);
    #100ns;
    rst_n = 1'b1;
    #200ns;
    expect_level("all released", rst_core_n & rst_host_n & rst_host_core_n, 1'b1);

    // root gate from a stopped cluster: the master gate opens first, so a
    // request in cycle t gives the first edge at the end of cycle t + 2
    expect_level("cluster stopped with nothing requested", cluster_edges == 0, 1'b1);
    @(posedge clk);
    #1ns;
    adc_enable = 1'b1;
    count = adc_edges;
    @(posedge clk);
    #0.1ns;
    expect_level("no gated edge one edge after the request", adc_edges == count, 1'b1);
    @(posedge clk);
    #0.1ns;
    expect_level("no gated edge while the master gate opens", adc_edges == count, 1'b1);
    @(posedge clk);
    #0.1ns;
    expect_level("gated edge three edges after the request", adc_edges == count + 1, 1'b1);
    repeat (5) @(posedge clk);
    #1ns;
    adc_enable = 1'b0;
    count = adc_edges;
    @(posedge clk);
    #0.1ns;
    expect_level("last gated edge after the request falls", adc_edges == count + 1, 1'b1);
    repeat (2) @(posedge clk);
    #0.1ns;
    last_edge = cluster_edges;
    repeat (4) @(posedge clk);
    #0.1ns;
    expect_level("gate closed", adc_edges == count + 1, 1'b1);
    expect_level("cluster stopped two edges after the last request", cluster_edges == last_edge, 1'b1);

    // root gate with the cluster running: a request in cycle t gives the first
    // edge at the end of cycle t + 1
    cfg_enable = 1'b1;
    repeat (3) @(posedge clk);
    #1ns;
    adc_enable = 1'b1;
    memory_enable[2] = 1'b1;
    count = adc_edges;
    first_edge = memory_edges;
    @(posedge clk);
    #0.1ns;
    expect_level("no gated edge one edge after the request", adc_edges == count, 1'b1);
    expect_level("no memory edge one edge after the request", memory_edges == first_edge, 1'b1);
    @(posedge clk);
    #0.1ns;
    expect_level("gated edge two edges after the request", adc_edges == count + 1, 1'b1);
    expect_level("memory edge two edges after the request", memory_edges == first_edge + 1, 1'b1);
    repeat (5) @(posedge clk);
    #1ns;
    adc_enable = 1'b0;
    memory_enable[2] = 1'b0;
    count = adc_edges;
    first_edge = memory_edges;
    @(posedge clk);
    #0.1ns;
    expect_level("last gated edge after the request falls", adc_edges == count + 1, 1'b1);
    repeat (4) @(posedge clk);
    #0.1ns;
    expect_level("gate closed", adc_edges == count + 1, 1'b1);
    expect_level("memory gate closed", memory_edges == first_edge + 1, 1'b1);
    expect_level("unrequested unit never clocked", ppf_edges == 0, 1'b1);
    cfg_enable = 1'b0;

    // SPI gate follows the select
    count = spi_edges;
    #500ns;
    expect_level("no SCLK edges with select high", spi_edges == count, 1'b1);
    @(negedge spi_sclk);
    spi_cs_n = 1'b0;
    #400ns;
    expect_level("SCLK edges with select low", spi_edges == count + 8, 1'b1);
    @(negedge spi_sclk);
    spi_cs_n = 1'b1;

    // host gate
    @(negedge host_clk);
    host_enable = 1'b0;
    repeat (2) @(posedge host_clk);
    count = host_edges;
    #400ns;
    expect_level("host gate closed", host_edges == count, 1'b1);
    host_enable = 1'b1;

    // test mode: resets inactive and scan_clk everywhere
    test_mode = 1'b1;
    rst_n = 1'b0;
    host_rst_n = 1'b0;
    #0.1ns;
    expect_level("core reset held off in test mode", rst_core_n, 1'b1);
    expect_level("host reset held off in test mode", rst_host_n, 1'b1);
    expect_level("host reset in core held off in test mode", rst_host_core_n, 1'b1);
    expect_level("core clock from scan_clk", clk_core, scan_clk);
    @(negedge scan_clk);
    #0.1ns;
    expect_level("core clock follows scan_clk", clk_core, 1'b0);
    @(posedge scan_clk);
    #0.1ns;
    expect_level("core clock follows scan_clk", clk_core, 1'b1);

    if (errors == 0) $display("PASS tb_clkrst");
    else $display("FAIL tb_clkrst: %0d errors", errors);
    $finish;
  end

endmodule
