// One correlator lane, scoring the preamble under one Doppler hypothesis.
module jrx_corr_lane #(
  parameter int HYPOTHESIS_COUNT = 8,
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        stream_valid,
  input  logic [2:0]  stream_word,
  input  logic [63:0] stream_b0,
  input  logic [63:0] stream_b1,
  input  logic        step,
  input  logic        step_empty,
  input  logic [6:0]  tone_early,
  input  logic [8:0]  tone_early_sum,
  input  logic        tone_early_valid,
  input  logic [6:0]  tone_late,
  input  logic [8:0]  tone_late_sum,
  input  logic        tone_late_valid,
  input  logic [5:0]  half_chip,
  input  logic        position_load,
  input  logic        copy,
  input  logic        clear,
  input  logic        finish,
  input  logic [13:0] reference,
  output logic [19:0] score,
  output logic signed [15:0] lane_sum
);

  // HYPOTHESIS CONSTANTS
  function automatic longint round_div(longint numerator, longint denominator);
    return (2 * numerator + denominator) / (2 * denominator);
  endfunction

  localparam longint STEPS = longint'(HYPOTHESIS_COUNT) - 1;
  localparam longint TIME_SCALE = round_div(65536 * 1000 * STEPS, 995 * STEPS + 10 * LANE);
  localparam longint FREQUENCY_SCALE = round_div(65536 * (995 * STEPS + 10 * LANE), 1000 * STEPS);
  localparam int FREQUENCY_ERROR = int'(FREQUENCY_SCALE - 65536);

  // Half-chip h lies at 65536 h + ((2h + 1)(S - 65536) >> 1), within half a
  // frame of h. A late lane (S below 65536) therefore reads frames h - 1 and h
  // for half-chip h, an early lane frames h and h + 1.
  localparam bit LATE = TIME_SCALE < 65536;

  // Frame phase of each half-chip, rounded to eighths within the lane's
  // pair of frames, so 0 to 8. A late lane takes the tone one half-chip
  // older than half_chip, so its table is shifted by one.
  function automatic logic [255:0] phase_table();
    logic [255:0] table_bits;
    longint       half_chip_index;
    longint       position;
    longint       frame;
    for (int index = 0; index < 64; index++) begin
      half_chip_index = (longint'(index) + longint'(LATE)) % 64;
      position = (((2 * half_chip_index + 1) * TIME_SCALE) >>> 1) - 32768;
      frame = position >>> 16;
      table_bits[4*index +: 4] = 4'(((position + 4096) >>> 13) - 8 * frame);
    end
    return table_bits;
  endfunction

  localparam logic [255:0] PHASE_TABLE = phase_table();

  // BIN POSITION OF THE NEXT HALF-CHIP
  // The tone sum is BAND_BASE + t. Since (BAND_BASE + t) G rounded at bit 13
  // equals 8 (BAND_BASE + t) + ((BAND_BASE + t)(G - 65536) rounded at bit
  // 13), the constant multiplier only needs the small G - 65536. It is a sum
  // of shifted tone sums, one for each nonzero digit of G - 65536 in
  // canonical signed-digit form, and is registered one cycle after the tone.
  // The rounding constant 4096 is the sum's first term, so it costs no adder
  // of its own.
  function automatic logic [23:0] signed_digits(input int value);
    logic [11:0] plus;
    logic [11:0] minus;
    int          rest;

    plus = '0;
    minus = '0;
    rest = value;
    for (int k = 0; k < 12; k++) begin
      if (rest % 2 != 0) begin
        if (((rest % 4) + 4) % 4 == 1) begin
          plus[k] = 1'b1;
          rest = rest - 1;
        end else begin
          minus[k] = 1'b1;
          rest = rest + 1;
        end
      end
      rest = rest / 2;
    end
    return {plus, minus};
  endfunction

  localparam logic [23:0] FREQUENCY_DIGITS = signed_digits(FREQUENCY_ERROR);

  logic [6:0]         tone;
  logic [8:0]         tone_sum;
  logic signed [19:0] correction_product;
  logic               position_clk;
  logic               next_valid;
  logic [3:0]         next_phase;
  logic [6:0]         next_tone;
  logic signed [6:0]  correction;
  logic signed [11:0] position;
  logic signed [8:0]  low_bin;
  logic signed [8:0]  high_bin;

  assign tone = LATE ? tone_late : tone_early;
  assign tone_sum = LATE ? tone_late_sum : tone_early_sum;

  always_comb begin
    correction_product = 20'sd4096;
    for (int k = 0; k < 12; k++) begin
      if (FREQUENCY_DIGITS[12+k]) begin
        correction_product = correction_product + (20'(tone_sum) << k);
      end
      if (FREQUENCY_DIGITS[k]) begin
        correction_product = correction_product - (20'(tone_sum) << k);
      end
    end
  end

  jrx_clkgate u_position_gate (.clk(clk), .en(position_load), .test_en(scan_en), .gclk(position_clk));

  always_ff @(posedge position_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
      next_phase <= '0;
      next_tone <= '0;
      correction <= '0;
    end else begin
      next_valid <= LATE ? tone_late_valid : tone_early_valid;
      next_phase <= PHASE_TABLE[4*half_chip +: 4];
      next_tone <= tone;
      correction <= 7'(correction_product >>> 13);
    end
  end

  assign position = $signed({2'b0, next_tone, 3'b0}) + 12'(correction);
  assign low_bin = 9'(position >>> 3);
  assign high_bin = low_bin + 9'sd1;

  // SLOTS
  // Slot 0 holds the half-chip whose position falls in the frame, weighted
  // 8 - phase. Slot 1 holds the next newer half-chip, whose position falls in
  // the next newer frame and which takes this one with weight phase. Each
  // step moves slot 1 into slot 0 and loads the next newer half-chip.
  typedef struct packed {
    logic       valid;
    logic [3:0] phase;
    logic [2:0] fraction;
    logic       low_inside;
    logic [6:0] low_bin;
    logic       high_inside;
    logic [6:0] high_bin;
  } slot_t;

  slot_t slot_next;
  slot_t slot [2];
  logic  step_clk;

  assign slot_next.valid = next_valid;
  assign slot_next.phase = next_phase;
  assign slot_next.fraction = position[2:0];
  assign slot_next.low_inside = low_bin[8:7] == 2'b00;
  assign slot_next.low_bin = low_bin[6:0];
  assign slot_next.high_inside = high_bin[8:7] == 2'b00;
  assign slot_next.high_bin = high_bin[6:0];

  jrx_clkgate u_step_gate (.clk(clk), .en(step), .test_en(scan_en), .gclk(step_clk));

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot[0] <= '0;
      slot[1] <= '0;
    end else begin
      slot[0] <= slot[1];
      slot[1] <= slot_next;
    end
  end

  // CAPTURE FROM THE STREAM
  // Bytes 0 and 1 are the low and high bin of slot 0, bytes 2 and 3 those of slot 1.
  logic [6:0] wanted_bin [4];
  logic [3:0] wanted_inside;
  logic [7:0] stream_byte [16];
  logic [7:0] capture [4];
  logic       data_clk;
  logic       mac_valid;
  logic       mac_index;
  logic       product_valid;

  // The captures, estimates, product and score share one gate, each with its
  // own load enable
  jrx_clkgate u_data_gate (
    .clk     (clk),
    .en      (stream_valid | copy | mac_valid | product_valid | clear | finish),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  assign wanted_bin[0] = slot[0].low_bin;
  assign wanted_bin[1] = slot[0].high_bin;
  assign wanted_bin[2] = slot[1].low_bin;
  assign wanted_bin[3] = slot[1].high_bin;
  assign wanted_inside = {slot[1].high_inside, slot[1].low_inside, slot[0].high_inside, slot[0].low_inside};

  for (genvar j = 0; j < 8; j++) begin : g_stream_byte
    assign stream_byte[j] = stream_b0[8*j +: 8];
    assign stream_byte[8 + j] = stream_b1[8*j +: 8];
  end

  for (genvar i = 0; i < 4; i++) begin : g_capture
    logic       capture_enable;
    logic [7:0] captured;

    assign capture_enable = stream_valid & wanted_inside[i] & (wanted_bin[i][5:3] == stream_word);

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        captured <= '0;
      end else if (capture_enable) begin
        captured <= stream_byte[{wanted_bin[i][6], wanted_bin[i][2:0]}];
      end
    end

    assign capture[i] = captured;
  end

  // OPERANDS OF THE FINISHED FRAME
  // Weights are taken at the step that ends the frame, one cycle ahead of the
  // bytes, because the slots move on at that step. The steps that open the
  // frames before the oldest and after the newest clear the inside flags, so
  // that those frames read as zeros.
  // The drops of the two bins are looked up here, a cycle ahead of the adds.
  function automatic logic [6:0] bin_drop(input logic [3:0] eighths);
    case (eighths)
      4'd0: return 7'd0;
      4'd1: return 7'd1;
      4'd2: return 7'd4;
      4'd3: return 7'd8;
      4'd4: return 7'd16;
      4'd5: return 7'd28;
      4'd6: return 7'd45;
      4'd7: return 7'd70;
      default: return 7'd105;
    endcase
  endfunction

  // Expected upper less lower byte of a tone one chip long
  function automatic logic signed [6:0] lane_balance(input logic [2:0] eighths);
    case (eighths)
      3'd0: return -7'sd36;
      3'd1: return -7'sd27;
      3'd2: return -7'sd18;
      3'd3: return -7'sd9;
      3'd4: return 7'sd0;
      3'd5: return 7'sd9;
      3'd6: return 7'sd18;
      default: return 7'sd27;
    endcase
  endfunction

  logic [3:0] weight [2];
  logic [6:0] drop_low [2];
  logic [6:0] drop_high [2];
  logic signed [6:0] expected_balance [2];
  logic [3:0] operand_inside;
  logic [3:0] operand_in_band;

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      weight <= '{default: '0};
      drop_low <= '{default: '0};
      drop_high <= '{default: '0};
      expected_balance <= '{default: '0};
      operand_inside <= '0;
      operand_in_band <= '0;
    end else begin
      expected_balance[0] <= lane_balance(slot[0].fraction);
      expected_balance[1] <= lane_balance(slot[1].fraction);
      weight[0] <= slot[0].valid ? 4'd8 - slot[0].phase : 4'd0;
      weight[1] <= slot[1].valid ? slot[1].phase : 4'd0;
      drop_low[0] <= bin_drop({1'b0, slot[0].fraction});
      drop_high[0] <= bin_drop(4'd8 - {1'b0, slot[0].fraction});
      drop_low[1] <= bin_drop({1'b0, slot[1].fraction});
      drop_high[1] <= bin_drop(4'd8 - {1'b0, slot[1].fraction});
      operand_inside <= step_empty ? 4'd0 : wanted_inside;
      operand_in_band <= wanted_inside;
    end
  end

  // PEAK ESTIMATES
  // Each slot's two bytes are raised by the bin response's drop at their
  // distance from the tone, and the lower one is kept. The copy loads both
  // raised bytes with their weights, so the slots and weights can move on,
  // and the lower one is taken in the multiply cycle. The comparison sits
  // there because the copy's path from the captures missed setup by 0.25 ns
  // in one lane of route_22b, where the multiply had 3.5 ns to spare.
  logic [8:0] level_low [2];
  logic [8:0] level_high [2];
  logic signed [9:0] balance [2];
  logic [3:0] estimate_weight [2];

  for (genvar s = 0; s < 2; s++) begin : g_estimate
    logic [7:0] low_byte;
    logic [7:0] high_byte;

    assign low_byte = operand_inside[2*s] ? capture[2*s] : 8'd0;
    assign high_byte = operand_inside[2*s+1] ? capture[2*s+1] : 8'd0;

    // A slot with a bin outside the band adds nothing to the balance sum
    logic       both_in_band;
    logic signed [9:0] balance_next;

    assign both_in_band = operand_in_band[2*s] & operand_in_band[2*s+1];
    assign balance_next = both_in_band ? $signed({2'b0, high_byte}) - $signed({2'b0, low_byte}) - 10'(expected_balance[s])
                                       : 10'sd0;

    always_ff @(posedge data_clk or negedge rst_n) begin
      if (!rst_n) begin
        level_low[s] <= '0;
        level_high[s] <= '0;
        balance[s] <= '0;
      end else if (copy) begin
        level_low[s] <= {1'b0, low_byte} + {2'b0, drop_low[s]};
        level_high[s] <= {1'b0, high_byte} + {2'b0, drop_high[s]};
        balance[s] <= balance_next;
      end
    end
  end

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      estimate_weight <= '{default: '0};
    end else if (copy) begin
      estimate_weight <= weight;
    end
  end

  // MULTIPLY AND ACCUMULATE
  // One slot a cycle for two cycles after the copy. The product is registered
  // before the accumulator to keep both paths short. The sum is kept in
  // eighths of the lane sum, which the final subtraction scales.
  logic [11:0] product;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mac_valid <= 1'b0;
      mac_index <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      mac_valid <= copy | (mac_valid & ~mac_index);
      mac_index <= copy ? 1'b0 : mac_index ^ mac_valid;
      product_valid <= mac_valid;
    end
  end

  logic [8:0]  estimate;
  logic signed [9:0] balance_now;
  logic signed [6:0] residual;
  logic signed [10:0] lane_product;

  // Residual clipped to +-32
  assign balance_now = balance[mac_index];

  always_comb begin
    if (balance_now > 10'sd32) begin
      residual = 7'sd32;
    end else if (balance_now < -10'sd32) begin
      residual = -7'sd32;
    end else begin
      residual = 7'(balance_now);
    end
  end

  assign estimate = (level_high[mac_index] < level_low[mac_index]) ? level_high[mac_index] : level_low[mac_index];

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      product <= '0;
      lane_product <= '0;
    end else if (mac_valid) begin
      product <= 12'(estimate_weight[mac_index] * estimate);
      lane_product <= $signed({1'b0, estimate_weight[mac_index]}) * residual;
    end
  end

  // BALANCE SUM
  // At most 64 half-chips of 8 x 32 either way, so 16 bits hold it.
  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_sum <= '0;
    end else if (clear) begin
      lane_sum <= '0;
    end else if (product_valid) begin
      lane_sum <= lane_sum + 16'(lane_product);
    end
  end

  // REFERENCED SCORE
  // score holds U / 8 until the finish and reference is R / 64, so the score
  // U - R is 8 (score - 8 reference), clamped to 0 and 2^20 - 1.
  logic signed [20:0] difference;

  assign difference = $signed({1'b0, score}) - $signed({4'b0, reference, 3'b0});

  always_ff @(posedge data_clk or negedge rst_n) begin
    if (!rst_n) begin
      score <= '0;
    end else if (clear) begin
      score <= '0;
    end else if (finish) begin
      if (difference[20]) begin
        score <= '0;
      end else if (difference[19:17] != 3'd0) begin
        score <= '1;
      end else begin
        score <= {difference[16:0], 3'd0};
      end
    end else if (product_valid) begin
      score <= score + 20'(product);
    end
  end

endmodule
