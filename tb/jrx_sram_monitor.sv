`timescale 1ns / 1ps

// Enable checks on the pins of every SRAM macro, bound to the macro models by type.
package jrx_sram_check;

  // CHIP STATE SEEN AT THE PINS
  bit      judging = 1'b0;             // reset has acted and is released, no test mode since
  bit      chip_idle = 1'b0;
  bit      read_side_reset = 1'b1;     // rst_n or host_rst_n low
  realtime read_side_reset_fall = 0.0;
  bit      shift_window = 1'b0;        // test_mode and scan_en high, edges counted but not judged

  realtime idle_time = 0.0;
  realtime judged_time = 0.0;

  localparam int MESSAGES = 4;         // violations printed per port

  class port_record;
    string   name;
    string   path;
    bit      port_b;
    longint  edges = 0;
    longint  reads = 0;
    longint  writes = 0;
    longint  shift_edges = 0;
    longint  unselected = 0;           // edges with the other enables high, which the macro ignores
    int      violations = 0;

    function void violation(input string what);
      violations++;
      if (violations <= MESSAGES)
        $display("BENCH FAIL: sram %s: %s (at %0.3f us)", name, what, $realtime / 1.0us);
    endfunction
  endclass

  port_record ports [$];

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Memory name from the instance path, in the order of the BIST result bits.
  localparam int MEMORIES = 11;
  localparam string MEMORY_NAMES [MEMORIES] = '{"H0", "H1", "H2", "H3", "C", "F0", "F1", "B0", "B1", "X", "Q"};
  localparam string WRAPPERS [MEMORIES] = '{"g_history[0]", "g_history[1]", "g_history[2]", "g_history[3]",
                                            "u_sram_c", "u_sram_f0", "u_sram_f1", "u_sram_b0", "u_sram_b1",
                                            "u_sram_x", "u_sram_q"};

  function automatic int memory_index(input string path);
    for (int i = 0; i < MEMORIES; i++)
      if (contains(path, WRAPPERS[i]))
        return i;
    return MEMORIES;
  endfunction

  function automatic port_record register(input string path, input bit port_b);
    port_record record;
    int index;
    record = new();
    record.path = path;
    record.port_b = port_b;
    index = memory_index(path);
    record.name = (index < MEMORIES) ? MEMORY_NAMES[index] : path;
    record.name = {record.name, port_b ? " port B" : " port A"};
    ports.push_back(record);
    return record;
  endfunction

  // Shift opens every clock gate by its test enable, so each macro clock
  // must give exactly the scan_clk edges of the window.
  function automatic void check_shift(input int scan_edges);
    foreach (ports[i]) begin
      if (ports[i].shift_edges != scan_edges)
        ports[i].violation($sformatf("%0d clock edges in shift for %0d scan_clk edges", ports[i].shift_edges, scan_edges));
      else
        $display("ok    sram %s: %0d clock edges in shift", ports[i].name, ports[i].shift_edges);
      ports[i].shift_edges = 0;
    end
  endfunction

  function automatic int violations();
    int total;
    total = 0;
    foreach (ports[i])
      total += ports[i].violations;
    return total;
  endfunction

  function automatic void report();
    port_record sorted [$];
    for (int index = 0; index <= MEMORIES; index++)
      for (int port = 0; port < 2; port++)
        foreach (ports[i])
          if (memory_index(ports[i].path) == index && ports[i].port_b == port)
            sorted.push_back(ports[i]);
    foreach (sorted[i])
      $display("sram %s: %0d edges, %0d accesses (%0d reads, %0d writes), %0d violations%s",
               sorted[i].name, sorted[i].edges, sorted[i].reads + sorted[i].writes, sorted[i].reads,
               sorted[i].writes, sorted[i].violations,
               sorted[i].unselected == 0 ? "" : $sformatf(", %0d with the unselected enables high", sorted[i].unselected));
    $display("sram checks: chip idle for %0.1f us of %0.1f us judged", idle_time / 1.0us, judged_time / 1.0us);
    if (ports.size() != MEMORIES + 1)
      $display("BENCH FAIL: %0d SRAM ports monitored, %0d expected", ports.size(), MEMORIES + 1);
  endfunction

  function automatic int port_count_errors();
    return (ports.size() != MEMORIES + 1) ? 1 : 0;
  endfunction

endpackage

// One port of a macro. The clock and enables are those that the macro's BIST
// enable selects, as inside the model.
module jrx_sram_port_monitor #(
  parameter bit PORT_B = 1'b0
) (
  input logic clk,
  input logic men,
  input logic wen,
  input logic ren,
  input logic bist_clk,
  input logic bist_en,
  input logic bist_men,
  input logic bist_wen,
  input logic bist_ren
);

  import jrx_sram_check::*;

  port_record record;

  initial record = register($sformatf("%m"), PORT_B);

  wire port_clk = bist_en ? bist_clk : clk;

  // EVERY EDGE
  always @(posedge port_clk) begin
    logic selected_men;
    logic selected_wen;
    logic selected_ren;
    if (shift_window)
      record.shift_edges++;
    if (judging) begin
      record.edges++;
      selected_men = bist_en ? bist_men : men;
      selected_wen = bist_en ? bist_wen : wen;
      selected_ren = bist_en ? bist_ren : ren;
      if (selected_men !== 1'b1)
        record.violation($sformatf("clock edge with MEN %b", selected_men));
      else if (selected_wen === 1'b1 && selected_ren === 1'b1)
        record.violation("read and write enable together");
      else if (selected_wen === 1'b1)
        record.writes++;
      else if (selected_ren === 1'b1)
        record.reads++;
      else
        record.violation($sformatf("MEN without read or write (WEN %b, REN %b)", selected_wen, selected_ren));
      if ((bist_en ? {men, wen, ren} : {bist_men, bist_wen, bist_ren}) !== 3'b000)
        record.unselected++;
      if (PORT_B && selected_wen !== 1'b0)
        record.violation("write enable on the read port");
      if (!PORT_B && chip_idle)
        record.violation("clock edge while the chip is idle");
      if (PORT_B && !bist_en && read_side_reset && $realtime > read_side_reset_fall)
        record.violation("read while the host read side is in reset");
    end
  end

  // WHILE IDLE
  // Port B reads while idle, since the host drains the FIFO then.
  if (!PORT_B) begin : g_idle
    always @(men, wen, ren, bist_men, bist_wen, bist_ren, chip_idle)
      if (judging && chip_idle && {men, wen, ren, bist_men, bist_wen, bist_ren} !== 6'b0)
        record.violation($sformatf("enables %b%b%b, BIST enables %b%b%b while the chip is idle",
                                   men, wen, ren, bist_men, bist_wen, bist_ren));
  end

endmodule

// Chip state from its pins: resets, test mode, and the SPI frames that start
// and end receive, BIST and memory accesses.
module jrx_chip_state (
  input logic reset_done,
  input logic rst_n,
  input logic host_rst_n,
  input logic test_mode,
  input logic scan_en,
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic spi_miso
);

  import jrx_sram_check::*;

  localparam logic [15:0] CTRL       = 16'h001;
  localparam logic [15:0] STATUS     = 16'h002;
  localparam logic [15:0] RX_ENABLE  = 16'h0001;
  localparam logic [15:0] BIST_START = 16'h0002;
  localparam logic [15:0] IDLE       = 16'h0001;
  localparam logic [15:0] BIST_BUSY  = 16'h0002;
  localparam realtime MEMORY_TAIL = 1.0us;  // last SCLK edge to the memory access, about 4 cycles

  bit test_seen = 1'b0;
  bit rx_enabled = 1'b0;
  bit idle_read = 1'b0;          // STATUS read idle since the last start
  bit control_frame = 1'b0;
  bit memory_frame = 1'b0;
  bit memory_tail = 1'b0;

  int          bits = 0;
  logic [7:0]  command;
  logic [15:0] address;
  logic [15:0] shift;
  logic [15:0] status;

  realtime changed = 0.0;

  function automatic void update();
    if (chip_idle)
      idle_time += $realtime - changed;
    if (judging)
      judged_time += $realtime - changed;
    changed = $realtime;
    judging = reset_done && rst_n && !test_seen;
    chip_idle = judging && !rx_enabled && idle_read && !control_frame && !memory_frame && !memory_tail;
  endfunction


  // RESETS AND TEST MODE
  always @(rst_n, reset_done, test_mode, scan_en) begin
    if (test_mode || scan_en)
      test_seen = 1'b1;
    shift_window = test_mode && scan_en;
    if (!rst_n) begin
      rx_enabled = 1'b0;
      idle_read = 1'b1;
      if (!test_mode && !scan_en)
        test_seen = 1'b0;
    end
    update();
  end

  always @(rst_n, host_rst_n) begin
    if (!(rst_n && host_rst_n) && !read_side_reset)
      read_side_reset_fall = $realtime;
    read_side_reset = !(rst_n && host_rst_n);
  end

  // SPI FRAMES
  always @(negedge spi_cs_n) begin
    bits = 0;
    status = '0;
  end

  always @(posedge spi_sclk) if (!spi_cs_n) begin
    shift = {shift[14:0], spi_mosi};
    bits++;
    if (bits == 8)
      command = shift[7:0];
    if (bits == 24) begin
      address = shift;
      control_frame = command == 8'h02 && address == CTRL;
      memory_frame = address[15:12] != 4'd0;
      update();
    end
    if (command == 8'h02 && bits >= 40 && bits % 16 == 8) begin
      if (address + 16'((bits - 40) / 16) == CTRL) begin
        rx_enabled = shift[0];
        if ((shift & (RX_ENABLE | BIST_START)) != 0)
          idle_read = 1'b0;
      end
    end
  end

  // the data bit launched at rising edge 32 + k is taken at the falling edge after it
  always @(negedge spi_sclk) if (!spi_cs_n && command == 8'h03 && bits >= 32 && bits <= 47)
    status[47 - bits] = spi_miso;

  always @(posedge spi_cs_n) begin
    if (command == 8'h03 && bits == 48 && address == STATUS && !rx_enabled && (status & (IDLE | BIST_BUSY)) == IDLE)
      idle_read = 1'b1;
    control_frame = 1'b0;
    if (memory_frame) begin
      memory_frame = 1'b0;
      memory_tail = 1'b1;
    end
    command = '0;
    update();
  end

  initial forever begin
    @(posedge memory_tail);
    #(MEMORY_TAIL);
    memory_tail = 1'b0;
    update();
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist jrx_sram_port_monitor u_enable_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_1P_256x64_c2_bm_bist jrx_sram_port_monitor u_enable_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_1P_512x32_c2_bm_bist jrx_sram_port_monitor u_enable_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_1P_256x48_c2_bm_bist jrx_sram_port_monitor u_enable_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_2P_512x16_c2_bm_bist jrx_sram_port_monitor u_enable_a (
  .clk(A_CLK), .men(A_MEN), .wen(A_WEN), .ren(A_REN), .bist_clk(A_BIST_CLK), .bist_en(A_BIST_EN),
  .bist_men(A_BIST_MEN), .bist_wen(A_BIST_WEN), .bist_ren(A_BIST_REN));

bind RM_IHPSG13_2P_512x16_c2_bm_bist jrx_sram_port_monitor #(.PORT_B(1'b1)) u_enable_b (
  .clk(B_CLK), .men(B_MEN), .wen(B_WEN), .ren(B_REN), .bist_clk(B_BIST_CLK), .bist_en(B_BIST_EN),
  .bist_men(B_BIST_MEN), .bist_wen(B_BIST_WEN), .bist_ren(B_BIST_REN));
