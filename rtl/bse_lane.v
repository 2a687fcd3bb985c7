// ==== bse_lane.v  Cell state update pipeline of one lane =====================

module bse_lane (
  input  wire        clk,
  input  wire        rst_n,
  input  wire        rst_early_n,
  input  wire        scan_en,

  input  wire [2:0]  window,
  input  wire        slot_start,
  input  wire [5:0]  slot,
  input  wire [15:0] dither,

  input  wire        current_load,
  input  wire [95:0] string_current,
  input  wire        bitmap_load,
  input  wire [63:0] bitmap,

  input  wire [15:0] bleed,
  input  wire [11:0] th0,
  input  wire [11:0] th1,
  input  wire [11:0] th2,
  input  wire [4:0]  charge_shift,
  input  wire [15:0] rc_factor,
  input  wire [4:0]  rc_shift,
  input  wire [15:0] hyst_rate,
  input  wire [4:0]  hyst_shift,
  input  wire [15:0] heat_coef,
  input  wire [4:0]  heat_shift,
  input  wire [15:0] cool_coef,
  input  wire [4:0]  cool_shift,
  input  wire [15:0] couple_coef,
  input  wire [4:0]  couple_shift,
  input  wire [11:0] ambient,
  input  wire        ambient_load,

  output wire [15:0] t_out,
  output reg         t_out_valid,
  input  wire [15:0] t_left,
  input  wire [15:0] t_right,

  output reg         res_valid,
  output reg  [15:0] res_v,
  output reg  [15:0] res_r0,
  output reg  [1:0]  res_string,

  input  wire        host_valid,
  input  wire        host_write,
  input  wire [7:0]  host_addr,
  input  wire [63:0] host_wdata,
  input  wire [63:0] host_mask,
  output reg         host_ack,
  output wire [63:0] host_rdata,

  output wire        busy
);

  // -------------------------------------------------- window and cell tracking

  // The window input is free running and restarts at 0 after a core reset,
  // so a local copy taken one cycle ahead equals it in every cycle and keeps
  // the long sequencer wires out of the select paths.
  reg  [2:0] lane_window;

  always @(posedge clk) begin
    if (!rst_n)
      lane_window <= 3'd0;
    else
      lane_window <= window + 3'd1;
  end

  wire [7:0] phase = 8'd1 << lane_window;

  // A cell whose state word is read in window cycle 0 of its slot is
  // handled in fixed cycles after that read. The slot stages hold its slot
  // number for five slots, and stage k covers cycles 8k+1 to 8k+8.
  reg  [4:0] cell_valid;
  reg  [5:0] cell_slot0;
  reg  [5:0] cell_slot1;
  reg  [5:0] cell_slot2;
  reg  [5:0] cell_slot3;
  reg  [5:0] cell_slot4;

  wire active = |cell_valid;

  assign busy = active;

  always @(posedge clk) begin
    if (!rst_n)
      cell_valid <= 5'd0;
    else if (phase[0])
      cell_valid <= {cell_valid[3:0], slot_start};
  end

  // per-window clocks of the pipeline registers
  wire window0_clock;
  wire window1_clock;
  wire window2_clock;
  wire window3_clock;
  wire window4_clock;
  wire window6_clock;
  wire window7_clock;

  bse_clock_gate window0_gate (
    .clk         (clk),
    .enable      (phase[0] & (active | slot_start)),
    .test_enable (scan_en),
    .gated_clk   (window0_clock)
  );

  bse_clock_gate window1_gate (
    .clk         (clk),
    .enable      (phase[1] & active),
    .test_enable (scan_en),
    .gated_clk   (window1_clock)
  );

  bse_clock_gate window2_gate (
    .clk         (clk),
    .enable      (phase[2] & active),
    .test_enable (scan_en),
    .gated_clk   (window2_clock)
  );

  bse_clock_gate window3_gate (
    .clk         (clk),
    .enable      (phase[3] & active),
    .test_enable (scan_en),
    .gated_clk   (window3_clock)
  );

  bse_clock_gate window4_gate (
    .clk         (clk),
    .enable      (phase[4] & active),
    .test_enable (scan_en),
    .gated_clk   (window4_clock)
  );

  bse_clock_gate window6_gate (
    .clk         (clk),
    .enable      (phase[6] & active),
    .test_enable (scan_en),
    .gated_clk   (window6_clock)
  );

  bse_clock_gate window7_gate (
    .clk         (clk),
    .enable      (phase[7] & active),
    .test_enable (scan_en),
    .gated_clk   (window7_clock)
  );

  always @(posedge window0_clock) begin
    cell_slot0 <= slot;
    cell_slot1 <= cell_slot0;
    cell_slot2 <= cell_slot1;
    cell_slot3 <= cell_slot2;
    cell_slot4 <= cell_slot3;
  end

  // ------------------------------------------------------------ ambient copy

  // The lane's own copy of AMBIENT, taken in the cycle after a write, keeps
  // the spine's long wire out of the temperature arithmetic.
  wire       ambient_clock;
  reg [11:0] ambient_copy;

  bse_clock_gate ambient_gate (
    .clk         (clk),
    .enable      (ambient_load | ~rst_n),
    .test_enable (scan_en),
    .gated_clk   (ambient_clock)
  );

  always @(posedge ambient_clock) begin
    if (!rst_n)
      ambient_copy <= 12'd0;
    else
      ambient_copy <= ambient;
  end

  // --------------------------------------------------------------- step inputs

  wire current_clock;
  wire bitmap_clock;

  reg  [95:0] current_copy;
  reg  [15:0] dither_copy;
  reg  [63:0] bitmap_latch;

  bse_clock_gate current_gate (

    .clk         (clk),

    .enable      (current_load),

    .test_enable (scan_en),

    .gated_clk   (current_clock)

  );

  bse_clock_gate bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_load),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clock)
  );

  // The dither is fixed from the step latch on, before the broadcast.
  always @(posedge current_clock) begin
    current_copy <= string_current;
    dither_copy  <= dither;
  end

  always @(posedge bitmap_clock) begin
    bitmap_latch <= bitmap;
  end

  // -------------------------------------------- memory capture and cell stages

  reg         memory_enable;
  reg         memory_write;
  reg         memory_read;
  reg  [7:0]  memory_address;
  reg  [39:0] memory_data_low;
  reg  [23:0] memory_data_high;
  reg  [63:0] memory_mask;
  wire [63:0] dout;

  wire state_capture_clock;
  wire second_capture_clock;
  wire low_capture_clock;
  wire high_capture_clock;

  reg  host_read_wait;
  reg  host_read_capture;

  reg  [63:0] state_capture;
  reg  [63:0] state_stage1;
  reg  [63:0] state_stage2;
  reg  [23:0] voltage_stage3;
  reg  [61:0] second_capture;
  reg  [61:0] second_stage1;
  reg  [61:0] second_stage2;
  reg  [23:0] temperature_stage3;
  reg  [63:0] curve_low;
  reg  [63:0] curve_high;

  bse_clock_gate state_capture_gate (

    .clk         (clk),

    .enable      (phase[2] & cell_valid[0]),

    .test_enable (scan_en),

    .gated_clk   (state_capture_clock)

  );

  bse_clock_gate second_capture_gate (
    .clk         (clk),
    .enable      (phase[3] & cell_valid[0]),
    .test_enable (scan_en),
    .gated_clk   (second_capture_clock)
  );

  bse_clock_gate low_capture_gate (
    .clk         (clk),
    .enable      (phase[4] & cell_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (low_capture_clock)
  );

  bse_clock_gate high_capture_gate (
    .clk         (clk),
    .enable      (phase[5] & cell_valid[1] | host_read_capture),
    .test_enable (scan_en),
    .gated_clk   (high_capture_clock)
  );

  always @(posedge state_capture_clock) begin
    state_capture <= dout;
  end

  always @(posedge second_capture_clock) begin
    second_capture <= dout[61:0];
  end

  always @(posedge low_capture_clock) begin
    curve_low <= dout;
  end

  // A host read shares this register: its data arrives in window cycle 1,
  // after the last curve difference of the cell has been formed.
  always @(posedge high_capture_clock) begin
    curve_high <= dout;
  end

  always @(posedge window2_clock) begin
    state_stage1   <= state_capture;
    state_stage2   <= state_stage1;
    voltage_stage3 <= state_stage2[63:40];
  end

  always @(posedge window3_clock) begin
    second_stage1      <= second_capture;
    second_stage2      <= second_stage1;
    temperature_stage3 <= second_stage2[43:20];
  end

  // state fields
  wire        [4:0]  lookup_point       = state_capture[39:35];
  wire signed [11:0] lookup_temperature = second_capture[43:32];
  wire        [15:0] fraction           = {4'd0, state_stage1[34:23]};
  wire        [1:0]  cell_string        = second_stage1[61:60];
  wire        [39:0] charge_old         = state_stage2[39:0];
  wire signed [23:0] voltage_old        = state_stage2[63:40];
  wire signed [19:0] hysteresis_old     = second_stage2[19:0];
  wire        [15:0] capacity           = second_stage2[59:44];
  wire signed [15:0] temperature_early  = second_stage2[43:28];
  wire signed [15:0] temperature_late   = temperature_stage3[23:8];
  wire signed [15:0] hysteresis_upper   = second_stage2[19:4];

  assign t_out = temperature_early;

  // -------------------------------------------------------------- curve lookup

  reg  [1:0] curve_bin;
  reg  [4:0] curve_point;

  wire [1:0] lookup_bin = (lookup_temperature >= $signed(th0)) + (lookup_temperature >= $signed(th1)) + (lookup_temperature >= $signed(th2));

  always @(posedge window1_clock) begin
    curve_bin   <= lookup_bin;
    curve_point <= lookup_point;
  end

  wire [4:0] curve_next = (curve_point == 5'd31) ? 5'd31 : curve_point + 5'd1;

  // -------------------------------------------------- interpolation multiplier

  // Issue cycles (operands loaded one window cycle earlier):
  //   7 R0, 0 R1, 1 OCV, 2 H, 4 cooling, 5 coupling
  reg  [15:0] high_field;
  reg  [15:0] low_field;

  always @(*) begin
    case (lane_window)
      3'd6: begin
        high_field = curve_high[31:16];
        low_field  = curve_low[31:16];
      end
      3'd7: begin
        high_field = curve_high[47:32];
        low_field  = curve_low[47:32];
      end
      3'd0: begin
        high_field = curve_high[15:0];
        low_field  = curve_low[15:0];
      end
      default: begin
        high_field = curve_high[63:48];
        low_field  = curve_low[63:48];
      end
    endcase
  end

  wire signed [16:0] curve_difference = $signed({1'b0, high_field}) - $signed({1'b0, low_field});

  // cooling and coupling operands
  wire signed [15:0] ambient_scaled  = {ambient_copy, 4'd0};
  wire signed [16:0] cooling_operand = temperature_early - ambient_scaled;

  // neighbour temperatures arrive in window cycle 3
  reg  signed [15:0] neighbour_left;
  reg  signed [15:0] neighbour_right;

  always @(posedge window3_clock) begin
    neighbour_left  <= t_left;
    neighbour_right <= t_right;
  end

  wire signed [17:0] coupling_sum    = neighbour_left + neighbour_right - (temperature_late <<< 1);
  wire signed [16:0] coupling_operand;

  assign coupling_operand = (coupling_sum > 18'sd65535) ? 17'sd65535 : (coupling_sum < -18'sd65536) ? -17'sd65536 : coupling_sum[16:0];

  // Issue cycles 3 and 6 carry no product, so the operands hold in window
  // cycles 2 and 5 and each later stage holds in the cycle that would pass
  // such a product on.
  wire interpolation_load_clock;
  wire interpolation_product_clock;
  wire interpolation_sum_clock;
  wire interpolation_rounded_clock;

  bse_clock_gate interpolation_load_gate (
    .clk         (clk),
    .enable      (active & ~(phase[2] | phase[5])),
    .test_enable (scan_en),
    .gated_clk   (interpolation_load_clock)
  );

  bse_clock_gate interpolation_product_gate (
    .clk         (clk),
    .enable      (active & ~(phase[3] | phase[6])),
    .test_enable (scan_en),
    .gated_clk   (interpolation_product_clock)
  );

  bse_clock_gate interpolation_sum_gate (
    .clk         (clk),
    .enable      (active & ~(phase[4] | phase[7])),
    .test_enable (scan_en),
    .gated_clk   (interpolation_sum_clock)
  );

  bse_clock_gate interpolation_rounded_gate (
    .clk         (clk),
    .enable      (active & ~(phase[5] | phase[0])),
    .test_enable (scan_en),
    .gated_clk   (interpolation_rounded_clock)
  );

  reg  signed [16:0] interpolation_a;
  reg         [15:0] interpolation_b;
  reg         [4:0]  interpolation_shift;

  always @(posedge interpolation_load_clock) begin
    case (lane_window)
      3'd3: begin
        interpolation_a     <= cooling_operand;
        interpolation_b     <= cool_coef;
        interpolation_shift <= cool_shift;
      end
      3'd4: begin
        interpolation_a     <= coupling_operand;
        interpolation_b     <= couple_coef;
        interpolation_shift <= couple_shift;
      end
      default: begin
        interpolation_a     <= curve_difference;
        interpolation_b     <= fraction;
        interpolation_shift <= 5'd12;
      end
    endcase
  end

  // The lower entry is added above the rounding point, so the rounded
  // result is the interpolated value itself. It enters the multiplier with
  // the operands, one window cycle after they are loaded.
  reg  [15:0] interpolation_base;

  always @(*) begin
    case (lane_window)
      3'd7:    interpolation_base = curve_low[31:16];
      3'd0:    interpolation_base = curve_low[47:32];
      3'd1:    interpolation_base = curve_low[15:0];
      3'd2:    interpolation_base = curve_low[63:48];
      default: interpolation_base = 16'd0;
    endcase
  end

  wire signed [33:0] interpolation_addend = {6'd0, interpolation_base, 12'd0};
  wire signed [33:0] interpolation_result;

  bse_multiplier #(
    .A_WIDTH   (17),
    .B_WIDTH   (17),
    .SUM_WIDTH (34)
  ) interpolation_multiplier (
    .product_clk (interpolation_product_clock),
    .sum_clk     (interpolation_sum_clock),
    .rounded_clk (interpolation_rounded_clock),
    .operand_a   (interpolation_a),
    .operand_b   ({1'b0, interpolation_b}),
    .shift       (interpolation_shift),
    .addend      (interpolation_addend),
    .rounded     (interpolation_result)
  );

  // -------------------------------------------------------------- cell current

  reg  signed [23:0] selected_current;

  always @(*) begin
    case (cell_string)
      2'd0:    selected_current = current_copy[23:0];
      2'd1:    selected_current = current_copy[47:24];
      2'd2:    selected_current = current_copy[71:48];
      default: selected_current = current_copy[95:72];
    endcase
  end

  wire               balancing   = bitmap_latch[cell_slot1];
  wire signed [24:0] current_sum = selected_current + $signed({9'd0, balancing ? bleed : 16'd0});
  wire signed [23:0] current_next;

  assign current_next = (current_sum > 25'sd8388607) ? 24'sd8388607 : current_sum[23:0];

  reg  signed [23:0] current;

  always @(posedge window0_clock) begin
    current <= current_next;
  end

  wire        [23:0] current_magnitude = current[23] ? -current : current;
  wire signed [24:0] current_absolute  = {2'd0, current_magnitude[23] ? 23'h7fffff : current_magnitude[22:0]};
  wire signed [24:0] current_operand   = current;

  // ----------------------------------------------------------- lane multiplier

  // Issue cycles (operands loaded one window cycle earlier):
  //   0 dv*rc_factor, 1 I*IR0s, 2 aI*hyst_rate, 3 I*R0,
  //   4 I*R1, 5 W*heat_coef, 6 m*dh, 7 I*kq
  wire signed [41:0] lane_result;

  // hysteresis rate m, 2^23 is one
  wire        [23:0] rate_limit = (lane_result > 42'sd8388608) ? 24'd8388608 : lane_result[23:0];
  wire signed [24:0] rate_operand = {1'b0, rate_limit};

  // hysteresis step dh, limited to the operand width
  wire signed [21:0] bound           = {2'd0, interpolation_result[15:0], 4'd0};
  wire signed [21:0] target          = current[23] ? bound : -bound;
  wire signed [21:0] hysteresis_step = (current == 24'sd0) ? 22'sd0 : target - hysteresis_old;
  wire signed [16:0] step_operand;

  assign step_operand = (hysteresis_step > 22'sd65535) ? 17'sd65535 : (hysteresis_step < -22'sd65536) ? -17'sd65536 : hysteresis_step[16:0];

  // RC branch step dv
  wire signed [23:0] branch_target;
  wire signed [24:0] branch_step = branch_target - voltage_old;

  assign branch_target = (lane_result > 42'sd8388607) ? 24'sd8388607 : (lane_result < -42'sd8388608) ? -24'sd8388608 : lane_result[23:0];

  // heating power W
  wire signed [24:0] power;

  assign power = (lane_result > 42'sd16777215) ? 25'sd16777215 : (lane_result < -42'sd16777216) ? -25'sd16777216 : lane_result[24:0];

  // series drop IR0, limited to the operand width
  reg  signed [16:0] drop_limited;

  wire signed [20:0] drop = lane_result[20:0];
  wire signed [16:0] drop_next = (drop > 21'sd65535) ? 17'sd65535 : (drop < -21'sd65536) ? -17'sd65536 : drop[16:0];

  always @(posedge window6_clock) begin
    drop_limited <= drop_next;
  end

  wire lane_multiply_clock;

  bse_clock_gate lane_multiply_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (lane_multiply_clock)
  );

  reg  signed [24:0] lane_a;
  reg  signed [16:0] lane_b;
  reg         [4:0]  lane_shift;

  always @(posedge lane_multiply_clock) begin
    case (lane_window)
      3'd0: begin
        lane_a     <= current_operand;
        lane_b     <= drop_limited;
        lane_shift <= 5'd12;
      end
      3'd1: begin
        lane_a     <= current_absolute;
        lane_b     <= {1'b0, hyst_rate};
        lane_shift <= hyst_shift;
      end
      3'd2: begin
        lane_a     <= current_operand;
        lane_b     <= {1'b0, interpolation_result[15:0]};
        lane_shift <= 5'd20;
      end
      3'd3: begin
        lane_a     <= current_operand;
        lane_b     <= {1'b0, interpolation_result[15:0]};
        lane_shift <= 5'd12;
      end
      3'd4: begin
        lane_a     <= power;
        lane_b     <= {1'b0, heat_coef};
        lane_shift <= heat_shift;
      end
      3'd5: begin
        lane_a     <= rate_operand;
        lane_b     <= step_operand;
        lane_shift <= 5'd7;
      end
      3'd6: begin
        lane_a     <= current_operand;
        lane_b     <= {1'b0, capacity};
        lane_shift <= charge_shift;
      end
      default: begin
        lane_a     <= branch_step;
        lane_b     <= {1'b0, rc_factor};
        lane_shift <= rc_shift;
      end
    endcase
  end

  bse_multiplier #(
    .A_WIDTH   (25),
    .B_WIDTH   (17),
    .SUM_WIDTH (42)
  ) lane_multiplier (
    .product_clk (lane_multiply_clock),
    .sum_clk     (lane_multiply_clock),
    .rounded_clk (lane_multiply_clock),
    .operand_a   (lane_a),
    .operand_b   (lane_b),
    .shift       (lane_shift),
    .addend      (42'sd0),
    .rounded     (lane_result)
  );

  // ------------------------------------------------------------- state updates

  // Each increment counts 2^-16 of its state LSB. The dither fills those
  // fraction bits, and the state moves by the floor of the sum.
  wire [15:0] dither_inverse = ~dither_copy;

  // hysteresis, window cycle 1
  wire signed [42:0] hysteresis_sum = $signed({hysteresis_old, dither_copy}) + lane_result;
  wire signed [26:0] hysteresis_floor = hysteresis_sum[42:16];
  wire signed [19:0] hysteresis_next;

  assign hysteresis_next = (hysteresis_floor > 27'sd524287) ? 20'sd524287 : (hysteresis_floor < -27'sd524288) ? -20'sd524288 : hysteresis_floor[19:0];

  reg  signed [19:0] hysteresis_new;

  always @(posedge window1_clock) begin
    hysteresis_new <= hysteresis_next;
  end

  // charge, window cycle 2
  // The charge falls by floor16(e + d), which is taken as floor16({Qx, ~d} - e).
  wire signed [57:0] charge_sum = $signed({2'd0, charge_old, dither_inverse}) - lane_result;
  wire signed [41:0] charge_floor = charge_sum[57:16];
  wire        [39:0] charge_next;

  assign charge_next = charge_floor[41] ? 40'd0 : (charge_floor[40] ? 40'hffffffffff : charge_floor[39:0]);


  // RC branch voltage, window cycle 3
  wire signed [42:0] voltage_sum = $signed({voltage_stage3, dither_copy}) + lane_result;
  wire signed [26:0] voltage_floor = voltage_sum[42:16];
  wire signed [23:0] voltage_next;

  assign voltage_next = (voltage_floor > 27'sd8388607) ? 24'sd8388607 : (voltage_floor < -27'sd8388608) ? -24'sd8388608 : voltage_floor[23:0];


  // temperature, window cycles 7 and 0
  reg  signed [41:0] temperature_partial;

  always @(posedge window7_clock) begin
    temperature_partial <= $signed({temperature_stage3, dither_copy}) - interpolation_result;
  end

  wire signed [43:0] temperature_sum = temperature_partial + lane_result + interpolation_result;
  wire signed [27:0] temperature_floor = temperature_sum[43:16];
  wire signed [23:0] temperature_next;

  assign temperature_next = (temperature_floor > 28'sd8388607) ? 24'sd8388607 : (temperature_floor < -28'sd8388608) ? -24'sd8388608 : temperature_floor[23:0];

  reg  [43:0] second_result;

  always @(posedge window0_clock) begin
    second_result <= {temperature_next, hysteresis_new};
  end

  // -------------------------------------- terminal voltage and result register

  wire partial_clock;

  reg  [15:0]        resistance;
  reg  signed [21:0] terminal_partial;

  bse_clock_gate partial_gate (

    .clk         (clk),

    .enable      ((phase[4] | phase[6]) & active),

    .test_enable (scan_en),

    .gated_clk   (partial_clock)

  );

  // OCV plus old hysteresis in cycle 4, less the series drop in cycle 6
  always @(posedge partial_clock) begin
    if (lane_window == 3'd4)
      terminal_partial <= $signed({6'd0, interpolation_result[15:0]}) + hysteresis_upper;
    else
      terminal_partial <= terminal_partial - drop;
  end

  always @(posedge window2_clock) begin
    resistance <= interpolation_result[15:0];
    res_r0     <= resistance;
    res_string <= second_stage2[61:60];
  end

  wire signed [15:0] voltage_upper = memory_data_high[23:8];
  wire signed [22:0] terminal_sum  = terminal_partial - voltage_upper;

  always @(posedge window4_clock) begin
    res_v <= terminal_sum[22] ? 16'd0 : (terminal_sum[21:16] != 6'd0 ? 16'hffff : terminal_sum[15:0]);
  end

  always @(posedge clk) begin
    if (!rst_n) begin
      res_valid   <= 1'b0;
      t_out_valid <= 1'b0;
    end else begin
      res_valid   <= phase[4] & cell_valid[3];
      t_out_valid <= phase[0] & cell_valid[2];
    end
  end

  // --------------------------------------------------------------- host access

  // A request waits while its slot word is between its read and its
  // write-back: word 2s for three slot stages, word 2s+1 for four.
  wire [5:0] host_slot = host_addr[6:1];
  wire       host_state_space = ~host_addr[7];

  wire host_hazard = host_state_space & (
    (cell_valid[0] & (cell_slot0 == host_slot)) |
    (cell_valid[1] & (cell_slot1 == host_slot)) |
    (cell_valid[2] & (cell_slot2 == host_slot)) |
    (cell_valid[3] & host_addr[0] & (cell_slot3 == host_slot)));

  wire host_allowed = host_valid & ~host_hazard & ~host_ack & ~host_read_wait & ~host_read_capture;
  wire host_write_now = host_allowed & host_write & (phase[6] | phase[7]);
  wire host_read_now = host_allowed & ~host_write & phase[7];

  always @(posedge clk) begin
    if (!rst_n) begin
      host_read_wait    <= 1'b0;
      host_read_capture <= 1'b0;
      host_ack          <= 1'b0;
    end else begin
      host_read_wait    <= host_read_now;
      host_read_capture <= host_read_wait;
      host_ack          <= host_write_now | host_read_capture;
    end
  end

  assign host_rdata = curve_high;

  // --------------------------------------------------------------- memory pins

  wire engine_read =
    (phase[0] & slot_start) |
    (phase[1] & cell_valid[0]) |
    ((phase[2] | phase[3]) & cell_valid[1]);

  wire engine_write =
    (phase[4] & cell_valid[3]) |
    (phase[5] & cell_valid[4]);

  wire write_now = engine_write | host_write_now;
  wire read_now  = engine_read | host_read_now;

  reg  [7:0] next_address;

  always @(*) begin
    case (lane_window)
      3'd0:    next_address = {1'b0, slot, 1'b0};
      3'd1:    next_address = {1'b0, cell_slot0, 1'b1};
      3'd2:    next_address = {1'b1, curve_bin, curve_point};
      3'd3:    next_address = {1'b1, curve_bin, curve_next};
      3'd4:    next_address = {1'b0, cell_slot3, 1'b0};
      3'd5:    next_address = {1'b0, cell_slot4, 1'b1};
      default: next_address = host_addr;
    endcase
  end

  // The new state word goes straight into the data pins, charge in window
  // cycle 2 and RC voltage in cycle 3, where no write is under way. Both
  // halves then hold until the write of window cycle 4 has been sampled.
  reg  [39:0] next_data_low;
  reg  [23:0] next_data_high;
  reg  [63:0] next_mask;

  always @(*) begin
    case (lane_window)
      3'd2: begin
        next_data_low  = charge_next;
        next_data_high = host_wdata[63:40];
        next_mask      = host_mask;
      end
      3'd3: begin
        next_data_low  = host_wdata[39:0];
        next_data_high = voltage_next;
        next_mask      = host_mask;
      end
      3'd4: begin
        next_data_low  = host_wdata[39:0];
        next_data_high = host_wdata[63:40];
        next_mask      = {64{1'b1}};
      end
      3'd5: begin
        next_data_low  = second_result[39:0];
        next_data_high = {20'd0, second_result[43:40]};
        next_mask      = {20'd0, {44{1'b1}}};
      end
      default: begin
        next_data_low  = host_wdata[39:0];
        next_data_high = host_wdata[63:40];
        next_mask      = host_mask;
      end
    endcase
  end

  wire address_clock;
  wire data_low_clock;
  wire data_high_clock;
  wire mask_clock;

  wire load_charge  = phase[2] & cell_valid[3];
  wire load_voltage = phase[3] & cell_valid[3];
  wire load_second  = phase[5] & cell_valid[4];

  bse_clock_gate address_gate (
    .clk         (clk),
    .enable      (write_now | read_now),
    .test_enable (scan_en),
    .gated_clk   (address_clock)
  );

  bse_clock_gate data_low_gate (
    .clk         (clk),
    .enable      (load_charge | load_second | host_write_now),
    .test_enable (scan_en),
    .gated_clk   (data_low_clock)
  );

  bse_clock_gate data_high_gate (
    .clk         (clk),
    .enable      (load_voltage | load_second | host_write_now),
    .test_enable (scan_en),
    .gated_clk   (data_high_clock)
  );

  bse_clock_gate mask_gate (
    .clk         (clk),
    .enable      (write_now),
    .test_enable (scan_en),
    .gated_clk   (mask_clock)
  );

  always @(posedge address_clock) begin
    memory_address <= next_address;
  end

  always @(posedge data_low_clock) begin
    memory_data_low <= next_data_low;
  end

  always @(posedge data_high_clock) begin
    memory_data_high <= next_data_high;
  end

  always @(posedge mask_clock) begin
    memory_mask <= next_mask;
  end

  always @(posedge clk) begin
    if (!rst_early_n) begin
      memory_enable <= 1'b0;
      memory_write  <= 1'b0;
      memory_read   <= 1'b0;
    end else begin
      memory_enable <= write_now | read_now;
      memory_write  <= write_now;
      memory_read   <= read_now;
    end
  end

  bse_sram memory (
    .clk  (clk),
    .men  (memory_enable),
    .wen  (memory_write),
    .ren  (memory_read),
    .addr (memory_address),
    .din  ({memory_data_high, memory_data_low}),
    .bm   (memory_mask),
    .dout (dout)
  );

endmodule
