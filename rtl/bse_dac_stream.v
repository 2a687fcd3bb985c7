// ==== bse_dac_stream.v  Voltage gearbox, output FIFO and DAC port =============

module bse_dac_stream #(
  parameter LANES = 6
) (
  input  wire                clk,
  input  wire                rst_n,
  input  wire                scan_en,

  input  wire                frame_start,
  input  wire                row_valid,
  input  wire [16*LANES-1:0] row_voltage,
  input  wire                totals,
  input  wire [127:0]        vsum,
  input  wire [3:0]          string_active,
  input  wire                clear_status,

  output wire [63:0]         dac_tdata,
  output wire                dac_tvalid,
  output wire                dac_tlast,
  input  wire                dac_tready,

  output reg                 dac_overflow,
  output reg  [15:0]         dropped_frames
);

  localparam       DEPTH      = 16;
  localparam [2:0] LANE_WIDTH = LANES;

  // ----------------------------------------------------------------- gearbox

  // Up to three voltages of the previous row wait in the leftover register,
  // right-aligned against the row, so each beat is a window of four words.
  reg  [47:0]            leftover;
  reg  [1:0]             leftover_count;
  reg                    second_beat;
  wire [16*LANES+47:0]   combined;
  wire [3:0]             row_words;
  wire [1:0]             beats_in_row;
  wire [3:0]             offset;
  wire [63:0]            voltage_beat;
  wire                   voltage_ready;
  wire                   row_finished;
  wire                   leftover_clock;

  assign combined      = {row_voltage, leftover};
  assign row_words     = {2'b00, leftover_count} + {1'b0, LANE_WIDTH};
  assign beats_in_row  = row_words[3:2];
  assign offset        = (second_beat ? 4'd7 : 4'd3) - {2'd0, leftover_count};
  assign voltage_beat  = combined[16*offset +: 64];
  assign voltage_ready = row_valid || second_beat;
  assign row_finished  = second_beat || (row_valid && (beats_in_row == 2'd1));

  always @(posedge clk) begin
    if (!rst_n) begin
      second_beat    <= 1'b0;
      leftover_count <= 2'd0;
    end else if (frame_start) begin
      second_beat    <= 1'b0;
      leftover_count <= 2'd0;
    end else begin
      second_beat <= row_valid && (beats_in_row == 2'd2);
      if (row_finished)
        leftover_count <= leftover_count + LANE_WIDTH[1:0];
    end
  end

  bse_clock_gate leftover_gate (
    .clk         (clk),
    .enable      (row_finished),
    .test_enable (scan_en),
    .gated_clk   (leftover_clock)
  );

  always @(posedge leftover_clock) begin
    leftover <= row_voltage[16*LANES-1 -: 48];
  end

  // ------------------------------------------------------------ frame rules

  reg  [4:0]  count;
  reg         frame_drop;
  reg         truncated;
  reg         total_second;
  wire        room;
  wire        voltage_open;
  wire        voltage_write;
  wire        voltage_lost;
  wire        total_write;
  wire        write;
  wire [64:0] write_word;
  wire [31:0] total [0:3];

  // two entries stay free for the totals
  assign room          = (count < DEPTH - 2);
  assign voltage_open  = voltage_ready && !frame_drop && !truncated;
  assign voltage_write = voltage_open && room;
  assign voltage_lost  = voltage_open && !room;
  assign total_write   = (totals || total_second) && !frame_drop;
  assign write         = total_write || voltage_write;

  genvar s;
  generate
    for (s = 0; s < 4; s = s + 1) begin : string_total
      wire [31:0] value;
      wire        over_range;

      assign value    = vsum[32*s +: 32];
      assign over_range    = |value[31:24];
      assign total[s] = {5'd0, truncated, over_range, string_active[s],
                         over_range ? 24'hFFFFFF : value[23:0]};
    end
  endgenerate

  assign write_word = totals       ? {1'b0, total[1], total[0]}
                    : total_second ? {1'b1, total[3], total[2]}
                    : {1'b0, voltage_beat};

  always @(posedge clk) begin
    if (!rst_n) begin
      frame_drop   <= 1'b0;
      truncated    <= 1'b0;
      total_second <= 1'b0;
      dac_overflow <= 1'b0;
    end else begin
      total_second <= totals;
      if (frame_start) begin
        frame_drop <= (count > DEPTH - 2);
        truncated  <= 1'b0;
      end else if (voltage_lost) begin
        truncated <= 1'b1;
      end
      if (voltage_lost)
        dac_overflow <= 1'b1;
      else if (clear_status)
        dac_overflow <= 1'b0;
    end
  end

  // a clear in the cycle of a drop keeps the new drop
  wire frame_lost;
  wire dropped_clock;

  assign frame_lost = frame_start && (count > DEPTH - 2);

  bse_clock_gate dropped_gate (
    .clk         (clk),
    .enable      (frame_lost || clear_status || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (dropped_clock)
  );

  always @(posedge dropped_clock) begin
    if (!rst_n)
      dropped_frames <= 16'd0;
    else if (clear_status)
      dropped_frames <= {15'd0, frame_lost};
    else if (dropped_frames != 16'hFFFF)
      dropped_frames <= dropped_frames + 16'd1;
  end

  // -------------------------------------------------------------------- FIFO

  wire [65*DEPTH-1:0] entries;
  reg  [3:0]  write_pointer;
  reg  [3:0]  read_pointer;
  reg         skid_valid;
  wire        pop;
  wire [64:0] head;

  assign pop  = (count != 5'd0) && !skid_valid;
  assign head = entries[65*read_pointer +: 65];

  always @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      count         <= 5'd0;
    end else begin
      if (write)
        write_pointer <= write_pointer + 4'd1;
      if (pop)
        read_pointer <= read_pointer + 4'd1;
      count <= count + {4'd0, write} - {4'd0, pop};
    end
  end

  genvar e;
  generate
    for (e = 0; e < DEPTH; e = e + 1) begin : storage
      reg  [64:0] word;
      wire        entry_clock;

      bse_clock_gate entry_gate (
        .clk         (clk),
        .enable      (write && (write_pointer == e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clock)
      );

      always @(posedge entry_clock) begin
        word <= write_word;
      end

      assign entries[65*e +: 65] = word;
    end
  endgenerate

  // ------------------------------------------------------- output and skid

  // dac_tready reaches only this stage, and the FIFO sees the registered skid state
  reg  [63:0] out_data;
  reg         out_last;
  reg         out_valid;
  reg  [64:0] skid_word;
  wire [64:0] out_next;
  wire        out_open;
  wire        out_load;
  wire        skid_load;
  wire        out_clock;
  wire        skid_clock;

  assign out_open  = !out_valid || dac_tready;
  assign out_load  = out_open && (skid_valid || pop);
  assign skid_load = !out_open && pop;
  assign out_next  = skid_valid ? skid_word : head;

  always @(posedge clk) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_open)
        out_valid <= skid_valid || pop;
      if (out_open)
        skid_valid <= 1'b0;
      else if (pop)
        skid_valid <= 1'b1;
    end
  end

  bse_clock_gate out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  bse_clock_gate skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  // tlast is cleared by reset so that it is never unknown beside a low tvalid
  always @(posedge out_clock) begin
    out_data <= out_next[63:0];
    if (!rst_n)
      out_last <= 1'b0;
    else
      out_last <= out_next[64];
  end

  always @(posedge skid_clock) begin
    skid_word <= head;
  end

  assign dac_tdata  = out_data;
  assign dac_tlast  = out_last;
  assign dac_tvalid = out_valid;

  // ------------------------------------------------------------------ checks

  // Registers start at random values in simulation, so the checks wait until
  // the core reset has acted. Nothing reads the flag, and synthesis drops it.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_seen <= reset_seen | !rst_n;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n) begin
      assert (!write || (count != DEPTH));
      assert (!(total_write && voltage_write));
    end
  end

endmodule
