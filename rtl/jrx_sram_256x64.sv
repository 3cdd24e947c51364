// Wrapper of one 256x64 single-port SRAM with its clock gate, read register and BIST compare.
module jrx_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        idle,
  input  logic        req,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,
  input  logic        bist_en,
  input  logic        bist_req,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  input  logic        bist_compare,
  input  logic        bist_expect,
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_clk;
  logic        read_pending;
  logic        read_clk;
  logic [63:0] macro_dout;

  // MACRO CLOCK
  jrx_clkgate u_macro_gate (
    .clk     (clk),
    .en      (req | bist_req),
    .test_en (scan_en),
    .gclk    (macro_clk)
  );

  // MACRO
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK       (macro_clk),
    .A_MEN       (req),
    .A_WEN       (req & we),
    .A_REN       (req & ~we),
    .A_ADDR      (addr),
    .A_DIN       (wdata),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (macro_clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_req),
    .A_BIST_WEN  (bist_req & bist_we),
    .A_BIST_REN  (bist_req & ~bist_we),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  ({64{bist_data}}),
    .A_BIST_BM   ({64{1'b1}})
  );

  // READ REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= bist_en ? (bist_req & ~bist_we) : (req & ~we);
    end
  end

  jrx_clkgate u_read_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= macro_dout;
  end

  // BIST COMPARE
  jrx_bist_check #(.WIDTH(64)) u_check (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .compare     (bist_compare),
    .expect_ones (bist_expect),
    .clear       (bist_clear),
    .rdata       (rdata),
    .fail        (bist_fail)
  );

  // CHECKS
  assert property (@(posedge clk) !((req | bist_req) && !(bist_en ? bist_req : req)))
    else $error("macro clock without an access on the selected port");
  assert property (@(posedge clk) !(idle && (req | bist_req)))
    else $error("memory enabled while idle");

endmodule
