`timescale 1ns / 1ps

// Bench with one memory output bit held, to show that BIST reports exactly that memory.
module jrx_bist_fault;

  jrx_tb tb ();

  // STUCK BIT
  // The bit is held at the macro output, ahead of the read register, for the whole run. Each fault
  // is a build of its own, because Verilator 5.046 stalls this bench when several such forces are
  // compiled in, even with none of them applied.
`ifdef FAULT_H0
  initial force tb.dut.u_core.g_history[0].u_sram_h.macro_dout[5] = 1'b1;
`elsif FAULT_H1
  initial force tb.dut.u_core.g_history[1].u_sram_h.macro_dout[62] = 1'b0;
`elsif FAULT_H2
  initial force tb.dut.u_core.g_history[2].u_sram_h.macro_dout[30] = 1'b1;
`elsif FAULT_H3
  initial force tb.dut.u_core.g_history[3].u_sram_h.macro_dout[0] = 1'b0;
`elsif FAULT_C
  initial force tb.dut.u_core.u_sram_c.macro_dout[47] = 1'b1;
`elsif FAULT_F0
  initial force tb.dut.u_core.u_sram_f0.macro_dout[16] = 1'b0;
`elsif FAULT_F1
  initial force tb.dut.u_core.u_sram_f1.macro_dout[31] = 1'b1;
`elsif FAULT_B0
  initial force tb.dut.u_core.u_sram_b0.macro_dout[12] = 1'b0;
`elsif FAULT_B1
  initial force tb.dut.u_core.u_sram_b1.macro_dout[63] = 1'b1;
`elsif FAULT_X
  initial force tb.dut.u_core.u_sram_x.macro_dout[24] = 1'b0;
`elsif FAULT_QA
  initial force tb.dut.u_core.u_sram_q.a_dout[15] = 1'b1;
`elsif FAULT_QB
  initial force tb.dut.u_core.u_sram_q.b_dout[3] = 1'b0;
`endif

endmodule
