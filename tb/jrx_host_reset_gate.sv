`timescale 1ns / 1ps

// Flop model for a generic gate netlist of jrx_core, with one flop taking each host reset fall a cycle apart.
package jrx_mix;

  realtime fall_at = 1.0e30;       // the next or last host reset fall
  realtime spread = 8.477ns;       // a flop is late only at its first edge within this
  int      chosen = 0;             // the flop taken apart, numbered from 1
  bit      early = 1'b0;           // the chosen flop takes the fall alone, the others a cycle later

  function automatic bit late(input int number);
    if (number == 0 || chosen == 0)
      return 1'b0;
    return early ? number != chosen : number == chosen;
  endfunction

endpackage

// Generic flop. A flop of the host reset cones that is late loads, at its first edge after the
// fall, what it would have loaded had the fall come after that edge.
module jrx_mix_dff #(
  parameter bit CLOCK_RISE  = 1'b1,
  parameter bit HAS_RESET   = 1'b0,
  parameter bit RESET_HIGH  = 1'b0,
  parameter bit RESET_VALUE = 1'b0,
  parameter bit HAS_ENABLE  = 1'b0,
  parameter bit ENABLE_HIGH = 1'b1,
  parameter int NUMBER      = 0
) (
  input  wire C,
  input  wire R,
  input  wire E,
  input  wire D,
  output reg  Q
);

  wire clock = CLOCK_RISE ? C : !C;
  wire reset = HAS_RESET && (RESET_HIGH ? R : !R);
  wire load  = !HAS_ENABLE || (E == ENABLE_HIGH);

  if (NUMBER == 0) begin : g_plain
    always @(posedge clock or posedge reset)
      if (reset)
        Q <= RESET_VALUE;
      else if (load)
        Q <= D;
  end else begin : g_mixed
    logic    d_before;
    logic    load_before;
    realtime applied = -1.0;

    always @(D or load or clock)
      if ($realtime < jrx_mix::fall_at) begin
        d_before = D;
        load_before = load;
      end

    always @(posedge clock or posedge reset)
      if (reset) begin
        Q <= RESET_VALUE;
      end else if ($realtime >= jrx_mix::fall_at && applied != jrx_mix::fall_at) begin
        applied = jrx_mix::fall_at;
        if ($realtime - jrx_mix::fall_at < jrx_mix::spread && jrx_mix::late(NUMBER)) begin
          if (load_before)
            Q <= d_before;
        end else if (load) begin
          Q <= D;
        end
      end else if (load) begin
        Q <= D;
      end
  end

  // FALL CONTROL
  // Flop 1 also takes the fall times that the bench plans. Every fall of a run takes apart the flop
  // given by +mix_flop, counted from 0.
  if (NUMBER == 1) begin : g_control
    int    flop = 0;
    int    falls = 0;
    string mode = "late";

    initial begin
      void'($value$plusargs("mix_flop=%d", flop));
      void'($value$plusargs("mix_mode=%s", mode));
      jrx_mix::early = mode == "early";
    end

    // In this build the SPI master is never woken for its first frame (the simulator of the
    // bench, 5.046) unless another process reads its request flag and pins.
    bit trace = 1'b0;

    initial
      trace = $test$plusargs("mix_trace");

    always @(jrx_tb.spi.pending or jrx_tb.spi.cs_n or jrx_tb.spi.sclk or jrx_tb.rst_n)
      if (trace)
        $display("MIX spi %0.3f request %0d cs_n %0d sclk %0d rst_n %0d", $realtime, jrx_tb.spi.pending,
                 jrx_tb.spi.cs_n, jrx_tb.spi.sclk, jrx_tb.rst_n);

    always @(jrx_tb.host_reset_planned)
      if (jrx_tb.host_reset_planned >= 0.0) begin
        jrx_mix::fall_at = jrx_tb.host_reset_planned;
        jrx_mix::chosen = flop + 1;
        $display("MIX fall %0d at %0.3f ns: flop %0d %s", falls, jrx_tb.host_reset_planned / 1ns, jrx_mix::chosen - 1, mode);
        falls++;
      end
  end

endmodule
