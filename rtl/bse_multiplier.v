// ==== bse_multiplier.v  Two-stage signed multiplier with rounding shift ======

module bse_multiplier #(
  parameter A_WIDTH   = 25,
  parameter B_WIDTH   = 17,
  parameter SUM_WIDTH = 42
) (
  input  wire                        product_clk,
  input  wire                        sum_clk,
  input  wire                        rounded_clk,
  input  wire signed [A_WIDTH-1:0]   operand_a,
  input  wire signed [B_WIDTH-1:0]   operand_b,
  input  wire        [4:0]           shift,
  input  wire signed [SUM_WIDTH-1:0] addend,
  output reg  signed [SUM_WIDTH-1:0] rounded
);

  // The tree is laid out for the nine radix-4 digits of a 17-bit B, and
  // SUM_WIDTH must equal A_WIDTH + B_WIDTH.
  localparam DIGITS = 9;
  localparam LEVELS = 6;

  function [SUM_WIDTH-1:0] save_sum;
    input [SUM_WIDTH-1:0] x;
    input [SUM_WIDTH-1:0] y;
    input [SUM_WIDTH-1:0] z;
    save_sum = x ^ y ^ z;
  endfunction

  function [SUM_WIDTH-1:0] save_carry;
    input [SUM_WIDTH-1:0] x;
    input [SUM_WIDTH-1:0] y;
    input [SUM_WIDTH-1:0] z;
    save_carry = ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  // ------------------------------------------------------------ rounding bias

  // Half an output LSB, less one for a negative product, so that the
  // arithmetic shift rounds to nearest with ties away from zero. Bias bit p
  // is set for p + 1 == shift, or for p + 1 < shift if the product is
  // negative, and is formed from a predecoded shift in one gate.
  wire negative = operand_a[A_WIDTH-1] ^ operand_b[B_WIDTH-1];

  wire [3:0] low_equal  = 4'd1 << shift[1:0];
  wire [7:0] high_equal = 8'd1 << shift[4:2];
  wire [3:0] low_above  = {1'b0, shift[1:0] == 2'd3, shift[1], shift[1:0] != 2'd0};
  wire [7:0] high_above = ~(8'hff << shift[4:2]);

  (* keep *) wire [3:0] low_choice  = negative ? low_above : low_equal;
  (* keep *) wire [7:0] high_choice = {8{negative}} & high_above;
  (* keep *) wire [7:0] high_match  = high_equal;

  wire [SUM_WIDTH-1:0] bias;

  genvar position;
  generate
    for (position = 0; position < 31; position = position + 1) begin : rounding_bias
      assign bias[position] = high_choice[(position+1)/4] | (high_match[(position+1)/4] & low_choice[(position+1)%4]);
    end
  endgenerate

  assign bias[SUM_WIDTH-1:31] = {(SUM_WIDTH-31){1'b0}};

  // The addend is taken with the operands. It holds whole output LSBs (its
  // bits below the shift are zero), so it never overlaps the bias and shares
  // its row of the tree.
  (* keep *) wire [SUM_WIDTH-1:0] bias_row = bias | addend;

  // ---------------------------------------------------------- radix-4 digits

  wire [B_WIDTH+1:0] digit_bits = {operand_b[B_WIDTH-1], operand_b, 1'b0};
  wire [A_WIDTH:0]   multiple   = {operand_a[A_WIDTH-1], operand_a};

  (* keep *) wire [SUM_WIDTH-1:0] row [0:DIGITS];
  wire [DIGITS-1:0] digit_negative;

  // Each row carries the increment of the negated row below it. The sign
  // extension of every row is replaced by its inverted sign bit and the
  // constant ones that stand for the rest.
  genvar digit;
  generate
    for (digit = 0; digit < DIGITS; digit = digit + 1) begin : partial_product
      (* keep *) wire one      = digit_bits[2*digit+1] ^ digit_bits[2*digit];
      (* keep *) wire two      = (digit_bits[2*digit+2] ^ digit_bits[2*digit+1]) & (digit_bits[2*digit+1] ~^ digit_bits[2*digit]);
      (* keep *) wire inverted = digit_bits[2*digit+2];

      wire [A_WIDTH:0]     chosen = ({(A_WIDTH+1){one}} & multiple) | ({(A_WIDTH+1){two}} & {multiple[A_WIDTH-1:0], 1'b0});
      wire [A_WIDTH:0]     term   = chosen ^ {(A_WIDTH+1){inverted}};
      wire [SUM_WIDTH+2:0] placed;

      assign digit_negative[digit] = inverted;

      if (digit == 0) begin : first
        assign placed = {{(SUM_WIDTH-A_WIDTH){1'b0}}, ~term[A_WIDTH], term[A_WIDTH], term};
      end else begin : other
        assign placed = ({{(SUM_WIDTH-A_WIDTH+1){1'b0}}, 1'b1, ~term[A_WIDTH], term[A_WIDTH-1:0]} << (2 * digit)) | ({{(SUM_WIDTH+2){1'b0}}, digit_negative[digit-1]} << (2 * digit - 2));
      end

      assign row[digit] = placed[SUM_WIDTH-1:0];
    end
  endgenerate

  assign row[DIGITS] = {{(SUM_WIDTH-1){1'b0}}, digit_negative[DIGITS-1]} << (2 * DIGITS - 2);

  // -------------------------------------------------------- carry-save tree

  // Every level is kept, so that synthesis maps it as written and does not
  // trade its depth for area up to the clock.
  (* keep *) wire [SUM_WIDTH-1:0] first_sum [0:2];
  (* keep *) wire [SUM_WIDTH-1:0] first_carry [0:2];

  assign first_sum[0]   = save_sum(row[0], row[1], row[2]);
  assign first_carry[0] = save_carry(row[0], row[1], row[2]);
  assign first_sum[1]   = save_sum(row[3], row[4], row[5]);
  assign first_carry[1] = save_carry(row[3], row[4], row[5]);
  assign first_sum[2]   = save_sum(row[6], row[7], row[8]);
  assign first_carry[2] = save_carry(row[6], row[7], row[8]);

  (* keep *) wire [SUM_WIDTH-1:0] second_sum [0:1];
  (* keep *) wire [SUM_WIDTH-1:0] second_carry [0:1];

  assign second_sum[0]   = save_sum(first_sum[0], first_carry[0], bias_row);
  assign second_carry[0] = save_carry(first_sum[0], first_carry[0], bias_row);
  assign second_sum[1]   = save_sum(first_sum[1], first_carry[1], first_sum[2]);
  assign second_carry[1] = save_carry(first_sum[1], first_carry[1], first_sum[2]);

  (* keep *) wire [SUM_WIDTH-1:0] third_sum [0:1];
  (* keep *) wire [SUM_WIDTH-1:0] third_carry [0:1];

  assign third_sum[0]   = save_sum(second_sum[0], second_carry[0], second_sum[1]);
  assign third_carry[0] = save_carry(second_sum[0], second_carry[0], second_sum[1]);
  assign third_sum[1]   = save_sum(second_carry[1], first_carry[2], row[DIGITS]);
  assign third_carry[1] = save_carry(second_carry[1], first_carry[2], row[DIGITS]);

  (* keep *) wire [SUM_WIDTH-1:0] fourth_sum   = save_sum(third_sum[0], third_carry[0], third_sum[1]);
  (* keep *) wire [SUM_WIDTH-1:0] fourth_carry = save_carry(third_sum[0], third_carry[0], third_sum[1]);

  reg [SUM_WIDTH-1:0] product_sum;
  reg [SUM_WIDTH-1:0] product_carry;
  reg [4:0]           product_shift;

  always @(posedge product_clk) begin
    product_sum   <= save_sum(fourth_sum, fourth_carry, third_carry[1]);
    product_carry <= save_carry(fourth_sum, fourth_carry, third_carry[1]);
    product_shift <= shift;
  end

  // ------------------------------------------------------ final carry network

  (* keep *) wire [SUM_WIDTH-1:0] carry_generate [0:LEVELS];
  (* keep *) wire [SUM_WIDTH-1:0] carry_propagate [0:LEVELS];

  assign carry_generate[0]  = product_sum & product_carry;
  assign carry_propagate[0] = product_sum ^ product_carry;

  genvar level;
  generate
    for (level = 0; level < LEVELS; level = level + 1) begin : prefix_level
      for (position = 0; position < SUM_WIDTH; position = position + 1) begin : prefix_bit
        if ((position >> level) & 1) begin : combine
          localparam LOWER = ((position >> level) << level) - 1;
          assign carry_generate[level+1][position]  = carry_generate[level][position] | (carry_propagate[level][position] & carry_generate[level][LOWER]);
          assign carry_propagate[level+1][position] = carry_propagate[level][position] & carry_propagate[level][LOWER];
        end else begin : pass
          assign carry_generate[level+1][position]  = carry_generate[level][position];
          assign carry_propagate[level+1][position] = carry_propagate[level][position];
        end
      end
    end
  endgenerate

  reg signed [SUM_WIDTH-1:0] sum;
  reg        [4:0]           sum_shift;

  always @(posedge sum_clk) begin
    sum       <= carry_propagate[0] ^ {carry_generate[LEVELS][SUM_WIDTH-2:0], 1'b0};
    sum_shift <= product_shift;
  end

  // ------------------------------------------------------------ rounding shift

  always @(posedge rounded_clk) begin
    rounded <= sum >>> sum_shift;
  end

endmodule
