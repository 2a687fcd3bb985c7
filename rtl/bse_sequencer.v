// ==== bse_sequencer.v  Step strobe, phases and slot schedule ==================

module bse_sequencer #(
  parameter LANES = 6
) (
  input  wire             clk,
  input  wire             rst_n,
  input  wire             scan_en,

  input  wire             strobe,
  input  wire             run,
  input  wire             clear_status,
  input  wire             solve_done,
  input  wire             row_added,
  input  wire [LANES-1:0] lane_busy,

  output reg  [2:0]       window,
  output reg              slot_start,
  output reg  [5:0]       slot,
  output reg  [15:0]      dither,
  output reg              latch,
  output reg              current_load,
  output reg              snapshot,
  output reg              totals,
  output reg              busy,
  output reg  [15:0]      overrun_count,
  output reg              overrun_flag,
  output reg  [15:0]      step_count
);

  localparam [2:0] PHASE_IDLE  = 3'd0;
  localparam [2:0] PHASE_SOLVE = 3'd1;
  localparam [2:0] PHASE_SWEEP = 3'd2;
  localparam [2:0] PHASE_DRAIN = 3'd3;
  localparam [2:0] PHASE_TOTAL = 3'd4;

  // ------------------------------------------------------------------ strobe

  reg  strobe_previous;
  wire strobe_edge;
  wire step_begin;
  wire overrun;

  // sampled through reset too, so that an edge in the first cycle after it counts
  always @(posedge clk) begin
    strobe_previous <= strobe;
  end

  assign strobe_edge = strobe && !strobe_previous;
  assign step_begin  = strobe_edge && run && !busy;
  assign overrun     = strobe_edge && run && busy;

  // ------------------------------------------------------------------ window

  always @(posedge clk) begin
    if (!rst_n)
      window <= 3'd0;
    else
      window <= window + 3'd1;
  end

  // ------------------------------------------------------------------ phases

  reg  [2:0] phase;
  reg  [5:0] slot_next;
  reg  [6:0] row_count;
  wire       rows_complete;
  wire       lanes_idle;

  assign rows_complete = row_count[6];
  assign lanes_idle    = (lane_busy == {LANES{1'b0}});

  always @(posedge clk) begin
    if (!rst_n) begin
      phase        <= PHASE_IDLE;
      busy         <= 1'b0;
      latch        <= 1'b0;
      current_load <= 1'b0;
      snapshot     <= 1'b0;
      totals       <= 1'b0;
      slot_start   <= 1'b0;
      slot         <= 6'd0;
      slot_next    <= 6'd0;
      row_count    <= 7'd0;
    end else begin
      latch        <= step_begin;
      current_load <= 1'b0;
      snapshot     <= 1'b0;
      totals       <= snapshot;
      slot_start   <= 1'b0;

      if (row_added)
        row_count <= row_count + 7'd1;

      case (phase)
        PHASE_IDLE: begin
          if (step_begin) begin
            phase     <= PHASE_SOLVE;
            busy      <= 1'b1;
            row_count <= 7'd0;
          end
        end

        PHASE_SOLVE: begin
          if (solve_done) begin
            phase        <= PHASE_SWEEP;
            current_load <= 1'b1;
            slot_next    <= 6'd0;
          end
        end

        PHASE_SWEEP: begin
          if (window == 3'd7) begin
            slot_start <= 1'b1;
            slot       <= slot_next;
            slot_next  <= slot_next + 6'd1;
            if (slot_next == 6'd63)
              phase <= PHASE_DRAIN;
          end
        end

        PHASE_DRAIN: begin
          if (rows_complete && lanes_idle) begin
            phase    <= PHASE_TOTAL;
            snapshot <= 1'b1;
          end
        end

        default: begin
          if (totals) begin
            phase <= PHASE_IDLE;
            busy  <= 1'b0;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------- step number, dither

  wire step_clock;

  bse_clock_gate step_gate (
    .clk         (clk),
    .enable      (step_begin || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (step_clock)
  );

  always @(posedge step_clock) begin
    if (!rst_n) begin
      step_count <= 16'd0;
      dither     <= 16'd0;
    end else begin
      step_count <= step_count + 16'd1;
      dither     <= {step_count[0],  step_count[1],  step_count[2],  step_count[3],
                     step_count[4],  step_count[5],  step_count[6],  step_count[7],
                     step_count[8],  step_count[9],  step_count[10], step_count[11],
                     step_count[12], step_count[13], step_count[14], step_count[15]};
    end
  end

  // ---------------------------------------------------------- overrun count

  // a clear in the cycle of an overrun keeps the new overrun
  wire overrun_clock;

  bse_clock_gate overrun_gate (
    .clk         (clk),
    .enable      (overrun || clear_status || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (overrun_clock)
  );

  always @(posedge overrun_clock) begin
    if (!rst_n)
      overrun_count <= 16'd0;
    else if (clear_status)
      overrun_count <= {15'd0, overrun};
    else if (overrun_count != 16'hFFFF)
      overrun_count <= overrun_count + 16'd1;
  end

  // sticky overrun flag, STATUS[3] of revision 2: set by every overrun, the
  // count saturated or not; cleared like the count, so a clear in the cycle
  // of an overrun keeps the new overrun; reset by the core reset alone
  always @(posedge overrun_clock) begin
    if (!rst_n)
      overrun_flag <= 1'b0;
    else if (clear_status)
      overrun_flag <= overrun;
    else
      overrun_flag <= 1'b1;
  end

endmodule
