// BIST compare of one read register with all zeros or all ones, and its sticky fail flag.
module jrx_bist_check #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             compare,
  input  logic             expect_ones,
  input  logic             clear,
  input  logic [WIDTH-1:0] rdata,
  output logic             fail
);

  logic check_clk;
  logic mismatch;

  assign mismatch = expect_ones ? !(&rdata) : |rdata;

  // The gate opens only on a compare or a clear, so the flag needs no enable of its own.
  jrx_clkgate u_check_gate (
    .clk     (clk),
    .en      (compare | clear),
    .test_en (scan_en),
    .gclk    (check_clk)
  );

  always_ff @(posedge check_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 1'b0;
    end else if (clear) begin
      fail <= 1'b0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
