// ==== bse_exchange.v  String reduction and temperature exchange ===============

module bse_exchange #(
  parameter LANES = 6
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire [LANES-1:0]    res_valid,
  input  wire [16*LANES-1:0] res_v,
  input  wire [16*LANES-1:0] res_r0,
  input  wire [2*LANES-1:0]  res_string,

  input  wire [LANES-1:0]    t_out_valid,
  input  wire [16*LANES-1:0] t_out,
  input  wire [3*LANES-1:0]  adjacent_left,
  input  wire [3*LANES-1:0]  adjacent_right,
  output reg  [16*LANES-1:0] t_left,
  output reg  [16*LANES-1:0] t_right,

  input  wire                accumulate_clear,
  input  wire                snapshot,

  output reg                 row_valid,
  output reg  [16*LANES-1:0] row_voltage,
  output wire                row_added,
  output reg  [127:0]        vsum,
  output reg  [127:0]        rsum
);

  // ------------------------------------------------------------ spine input

  reg  [16*LANES-1:0] row_resistance;
  reg  [2*LANES-1:0]  row_string;
  wire                row_arrives;
  wire                spine_clock;

  // lanes run in lockstep, so any lane's valid marks the row
  assign row_arrives = |res_valid;

  bse_clock_gate spine_gate (
    .clk         (clk),
    .enable      (row_arrives),
    .test_enable (scan_en),
    .gated_clk   (spine_clock)
  );

  always @(posedge spine_clock) begin
    row_voltage    <= res_v;
    row_resistance <= res_r0;
    row_string     <= res_string;
  end

  // ------------------------------------------------------------ adder trees

  // voltages go through the trees in the cycle after the row arrives, resistances in the next;
  // each string's tree selects by its own copy of resistance_phase, which
  // would otherwise drive the selects of all four trees
  reg         resistance_phase;
  reg  [3:0]  string_phase;
  reg         tree_valid;
  reg         tree_resistance;
  reg  [18:0] tree_sum [0:3];
  wire        tree_load;
  wire        tree_clock;

  assign tree_load = row_valid || resistance_phase;

  always @(posedge clk) begin
    if (!rst_n) begin
      row_valid        <= 1'b0;
      resistance_phase <= 1'b0;
      string_phase     <= 4'd0;
      tree_valid       <= 1'b0;
      tree_resistance  <= 1'b0;
    end else begin
      row_valid        <= row_arrives;
      resistance_phase <= row_valid;
      string_phase     <= {4{row_valid}};
      tree_valid       <= tree_load;
      tree_resistance  <= resistance_phase;
    end
  end

  bse_clock_gate tree_gate (
    .clk         (clk),
    .enable      (tree_load),
    .test_enable (scan_en),
    .gated_clk   (tree_clock)
  );

  genvar s;
  genvar l;
  generate
    for (s = 0; s < 4; s = s + 1) begin : string_tree
      wire [15:0] term [0:LANES-1];
      reg  [18:0] total;
      integer     index;

      for (l = 0; l < LANES; l = l + 1) begin : lane_term
        wire [15:0] word;

        assign word    = string_phase[s] ? row_resistance[16*l +: 16] : row_voltage[16*l +: 16];
        assign term[l] = (row_string[2*l +: 2] == s) ? word : 16'd0;
      end

      always @(*) begin
        total = 19'd0;
        for (index = 0; index < LANES; index = index + 1)
          total = total + {3'd0, term[index]};
      end

      always @(posedge tree_clock) begin
        tree_sum[s] <= total;
      end
    end
  endgenerate

  // ------------------------------------------------------------ accumulators

  reg  [31:0] voltage_sum    [0:3];
  reg  [31:0] resistance_sum [0:3];
  wire        voltage_add;
  wire        resistance_add;
  wire        voltage_clock;
  wire        resistance_clock;

  assign voltage_add    = tree_valid && !tree_resistance;
  assign resistance_add = tree_valid && tree_resistance;
  assign row_added      = resistance_add;

  bse_clock_gate voltage_gate (
    .clk         (clk),
    .enable      (voltage_add || accumulate_clear),
    .test_enable (scan_en),
    .gated_clk   (voltage_clock)
  );

  bse_clock_gate resistance_gate (
    .clk         (clk),
    .enable      (resistance_add || accumulate_clear),
    .test_enable (scan_en),
    .gated_clk   (resistance_clock)
  );

  // one saturating adder per string, shared by the voltage and resistance sums
  generate
    for (s = 0; s < 4; s = s + 1) begin : string_sum
      wire [31:0] base;
      wire [32:0] sum;
      wire [31:0] saturated;

      assign base      = tree_resistance ? resistance_sum[s] : voltage_sum[s];
      assign sum       = {1'b0, base} + {14'd0, tree_sum[s]};
      assign saturated = sum[32] ? 32'hFFFFFFFF : sum[31:0];

      always @(posedge voltage_clock) begin
        if (accumulate_clear)
          voltage_sum[s] <= 32'd0;
        else
          voltage_sum[s] <= saturated;
      end

      always @(posedge resistance_clock) begin
        if (accumulate_clear)
          resistance_sum[s] <= 32'd0;
        else
          resistance_sum[s] <= saturated;
      end
    end
  endgenerate

  // ---------------------------------------------------------------- snapshot

  wire snapshot_clock;

  bse_clock_gate snapshot_gate (
    .clk         (clk),
    .enable      (snapshot || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (snapshot_clock)
  );

  always @(posedge snapshot_clock) begin
    if (!rst_n) begin
      vsum <= 128'd0;
      rsum <= 128'd0;
    end else begin
      vsum <= {voltage_sum[3], voltage_sum[2], voltage_sum[1], voltage_sum[0]};
      rsum <= {resistance_sum[3], resistance_sum[2], resistance_sum[1], resistance_sum[0]};
    end
  end

  // ------------------------------------------------------ temperature exchange

  reg  [16*LANES-1:0] t_row;
  reg                 t_row_valid;
  wire                t_row_clock;
  wire                t_side_clock;

  always @(posedge clk) begin
    if (!rst_n)
      t_row_valid <= 1'b0;
    else
      t_row_valid <= |t_out_valid;
  end

  bse_clock_gate t_row_gate (
    .clk         (clk),
    .enable      (|t_out_valid),
    .test_enable (scan_en),
    .gated_clk   (t_row_clock)
  );

  bse_clock_gate t_side_gate (
    .clk         (clk),
    .enable      (t_row_valid),
    .test_enable (scan_en),
    .gated_clk   (t_side_clock)
  );

  always @(posedge t_row_clock) begin
    t_row <= t_out;
  end

  // a neighbour number of LANES or more selects the lane itself
  generate
    for (l = 0; l < LANES; l = l + 1) begin : neighbour
      wire [2:0] left_field;
      wire [2:0] right_field;
      wire [2:0] left_lane;
      wire [2:0] right_lane;

      assign left_field  = adjacent_left[3*l +: 3];
      assign right_field = adjacent_right[3*l +: 3];
      assign left_lane   = (left_field < LANES) ? left_field : l;
      assign right_lane  = (right_field < LANES) ? right_field : l;

      always @(posedge t_side_clock) begin
        t_left[16*l +: 16]  <= t_row[16*left_lane +: 16];
        t_right[16*l +: 16] <= t_row[16*right_lane +: 16];
      end
    end
  endgenerate

  // ------------------------------------------------------------ latency check

  // A row seen in the lanes' result register in cycle t must be added by
  // cycle t + 5, so that the accumulator holds it at t + 6. The add comes at t + 3.
  reg [5:0] row_pending;

  always @(posedge clk) begin
    if (!rst_n)
      row_pending <= 6'd0;
    else
      row_pending <= {row_pending[4:0] & {5{!resistance_add}}, row_arrives};
  end

  // Registers start at random values in simulation, so the checks wait until
  // the core reset has acted. Nothing reads the flag, and synthesis drops it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!row_pending[5]);
      assert (!resistance_add || (row_pending[4:0] != 5'd0));
      assert ((res_valid == {LANES{1'b0}}) || (res_valid == {LANES{1'b1}}));
    end
  end

endmodule
