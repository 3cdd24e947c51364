`timescale 1ns / 1ps

// Host side of the record port, with programmable back-pressure.
module jrx_host_reader (
  input  logic       reset_done,     // chip reset applied and released
  input  logic       clk,            // core clock, for the instants of host_ready
  input  logic       host_clk,
  input  logic [7:0] host_data,
  input  logic       host_valid,
  output logic       host_ready
);

  localparam realtime READY_DELAY = 2.0ns;

  typedef enum int {ALWAYS, NEVER, RANDOM} mode_t;

  mode_t mode = ALWAYS;
  int ready_percent = 100;         // RANDOM
  logic [31:0] random_state = 32'h2545_F491;

  logic [15:0] words [$];
  int epoch_start [$];             // first word index after each reset
  bit have_high = 1'b0;
  logic [7:0] high_byte;
  int bytes = 0;
  int errors = 0;
  bit waiting = 1'b0;              // a byte was offered and not taken
  logic [7:0] offered;
  bit in_reset = 1'b0;
  realtime last_move = 0.0;
  realtime clock_period = 8.477ns;   // core clock
  event byte_moved;
  bit ready_pending = 1'b0;         // host_ready waits for its core clock edge
  bit ready_value;
  realtime ready_time;

  initial host_ready = 1'b0;

  // A reset of the read side starts a new byte stream at a word boundary.
  task automatic reset_stream(input bit asserted);
    in_reset = asserted;
    have_high = 1'b0;
    waiting = 1'b0;
    if (!asserted)
      epoch_start.push_back(words.size());
  endtask

  // host_ready changes on the first edge of the core clock at least
  // READY_DELAY after the rising edge of host_clk (2 to 6.3 ns at 8.477 ns),
  // so that it adds no time step of its own.
  function automatic realtime ready_at();
    longint period_ps;
    longint now_ps;
    longint earliest_ps;
    longint base_ps;
    longint edge_ps;
    period_ps = longint'(clock_period / 1ps);
    now_ps = longint'($realtime / 1ps);
    earliest_ps = now_ps + longint'(READY_DELAY / 1ps);
    base_ps = earliest_ps / period_ps * period_ps;
    if (earliest_ps == base_ps)
      edge_ps = base_ps;
    else if (earliest_ps <= base_ps + period_ps / 2)
      edge_ps = base_ps + period_ps / 2;
    else
      edge_ps = base_ps + period_ps;
    return edge_ps * 1ps;
  endfunction

  function automatic bit next_ready();
    random_state = random_state * 32'd1103515245 + 32'd12345;
    case (mode)
      ALWAYS: return 1'b1;
      NEVER: return 1'b0;
      RANDOM: return int'(random_state[30:24]) % 100 < ready_percent;
      default: return 1'b1;
    endcase
  endfunction

  // The reset asserts at once, so host_valid is judged from the first reset on,
  // and everything else only once that reset is released.
  // Neither process contains a delay, so that both run without a coroutine
  // or a trigger scheduler. The second one changes host_ready at its core
  // clock edge.
  always @(posedge host_clk) begin
    if (in_reset) begin
      if (host_valid) begin
        $display("BENCH FAIL: host_valid high with the read side in reset");
        errors++;
      end
    end else if (reset_done) begin
      if (waiting) begin
        if (!host_valid) begin
          $display("BENCH FAIL: host_valid fell before its byte moved");
          errors++;
        end else if (host_data != offered) begin
          $display("BENCH FAIL: host_data changed from %02h to %02h before it moved", offered, host_data);
          errors++;
        end
      end
      if (host_valid && host_ready) begin
        bytes++;
        last_move = $realtime;
        -> byte_moved;
        waiting = 1'b0;
        if (have_high) begin
          words.push_back({high_byte, host_data});
          have_high = 1'b0;
        end else begin
          high_byte = host_data;
          have_high = 1'b1;
        end
      end else if (host_valid) begin
        waiting = 1'b1;
        offered = host_data;
      end else begin
        waiting = 1'b0;
      end
    end
    ready_value = next_ready();
    ready_time = ready_at();
    ready_pending = 1'b1;
  end

  always @(clk)
    if (ready_pending) begin
      if ($realtime > ready_time - 0.5ps) begin
        host_ready = ready_value;
        ready_pending = 1'b0;
      end
    end

endmodule
