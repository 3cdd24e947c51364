// Detector and context allocator, one evaluation per hop.
module jrx_det #(
  parameter int HYPOTHESIS_COUNT = 8
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          start,
  output logic                          done,
  input  logic [HYPOTHESIS_COUNT*20-1:0] scores,
  input  logic [HYPOTHESIS_COUNT*16-1:0] lane_sums,
  input  logic [15:0]                   det_threshold,
  input  logic [7:0]                    det_guard,
  input  logic                          detect_enable,
  input  logic [15:0]                   frame_number,
  input  logic [7:0]                    ctx_busy,
  output logic                          grant,
  output logic [2:0]                    grant_ctx,
  output logic [3:0]                    grant_hyp,
  output logic [15:0]                   grant_frame,
  output logic                          missed,
  input  logic                          strobe_hop,
  input  logic                          hop_done,
  output logic                          det_strobe,
  input  logic                          rx_enable_rise
);

  localparam int LANES = HYPOTHESIS_COUNT;

  // PIPELINE CONTROL
  logic stage_valid [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '{default: 1'b0};
    end else begin
      stage_valid[0] <= start;
      stage_valid[1] <= stage_valid[0];
      stage_valid[2] <= stage_valid[1];
    end
  end

  // HOP HISTORY
  // hop_max is G(N-1) and rising G(N-1) > G(N-2). Stage two reads them and
  // loads the values of hop N in the same edge. held_lane is the lane that
  // the balance sums and scores of hop N-1 give, which stage three hands to
  // the arrival and replaces with hop N's. Receive enable clears them all, so
  // the first hop after it cannot be a peak.
  logic [19:0] score [LANES];
  logic signed [15:0] balance [LANES];
  logic [3:0]  held_lane;
  logic [19:0] hop_max;
  logic        rising;
  logic        held_clk;

  for (genvar d = 0; d < LANES; d++) begin : g_score
    assign score[d] = scores[20*d +: 20];
    assign balance[d] = lane_sums[16*d +: 16];
  end

  // LANE MAXIMUM
  // Pairwise tree on the scores, the lanes in fours in stage one and the
  // fours in stage two. The right input wins only when strictly larger, so
  // the lowest lane wins a tie.
  localparam int QUARTERS = (LANES + 3) / 4;

  typedef struct packed {
    logic [20:0] value;
    logic [3:0]  lane;
  } contender_t;

  function automatic contender_t better(contender_t left, contender_t right);
    return (right.value > left.value) ? right : left;
  endfunction

  function automatic contender_t best_of_quarter(logic [20:0] values [LANES], int quarter);
    contender_t entry [4];
    for (int i = 0; i < 4; i++) begin
      entry[i].lane = 4'(4 * quarter + i);
      entry[i].value = (4 * quarter + i < LANES) ? values[4*quarter+i] : '0;
    end
    return better(better(entry[0], entry[1]), better(entry[2], entry[3]));
  endfunction

  function automatic contender_t best_of_all(contender_t quarters [QUARTERS]);
    contender_t entry [4];
    for (int i = 0; i < 4; i++) begin
      entry[i] = (i < QUARTERS) ? quarters[i] : '0;
    end
    return better(better(entry[0], entry[1]), better(entry[2], entry[3]));
  endfunction

  // STAGE 1: SCORE REGISTER
  // The threshold and rising tests need only the held values. Each pair of
  // neighbouring balance sums is marked where it falls through zero, with
  // the side nearer zero.
  logic [20:0] score_wide [LANES];
  logic [LANES-2:0] fall;                 // W(d) > 0 and W(d+1) <= 0
  logic [LANES-2:0] fall_lower;           // W(d) + W(d+1) <= 0
  logic        bottom_low;                // W(0) <= 0
  logic        top_high;                  // W(top) > 0
  contender_t  quarter_best [QUARTERS];
  logic        armed;                     // G(N-1) rising and above the threshold with detection enabled
  logic        stage1_clk;

  for (genvar d = 0; d < LANES; d++) begin : g_score_wide
    assign score_wide[d] = {1'b0, score[d]};
  end

  jrx_clkgate u_stage1_gate (.clk(clk), .en(start), .test_en(scan_en), .gclk(stage1_clk));

  always_ff @(posedge stage1_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_best <= '{default: '0};
      fall <= '0;
      fall_lower <= '0;
      bottom_low <= 1'b0;
      top_high <= 1'b0;
      armed <= 1'b0;
    end else begin
      for (int q = 0; q < QUARTERS; q++) begin
        quarter_best[q] <= best_of_quarter(score_wide, q);
      end
      for (int d = 0; d < LANES - 1; d++) begin
        fall[d] <= (balance[d] > 16'sd0) & (balance[d+1] <= 16'sd0);
        fall_lower[d] <= ($signed({balance[d][15], balance[d]}) + $signed({balance[d+1][15], balance[d+1]})) <= 17'sd0;
      end
      bottom_low <= balance[0] <= 16'sd0;
      top_high <= balance[LANES-1] > 16'sd0;
      armed <= detect_enable & rising & (hop_max[19:4] >= det_threshold);
    end
  end

  // STAGE 2: HOP MAXIMUM AND PEAK
  contender_t   hop_best;
  logic         peak;
  logic [LANES-1:0] candidate;
  logic [LANES-1:0] candidate_next;
  logic [3:0]   strongest;                // lowest lane with the hop maximum

  always_comb begin
    candidate_next = '0;
    candidate_next[0] = bottom_low;
    candidate_next[LANES-1] = top_high;
    for (int d = 0; d < LANES - 1; d++) begin
      if (fall[d]) begin
        if (fall_lower[d]) begin
          candidate_next[d] = 1'b1;
        end else begin
          candidate_next[d+1] = 1'b1;
        end
      end
    end
  end

  assign hop_best = best_of_all(quarter_best);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      peak <= 1'b0;
      candidate <= '0;
      strongest <= '0;
    end else if (stage_valid[0]) begin
      peak <= armed & (hop_max >= hop_best.value[19:0]);
      candidate <= candidate_next;
      strongest <= hop_best.lane;
    end
  end

  jrx_clkgate u_held_gate (.clk(clk), .en(stage_valid[0] | rx_enable_rise), .test_en(scan_en), .gclk(held_clk));

  always_ff @(posedge held_clk or negedge rst_n) begin
    if (!rst_n) begin
      hop_max <= '0;
      rising <= 1'b0;
    end else if (rx_enable_rise) begin
      hop_max <= '0;
      rising <= 1'b0;
    end else if (stage_valid[0]) begin
      hop_max <= hop_best.value[19:0];
      rising <= hop_best.value[19:0] > hop_max;
    end
  end

  // STAGE 3: SUPPRESSION ACROSS HOPS
  // The candidate nearest the strongest lane, the lower at equal distance,
  // becomes the held lane for the next hop's arrival.
  logic [7:0] guard_count;
  logic       arrival;
  logic [3:0] arrival_lane;
  logic [3:0] chosen_lane;
  logic [3:0] best_distance;
  logic [3:0] distance [LANES];

  for (genvar d = 0; d < LANES; d++) begin : g_distance
    assign distance[d] = (4'(d) >= strongest) ? 4'(d) - strongest : strongest - 4'(d);
  end

  always_comb begin
    chosen_lane = '0;
    best_distance = 4'd15;
    for (int d = 0; d < LANES; d++) begin
      if (candidate[d] && distance[d] < best_distance) begin
        chosen_lane = 4'(d);
        best_distance = distance[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_lane <= '0;
    end else if (rx_enable_rise) begin
      held_lane <= '0;
    end else if (stage_valid[1]) begin
      held_lane <= chosen_lane;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival <= 1'b0;
      arrival_lane <= '0;
    end else if (stage_valid[1]) begin
      arrival <= peak & (guard_count == 8'd0);
      arrival_lane <= held_lane;
    end else begin
      arrival <= 1'b0;
    end
  end

  // STAGE 4: GRANT
  // The lowest free context is taken in this one cycle.
  logic       context_free;
  logic [2:0] free_context;
  logic       grant_next;

  always_comb begin
    context_free = 1'b0;
    free_context = '0;
    for (int c = 7; c >= 0; c--) begin
      if (!ctx_busy[c]) begin
        context_free = 1'b1;
        free_context = 3'(c);
      end
    end
  end

  assign grant_next = stage_valid[2] & arrival & context_free;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant <= 1'b0;
      missed <= 1'b0;
      done <= 1'b0;
      grant_ctx <= '0;
      grant_hyp <= '0;
      grant_frame <= '0;
    end else begin
      grant <= grant_next;
      missed <= stage_valid[2] & arrival & ~context_free;
      done <= stage_valid[2];
      if (grant_next) begin
        grant_ctx <= free_context;
        grant_hyp <= arrival_lane;
        grant_frame <= frame_number;
      end
    end
  end

  // GUARD
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      guard_count <= '0;
    end else if (rx_enable_rise) begin
      guard_count <= '0;
    end else if (grant_next) begin
      guard_count <= det_guard;
    end else if (stage_valid[2] && guard_count != 8'd0) begin
      guard_count <= guard_count - 8'd1;
    end
  end

  // DETECTION STROBE
  logic       strobe_trigger;
  logic [3:0] strobe_count;

  assign strobe_trigger = strobe_hop ? hop_done : grant;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      det_strobe <= 1'b0;
      strobe_count <= '0;
    end else if (strobe_trigger) begin
      det_strobe <= 1'b1;
      strobe_count <= 4'd15;
    end else if (strobe_count != 4'd0) begin
      strobe_count <= strobe_count - 4'd1;
    end else begin
      det_strobe <= 1'b0;
    end
  end

  // ASSERTIONS
  // A peak seen at start, with no guard running and a context free, is
  // granted four cycles later, and done follows every start after four
  // cycles. The unit clock stops during a reset, so each trigger is carried
  // forward in flops that the reset clears, and no check spans a reset.
`ifndef SYNTHESIS
  logic [19:0] lane_max;
  logic        grant_expected;
  logic [3:0]  start_trail;
  logic [3:0]  expected_trail;

  always_comb begin
    lane_max = '0;
    for (int d = 0; d < LANES; d++) begin
      lane_max = (score[d] > lane_max) ? score[d] : lane_max;
    end
  end

  assign grant_expected = start & detect_enable & rising & (hop_max[19:4] >= det_threshold) & (hop_max >= lane_max)
                        & (guard_count == 8'd0) & ~(&ctx_busy) & ~rx_enable_rise;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_trail <= '0;
      expected_trail <= '0;
    end else begin
      start_trail <= {start_trail[2:0], start};
      expected_trail <= {expected_trail[2:0], grant_expected};
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n) (expected_trail[3] -> grant));
  assert property (@(posedge clk) disable iff (!rst_n) (start_trail[3] -> done));
`endif

endmodule
