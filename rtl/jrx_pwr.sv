// Real-input split, bin power, log2 and hydrophone mean of one frame.
module jrx_pwr (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  output logic               done,
  input  logic [3:0]         contrib,
  input  logic [7:0]         band_base,
  input  logic [15:0]        frame_number,
  output logic               f0_req,
  output logic [8:0]         f0_addr,
  input  logic [31:0]        f0_rdata,
  output logic               f1_req,
  output logic [8:0]         f1_addr,
  input  logic [31:0]        f1_rdata,
  output logic               mul_valid,
  output logic [8:0]         mul_k,
  output logic signed [16:0] mul_dr,
  output logic signed [16:0] mul_di,
  input  logic               mul_out_valid,
  input  logic signed [17:0] mul_mr,
  input  logic signed [17:0] mul_mi,
  output logic               b_req,
  output logic [8:0]         b_addr,
  output logic [63:0]        b0_wdata,
  output logic [63:0]        b1_wdata,
  output logic               frame_contrib
);

  localparam int SQUARE_WIDTH = 34;

  // SCHEDULE
  // Step s is the slot whose F0 request is on the port. Bin q takes F0 slots
  // 4q to 4q+3 (Z[k] and Z[-k] of hydrophone 0, then of hydrophone 1) and the
  // same pattern one slot later on F1 for hydrophones 2 and 3. Bins run in
  // the order 0, 64, 1, 65, ... so that a B0 and B1 word pair completes every
  // 16 bins.
  logic       running;
  logic [9:0] step;
  logic [9:0] next_step;
  logic [3:0] contributing;
  logic [7:0] base;
  logic [5:0] slot;
  logic       unused_frame_bits;

  assign next_step = start ? 10'd0 : step + 10'd1;
  assign unused_frame_bits = ^frame_number[15:6];

  function automatic logic [6:0] bin_of(input logic [6:0] order);
    return {order[0], order[6:1]};
  endfunction

  // F READS
  logic [7:0] first_base;
  logic [3:0] first_contrib;
  logic [6:0] read_order;
  logic [7:0] read_bin;
  logic       read_slot;
  logic [9:0] late_step;
  logic       late_slot;

  assign first_base = start ? band_base : base;
  assign first_contrib = start ? contrib : contributing;
  assign read_order = next_step[8:2];
  assign read_bin = first_base + {1'b0, bin_of(read_order)};
  assign read_slot = (running | start) && !next_step[9];
  assign late_step = next_step - 10'd1;
  assign late_slot = running && (late_step <= 10'd511);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      f0_req <= 1'b0;
      f0_addr <= '0;
      f1_req <= 1'b0;
      f1_addr <= '0;
      mul_k <= '0;
    end else begin
      f0_req <= read_slot && first_contrib[{1'b0, next_step[1]}];
      f0_addr <= {next_step[1], next_step[0] ? 8'd0 - read_bin : read_bin};
      f1_req <= late_slot && contributing[{1'b1, late_step[1]}];
      f1_addr <= f0_addr;
      if (next_step[1:0] == 2'd1) begin
        mul_k <= {1'b0, base} + {2'b0, bin_of(read_order)};
      end
    end
  end

  // SPLIT OPERANDS
  // Operation s - 3 pairs the Z[k] read one cycle earlier with Z[-k] now,
  // alternating F0 and F1.
  logic        near_clk;
  logic [31:0] near_word;
  logic [31:0] mirror_word;
  logic [1:0]  operation;
  logic        operation_slot;
  logic [1:0]  hydrophone;
  logic [16:0] sum_re;
  logic [16:0] sum_im;

  jrx_clkgate u_near_gate (.clk(clk), .en(running), .test_en(scan_en), .gclk(near_clk));

  // Inverted copy of step[0] for the word select of the multiplier operands,
  // which lies on the path into the multiplier. It is inverted so that
  // synthesis keeps it apart from step[0].
  logic near_from_f0;
  logic [31:0] multiplier_mirror;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_from_f0 <= 1'b1;
    end else if (start | running) begin
      near_from_f0 <= ~next_step[0];
    end
  end

  always_ff @(posedge near_clk or negedge rst_n) begin
    if (!rst_n) begin
      near_word <= '0;
    end else begin
      near_word <= step[0] ? f1_rdata : f0_rdata;
    end
  end

  assign operation = step[1:0] + 2'd1;
  assign operation_slot = running && (step >= 10'd3) && (step <= 10'd514);
  assign hydrophone = {operation[0], operation[1]};
  assign mirror_word = step[0] ? f0_rdata : f1_rdata;
  assign multiplier_mirror = near_from_f0 ? f1_rdata : f0_rdata;

  assign sum_re = 17'($signed(near_word[31:16])) + 17'($signed(mirror_word[31:16]));
  assign sum_im = 17'($signed(near_word[15:0])) - 17'($signed(mirror_word[15:0]));
  assign mul_dr = 17'($signed(near_word[31:16])) - 17'($signed(multiplier_mirror[31:16]));
  assign mul_di = 17'($signed(near_word[15:0])) + 17'($signed(multiplier_mirror[15:0]));
  assign mul_valid = operation_slot && contributing[hydrophone];

  // Sums wait three cycles for the product. The delay line shifts whenever
  // it holds a valid sum, which keeps every sum in step with its product.
  logic [1:0]  sum_valid;
  logic        sum_clk;
  logic [33:0] sum_delay [3];
  logic [16:0] late_re;
  logic [16:0] late_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= '0;
    end else begin
      sum_valid <= {sum_valid[0], mul_valid};
    end
  end

  jrx_clkgate u_sum_gate (.clk(clk), .en(mul_valid | (|sum_valid)), .test_en(scan_en), .gclk(sum_clk));

  always_ff @(posedge sum_clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_delay[0] <= '0;
      sum_delay[1] <= '0;
      sum_delay[2] <= '0;
    end else begin
      sum_delay[0] <= {sum_re, sum_im};
      sum_delay[1] <= sum_delay[0];
      sum_delay[2] <= sum_delay[1];
    end
  end

  assign {late_re, late_im} = sum_delay[2];

  // SPLIT RESULT
  logic        half_clk;
  logic [18:0] u_re;
  logic [18:0] u_im;
  logic        unused_half_bits;
  logic [16:0] magnitude_re;
  logic [16:0] magnitude_im;
  logic        half_valid;

  function automatic logic [16:0] magnitude(input logic [17:0] value);
    return value[17] ? 17'(-value) : value[16:0];
  endfunction

  assign u_re = {{2{late_re[16]}}, late_re} + {mul_mi[17], mul_mi};
  assign u_im = {{2{late_im[16]}}, late_im} - {mul_mr[17], mul_mr};

  assign unused_half_bits = u_re[0] ^ u_im[0];

  jrx_clkgate u_half_gate (.clk(clk), .en(mul_out_valid), .test_en(scan_en), .gclk(half_clk));

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      magnitude_re <= '0;
      magnitude_im <= '0;
    end else begin
      magnitude_re <= magnitude(u_re[18:1]);
      magnitude_im <= magnitude(u_im[18:1]);
    end
  end

  // POWER
  function automatic void square_rows(input logic [16:0] x, output logic [SQUARE_WIDTH-1:0] rows [17]);
    logic [16:0] upper;
    for (int i = 0; i < 17; i++) begin
      upper = x[i] ? x >> (i + 1) : 17'd0;
      rows[i] = (SQUARE_WIDTH'(upper) << (2 * i + 2)) | (SQUARE_WIDTH'(x[i]) << (2 * i));
    end
  endfunction

  function automatic void compress(input logic [SQUARE_WIDTH-1:0] rows [34],
                                   output logic [SQUARE_WIDTH-1:0] sum,
                                   output logic [SQUARE_WIDTH-1:0] carry);
    logic [SQUARE_WIDTH-1:0] current [34];
    logic [SQUARE_WIDTH-1:0] next [34];
    int count;
    int kept;
    current = rows;
    next = rows;
    count = 34;
    while (count > 2) begin
      kept = 0;
      for (int g = 0; g + 2 < count; g += 3) begin
        next[kept] = current[g] ^ current[g+1] ^ current[g+2];
        next[kept+1] = ((current[g] & current[g+1]) | (current[g] & current[g+2])
                        | (current[g+1] & current[g+2])) << 1;
        kept += 2;
      end
      for (int g = (count / 3) * 3; g < count; g++) begin
        next[kept] = current[g];
        kept++;
      end
      current = next;
      count = kept;
    end
    sum = current[0];
    carry = current[1];
  endfunction

  // The low four bits only pass their carry on (a + b carries out exactly
  // when a > ~b), and the next stage adds the two rows.
  typedef struct packed {
    logic [29:0] sum;
    logic [29:0] carry;
    logic        low_carry;
  } power_t;

  function automatic power_t quarter_power(input logic [16:0] re, input logic [16:0] im);
    logic [SQUARE_WIDTH-1:0] rows_re [17];
    logic [SQUARE_WIDTH-1:0] rows_im [17];
    logic [SQUARE_WIDTH-1:0] rows [34];
    logic [SQUARE_WIDTH-1:0] sum;
    logic [SQUARE_WIDTH-1:0] carry;
    square_rows(re, rows_re);
    square_rows(im, rows_im);
    for (int i = 0; i < 17; i++) begin
      rows[i] = rows_re[i];
      rows[17+i] = rows_im[i];
    end
    compress(rows, sum, carry);
    return '{sum: sum[33:4], carry: carry[33:4], low_carry: sum[3:0] > ~carry[3:0]};
  endfunction

  logic        power_clk;
  power_t      power;
  logic        power_valid;
  logic        quarter_clk;
  logic [29:0] quarter;
  logic        quarter_valid;

  jrx_clkgate u_power_gate (.clk(clk), .en(half_valid), .test_en(scan_en), .gclk(power_clk));

  always_ff @(posedge power_clk or negedge rst_n) begin
    if (!rst_n) begin
      power <= '0;
    end else begin
      power <= quarter_power(magnitude_re, magnitude_im);
    end
  end

  jrx_clkgate u_quarter_gate (.clk(clk), .en(power_valid), .test_en(scan_en), .gclk(quarter_clk));

  always_ff @(posedge quarter_clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter <= '0;
    end else begin
      quarter <= power.sum + power.carry + 30'(power.low_carry);
    end
  end

  // LOG
  // The power of a 17-bit magnitude pair stays below 2^30, so 8e + f tops
  // out at 239 and the clip at 255 is never reached. The leading one is
  // found by a normalizing shift in five steps: written as a priority chain
  // over the 29 bits it was the longest path of the placed chip.
  function automatic logic [7:0] log2_53(input logic [29:0] value);
    logic [31:0] shifted;
    logic [4:0]  exponent;
    shifted = {value, 2'b00};
    exponent = 5'd29;
    if (shifted[31:16] == 16'd0) begin
      shifted = shifted << 16;
      exponent = exponent - 5'd16;
    end
    if (shifted[31:24] == 8'd0) begin
      shifted = shifted << 8;
      exponent = exponent - 5'd8;
    end
    if (shifted[31:28] == 4'd0) begin
      shifted = shifted << 4;
      exponent = exponent - 5'd4;
    end
    if (shifted[31:30] == 2'd0) begin
      shifted = shifted << 2;
      exponent = exponent - 5'd2;
    end
    if (!shifted[31]) begin
      shifted = shifted << 1;
      exponent = exponent - 5'd1;
    end
    if (value[29:1] == 29'd0) begin
      return 8'd0;
    end
    return {exponent, shifted[30:28]};
  endfunction

  logic [7:0] level;

  // MEAN
  logic [9:0]  total;
  logic [2:0]  contributors;
  logic [19:0] third;
  logic        unused_third_bits;
  logic [7:0]  mean;
  logic        mean_fire;
  logic [6:0]  mean_order;
  logic        last_pair;

  // S * R >> 12 with R = 4096, 2048, 1366, 1024
  assign third = 20'(total) * 20'd1366;
  assign unused_third_bits = ^third[11:0];

  always_comb begin
    case (contributors)
      3'd1: mean = total[7:0];
      3'd2: mean = total[8:1];
      3'd3: mean = third[19:12];
      3'd4: mean = total[9:2];
      default: mean = '0;
    endcase
  end

  assign mean_fire = running && (step[1:0] == 2'd2) && (step >= 10'd14) && (step <= 10'd522);
  assign last_pair = mean_order == 7'd127;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_valid <= 1'b0;
      power_valid <= 1'b0;
      quarter_valid <= 1'b0;
      level <= '0;
      total <= '0;
    end else begin
      half_valid <= mul_out_valid;
      power_valid <= half_valid;
      quarter_valid <= power_valid;
      level <= quarter_valid ? log2_53(quarter) : 8'd0;
      total <= (step[1:0] == 2'd2 ? 10'd0 : total) + {2'b0, level};
    end
  end

  // FRAME WORDS
  logic b0_clk;
  logic b1_clk;

  jrx_clkgate u_b0_gate (.clk(clk), .en(mean_fire & ~mean_order[0]), .test_en(scan_en), .gclk(b0_clk));
  jrx_clkgate u_b1_gate (.clk(clk), .en(mean_fire & mean_order[0]), .test_en(scan_en), .gclk(b1_clk));

  always_ff @(posedge b0_clk or negedge rst_n) begin
    if (!rst_n) begin
      b0_wdata <= '0;
    end else begin
      b0_wdata <= {mean, b0_wdata[63:8]};
    end
  end

  always_ff @(posedge b1_clk or negedge rst_n) begin
    if (!rst_n) begin
      b1_wdata <= '0;
    end else begin
      b1_wdata <= {mean, b1_wdata[63:8]};
    end
  end

  // CONTROL
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      step <= '0;
      contributing <= '0;
      base <= '0;
      slot <= '0;
      contributors <= '0;
      frame_contrib <= 1'b0;
      mean_order <= '0;
      b_req <= 1'b0;
      b_addr <= '0;
      done <= 1'b0;
    end else begin
      done <= b_req && (b_addr[2:0] == 3'd7);
      b_req <= mean_fire && (mean_order[3:0] == 4'hf);
      if (start) begin
        running <= 1'b1;
        step <= next_step;
        contributing <= contrib;
        base <= band_base;
        slot <= frame_number[5:0];
        contributors <= 3'(contrib[0]) + 3'(contrib[1]) + 3'(contrib[2]) + 3'(contrib[3]);
        frame_contrib <= |contrib;
        mean_order <= '0;
      end else if (running) begin
        step <= next_step;
        if (mean_fire) begin
          mean_order <= mean_order + 7'd1;
          b_addr <= {slot, mean_order[6:4]};
          running <= !last_pair;
        end
      end
    end
  end

endmodule
