// Correlator bank, reading the frame memory once and feeding every lane.
module jrx_corr #(
  parameter int HYPOTHESIS_COUNT = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  output logic                          done,
  input  logic [1:0]                    preamble_len,
  input  logic [32*7-1:0]               preamble_tones,
  input  logic [7:0]                    band_base,
  input  logic [15:0]                   frame_number,
  output logic                          b_req,
  output logic [8:0]                    b_addr,
  input  logic [63:0]                   b0_rdata,
  input  logic [63:0]                   b1_rdata,
  output logic [HYPOTHESIS_COUNT*20-1:0] scores,
  output logic [HYPOTHESIS_COUNT*16-1:0] lane_sums
);

  // FRAME READS
  // The oldest frame sits in the slot after the newest one, so the address
  // counts up through all 512 words from there. Reads begin one cycle after
  // the start, which leaves room for the first two half-chips to pass the
  // lanes' position registers before the first word arrives.
  logic       start_delayed;
  logic [8:0] read_count;
  logic       unused_frame_bits;
  logic       read_valid [2];
  logic [2:0] read_word [2];

  assign unused_frame_bits = ^frame_number[15:6];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_delayed <= 1'b0;
      b_req <= 1'b0;
      b_addr <= '0;
      read_count <= '0;
    end else begin
      start_delayed <= start;
      if (start) begin
        b_addr <= {frame_number[5:0] + 6'd1, 3'd0};
        read_count <= '0;
      end else if (start_delayed) begin
        b_req <= 1'b1;
      end else if (b_req) begin
        b_req <= read_count != 9'd511;
        b_addr <= b_addr + 9'd1;
        read_count <= read_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid[0] <= 1'b0;
      read_valid[1] <= 1'b0;
      read_word[0] <= '0;
      read_word[1] <= '0;
    end else begin
      read_valid[0] <= b_req;
      read_valid[1] <= read_valid[0];
      read_word[0] <= b_addr[2:0];
      read_word[1] <= read_word[0];
    end
  end

  // LANE CONTROL
  // The start and two steps load the first three half-chips. After that a
  // step is made at the request of the last word of each frame, and the copy
  // follows the last word out of the broadcast registers. A step reaches the
  // lane slots two cycles later, as the half-chip it loads reaches the
  // lanes' position registers, so the slots move when the last word is
  // captured.
  //
  // Frames 64 and -1 by age are not held but still add their bin drops. The
  // second start step opens frame 64, and one step after the last request
  // opens frame -1. Both are marked empty, and each gets a copy with no words.
  // The lanes subtract the reference after the last accumulation.
  logic       last_read;
  logic       step;
  logic       step_empty;
  logic       step_late;
  logic       step_empty_late;
  logic       copy;
  logic       finishing;
  logic [2:0] finish_count;
  logic       finish;

  assign last_read = read_valid[0] & ~b_req;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= 1'b0;
      step_empty <= 1'b0;
      step_late <= 1'b0;
      step_empty_late <= 1'b0;
      copy <= 1'b0;
      finishing <= 1'b0;
      finish_count <= '0;
      finish <= 1'b0;
      done <= 1'b0;
    end else begin
      step <= start | start_delayed | (b_req & (b_addr[2:0] == 3'd7)) | last_read;
      step_empty <= start_delayed | last_read;
      step_late <= step;
      step_empty_late <= step_empty;
      copy <= (read_valid[1] & (read_word[1] == 3'd7)) | (step_empty_late & read_valid[0]) | (finishing & (finish_count == 3'd0));
      if (copy & ~read_valid[1] & ~finishing) begin
        finishing <= 1'b1;
        finish_count <= '0;
      end else if (finishing) begin
        finishing <= finish_count != 3'd6;
        finish_count <= finish_count + 3'd1;
      end
      finish <= finishing & (finish_count == 3'd4);
      done <= finishing & (finish_count == 3'd6);
    end
  end

  // PREAMBLE TONES
  // The early tone belongs to half-chip tone_half_chip, the late tone to the
  // next older one. Both move down by one half-chip at each load. The chip
  // of the next load is kept one-hot, because it selects among all 32 tones
  // spread over the configuration registers. It rests at half-chip 63 and
  // chip 0 between runs, which is the first load for 32 chips and an invalid
  // one for shorter preambles.
  logic [4:0]        last_chip;
  logic [6:0]        half_chip_limit;
  logic signed [6:0] pending_half_chip;
  logic [31:0]       pending_chip;       // one-hot
  logic [31:0]       first_chip;
  logic              chip_advance;
  logic              pending_valid;
  logic [6:0]        pending_tone;
  logic [5:0]        tone_half_chip;
  logic [6:0]        tone_early;
  logic              tone_early_valid;
  logic [6:0]        tone_late;
  logic              tone_late_valid;
  logic              tone_loaded;
  logic              tone_clk;

  always_comb begin
    case (preamble_len)
      2'd0: last_chip = 5'd7;
      2'd1: last_chip = 5'd15;
      default: last_chip = 5'd31;
    endcase
  end

  assign half_chip_limit = {1'b0, last_chip, 1'b1};
  assign pending_valid = ~pending_half_chip[6] & (pending_half_chip <= $signed(half_chip_limit));
  assign chip_advance = ~pending_half_chip[0];
  assign first_chip = 32'd1 << (last_chip + 5'd1);

  always_comb begin
    pending_tone = '0;
    for (int c = 0; c < 32; c++) begin
      pending_tone = pending_tone | ({7{pending_chip[c]}} & preamble_tones[7*c +: 7]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_half_chip <= 7'sd63;
      pending_chip <= 32'd1;
    end else if (done) begin
      pending_half_chip <= 7'sd63;
      pending_chip <= 32'd1;
    end else if (start | step) begin
      pending_half_chip <= pending_half_chip - 7'sd1;
      if (start) begin
        pending_chip <= first_chip;
      end else if (chip_advance) begin
        pending_chip <= {pending_chip[30:0], pending_chip[31]};
      end
    end
  end

  // The group copies of the tone registers load one cycle later through the
  // same gate, and add the band base there
  jrx_clkgate u_tone_gate (.clk(clk), .en(start | step | tone_loaded), .test_en(scan_en), .gclk(tone_clk));

  always_ff @(posedge tone_clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_half_chip <= '0;
      tone_early <= '0;
      tone_early_valid <= 1'b0;
      tone_late <= '0;
      tone_late_valid <= 1'b0;
    end else if (start | step) begin
      tone_half_chip <= pending_half_chip[5:0];
      tone_early <= pending_tone;
      tone_early_valid <= pending_valid;
      tone_late <= tone_early;
      tone_late_valid <= tone_early_valid & ~start;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tone_loaded <= 1'b0;
    end else begin
      tone_loaded <= start | step;
    end
  end

  // BROADCAST REGISTERS AND LANES
  // One copy of the broadcast registers per group of lanes, so that no
  // register drives more than four lanes. The frame words come straight from
  // the wrappers' output registers.
  localparam int GROUP_SIZE = 4;
  localparam int GROUP_COUNT = (HYPOTHESIS_COUNT + GROUP_SIZE - 1) / GROUP_SIZE;

  logic        stream_clk;
  logic        band_enable;
  logic        band_valid;
  logic [2:0]  band_word;
  logic [63:0] band_b0;
  logic [63:0] band_b1;
  logic [13:0] reference;                  // sum of the band levels, R / 64

  // The band level registers share the gate of the frame words, which stays
  // open while they work, so the broadcast registers load a few idle words
  jrx_clkgate u_stream_gate (.clk(clk), .en(read_valid[1] | band_enable), .test_en(scan_en), .gclk(stream_clk));

  for (genvar g = 0; g < GROUP_COUNT; g++) begin : g_group
    localparam int FIRST_LANE = g * GROUP_SIZE;
    localparam int LAST_LANE = (FIRST_LANE + GROUP_SIZE < HYPOTHESIS_COUNT) ? FIRST_LANE + GROUP_SIZE : HYPOTHESIS_COUNT;

    logic        group_valid;
    logic [2:0]  group_word;
    logic        group_step;
    logic        group_step_empty;
    logic        group_finish;
    logic        group_position_load;
    logic        group_clear;
    logic [63:0] group_b0;
    logic [63:0] group_b1;
    logic [6:0]  group_tone_early;
    logic [8:0]  group_tone_early_sum;
    logic        group_tone_early_valid;
    logic [6:0]  group_tone_late;
    logic [8:0]  group_tone_late_sum;
    logic        group_tone_late_valid;
    logic [5:0]  group_half_chip;

    // Synthesis would merge the group copies without the keep on each block
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid <= 1'b0;
        group_word <= '0;
        group_step <= 1'b0;
        group_step_empty <= 1'b0;
        group_finish <= 1'b0;
        group_position_load <= 1'b0;
        group_clear <= 1'b0;
      end else begin
        group_valid <= read_valid[1];
        group_word <= read_word[1];
        group_step <= step_late;
        group_step_empty <= step_empty_late;
        group_finish <= finish;
        group_position_load <= tone_loaded;
        group_clear <= start;
      end
    end

    (* keep *) always_ff @(posedge stream_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_b0 <= '0;
        group_b1 <= '0;
      end else begin
        group_b0 <= b0_rdata;
        group_b1 <= b1_rdata;
      end
    end

    (* keep *) always_ff @(posedge tone_clk or negedge rst_n) begin
      if (!rst_n) begin
        group_tone_early <= '0;
        group_tone_early_sum <= '0;
        group_tone_early_valid <= 1'b0;
        group_tone_late <= '0;
        group_tone_late_sum <= '0;
        group_tone_late_valid <= 1'b0;
        group_half_chip <= '0;
      end else if (tone_loaded) begin
        group_tone_early <= tone_early;
        group_tone_early_sum <= {1'b0, band_base} + {2'b0, tone_early};
        group_tone_early_valid <= tone_early_valid;
        group_tone_late <= tone_late;
        group_tone_late_sum <= {1'b0, band_base} + {2'b0, tone_late};
        group_tone_late_valid <= tone_late_valid;
        group_half_chip <= tone_half_chip;
      end
    end

    // The band level taps the last group, which has the fewest lanes at 6
    if (g == GROUP_COUNT - 1) begin : g_band_tap
      assign band_valid = group_valid;
      assign band_word = group_word;
      assign band_b0 = group_b0;
      assign band_b1 = group_b1;
    end

    for (genvar d = FIRST_LANE; d < LAST_LANE; d++) begin : g_lane
      // The copy loads all operand bytes of the lane, so each lane has its
      // own flop for it
      logic lane_copy;

      (* keep *) always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          lane_copy <= 1'b0;
        end else begin
          lane_copy <= copy;
        end
      end

      jrx_corr_lane #(
        .HYPOTHESIS_COUNT (HYPOTHESIS_COUNT),
        .LANE             (d)
      ) u_lane (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .stream_valid     (group_valid),
        .stream_word      (group_word),
        .stream_b0        (group_b0),
        .stream_b1        (group_b1),
        .step             (group_step),
        .step_empty       (group_step_empty),
        .tone_early       (group_tone_early),
        .tone_early_sum   (group_tone_early_sum),
        .tone_early_valid (group_tone_early_valid),
        .tone_late        (group_tone_late),
        .tone_late_sum    (group_tone_late_sum),
        .tone_late_valid  (group_tone_late_valid),
        .half_chip        (group_half_chip),
        .position_load    (group_position_load),
        .copy             (lane_copy),
        .clear            (group_clear),
        .finish           (group_finish),
        .reference        (reference),
        .score            (scores[20*d +: 20]),
        .lane_sum         (lane_sums[16*d +: 16])
      );
    end
  end

  // BAND LEVEL
  // Sum and maximum of each word pair's 16 bytes in two registered halves of
  // the trees, then of the frame. The level ((B >> 7) + X) >> 1 of each
  // frame of ages 0 to 2L - 1 is added to the reference, which the lanes
  // subtract at the finish. The trees are cut after the groups of four
  // bytes, because the whole tree from the broadcast registers missed setup
  // by 1 ns at global route with the wider lanes.
  logic [7:0]  band_byte [16];
  logic [11:0] pair_sum [15];
  logic [7:0]  pair_max [15];
  logic        quad_valid;
  logic        quad_first;
  logic        quad_last;
  logic [11:0] quad_sum [4];
  logic [7:0]  quad_max [4];
  logic        word_valid;
  logic        word_first;
  logic        word_last;
  logic [11:0] word_sum;
  logic [7:0]  word_max;
  logic [14:0] frame_sum;
  logic [7:0]  frame_max;
  logic        frame_done;
  logic [7:0]  level;                      // band level of the last frame
  logic        level_valid;
  logic [5:0]  frame_index;                // 0 for the oldest frame
  logic [5:0]  first_counted;
  logic [8:0]  level_sum;

  for (genvar j = 0; j < 8; j++) begin : g_band_byte
    assign band_byte[j] = band_b0[8*j +: 8];
    assign band_byte[8 + j] = band_b1[8*j +: 8];
  end

  // Trees over the 16 bytes, entries 0 to 7 the first level and 14 the root
  for (genvar i = 0; i < 8; i++) begin : g_band_leaf
    assign pair_sum[i] = {4'd0, band_byte[2*i]} + {4'd0, band_byte[2*i+1]};
    assign pair_max[i] = (band_byte[2*i+1] > band_byte[2*i]) ? band_byte[2*i+1] : band_byte[2*i];
  end

  for (genvar i = 8; i < 12; i++) begin : g_band_quad
    localparam int LEFT = 2 * (i - 8);
    assign pair_sum[i] = pair_sum[LEFT] + pair_sum[LEFT+1];
    assign pair_max[i] = (pair_max[LEFT+1] > pair_max[LEFT]) ? pair_max[LEFT+1] : pair_max[LEFT];
  end

  // Entries 12 to 14 take the registered groups of four
  for (genvar i = 12; i < 14; i++) begin : g_band_half
    localparam int LEFT = 2 * (i - 12);
    assign pair_sum[i] = quad_sum[LEFT] + quad_sum[LEFT+1];
    assign pair_max[i] = (quad_max[LEFT+1] > quad_max[LEFT]) ? quad_max[LEFT+1] : quad_max[LEFT];
  end

  assign pair_sum[14] = pair_sum[12] + pair_sum[13];
  assign pair_max[14] = (pair_max[13] > pair_max[12]) ? pair_max[13] : pair_max[12];

  always_comb begin
    case (preamble_len)
      2'd0: first_counted = 6'd48;
      2'd1: first_counted = 6'd32;
      default: first_counted = 6'd0;
    endcase
  end

  assign level_sum = {1'b0, frame_sum[14:7]} + {1'b0, frame_max};
  assign band_enable = start | band_valid | quad_valid | word_valid | frame_done | level_valid;

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      quad_valid <= 1'b0;
      quad_first <= 1'b0;
      quad_last <= 1'b0;
      quad_sum <= '{default: '0};
      quad_max <= '{default: '0};
    end else begin
      quad_valid <= band_valid;
      quad_first <= band_word == 3'd0;
      quad_last <= band_word == 3'd7;
      for (int q = 0; q < 4; q++) begin
        quad_sum[q] <= pair_sum[8+q];
        quad_max[q] <= pair_max[8+q];
      end
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      word_sum <= '0;
      word_max <= '0;
    end else begin
      word_valid <= quad_valid;
      word_first <= quad_first;
      word_last <= quad_last;
      word_sum <= pair_sum[14];
      word_max <= pair_max[14];
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_sum <= '0;
      frame_max <= '0;
      frame_done <= 1'b0;
    end else begin
      frame_done <= word_valid & word_last;
      if (word_valid & word_first) begin
        frame_sum <= {3'd0, word_sum};
        frame_max <= word_max;
      end else if (word_valid) begin
        frame_sum <= frame_sum + {3'd0, word_sum};
        frame_max <= (word_max > frame_max) ? word_max : frame_max;
      end
    end
  end

  // The frame's level is registered before it is added, to keep the two adds
  // and the wire to the lanes in cycles of their own.
  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= '0;
      level_valid <= 1'b0;
    end else begin
      level <= level_sum[8:1];
      level_valid <= frame_done & (frame_index >= first_counted);
    end
  end

  always_ff @(posedge stream_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_index <= '0;
      reference <= '0;
    end else if (start) begin
      frame_index <= '0;
      reference <= '0;
    end else begin
      if (frame_done) begin
        frame_index <= frame_index + 6'd1;
      end
      if (level_valid) begin
        reference <= reference + {6'd0, level};
      end
    end
  end

  // ASSERTIONS
  assert property (@(posedge clk) disable iff (!rst_n) (start -> ~(b_req | read_valid[0] | read_valid[1] | copy | finishing)));

endmodule
