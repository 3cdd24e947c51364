`timescale 1ns / 1ps

// Bench with one memory output bit held through the first BIST, which must report exactly that memory.
module jrx_bist_fault;

  jrx_tb tb ();

  // STUCK BIT
  // The bit is held at the macro output, ahead of the read register, until the first BIST is done,
  // so the next BIST must clear the flag. Each fault is a build of its own, because Verilator 5.046
  // stalls this bench when several such forces are compiled in, even with none of them applied.
`ifdef FAULT_H0
  `define FAULT_BIT tb.dut.u_core.g_history[0].u_sram_h.macro_dout[5]
  `define FAULT_VALUE 1'b1
`elsif FAULT_H1
  `define FAULT_BIT tb.dut.u_core.g_history[1].u_sram_h.macro_dout[62]
  `define FAULT_VALUE 1'b0
`elsif FAULT_H2
  `define FAULT_BIT tb.dut.u_core.g_history[2].u_sram_h.macro_dout[30]
  `define FAULT_VALUE 1'b1
`elsif FAULT_H3
  `define FAULT_BIT tb.dut.u_core.g_history[3].u_sram_h.macro_dout[0]
  `define FAULT_VALUE 1'b0
`elsif FAULT_C
  `define FAULT_BIT tb.dut.u_core.u_sram_c.macro_dout[47]
  `define FAULT_VALUE 1'b1
`elsif FAULT_F0
  `define FAULT_BIT tb.dut.u_core.u_sram_f0.macro_dout[16]
  `define FAULT_VALUE 1'b0
`elsif FAULT_F1
  `define FAULT_BIT tb.dut.u_core.u_sram_f1.macro_dout[31]
  `define FAULT_VALUE 1'b1
`elsif FAULT_B0
  `define FAULT_BIT tb.dut.u_core.u_sram_b0.macro_dout[12]
  `define FAULT_VALUE 1'b0
`elsif FAULT_B1
  `define FAULT_BIT tb.dut.u_core.u_sram_b1.macro_dout[63]
  `define FAULT_VALUE 1'b1
`elsif FAULT_X
  `define FAULT_BIT tb.dut.u_core.u_sram_x.macro_dout[24]
  `define FAULT_VALUE 1'b0
`elsif FAULT_QA
  `define FAULT_BIT tb.dut.u_core.u_sram_q.a_dout[15]
  `define FAULT_VALUE 1'b1
`elsif FAULT_QB
  `define FAULT_BIT tb.dut.u_core.u_sram_q.b_dout[3]
  `define FAULT_VALUE 1'b0
`endif

`ifdef FAULT_BIT
  initial begin
    force `FAULT_BIT = `FAULT_VALUE;
    @(posedge tb.dut.u_core.mbist_done);
    release `FAULT_BIT;
  end
`endif

endmodule
