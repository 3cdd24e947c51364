// Polyphase filter with four MAC lanes and a shared coefficient read.
module jrx_ppf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  output logic        done,
  input  logic [3:0]  live,
  input  logic [10:0] newest_index,
  input  logic        ppf_stall,
  input  logic [10:0] write_index,
  output logic [3:0]  h_req,
  output logic [8:0]  h_addr,
  input  logic [63:0] h0_rdata,
  input  logic [63:0] h1_rdata,
  input  logic [63:0] h2_rdata,
  input  logic [63:0] h3_rdata,
  output logic        c_req,
  output logic [7:0]  c_addr,
  input  logic [63:0] c_rdata,
  output logic        f0_req,
  output logic [8:0]  f0_addr,
  output logic [31:0] f0_wdata,
  output logic        f1_req,
  output logic [8:0]  f1_addr,
  output logic [31:0] f1_wdata
);

  localparam int AccWidth = 34;
  // Sum of the sign-extension corrections of the eight Booth rows, modulo 2^34.
  localparam logic [AccWidth-1:0] BoothConstant = 34'h3_5556_0000;

  logic [3:0]  lanes;                    // live mask of this pass
  logic [10:0] newest;
  logic        issuing;                  // taps left to request
  logic [10:0] tap;                      // next tap: branch 511 - tap[10:2], m = 3 - tap[1:0]
  logic [1:0]  sample_lane;              // lane of the requested sample in its H word
  logic [1:0]  coeff_lane;
  logic        tap_first;
  logic        tap_last;

  // TAP ADDRESSES
  // Sample n - p - 512 m is n + 1 + {tap[1:0], tap[10:2]}, and the symmetric
  // coefficient index of h[p + 512 m] is {tap[1] ^ tap[0], tap[10:2] ^ tap[1]}.
  logic [10:0] sample_next;
  logic [9:0]  coeff_next;
  logic        advance;

  assign sample_next = newest + {tap[1:0], tap[10:2]} + 11'd1;
  assign coeff_next = {tap[1] ^ tap[0], tap[10:2] ^ {9{tap[1]}}};
  assign advance = ~c_req | ~ppf_stall;

  // REQUESTS
  // A read that meets a sample write is dropped by the H port, so the request
  // is held and repeated in the next cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes <= 4'd0;
      newest <= 11'd0;
      issuing <= 1'b0;
      tap <= 11'd0;
      h_req <= 4'd0;
      h_addr <= 9'd0;
      c_req <= 1'b0;
      c_addr <= 8'd0;
      sample_lane <= 2'd0;
      coeff_lane <= 2'd0;
      tap_first <= 1'b0;
      tap_last <= 1'b0;
    end else begin
      if (start) begin
        lanes <= live;
        newest <= newest_index;
      end

      // The first request leaves one cycle after start, so that the start
      // pulse, which comes from the sequencer across the die, only loads
      // registers and never enters the address adder.
      if (start) begin
        issuing <= live != 4'd0;
        tap <= 11'd0;
      end else if (issuing & advance) begin
        h_req <= lanes;
        h_addr <= sample_next[10:2];
        c_req <= 1'b1;
        c_addr <= coeff_next[9:2];
        sample_lane <= sample_next[1:0];
        coeff_lane <= coeff_next[1:0];
        tap_first <= tap[1:0] == 2'd0;
        tap_last <= tap[1:0] == 2'd3;
        tap <= tap + 11'd1;
        issuing <= tap != 11'h7FF;
      end else if (advance) begin
        h_req <= 4'd0;
        c_req <= 1'b0;
        tap <= 11'd0;
      end
    end
  end

  // READ PIPELINE
  logic       read_valid1;
  logic [1:0] sample_lane1;
  logic [1:0] coeff_lane1;
  logic       first1;
  logic       last1;
  logic       read_valid2;
  logic       first2;
  logic       last2;
  logic       read_valid3;
  logic       last3;
  logic       read_valid4;
  logic       last4;
  logic       branch_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid1 <= 1'b0;
      sample_lane1 <= 2'd0;
      coeff_lane1 <= 2'd0;
      first1 <= 1'b0;
      last1 <= 1'b0;
      read_valid2 <= 1'b0;
      first2 <= 1'b0;
      last2 <= 1'b0;
      read_valid3 <= 1'b0;
      last3 <= 1'b0;
      read_valid4 <= 1'b0;
      last4 <= 1'b0;
      branch_end <= 1'b0;
    end else begin
      read_valid1 <= c_req & ~ppf_stall;
      sample_lane1 <= sample_lane;
      coeff_lane1 <= coeff_lane;
      first1 <= tap_first;
      last1 <= tap_last;
      read_valid2 <= read_valid1;
      first2 <= first1;
      last2 <= last1;
      read_valid3 <= read_valid2;
      last3 <= last2;
      read_valid4 <= read_valid3;
      last4 <= last3;
      branch_end <= read_valid4 & last4;
    end
  end

  // MULTIPLIER
  // Radix-4 Booth rows of the sample, each with an inverted sign bit and the
  // negation bit of the row below it in its free bottom bits, reduced by 3:2
  // compressors to a carry-save pair. The sign corrections are one constant
  // row, so the pair sums to the product modulo 2^34.
  function automatic logic [2*AccWidth-1:0] compress(
    input logic [AccWidth-1:0] a,
    input logic [AccWidth-1:0] b,
    input logic [AccWidth-1:0] c
  );
    logic [AccWidth-1:0] half;

    half = a ^ b;
    return {half ^ c, ((half & c) | (~half & a)) << 1};
  endfunction

  function automatic logic [2*AccWidth-1:0] multiply(
    input logic [15:0] sample,
    input logic [7:0]  booth_one,
    input logic [7:0]  booth_two,
    input logic [7:0]  booth_neg
  );
    logic [17:0]         sample_ext;
    logic [17:0]         magnitude;
    logic [17:0]         product;
    logic [AccWidth-1:0] rows [9];
    logic [AccWidth-1:0] sums [7];
    logic [AccWidth-1:0] carries [7];

    sample_ext = {{2{sample[15]}}, sample};
    for (int i = 0; i < 8; i++) begin
      magnitude = ({18{booth_one[i]}} & sample_ext) | ({18{booth_two[i]}} & {sample_ext[16:0], 1'b0});
      product = magnitude ^ {18{booth_neg[i]}};
      rows[i] = AccWidth'({~product[17], product[16:0]}) << (2 * i);
      if (i > 0) begin
        rows[i][2*i-2] = booth_neg[i-1];
      end
    end
    rows[8] = BoothConstant;
    rows[8][14] = booth_neg[7];

    {sums[0], carries[0]} = compress(rows[0], rows[1], rows[2]);
    {sums[1], carries[1]} = compress(rows[3], rows[4], rows[5]);
    {sums[2], carries[2]} = compress(rows[6], rows[7], rows[8]);
    {sums[3], carries[3]} = compress(sums[0], carries[0], sums[1]);
    {sums[4], carries[4]} = compress(carries[1], sums[2], carries[2]);
    {sums[5], carries[5]} = compress(sums[3], carries[3], sums[4]);
    {sums[6], carries[6]} = compress(sums[5], carries[5], carries[4]);
    return {sums[6], carries[6]};
  endfunction

  // MAC LANES
  // Lanes 0 and 1 share a gate, as do lanes 2 and 3. Each gate is open while
  // either of its lanes has an operand, an accumulation or a sum to load.
  logic [63:0] h_rdata [4];
  logic [15:0] result [4];               // sat16(acc >>> 15) in the cycle after a branch
  logic [3:0]  lane_busy;
  logic [1:0]  pair_clk;

  assign h_rdata[0] = h0_rdata;
  assign h_rdata[1] = h1_rdata;
  assign h_rdata[2] = h2_rdata;
  assign h_rdata[3] = h3_rdata;

  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    jrx_clkgate u_gate (
      .clk     (clk),
      .en      (lane_busy[2*pair] | lane_busy[2*pair+1]),
      .test_en (scan_en),
      .gclk    (pair_clk[pair])
    );
  end

  for (genvar h = 0; h < 4; h++) begin : g_lane
    logic [1:0]          sample_lane2;
    logic [1:0]          coeff_lane2;
    logic                load2;
    logic                load3;
    logic                load4;
    logic [1:0]          first3;         // two copies, each clearing one accumulator row
    logic [15:0]         coeff;
    logic [16:0]         coeff_ext;
    logic [7:0]          booth_one_next;
    logic [7:0]          booth_two_next;
    logic [7:0]          booth_neg_next;
    logic [15:0]         sample;
    logic [7:0]          booth_one;
    logic [7:0]          booth_two;
    logic [7:0]          booth_neg;
    logic [AccWidth-1:0] product_sum;
    logic [AccWidth-1:0] product_carry;
    logic [AccWidth-1:0] acc_sum;
    logic [AccWidth-1:0] acc_carry;
    logic [AccWidth-1:0] partial_sum;
    logic [AccWidth-1:0] partial_carry;
    logic [AccWidth-1:0] merged_sum;
    logic [AccWidth-1:0] merged_carry;
    logic [AccWidth-1:0] acc;
    logic                unused_acc_bits;
    logic [AccWidth-1:15] total;

    // Lane copies of the selects, load and clear flags
    // They are kept apart per lane, and zero for a lane that is not live, to
    // keep the fanout of each flop near one lane.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        sample_lane2 <= 2'd0;
        coeff_lane2 <= 2'd0;
        load2 <= 1'b0;
        load3 <= 1'b0;
        load4 <= 1'b0;
      end else begin
        sample_lane2 <= {2{lanes[h]}} & sample_lane1;
        coeff_lane2 <= {2{lanes[h]}} & coeff_lane1;
        load2 <= lanes[h] & read_valid1;
        load3 <= load2;
        load4 <= load3;
      end
    end

    // Synthesis would merge the two copies without the keep
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first3[0] <= 1'b0;
      end else begin
        first3[0] <= load2 & first2;
      end
    end

    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first3[1] <= 1'b0;
      end else begin
        first3[1] <= load2 & first2;
      end
    end

    assign lane_busy[h] = load2 | load3 | load4;

    // Booth recoding
    // Every lane recodes the shared coefficient itself into its own operand
    // register, so the row selects start from flops beside the lane. The rows
    // are zero in a cycle after no load, so the product pair then sums to
    // zero modulo 2^34.
    assign coeff = c_rdata[16*coeff_lane2 +: 16];
    assign coeff_ext = {coeff, 1'b0};

    for (genvar i = 0; i < 8; i++) begin : g_booth
      logic [2:0] group;

      assign group = coeff_ext[2*i +: 3];
      assign booth_one_next[i] = load2 & (group[1] ^ group[0]);
      assign booth_two_next[i] = load2 & ((group == 3'b011) | (group == 3'b100));
      assign booth_neg_next[i] = load2 & group[2] & ~(group[1] & group[0]);
    end

    // Operands
    always_ff @(posedge pair_clk[h/2] or negedge rst_n) begin
      if (!rst_n) begin
        sample <= '0;
        booth_one <= '0;
        booth_two <= '0;
        booth_neg <= '0;
      end else begin
        sample <= h_rdata[h][16*sample_lane2 +: 16];
        booth_one <= booth_one_next;
        booth_two <= booth_two_next;
        booth_neg <= booth_neg_next;
      end
    end

    // Product and accumulator
    // The accumulator is kept as a carry-save pair, so its loop has no carry
    // chain, and the pair is added in the next cycle. The pair gate stays
    // open for two cycles after the last load of either lane, and whenever
    // load3 is low the product pair sums to zero and the accumulated sum
    // stays the same. This avoids a hold multiplexer in the loop.
    assign {product_sum, product_carry} = multiply(sample, booth_one, booth_two, booth_neg);
    assign {partial_sum, partial_carry} = compress({AccWidth{~first3[0]}} & acc_sum,
                                                   {AccWidth{~first3[1]}} & acc_carry, product_sum);
    assign {merged_sum, merged_carry} = compress(partial_sum, partial_carry, product_carry);

    always_ff @(posedge pair_clk[h/2] or negedge rst_n) begin
      if (!rst_n) begin
        acc_sum <= '0;
        acc_carry <= '0;
      end else begin
        acc_sum <= merged_sum;
        acc_carry <= merged_carry;
      end
    end

    // Only bits 33 to 15 of the sum are kept, for the scale and saturation
    assign acc = acc_sum + acc_carry;
    assign unused_acc_bits = ^acc[14:0];

    always_ff @(posedge pair_clk[h/2] or negedge rst_n) begin
      if (!rst_n) begin
        total <= '0;
      end else begin
        total <= acc[AccWidth-1:15];
      end
    end

    // Scale and saturate
    assign result[h] = (total[AccWidth-1:30] == {4{total[30]}}) ? total[30:15] : {total[AccWidth-1], {15{~total[AccWidth-1]}}};
  end

  // OUTPUT PACKING
  // Branch 2k+1 (imaginary) finishes before branch 2k (real). Lanes 0 and 2
  // write as soon as the real part is known, lanes 1 and 3 one cycle later.
  logic       odd_branch;
  logic [7:0] bin;
  logic       second_write;
  logic [7:0] bin_reversed;
  logic       imag_load;
  logic       real_load;
  logic       output_clk;
  logic [15:0] imag_hold [2];            // lanes 1 and 3
  logic [15:0] real_hold [2];
  logic [15:0] imag_word [2];            // F0 and F1
  logic [15:0] real_word [2];

  assign imag_load = branch_end & odd_branch;
  assign real_load = branch_end & ~odd_branch;

  for (genvar i = 0; i < 8; i++) begin : g_reverse
    assign bin_reversed[i] = bin[7-i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      odd_branch <= 1'b1;
      bin <= 8'hFF;
      second_write <= 1'b0;
      f0_req <= 1'b0;
      f1_req <= 1'b0;
      f0_addr <= 9'd0;
      done <= 1'b0;
    end else begin
      if (start) begin
        odd_branch <= 1'b1;
        bin <= 8'hFF;
      end else if (branch_end) begin
        odd_branch <= ~odd_branch;
      end

      second_write <= real_load;
      if (real_load) begin
        f0_req <= lanes[0];
        f1_req <= lanes[2];
        f0_addr <= {1'b0, bin_reversed};
      end else if (second_write) begin
        f0_req <= lanes[1];
        f1_req <= lanes[3];
        f0_addr <= {1'b1, bin_reversed};
        bin <= bin - 8'd1;
      end else begin
        f0_req <= 1'b0;
        f1_req <= 1'b0;
      end

      done <= (start & (live == 4'd0)) | (second_write & (bin == 8'd0));
    end
  end

  assign f1_addr = f0_addr;

  // Output words
  jrx_clkgate u_output_gate (
    .clk     (clk),
    .en      (branch_end | second_write),
    .test_en (scan_en),
    .gclk    (output_clk)
  );

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      imag_word[0] <= 16'd0;
      imag_word[1] <= 16'd0;
    end else if (imag_load | second_write) begin
      imag_word[0] <= second_write ? imag_hold[0] : result[0];
      imag_word[1] <= second_write ? imag_hold[1] : result[2];
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_word[0] <= 16'd0;
      real_word[1] <= 16'd0;
    end else if (real_load | second_write) begin
      real_word[0] <= second_write ? real_hold[0] : result[0];
      real_word[1] <= second_write ? real_hold[1] : result[2];
    end
  end

  assign f0_wdata = {real_word[0], imag_word[0]};
  assign f1_wdata = {real_word[1], imag_word[1]};

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      imag_hold[0] <= 16'd0;
      imag_hold[1] <= 16'd0;
    end else if (imag_load) begin
      imag_hold[0] <= result[1];
      imag_hold[1] <= result[3];
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      real_hold[0] <= 16'd0;
      real_hold[1] <= 16'd0;
    end else if (real_load) begin
      real_hold[0] <= result[1];
      real_hold[1] <= result[3];
    end
  end

  // OVERWRITE CHECK
  // A tap at distance d behind the newest sample is overwritten once 2048 - d
  // further samples have been written.
  logic [10:0] read_distance;
  logic [10:0] written_since;

  assign read_distance = newest - {h_addr, sample_lane};
  assign written_since = write_index - newest;

  assert property (@(posedge clk)
    (!(c_req && !ppf_stall && (h_req != 4'd0)) || ({1'b0, read_distance} + {1'b0, written_since} < 12'd2048)));

endmodule
