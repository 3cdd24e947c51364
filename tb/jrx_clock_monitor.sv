`timescale 1ns / 1ps

// Edge counts of the master gate and the sixteen root gates, judged against the chip state at the pins.
package jrx_clock_check;

  localparam int GATES = 17;           // master gate, then root gates 0 to 15
  localparam int MESSAGES = 4;         // violations printed per gate
  localparam int MASTER = 0;
  localparam int DMD = 7;
  localparam int OFIFO = 8;
  localparam int CFG = 9;
  localparam int MBIST = 10;
  localparam int MEMORY_B = 15;
  localparam int MEMORY_XQ = 16;
  localparam string GATE_NAMES [GATES] = '{"master", "adc", "ppf", "fft", "pwr", "corr", "det", "dmd", "ofifo",
                                           "cfg", "mbist", "seq", "memory H", "memory C", "memory F",
                                           "memory B", "memory X Q"};

  // WAKE WINDOWS
  // Each is open while a pin event may still keep a gate running with the chip idle.
  localparam realtime SPI_TAIL = 1.0us;         // last SCLK edge to the end of the word's stretched pulses
  localparam realtime HOST_RESET_TAIL = 1.0us;  // last host clock edge of a window to the core's request

  bit      spi_frame = 1'b0;
  realtime spi_end = -1.0s;
  bit      busy_frame = 1'b0;           // CTX_BUSY written, which sets flags in the demodulator
  realtime busy_end = -1.0s;
  bit      host_reset_pending = 1'b0;   // host reset moved, the host clock has not yet carried it
  realtime host_reset_carried = -1.0s; // last host clock edge that can carry it
  bit      stop_pending = 1'b0;         // BIST started, the host clock has not yet run after it
  realtime stop_end = -1.0s;
  bit      receiving = 1'b0;            // RX_ENABLE written, until a STATUS read shows idle
  bit      fifo_words = 1'b0;           // a receive session may have left words the host has not taken
  realtime fifo_end = -1.0s;

  longint edges [GATES];
  longint idle_edges [GATES];
  longint receive_edges [GATES];
  int     violation_count [GATES];
  int     receive_violations = 0;

  function automatic void violation(input int gate, input string what);
    violation_count[gate]++;
    if (violation_count[gate] <= MESSAGES)
      $display("BENCH FAIL: clock %s: %s (at %0.3f us)", GATE_NAMES[gate], what, $realtime / 1.0us);
  endfunction

  // Gates that a wake window lets run while the chip is idle. Every SPI word
  // opens the five memory root gates for the two steps around a possible memory
  // request, whether or not the frame addresses a memory.
  function automatic bit allowed_idle(input int gate);
    bit spi_window;
    bit busy_window;
    bit host_reset_window;
    bit stop_window;
    bit fifo_window;
    spi_window = spi_frame || $realtime < spi_end + SPI_TAIL;
    busy_window = busy_frame || $realtime < busy_end + SPI_TAIL;
    host_reset_window = $realtime < host_reset_carried + HOST_RESET_TAIL;
    stop_window = stop_pending || $realtime < stop_end + HOST_RESET_TAIL;
    fifo_window = fifo_words || $realtime < fifo_end + HOST_RESET_TAIL;
    case (gate)
      MASTER:              return spi_window || host_reset_window || stop_window || fifo_window;
      DMD:                 return busy_window;
      OFIFO:               return host_reset_window || busy_window || stop_window || fifo_window;
      CFG:                 return spi_window;
      MBIST:               return stop_window;
      MEMORY_B, MEMORY_XQ: return spi_window || busy_window;
      12, 13, 14:          return spi_window;
      default:             return 1'b0;
    endcase
  endfunction

  function automatic void edge_seen(input int gate);
    if (!jrx_sram_check::judging)
      return;
    edges[gate]++;
    if (jrx_sram_check::chip_idle) begin
      idle_edges[gate]++;
      if (!allowed_idle(gate))
        violation(gate, "clock edge while the chip is idle");
    end
    if (receiving) begin
      receive_edges[gate]++;
      if (gate == MBIST) begin
        receive_violations++;
        if (receive_violations <= MESSAGES)
          $display("BENCH FAIL: clock mbist: BIST clock edge while receiving (at %0.3f us)", $realtime / 1.0us);
      end
    end
  endfunction

  function automatic bit contains(input string text, input string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int gate_index(input string path);
    if (contains(path, "u_clkrst.u_master_gate."))
      return MASTER;
    for (int unit = 0; unit < GATES - 1; unit++)
      if (contains(path, $sformatf("u_clkrst.g_unit_gate[%0d].u_gate.", unit)))
        return unit + 1;
    return -1;
  endfunction

  function automatic int violations();
    int total;
    total = receive_violations;
    foreach (violation_count[i])
      total += violation_count[i];
    return total;
  endfunction

  function automatic void report();
    foreach (edges[i])
      $display("clock %s: %0d edges idle, %0d receiving, %0d in all, %0d violations", GATE_NAMES[i], idle_edges[i],
               receive_edges[i], edges[i], violation_count[i] + (i == MBIST ? receive_violations : 0));
  endfunction

endpackage

// Bound to every clock gate wrapper. Only the master gate and the root gates
// of the clock cluster count, the leaf gates inside the units are left alone.
module jrx_clock_gate_monitor (
  input logic gclk
);

  import jrx_clock_check::*;

  int gate = -1;

  initial gate = gate_index($sformatf("%m"));

  always @(posedge gclk)
    if (gate >= 0)
      edge_seen(gate);

endmodule

// Wake windows from the pins.
module jrx_clock_state (
  input logic rst_n,
  input logic host_rst_n,
  input logic host_clk,
  input logic host_valid,
  input logic spi_sclk,
  input logic spi_cs_n,
  input logic spi_mosi,
  input logic spi_miso
);

  import jrx_clock_check::*;

  localparam logic [15:0] CTRL      = 16'h001;
  localparam logic [15:0] STATUS    = 16'h002;
  localparam logic [15:0] CTX_BUSY  = 16'h00B;
  localparam logic [15:0] RX_ENABLE = 16'h0001;
  localparam logic [15:0] BIST_START = 16'h0002;
  localparam logic [15:0] IDLE      = 16'h0001;
  localparam logic [15:0] BIST_BUSY = 16'h0002;

  int          bits = 0;
  logic [7:0]  command;
  logic [15:0] address;
  logic [15:0] shift;
  logic [15:0] status;
  int          host_edges = 0;
  int          quiet_edges = 0;         // host clock edges without host_valid since the session ended

  // SPI FRAMES
  always @(negedge spi_cs_n) begin
    bits = 0;
    status = '0;
    spi_frame = 1'b1;
  end

  always @(posedge spi_sclk) if (!spi_cs_n) begin
    shift = {shift[14:0], spi_mosi};
    bits++;
    if (bits == 8)
      command = shift[7:0];
    if (bits == 24)
      address = shift;
    if (command == 8'h02 && bits >= 40 && bits % 16 == 8) begin
      if (address + 16'((bits - 40) / 16) == CTX_BUSY)
        busy_frame = 1'b1;
      if (address + 16'((bits - 40) / 16) == CTRL && (shift & RX_ENABLE) != 0) begin
        receiving = 1'b1;
        fifo_words = 1'b1;
        quiet_edges = 0;
      end
      // BIST is refused while receiving, so only a start from idle opens the window.
      if (address + 16'((bits - 40) / 16) == CTRL && (shift & BIST_START) != 0 && !receiving) begin
        stop_pending = 1'b1;
        host_edges = 0;
        fifo_words = 1'b0;
      end
    end
  end

  always @(negedge spi_sclk) if (!spi_cs_n && command == 8'h03 && bits >= 32 && bits <= 47)
    status[47 - bits] = spi_miso;

  always @(posedge spi_cs_n) begin
    if (command == 8'h03 && bits == 48 && address == STATUS && (status & (IDLE | BIST_BUSY)) == IDLE) begin
      receiving = 1'b0;
      host_edges = 0;
    end
    if (busy_frame)
      busy_end = $realtime;
    busy_frame = 1'b0;
    spi_frame = 1'b0;
    spi_end = $realtime;
    command = '0;
  end

  // HOST CLOCK WINDOWS
  // The host reset reaches the FIFO write side through the host clock, and a
  // stop request held after BIST waits for the read side, so both windows close
  // only after the host clock has run for a few edges.
  localparam int HOST_EDGES = 16;

  int host_reset_edges = 0;

  always @(posedge host_clk) begin
    if (stop_pending) begin
      host_edges++;
      if (host_edges >= HOST_EDGES) begin
        stop_pending = 1'b0;
        stop_end = $realtime;
      end
    end
    if (host_reset_pending) begin
      host_reset_edges++;
      host_reset_carried = $realtime;
      if (host_reset_edges >= HOST_EDGES)
        host_reset_pending = 1'b0;
    end
    if (fifo_words && !receiving) begin
      quiet_edges = host_valid ? 0 : quiet_edges + 1;
      if (quiet_edges >= HOST_EDGES) begin
        fifo_words = 1'b0;
        fifo_end = $realtime;
      end
    end
  end

  // RESETS
  // Either reset moves the host reset that the FIFO write side sees, and
  // either clears the write pointer. An asserted reset reaches the core copy
  // without the host clock, so the window opens at the edge itself. The block
  // waits on edges because the level-sensitive form opened no window for most
  // rst_n pulses of resets in the Verilator build.
  always @(posedge rst_n or negedge rst_n or posedge host_rst_n or negedge host_rst_n) begin
    host_reset_pending = 1'b1;
    host_reset_edges = 0;
    host_reset_carried = $realtime;
    if (!rst_n || !host_rst_n)
      fifo_words = 1'b0;
    if (!rst_n)
      receiving = 1'b0;
  end

endmodule

bind jrx_clkgate jrx_clock_gate_monitor u_clock_monitor (.gclk(gclk));
