`timescale 1ns / 1ps

// Serial ADC of one hydrophone, answering the chip's bit clock and frame sync.
module jrx_adc_model #(
  parameter int HYDROPHONE = 0,
  parameter int DEPTH = 131072
) (
  input  logic reset_done,         // chip reset applied and released
  input  logic clk,                // core clock, for the launch instants
  input  logic adc_bclk,
  input  logic adc_fsync,
  output logic adc_sdata
);

  localparam realtime ROUND_TRIP = 25.0ns;
  localparam int MAX_HOPS = DEPTH / 256;

  logic [15:0] samples [DEPTH];
  int loaded = 0;                  // samples from a file, noise after them
  int frame_index = -1;            // frame now being sent
  int slot = 23;
  bit restarted = 1'b1;
  logic [31:0] noise_state = 32'h1234_5678 + HYDROPHONE;
  logic [15:0] current;
  realtime hop_last_bit [MAX_HOPS];  // bclk rise of slot 16 of each hop's last sample
  realtime last_rise = 0.0;
  realtime bclk_period = 0.0;
  realtime bclk_high = 0.0;
  int expected_div = 0;
  realtime clock_period = 8.477ns;
  int edges = 0;
  bit stopping = 1'b0;             // receive disable under way
  bit checking;
  int errors = 0;
  int frames_sent = 0;
  event sample_sent;               // after frames_sent moves on
  int launch_falls = 0;            // falling core clock edges until the next bit
  bit launch_value;

  initial adc_sdata = 1'b0;

  task automatic load(input string path, input int count);
    for (int i = 0; i < DEPTH; i++)
      samples[i] = '0;
    $readmemh(path, samples, 0, count - 1);
    loaded = count;
  endtask

  // New stream at receive enable: the next frame sync starts sample 0.
  task automatic restart();
    frame_index = -1;
    slot = 23;
    restarted = 1'b1;
    frames_sent = 0;
    edges = 0;
    stopping = 1'b0;
    for (int i = 0; i < MAX_HOPS; i++)
      hop_last_bit[i] = -1.0;
  endtask

  function automatic logic [15:0] sample_at(input int index);
    if (index < loaded)
      return samples[index];
    noise_state = noise_state * 32'd1664525 + 32'd1013904223;
    return {{3{noise_state[31]}}, noise_state[30:18]};
  endfunction

  function automatic bit near(input realtime measured, input realtime nominal);
    return measured > nominal - 0.1ns && measured < nominal + 0.1ns;
  endfunction

  function automatic bit junk();
    noise_state = noise_state * 32'd1664525 + 32'd1013904223;
    return noise_state[29];
  endfunction

  assign checking = reset_done && !stopping;

  // A bit changes at the last falling edge of the core clock within the
  // round trip (21.2 ns after the rise at 8.477 ns), so that the bits add no
  // time steps of their own. The chip samples on rising edges only, and at
  // 8.477 ns no rising edge lies between that edge and 25 ns, so it sees the
  // same bits as with 25 ns. Falling edges lie at whole periods, and without
  // one in the round trip the next one is taken.
  function automatic int falls_to_launch();
    longint period_ps;
    longint now_ps;
    longint fall_ps;
    period_ps = longint'(clock_period / 1ps);
    now_ps = longint'($realtime / 1ps);
    fall_ps = (now_ps + longint'(ROUND_TRIP / 1ps)) / period_ps * period_ps;
    if (fall_ps <= now_ps)
      return 1;
    return int'(fall_ps / period_ps - now_ps / period_ps);
  endfunction

  // SLOT TRACKING AND BIT LAUNCH
  // Neither process contains a delay, so that both run without a coroutine
  // or a trigger scheduler, and each takes both edges of its clock with a
  // single trigger. The second one counts falling edges of the core clock
  // down to the launch.
  always @(adc_bclk) begin
    if (adc_bclk) begin
      bclk_period = $realtime - last_rise;
      if (expected_div > 0 && edges >= 1 && checking && !near(bclk_period, expected_div * clock_period)) begin
        $display("BENCH FAIL: adc%0d bclk period %0.3f ns at divider %0d", HYDROPHONE, bclk_period / 1.0ns, expected_div);
        errors++;
      end
      last_rise = $realtime;
      edges++;

      slot = restarted ? 0 : (slot + 1) % 24;
      restarted = 1'b0;
      if (slot == 1) begin
        frame_index++;
        current = sample_at(frame_index);
      end
      if (slot >= 1 && slot <= 16) begin
        launch_value = current[16 - slot];
        if (slot == 16) begin
          frames_sent = frame_index + 1;
          if (frame_index % 256 == 255 && frame_index / 256 < MAX_HOPS)
            hop_last_bit[frame_index / 256] = $realtime;
          -> sample_sent;
        end
      end else begin
        launch_value = junk();
      end
      launch_falls = falls_to_launch();
    end else begin
      if (adc_fsync != (slot == 0) && checking) begin
        $display("BENCH FAIL: adc%0d frame sync %0d in slot %0d", HYDROPHONE, adc_fsync, slot);
        errors++;
      end
      if (adc_fsync)
        slot = 0;
      bclk_high = $realtime - last_rise;
      if (expected_div > 0 && edges >= 1 && checking && !near(bclk_high, (expected_div / 2) * clock_period)) begin
        $display("BENCH FAIL: adc%0d bclk high for %0.3f ns at divider %0d", HYDROPHONE, bclk_high / 1.0ns, expected_div);
        errors++;
      end
    end
  end

  always @(clk)
    if (!clk && launch_falls > 0) begin
      launch_falls--;
      if (launch_falls == 0)
        adc_sdata = launch_value;
    end

endmodule
