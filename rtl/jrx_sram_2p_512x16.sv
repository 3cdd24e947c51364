// Wrapper of the 512x16 two-port FIFO SRAM, port A on the core clock and port B on the muxed host clock, with a BIST compare per port.
module jrx_sram_2p_512x16 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        idle,
  input  logic        a_req,
  input  logic        a_we,
  input  logic [8:0]  a_addr,
  input  logic [15:0] a_wdata,
  output logic [15:0] a_rdata,
  input  logic        clk_b,
  input  logic        b_req,
  input  logic [8:0]  b_addr,
  output logic [15:0] b_rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [8:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_b_req,
  input  logic        bist_compare,
  input  logic        bist_b_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail,
  output logic        bist_b_fail
);

  logic        a_clk;
  logic        b_clk;
  logic        a_read_pending;
  logic        b_read_pending;
  logic        a_read_clk;
  logic        b_read_clk;
  logic [15:0] a_dout;
  logic [15:0] b_dout;

  // MACRO CLOCKS
  jrx_clkgate u_a_gate (
    .clk     (clk),
    .en      (a_req | bist_req),
    .test_en (scan_en),
    .gclk    (a_clk)
  );

  jrx_clkgate u_b_gate (
    .clk     (clk_b),
    .en      (bist_en ? bist_b_req : b_req),
    .test_en (scan_en),
    .gclk    (b_clk)
  );

  // MACRO
  // Port B only reads, so its write enable and masks are tied.
  RM_IHPSG13_2P_512x16_c2_bm_bist u_macro (
    .A_CLK       (a_clk),
    .A_MEN       (a_req),
    .A_WEN       (a_req & a_we),
    .A_REN       (a_req & ~a_we),
    .A_ADDR      (a_addr),
    .A_DIN       (a_wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (a_dout),
    .A_BM        ({16{1'b1}}),
    .A_BIST_CLK  (a_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_req & bist_we),
    .A_BIST_REN  (bist_req & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({16{bist_data}}),
    .A_BIST_BM   ({16{1'b1}}),
    .B_CLK       (b_clk),
    .B_MEN       (b_req),
    .B_WEN       (1'b0),
    .B_REN       (b_req),
    .B_ADDR      (b_addr),
    .B_DIN       ({16{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({16{1'b1}}),
    .B_BIST_CLK  (b_clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_req),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (bist_b_req),
    .B_BIST_ADDR (bist_addr),
    .B_BIST_DIN  ({16{bist_data}}),
    .B_BIST_BM   ({16{1'b1}})
  );

  // PORT A READ REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_read_pending <= 1'b0;
    end else begin
      a_read_pending <= bist_en ? (bist_req & ~bist_we) : (a_req & ~a_we);
    end
  end

  jrx_clkgate u_a_read_gate (
    .clk     (clk),
    .en      (a_read_pending),
    .test_en (scan_en),
    .gclk    (a_read_clk)
  );

  always_ff @(posedge a_read_clk) begin
    a_rdata <= a_dout;
  end

  jrx_bist_check #(.WIDTH(16)) u_a_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .compare     (bist_compare),
    .expect_ones (bist_expect),
    .clear       (bist_clear),
    .rdata       (a_rdata),
    .fail        (bist_fail)
  );

  // PORT B READ REGISTER
  // No reset here: the host reset must not hold this flop while BIST reads port B on the core clock.
  always_ff @(posedge clk_b) begin
    b_read_pending <= bist_en ? bist_b_req : b_req;
  end

  jrx_clkgate u_b_read_gate (
    .clk     (clk_b),
    .en      (b_read_pending),
    .test_en (scan_en),
    .gclk    (b_read_clk)
  );

  always_ff @(posedge b_read_clk) begin
    b_rdata <= b_dout;
  end

  // The port B flag runs on clk, because BIST reads port B only while the mux gives it clk.
  jrx_bist_check #(.WIDTH(16)) u_b_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .compare     (bist_b_compare),
    .expect_ones (bist_expect),
    .clear       (bist_clear),
    .rdata       (b_rdata),
    .fail        (bist_b_fail)
  );

  // CHECKS
  assert property (@(posedge clk) !((a_req | bist_req) && !(bist_en ? bist_req : a_req)))
    else $error("port A clock without an access on the selected port");
  assert property (@(posedge clk) !(idle && (a_req | bist_req)))
    else $error("port A enabled while idle");

endmodule
