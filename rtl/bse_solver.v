// ==== bse_solver.v  Parallel string current solver ============================

module bse_solver (
  input  wire         clk,
  input  wire         rst_n,
  input  wire         scan_en,

  input  wire         start,
  input  wire [23:0]  load_current,
  input  wire [2:0]   strings,
  input  wire [127:0] vsum,
  input  wire [127:0] rsum,

  output reg          done,
  output wire [95:0]  string_current,
  output reg  [3:0]   string_active
);

  localparam [1:0] KIND_SOURCE  = 2'd0;
  localparam [1:0] KIND_BUS     = 2'd1;
  localparam [1:0] KIND_CURRENT = 2'd2;

  // The schedule is fixed at four strings. An inactive string gets a zero
  // conductance, so it adds nothing to N or D and its current comes out 0.

  // --------------------------------------------------------------- schedule

  reg  [6:0] cycle;
  reg        running;

  always @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      cycle   <= 7'd0;
    end else if (start) begin
      running <= 1'b1;
      cycle   <= 7'd1;
    end else if (running) begin
      running <= (cycle != 7'd95);
      cycle   <= cycle + 7'd1;
    end
  end

  wire       source_issue;
  wire [1:0] source_string;
  wire       bus_issue;
  wire [1:0] bus_string;
  wire       current_issue;
  wire [1:0] current_string;
  wire [2:0] current_offset;
  wire       conductance_load;
  wire       conductance_write;
  wire       sum_add;
  wire       bus_load;
  wire       divide_step;
  wire       finish;

  // E passes 1 to 8, N passes two cycles after each conductance, I passes 85 to 92
  assign source_issue   = running && (cycle >= 7'd1) && (cycle <= 7'd8);
  assign source_string  = cycle[2:1] - {1'b0, ~cycle[0]};
  assign bus_issue      = running && (cycle[3:0] == 4'd1 || cycle[3:0] == 4'd2)
                        && (cycle[6:4] >= 3'd1) && (cycle[6:4] <= 3'd4);
  assign bus_string     = cycle[5:4] - 2'd1;
  assign current_offset = cycle[2:0] - 3'd5;
  assign current_issue  = running && (cycle >= 7'd85) && (cycle <= 7'd92);
  assign current_string = current_offset[2:1];

  // divisions of 2^40 by R_s load at 0, 16, 32 and 48, the bus division at 69
  assign conductance_load  = start || (running && (cycle[3:0] == 4'd0) && (cycle[6:4] >= 3'd1)
                                                && (cycle[6:4] <= 3'd3));
  assign conductance_write = running && (cycle[3:0] == 4'd0) && (cycle[6:4] >= 3'd1)
                           && (cycle[6:4] <= 3'd4);
  assign sum_add           = running && (cycle[3:0] == 4'd1) && (cycle[6:4] >= 3'd1)
                           && (cycle[6:4] <= 3'd4);
  assign bus_load          = running && (cycle == 7'd69);
  assign divide_step       = running && (((cycle >= 7'd1) && (cycle <= 7'd64))
                                      || ((cycle >= 7'd70) && (cycle <= 7'd84)));
  assign finish            = running && (cycle == 7'd95);

  // ------------------------------------------------------------------- inputs

  wire [2:0]  string_limit;
  wire [3:0]  active_now;
  wire [1:0]  resistance_index;
  wire [31:0] resistance_word;
  wire [23:0] resistance;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : activity
      assign active_now[s] = (s < string_limit) && (rsum[32*s+31:32*s] != 32'd0);
    end
  endgenerate

  assign string_limit = (strings > 3'd4) ? 3'd4 : strings;

  // one clamp, shared by the E passes and the divisor loads
  assign resistance_index = start ? 2'd0 : source_issue ? source_string : cycle[5:4];
  assign resistance_word  = rsum[32*resistance_index +: 32];
  assign resistance       = (|resistance_word[31:24]) ? 24'hFFFFFF : resistance_word[23:0];

  always @(posedge clk) begin
    if (!rst_n)
      string_active <= 4'd0;
    else if (start)
      string_active <= active_now;
  end

  // ----------------------------------------------------------------- divider

  reg  [34:0] remainder;
  reg  [31:0] quotient;
  reg  [34:0] divisor;
  reg         divide_saturate;
  reg         divide_zero;
  reg         bus_negative;
  reg  [33:0] conductance_sum;
  wire [63:0] accumulator_value;
  wire        accumulator_sign_value;

  // two restoring steps a cycle
  wire [35:0] upper_partial;
  wire [36:0] upper_trial;
  wire        upper_bit;
  wire [34:0] upper_remainder;
  wire [35:0] lower_partial;
  wire [36:0] lower_trial;
  wire        lower_bit;
  wire [34:0] remainder_next;
  wire [31:0] quotient_next;

  assign upper_partial   = {remainder, quotient[31]};
  assign upper_trial     = {1'b0, upper_partial} - {2'b00, divisor};
  assign upper_bit       = !upper_trial[36];
  assign upper_remainder = upper_bit ? upper_trial[34:0] : upper_partial[34:0];
  assign lower_partial   = {upper_remainder, quotient[30]};
  assign lower_trial     = {1'b0, lower_partial} - {2'b00, divisor};
  assign lower_bit       = !lower_trial[36];
  assign remainder_next  = lower_bit ? lower_trial[34:0] : lower_partial[34:0];
  assign quotient_next   = {quotient[29:0], upper_bit, lower_bit};

  // dividend 2|N| + D, with N the bus numerator in the accumulator
  wire [63:0] twice_numerator;
  wire [63:0] bus_dividend;

  assign twice_numerator = {accumulator_value[62:0], 1'b0};
  assign bus_dividend    = {30'd0, conductance_sum}
                         + (accumulator_sign_value ? ~twice_numerator : twice_numerator)
                         + {63'd0, accumulator_sign_value};

  wire divider_clock;
  wire divisor_clock;

  bse_clock_gate divider_gate (
    .clk         (clk),
    .enable      (divide_step || conductance_load || bus_load),
    .test_enable (scan_en),
    .gated_clk   (divider_clock)
  );

  bse_clock_gate divisor_gate (
    .clk         (clk),
    .enable      (conductance_load || bus_load),
    .test_enable (scan_en),
    .gated_clk   (divisor_clock)
  );

  // the conductance load at 16, 32 and 48 falls in the last step of the one before
  always @(posedge divider_clock) begin
    if (conductance_load) begin
      remainder <= 35'd256;
      quotient  <= 32'd0;
    end else if (bus_load) begin
      remainder <= {1'b0, bus_dividend[63:30]};
      quotient  <= {bus_dividend[29:0], 2'b00};
    end else begin
      remainder <= remainder_next;
      quotient  <= quotient_next;
    end
  end

  always @(posedge divisor_clock) begin
    if (conductance_load) begin
      divisor         <= {11'd0, resistance};
      divide_saturate <= (resistance <= 24'd256);
      divide_zero     <= start ? !active_now[0] : !string_active[cycle[5:4]];
    end else begin
      divisor         <= {conductance_sum, 1'b0};
      bus_negative    <= accumulator_sign_value;
    end
  end

  // ------------------------------------------------------------ conductances

  // G_s shift in at the newest end (first) and leave G_0 at the oldest (last)
  reg  [31:0] conductance_first;
  reg  [31:0] conductance_second;
  reg  [31:0] conductance_third;
  reg  [31:0] conductance_last;
  wire [31:0] conductance_in;
  wire        conductance_shift;
  wire        conductance_clock;

  assign conductance_in    = conductance_write ? (divide_zero ? 32'd0
                                                 : divide_saturate ? 32'hFFFFFFFF
                                                 : quotient_next)
                                               : conductance_last;
  assign conductance_shift = conductance_write || (current_issue && current_offset[0]);

  bse_clock_gate conductance_gate (
    .clk         (clk),
    .enable      (conductance_shift),
    .test_enable (scan_en),
    .gated_clk   (conductance_clock)
  );

  always @(posedge conductance_clock) begin
    conductance_first  <= conductance_in;
    conductance_second <= conductance_first;
    conductance_third  <= conductance_second;
    conductance_last   <= conductance_third;
  end

  wire sum_clock;

  bse_clock_gate sum_gate (
    .clk         (clk),
    .enable      (start || sum_add),
    .test_enable (scan_en),
    .gated_clk   (sum_clock)
  );

  always @(posedge sum_clock) begin
    if (start)
      conductance_sum <= 34'd0;
    else
      conductance_sum <= conductance_sum + {2'b00, conductance_first};
  end

  // ------------------------------------------------------------------ sources

  // E_s shift in as they are extracted and rotate after each N and I string
  reg  [28:0] source_first;
  reg  [28:0] source_second;
  reg  [28:0] source_third;
  reg  [28:0] source_last;
  wire        source_extract;
  wire        source_shift;
  wire        source_clock;

  assign source_shift = source_extract || (bus_issue && cycle[1]) || (current_issue && current_offset[0]);

  bse_clock_gate source_gate (
    .clk         (clk),
    .enable      (source_shift),
    .test_enable (scan_en),
    .gated_clk   (source_clock)
  );

  always @(posedge source_clock) begin
    source_first  <= source_extract ? accumulator_value[48:20] : source_last;
    source_second <= source_first;
    source_third  <= source_second;
    source_last   <= source_third;
  end

  // ---------------------------------------------------------- string currents

  // ------------------------------------------------------- multiplier issue

  reg  [29:0] issue_a;
  reg  [15:0] issue_b;
  reg  [1:0]  issue_kind;
  reg  [1:0]  issue_string;
  reg         issue_high;
  reg         issue_first;
  wire        issue_valid;
  wire [29:0] bus_magnitude;
  wire [29:0] difference;
  wire [23:0] previous_current;

  assign issue_valid      = source_issue || bus_issue || current_issue;
  assign previous_current = string_current[24*source_string +: 24];

  // E_s - Vb, where Vb is q signed by the numerator
  assign bus_magnitude = quotient[29:0];
  assign difference    = bus_negative ? {source_last[28], source_last} + bus_magnitude
                                      : {source_last[28], source_last} - bus_magnitude;

  always @(*) begin
    issue_kind   = KIND_SOURCE;
    issue_string = source_string;
    issue_high   = !cycle[0];
    issue_first  = cycle[0];
    issue_a      = {{6{previous_current[23]}}, previous_current};
    issue_b      = cycle[0] ? resistance[15:0] : {8'd0, resistance[23:16]};
    if (bus_issue) begin
      issue_kind   = KIND_BUS;
      issue_string = bus_string;
      issue_high   = cycle[1];
      issue_first  = (cycle == 7'd17);
      issue_a      = {source_last[28], source_last};
      issue_b      = cycle[1] ? conductance_first[31:16] : conductance_first[15:0];
    end else if (current_issue) begin
      issue_kind   = KIND_CURRENT;
      issue_string = current_string;
      issue_high   = current_offset[0];
      issue_first  = !current_offset[0];
      issue_a      = difference;
      issue_b      = current_offset[0] ? conductance_last[31:16] : conductance_last[15:0];
    end
  end

  // ------------------------------------------------------- operand register

  reg  [29:0] operand_a;
  reg  [15:0] operand_b;
  reg         operand_valid;
  reg  [1:0]  operand_kind;
  reg  [1:0]  operand_string;
  reg         operand_high;
  reg         operand_first;
  wire        operand_clock;

  bse_clock_gate operand_gate (
    .clk         (clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (operand_clock)
  );

  always @(posedge operand_clock) begin
    operand_a      <= issue_a;
    operand_b      <= issue_b;
    operand_kind   <= issue_kind;
    operand_string <= issue_string;
    operand_high   <= issue_high;
    operand_first  <= issue_first;
  end

  always @(posedge clk) begin
    if (!rst_n)
      operand_valid <= 1'b0;
    else
      operand_valid <= issue_valid;
  end

  // ----------------------------------------------------------------- product

  reg  [45:0] product;
  reg         product_valid;
  reg  [1:0]  product_kind;
  reg  [1:0]  product_string;
  reg         product_high;
  reg         product_first;
  reg         product_negative;
  wire [45:0] product_full;
  wire        product_clock;

  assign product_full = $signed(operand_a) * $signed({1'b0, operand_b});

  bse_clock_gate product_gate (
    .clk         (clk),
    .enable      (operand_valid),
    .test_enable (scan_en),
    .gated_clk   (product_clock)
  );

  always @(posedge product_clock) begin
    product          <= product_full;
    product_kind     <= operand_kind;
    product_string   <= operand_string;
    product_high     <= operand_high;
    product_first    <= operand_first;
    product_negative <= operand_a[29];
  end

  always @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else
      product_valid <= operand_valid;
  end

  // ------------------------------------------------------------- accumulator

  reg  [63:0] accumulator;
  reg         accumulator_sign;
  reg  [63:0] initial_value;
  reg  [24:0] load_negated;
  wire [31:0] voltage_word;
  wire [23:0] voltage;
  wire [19:0] rounding;
  wire [63:0] accumulate_base;
  wire [63:0] accumulate_addend;
  wire [63:0] accumulate_next;
  wire        accumulator_clock;

  assign voltage_word = vsum[32*product_string +: 32];
  assign voltage      = (|voltage_word[31:24]) ? 24'hFFFFFF : voltage_word[23:0];

  // a bias of 2^19, less one for a negative product, makes the final shift round to nearest
  assign rounding = product_negative ? 20'h7FFFF : 20'h80000;

  always @(*) begin
    case (product_kind)
      KIND_SOURCE:
        initial_value = {20'd0, voltage, rounding};
      KIND_BUS:
        initial_value = {{19{load_negated[24]}}, load_negated, 20'd0};
      default:
        initial_value = {44'd0, rounding};
    endcase
  end

  assign accumulate_base   = product_first ? initial_value : accumulator;
  assign accumulate_addend = product_high ? {{2{product[45]}}, product, 16'd0}
                                          : {{18{product[45]}}, product};
  assign accumulate_next   = accumulate_base + accumulate_addend;
  assign accumulator_value = accumulator;
  assign accumulator_sign_value = accumulator_sign;

  bse_clock_gate accumulator_gate (
    .clk         (clk),
    .enable      (product_valid),
    .test_enable (scan_en),
    .gated_clk   (accumulator_clock)
  );

  // The sign is kept twice: its copy selects the negation of the whole bus
  // dividend, so that accumulator[63] keeps only its loads in this loop and
  // in the current extraction.
  always @(posedge accumulator_clock) begin
    accumulator      <= accumulate_next;
    accumulator_sign <= accumulate_next[63];
  end

  wire load_clock;

  bse_clock_gate load_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (load_clock)
  );

  always @(posedge load_clock) begin
    load_negated <= -{load_current[23], load_current};
  end

  // -------------------------------------------------------------- extraction

  reg         extract_valid;
  reg  [1:0]  extract_kind;
  reg  [1:0]  extract_string;
  wire [43:0] current_wide;
  wire [23:0] current_saturated;

  always @(posedge clk) begin
    if (!rst_n) begin
      extract_valid  <= 1'b0;
      extract_kind   <= KIND_SOURCE;
      extract_string <= 2'd0;
    end else begin
      extract_valid  <= product_valid && product_high;
      extract_kind   <= product_kind;
      extract_string <= product_string;
    end
  end

  assign source_extract = extract_valid && (extract_kind == KIND_SOURCE);

  assign current_wide      = accumulator[63:20];
  assign current_saturated = (current_wide[43:23] == {21{current_wide[43]}}) ? current_wide[23:0]
                           : current_wide[43] ? 24'h800000 : 24'h7FFFFF;

  generate
    for (s = 0; s < 4; s = s + 1) begin : current_bank
      reg  [23:0] current;
      wire        current_write;
      wire        current_clock;

      assign current_write = extract_valid && (extract_kind == KIND_CURRENT) && (extract_string == s);

      bse_clock_gate current_gate (
        .clk         (clk),
        .enable      (current_write || !rst_n),
        .test_enable (scan_en),
        .gated_clk   (current_clock)
      );

      always @(posedge current_clock) begin
        if (!rst_n)
          current <= 24'd0;
        else
          current <= current_saturated;
      end

      assign string_current[24*s +: 24] = current;
    end
  endgenerate

  always @(posedge clk) begin
    if (!rst_n)
      done <= 1'b0;
    else
      done <= finish;
  end

endmodule
