// Eight time-shared demodulator contexts with chip timing tracking and record output.
module jrx_dmd #(
  parameter int HYPOTHESIS_COUNT = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              start,
  output logic              done,
  input  logic              grant,
  input  logic [2:0]        grant_ctx,
  input  logic [3:0]        grant_hyp,
  input  logic [15:0]       grant_frame,
  output logic [7:0]        ctx_busy,
  input  logic              busy_clear,
  input  logic              busy_set_valid,
  input  logic [7:0]        busy_set,
  input  logic [15:0]       frame_number,
  input  logic [6:0]        frame_valid_count,
  input  logic [7:0]        band_base,
  input  logic [9:0]        packet_len,
  input  logic [15:0]       track_margin,
  input  logic [32*4-1:0]   hop_pattern,
  input  logic [16*14-1:0]  tone_pairs,
  output logic              x_req,
  output logic              x_we,
  output logic [7:0]        x_addr,
  output logic [47:0]       x_wdata,
  input  logic [47:0]       x_rdata,
  output logic              b_req,
  output logic [8:0]        b_addr,
  input  logic [63:0]       b0_rdata,
  input  logic [63:0]       b1_rdata,
  output logic              rec_valid,
  output logic [15:0]       rec_word,
  input  logic [9:0]        fifo_free,
  output logic              drop,
  output logic              missed
);

  // HYPOTHESIS CONSTANTS
  localparam int LAST = HYPOTHESIS_COUNT - 1;

  function automatic longint round_div(input longint num, input longint den);
    return (2 * num + den) / (2 * den);
  endfunction

  function automatic longint time_scale(input int d);
    return round_div(longint'(65536) * 1000 * LAST, longint'(995 * LAST + 10 * d));
  endfunction

  function automatic longint frequency_scale(input int d);
    return round_div(longint'(65536) * (995 * LAST + 10 * d), longint'(1000 * LAST));
  endfunction

  // STATE
  typedef enum logic [4:0] {
    ST_IDLE,
    ST_GRANT,
    ST_SELECT,
    ST_XWAIT,
    ST_XLOAD,
    ST_MULT,
    ST_MDONE,
    ST_STEP,
    ST_STALE,
    ST_READY,
    ST_TAPS_A,
    ST_DRAIN_A,
    ST_RECORD,
    ST_RECORD2,
    ST_TAPS_B,
    ST_STEP_B,
    ST_TAPS_C,
    ST_DRAIN_B,
    ST_UPDATE,
    ST_DONE
  } state_t;

  state_t             state;
  logic [2:0]         ctx;
  logic [3:0]         count;
  logic [1:0]         mult_phase;        // 0 chip offset, 1 tone0, 2 tone1
  logic               start_pending;
  logic               emit;
  logic               tone_best;
  logic               chip_ready;

  logic [7:0]         busy;
  logic [47:0]        x_word;
  logic signed [32:0] position;          // Q16 frames relative to the newest frame
  logic signed [10:0] mult_acc;
  logic [9:0]         mult_reg;
  logic signed [11:0] bin_pos0;          // Q3 bin positions of tone0 and tone1
  logic signed [11:0] bin_pos1;
  logic [14:0]        energy0;           // tone0, then late minus early
  logic [14:0]        energy1;

  // CONTEXT WORD FIELDS
  logic [15:0]        x_first;
  logic signed [15:0] x_tau;
  logic [3:0]         x_hyp;
  logic [9:0]         x_chip;
  logic [3:0]         hyp;

  assign x_first = x_word[47:32];
  assign x_tau = x_word[31:16];
  assign x_hyp = x_word[15:12];
  assign x_chip = x_word[9:0];
  assign hyp = (x_hyp > 4'(LAST)) ? 4'(LAST) : x_hyp;

  // PER-HYPOTHESIS VALUES
  // S = 65536 + time_delta and G = 65536 + freq_delta.
  logic signed [9:0]  time_delta;
  logic signed [9:0]  freq_delta;
  logic signed [17:0] scale;

  always_comb begin
    time_delta = '0;
    freq_delta = '0;
    for (int d = 0; d < HYPOTHESIS_COUNT; d++) begin
      if (hyp == 4'(d)) begin
        time_delta = 10'(time_scale(d) - 65536);
        freq_delta = 10'(frequency_scale(d) - 65536);
      end
    end
  end

  assign scale = 18'sd65536 + 18'(time_delta);

  // TONE PAIR OF THE CHIP
  logic [3:0] pair_index;
  logic [6:0] tone0;
  logic [6:0] tone1;

  // SERIAL MULTIPLIER
  logic signed [9:0]  multiplicand;
  logic signed [10:0] mult_base;
  logic signed [11:0] mult_sum;
  logic signed [20:0] product;

  // The chip offset starts from floor(D / 4), which leaves i D + floor(D / 4) in the product.
  assign multiplicand = (mult_phase == 2'd0) ? time_delta : freq_delta;
  assign mult_base = (mult_phase == 2'd0 && count == 4'd0) ? 11'(time_delta >>> 2) : mult_acc;
  assign mult_sum = 12'(mult_base) + (mult_reg[0] ? 12'(multiplicand) : 12'sd0);
  assign product = {mult_acc, mult_reg};

  // POSITION ARITHMETIC
  logic [16:0]        position_start;
  logic               step_back;
  logic               step_double;
  logic               step_product;
  logic signed [32:0] addend;
  logic signed [32:0] position_sum;
  logic signed [16:0] frame_rel;

  // Integer part of (F0 - newest + 2i) * 65536 + tau. It is taken from the
  // context register in the first multiplier cycle, since the read data
  // also drives the wide hop pattern select.
  assign position_start = 17'(signed'(x_word[47:32] - frame_number)) + 17'({x_word[9:0], 1'b0})
                        - 17'(x_word[31]);

  // Steps of -S, +S and +2S walk the half-chip positions, and 2 i D + floor(D / 2) gives T(0).
  // The step is chosen a cycle ahead, so that the adder starts from flops.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_back <= 1'b0;
      step_double <= 1'b0;
      step_product <= 1'b0;
    end else begin
      step_product <= (state == ST_MULT) && (count == 4'd9) && (mult_phase == 2'd0);
      step_back <= ((state == ST_MDONE) && (mult_phase == 2'd0))
                || ((state == ST_TAPS_A) && (count == 4'd6))
                || ((state == ST_DRAIN_A) && (count == 4'd3));
      step_double <= (state == ST_STEP) || ((state == ST_TAPS_B) && (count == 4'd2));
    end
  end

  always_comb begin
    if (step_product) begin
      addend = 33'(signed'({product, time_delta[1]}));
    end else if (step_double) begin
      addend = 33'({scale, 1'b0});
    end else begin
      addend = 33'(scale);
    end
  end

  // Kogge-Stone adder with the step direction as carry in. Written out because
  // the generic adder maps to a longer chain, which missed the clock after
  // placement.
  function automatic logic [32:0] fast_add(input logic [32:0] a, input logic [32:0] b, input logic carry_in);
    logic [32:0] generate_bits;
    logic [32:0] propagate_bits;

    generate_bits = a & b;
    propagate_bits = a ^ b;
    generate_bits[0] = generate_bits[0] | (propagate_bits[0] & carry_in);
    for (int distance = 1; distance < 33; distance *= 2) begin
      for (int i = 32; i >= distance; i--) begin
        generate_bits[i] = generate_bits[i] | (propagate_bits[i] & generate_bits[i-distance]);
        propagate_bits[i] = propagate_bits[i] & propagate_bits[i-distance];
      end
    end
    return (a ^ b) ^ {generate_bits[31:0], carry_in};
  endfunction

  assign position_sum = signed'(fast_add(position, addend ^ {33{step_back}}, step_back));
  assign frame_rel = position[32:16];

  // TAP ADDRESS
  logic               phase_b;
  logic               tap_pos;
  logic               tap_tone;
  logic               tap_fo;
  logic               tap_bo;
  logic signed [11:0] tap_bin_pos;
  logic [2:0]         psi;
  logic [2:0]         phi;
  logic signed [8:0]  tap_bin;
  logic [5:0]         tap_slot;
  logic [3:0]         weight_frame;
  logic [3:0]         weight_bin;
  logic               tap_read;
  logic [6:0]         tap_weight;

  assign phase_b = (state == ST_TAPS_B) || (state == ST_TAPS_C);
  assign tap_pos = count[3];
  assign tap_tone = phase_b ? tone_best : count[2];
  assign tap_fo = count[1];
  assign tap_bo = count[0];
  assign tap_bin_pos = tap_tone ? bin_pos1 : bin_pos0;
  assign psi = tap_bin_pos[2:0];
  assign phi = position[15:13];
  assign tap_bin = tap_bin_pos[11:3] + 9'(tap_bo);
  assign tap_slot = frame_number[5:0] + position[21:16] + 6'(tap_fo);
  assign weight_frame = tap_fo ? {1'b0, phi} : 4'd8 - {1'b0, phi};
  assign weight_bin = tap_bo ? {1'b0, psi} : 4'd8 - {1'b0, psi};

  // Bins outside the band, frames not written since the last clear and zero weights read nothing
  // and add zero.
  logic signed [17:0] tap_frame_rel;
  logic               tap_held;

  assign tap_frame_rel = 18'(signed'(frame_rel)) + 18'(tap_fo);
  assign tap_held = (tap_frame_rel <= 18'sd0) && (tap_frame_rel + 18'(signed'({1'b0, frame_valid_count})) > 18'sd0);
  assign tap_read = (tap_bin[8:7] == 2'b00) && tap_held && (weight_frame != 4'd0) && (weight_bin != 4'd0);
  assign tap_weight = tap_read ? {3'd0, weight_frame} * {3'd0, weight_bin} : 7'd0;

  // TAP PIPELINE
  logic       tap_live;
  logic       tap_dest;
  logic       tap_first;
  logic       tap_minus;
  logic [2:0] pipe_minus;
  logic [2:0] pipe_live;                 // stage 2 meets the read data
  logic [2:0] pipe_sel;
  logic [2:0] pipe_lane [3];
  logic [6:0] pipe_weight [3];
  logic [2:0] pipe_dest;
  logic [2:0] pipe_first;
  logic       acc_live;
  logic       acc_dest;
  logic       acc_first;
  logic       acc_minus;
  logic [6:0] acc_weight;
  logic [7:0] acc_byte;
  logic [14:0] acc_base;
  logic [14:0] acc_sum;
  logic [14:0] acc_product;

  // Early taps are subtracted, so that the tracking needs one sum.
  assign tap_live = (state == ST_TAPS_A) || phase_b;
  assign tap_dest = !phase_b && tap_tone;
  assign tap_first = !tap_fo && !tap_bo && !tap_pos && (state != ST_TAPS_C);
  assign tap_minus = (state == ST_TAPS_B);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_req <= 1'b0;
      b_addr <= '0;
      pipe_live <= '0;
      pipe_sel <= '0;
      pipe_lane <= '{default: '0};
      pipe_weight <= '{default: '0};
      pipe_dest <= '0;
      pipe_first <= '0;
      pipe_minus <= '0;
      acc_live <= 1'b0;
      acc_dest <= 1'b0;
      acc_first <= 1'b0;
      acc_minus <= 1'b0;
      acc_weight <= '0;
      acc_byte <= '0;
    end else begin
      // issue
      b_req <= tap_live && tap_read;
      if (tap_live) begin
        b_addr <= {tap_slot, tap_bin[5:3]};
      end
      pipe_live[0] <= tap_live;
      pipe_sel[0] <= tap_bin[6];
      pipe_lane[0] <= tap_bin[2:0];
      pipe_weight[0] <= tap_weight;
      pipe_dest[0] <= tap_dest;
      pipe_first[0] <= tap_first;
      pipe_minus[0] <= tap_minus;

      // wait for read data
      for (int k = 1; k < 3; k++) begin
        pipe_live[k] <= pipe_live[k-1];
        pipe_sel[k] <= pipe_sel[k-1];
        pipe_lane[k] <= pipe_lane[k-1];
        pipe_weight[k] <= pipe_weight[k-1];
        pipe_dest[k] <= pipe_dest[k-1];
        pipe_first[k] <= pipe_first[k-1];
        pipe_minus[k] <= pipe_minus[k-1];
      end

      // byte select
      acc_live <= pipe_live[2];
      acc_dest <= pipe_dest[2];
      acc_first <= pipe_first[2];
      acc_minus <= pipe_minus[2];
      acc_weight <= pipe_weight[2];
      acc_byte <= pipe_sel[2] ? b1_rdata[8*pipe_lane[2] +: 8] : b0_rdata[8*pipe_lane[2] +: 8];
    end
  end

  assign acc_base = acc_first ? 15'd0 : (acc_dest ? energy1 : energy0);
  assign acc_product = {7'd0, acc_byte} * {8'd0, acc_weight};
  assign acc_sum = acc_base + (acc_product ^ {15{acc_minus}}) + 15'(acc_minus);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy0 <= '0;
      energy1 <= '0;
    end else if (acc_live) begin
      if (acc_dest) begin
        energy1 <= acc_sum;
      end else begin
        energy0 <= acc_sum;
      end
    end
  end

  // TRACKING
  // The difference is within 16,320 either way, so the margin saturates at 16,383.
  logic [14:0]        margin;
  logic signed [15:0] difference;
  logic               track_late;
  logic               track_early;
  logic signed [16:0] tau_up;
  logic signed [16:0] tau_down;
  logic [15:0]        tau_next;
  logic [10:0]        chip_next;

  assign margin = (track_margin > 16'd16383) ? 15'd16383 : track_margin[14:0];
  assign difference = 16'(signed'(energy0));
  assign track_late = difference > signed'({1'b0, margin});
  assign track_early = difference <= signed'(~{1'b0, margin});
  assign tau_up = 17'(x_tau) + 17'sd2048;
  assign tau_down = 17'(x_tau) - 17'sd2048;
  assign chip_next = 11'(x_chip) + 11'd1;

  always_comb begin
    tau_next = x_tau;
    if (track_late) begin
      tau_next = (tau_up > 17'sd32767) ? 16'h7fff : tau_up[15:0];
    end else if (track_early) begin
      tau_next = (tau_down < -17'sd32768) ? 16'h8000 : tau_down[15:0];
    end
  end

  // CONTROL
  logic       fits;
  logic       last_ctx;
  logic       free_ctx;
  logic       x_load;
  logic       rec_load;
  logic       bin_load;
  logic [15:0] rec_next;

  assign fits = (fifo_free >= 10'd2);
  assign last_ctx = (ctx == 3'd7);
  assign free_ctx = ((state == ST_STALE) && (frame_rel < -17'sd63))
                 || ((state == ST_UPDATE) && (chip_next >= {1'b0, packet_len}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      ctx <= '0;
      count <= '0;
      mult_phase <= '0;
      start_pending <= 1'b0;
      emit <= 1'b0;
      tone_best <= 1'b0;
      chip_ready <= 1'b0;
      position <= '0;
      mult_acc <= '0;
      mult_reg <= '0;
      x_req <= 1'b0;
      x_we <= 1'b0;
      x_addr <= '0;
      rec_valid <= 1'b0;
      drop <= 1'b0;
      missed <= 1'b0;
      done <= 1'b0;
    end else begin
      x_req <= 1'b0;
      x_we <= 1'b0;
      rec_valid <= 1'b0;
      drop <= 1'b0;
      missed <= 1'b0;
      done <= 1'b0;
      if (start) begin
        start_pending <= 1'b1;
      end

      case (state)
        ST_IDLE: begin
          if (grant) begin
            x_req <= 1'b1;
            x_we <= 1'b1;
            x_addr <= {5'd0, grant_ctx};
            rec_valid <= fits;
            drop <= !fits;
            emit <= fits;
            state <= ST_GRANT;
          end else if (start || start_pending) begin
            start_pending <= 1'b0;
            ctx <= '0;
            state <= ST_SELECT;
          end
        end

        ST_GRANT: begin
          rec_valid <= emit;
          state <= ST_IDLE;
        end

        // context read
        ST_SELECT: begin
          if (busy[ctx]) begin
            x_req <= 1'b1;
            x_addr <= {5'd0, ctx};
            count <= '0;
            state <= ST_XWAIT;
          end else if (last_ctx) begin
            state <= ST_DONE;
          end else begin
            ctx <= ctx + 3'd1;
          end
        end

        ST_XWAIT: begin
          count <= count + 4'd1;
          if (count[0]) begin
            state <= ST_XLOAD;
          end
        end

        ST_XLOAD: begin
          position[15:0] <= x_rdata[31:16];
          mult_acc <= '0;
          mult_reg <= x_rdata[9:0];
          mult_phase <= 2'd0;
          count <= '0;
          state <= ST_MULT;
        end

        // chip offset and tone bins
        ST_MULT: begin
          if (mult_phase == 2'd0 && count == 4'd0) begin
            position[32:16] <= position_start;
          end
          mult_acc <= mult_sum[11:1];
          mult_reg <= {mult_sum[0], mult_reg[9:1]};
          count <= count + 4'd1;
          if (mult_phase == 2'd1 && count == 4'd0 && !chip_ready) begin
            if (last_ctx) begin
              state <= ST_DONE;
            end else begin
              ctx <= ctx + 3'd1;
              state <= ST_SELECT;
            end
          end else if (count == 4'd9) begin
            state <= ST_MDONE;
          end
        end

        ST_MDONE: begin
          count <= '0;
          mult_acc <= '0;
          case (mult_phase)
            2'd0: begin
              position <= position_sum;
              state <= ST_STEP;
            end
            2'd1: begin
              mult_reg <= 10'(band_base) + 10'(tone1);
              mult_phase <= 2'd2;
              state <= ST_MULT;
            end
            default: begin
              state <= ST_TAPS_A;
            end
          endcase
        end

        // frame checks
        ST_STEP: begin
          position <= position_sum;
          state <= ST_STALE;
        end

        ST_STALE: begin
          position <= position_sum;
          if (frame_rel < -17'sd63) begin
            missed <= 1'b1;
            if (last_ctx) begin
              state <= ST_DONE;
            end else begin
              ctx <= ctx + 3'd1;
              state <= ST_SELECT;
            end
          end else begin
            state <= ST_READY;
          end
        end

        // T(2) is T(1) + S, seen at the adder without a load. The tone0 product
        // starts anyway and is left after one step if the chip is not ready.
        ST_READY: begin
          chip_ready <= position_sum[32];
          mult_reg <= 10'(band_base) + 10'(tone0);
          mult_phase <= 2'd1;
          count <= '0;
          state <= ST_MULT;
        end

        // metrics
        ST_TAPS_A: begin
          count <= count + 4'd1;
          if (count == 4'd7) begin
            position <= position_sum;
          end
          if (count == 4'd15) begin
            state <= ST_DRAIN_A;
          end
        end

        ST_DRAIN_A: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            state <= ST_RECORD;
          end
        end

        ST_RECORD: begin
          position <= position_sum;
          rec_valid <= fits;
          drop <= !fits;
          emit <= fits;
          tone_best <= (energy1 > energy0);
          state <= ST_RECORD2;
        end

        ST_RECORD2: begin
          rec_valid <= emit;
          count <= '0;
          state <= ST_TAPS_B;
        end

        // early and late
        ST_TAPS_B: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            position <= position_sum;
            count <= '0;
            state <= ST_STEP_B;
          end
        end

        ST_STEP_B: begin
          position <= position_sum;
          state <= ST_TAPS_C;
        end

        ST_TAPS_C: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            count <= '0;
            state <= ST_DRAIN_B;
          end
        end

        ST_DRAIN_B: begin
          count <= count + 4'd1;
          if (count == 4'd3) begin
            state <= ST_UPDATE;
          end
        end

        ST_UPDATE: begin
          x_req <= 1'b1;
          x_we <= 1'b1;
          if (last_ctx) begin
            state <= ST_DONE;
          end else begin
            ctx <= ctx + 3'd1;
            state <= ST_SELECT;
          end
        end

        ST_DONE: begin
          done <= 1'b1;
          state <= ST_IDLE;
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // BUSY FLAGS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= '0;
    end else if (busy_clear) begin
      busy <= '0;
    end else begin
      for (int c = 0; c < 8; c++) begin
        if ((busy_set_valid && busy_set[c]) || (grant && (grant_ctx == 3'(c)))) begin
          busy[c] <= 1'b1;
        end else if (free_ctx && (ctx == 3'(c))) begin
          busy[c] <= 1'b0;
        end
      end
    end
  end

  assign ctx_busy = busy;

  // GATED BANKS
  logic x_clk;
  logic bin_clk;
  logic rec_clk;

  assign x_load = (grant && (state == ST_IDLE)) || (state == ST_XLOAD) || (state == ST_UPDATE);
  assign bin_load = ((state == ST_MDONE) && (mult_phase != 2'd0)) || (state == ST_STEP);
  assign rec_load = (grant && (state == ST_IDLE)) || (state == ST_GRANT) || (state == ST_RECORD)
                 || (state == ST_RECORD2);

  jrx_clkgate u_x_gate (
    .clk     (clk),
    .en      (x_load),
    .test_en (scan_en),
    .gclk    (x_clk)
  );

  jrx_clkgate u_bin_gate (
    .clk     (clk),
    .en      (bin_load),
    .test_en (scan_en),
    .gclk    (bin_clk)
  );

  jrx_clkgate u_rec_gate (
    .clk     (clk),
    .en      (rec_load),
    .test_en (scan_en),
    .gclk    (rec_clk)
  );

  // pair index of the chip in the word being read
  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_index <= '0;
    end else begin
      pair_index <= hop_pattern[4*x_rdata[4:0] +: 4];
    end
  end

  // Context word: F0 47-32, tau 31-16, hypothesis 15-12, chip index 9-0.
  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      x_word <= '0;
    end else if (state == ST_XLOAD) begin
      x_word <= x_rdata;
    end else if (state == ST_UPDATE) begin
      x_word[31:16] <= tau_next;
      x_word[9:0] <= chip_next[9:0];
    end else begin
      x_word <= {grant_frame, 16'd0, grant_hyp, 12'd0};
    end
  end

  assign x_wdata = x_word;

  // Tone0 moves down when tone1 arrives. The tones are taken early, after the context read.
  always_ff @(posedge bin_clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_pos0 <= '0;
      bin_pos1 <= '0;
      tone0 <= '0;
      tone1 <= '0;
    end else begin
      tone0 <= tone_pairs[14*pair_index +: 7];
      tone1 <= tone_pairs[14*pair_index+7 +: 7];
      bin_pos0 <= bin_pos1;
      bin_pos1 <= 12'({1'b0, (mult_phase == 2'd1) ? tone0 : tone1, 3'd0}) + 12'(signed'(product[20:13])) + 12'(product[12]);
    end
  end

  always_comb begin
    case (state)
      ST_IDLE:   rec_next = {2'b01, grant_ctx, 7'd0, grant_hyp};
      ST_GRANT:  rec_next = x_first;
      ST_RECORD: rec_next = {2'b10, ctx, 1'b0, x_chip};
      default:   rec_next = {energy1[14:7], energy0[14:7]};
    endcase
  end

  always_ff @(posedge rec_clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_word <= '0;
    end else begin
      rec_word <= rec_next;
    end
  end

endmodule
