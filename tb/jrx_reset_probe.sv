`timescale 1ns / 1ps

// Bench with its outputs forced around the first reset, to show the reset gating of the monitors.
module jrx_reset_probe;

  jrx_tb tb ();

  // BEFORE THE FIRST RESET
  // A short strobe, frame sync in the wrong slot, a bit clock of the wrong
  // period and bytes offered on the host port: all must be ignored.
  initial begin
    #30.0ns;
    force tb.det_strobe = 1'b1;
    force tb.adc_fsync = 1'b1;
    force tb.host_valid = 1'b1;
    force tb.host_data = 8'hD2;
    repeat (4) begin
      force tb.adc_bclk = 1'b1;
      #10.0ns force tb.adc_bclk = 1'b0;
      force tb.host_data = ~tb.host_data;
      #10.0ns;
    end
    release tb.det_strobe;
    release tb.adc_fsync;
    release tb.adc_bclk;
    release tb.host_valid;
    release tb.host_data;
  end

  // OVER THE RELEASE OF RST_N
  // power_on releases rst_n at 420 ns, and a strobe still high then must fail.
  initial begin
    #400.0ns force tb.det_strobe = 1'b1;
    #30.0ns release tb.det_strobe;
  end

  final
    $display("PROBE %0d host words taken, %0d ADC errors, %0d strobe errors",
             tb.host.words.size(), tb.adc0.errors + tb.adc1.errors + tb.adc2.errors + tb.adc3.errors,
             tb.strobe_errors);

endmodule
