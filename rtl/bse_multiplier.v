// ==== bse_multiplier.v  Two-stage signed multiplier with rounding shift ======

module bse_multiplier #(
  parameter A_WIDTH   = 25,
  parameter B_WIDTH   = 17,
  parameter SUM_WIDTH = 42
) (
  input  wire                        clk,
  input  wire signed [A_WIDTH-1:0]   operand_a,
  input  wire signed [B_WIDTH-1:0]   operand_b,
  input  wire        [4:0]           shift,
  input  wire signed [SUM_WIDTH-1:0] addend,
  output reg  signed [SUM_WIDTH-1:0] rounded
);

  localparam LOW_WIDTH  = A_WIDTH + 9;
  localparam HIGH_WIDTH = A_WIDTH + B_WIDTH - 8;

  // ------------------------------------------------------ two partial products

  wire signed [8:0]         low_operand  = {1'b0, operand_b[7:0]};
  wire signed [B_WIDTH-9:0] high_operand = operand_b[B_WIDTH-1:8];

  reg signed [LOW_WIDTH-1:0]  low_product;
  reg signed [HIGH_WIDTH-1:0] high_product;
  reg                         negative;
  reg        [4:0]            product_shift;

  always @(posedge clk) begin
    low_product   <= operand_a * low_operand;
    high_product  <= operand_a * high_operand;
    negative      <= operand_a[A_WIDTH-1] ^ operand_b[B_WIDTH-1];
    product_shift <= shift;
  end

  // ---------------------------------------------- final add with rounding bias

  // Half an output LSB, less one for a negative product, so that the
  // arithmetic shift rounds to nearest with ties away from zero.
  wire signed [SUM_WIDTH-1:0] bias;

  genvar position;
  generate
    for (position = 0; position < 31; position = position + 1) begin : rounding_bias
      assign bias[position] = negative ? (position + 1 < product_shift) : (position + 1 == product_shift);
    end
  endgenerate

  assign bias[SUM_WIDTH-1:31] = {(SUM_WIDTH-31){1'b0}};

  reg signed [SUM_WIDTH-1:0] sum;
  reg        [4:0]           sum_shift;

  // The addend holds whole output LSBs (its bits below the shift are zero),
  // so it never overlaps the bias and shares its row of the final add.
  always @(posedge clk) begin
    sum       <= (high_product <<< 8) + low_product + (bias | addend);
    sum_shift <= product_shift;
  end

  // ------------------------------------------------------------ rounding shift

  always @(posedge clk) begin
    rounded <= sum >>> sum_shift;
  end

endmodule
