// ==== rovuma_bse.v  Battery-cell string emulation engine ======================

// The derivative of seven lanes, Rovuma-BSE 448, is the same module under
// its own cell name: its design description defines ROVUMA_BSE_448, so that
// its netlist and views carry the name rovuma_bse_448 with the same instance
// paths below the top (specification, section on the derivative)
`ifdef ROVUMA_BSE_448
module rovuma_bse_448 #(
  parameter LANES = 7
) (
`else
module rovuma_bse #(
  parameter LANES = 6
) (
`endif
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        clk_fab,
  input  wire        rst_fab_n,

  input  wire [31:0] host_in_tdata,
  input  wire        host_in_tvalid,
  input  wire        host_in_tlast,
  output wire        host_in_tready,

  output wire [31:0] host_out_tdata,
  output wire        host_out_tvalid,
  output wire        host_out_tlast,
  input  wire        host_out_tready,

  input  wire        step_strobe,

  output wire [63:0] dac_tdata,
  output wire        dac_tvalid,
  output wire        dac_tlast,
  input  wire        dac_tready,

  input  wire        scan_en,
  input  wire        scan_mode,
  input  wire [7:0]  scan_in,
  output wire [7:0]  scan_out
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // ------------------------------------------------------------------ resets

  wire core_rst_fab_n;
  wire core_rst_early_n;
  wire core_rst_n;
  wire link_rst_n;

  // rst_core_n reaches the core through its clk_fab synchronizer in the host link
  bse_core_reset u_core_reset (
    .clk         (clk_core),
    .rst_in_n    (core_rst_fab_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  // ------------------------------------------------------------ strobe pin

  reg step_strobe_pin;

  always @(posedge clk_core) begin
    step_strobe_pin <= step_strobe;
  end

  // ------------------------------------------------------------- host link

  wire [31:0] rx_data;
  wire        rx_last;
  wire        rx_valid;
  wire        rx_ready;
  wire [31:0] tx_data;
  wire        tx_last;
  wire        tx_valid;
  wire        tx_ready;

  bse_host_link u_host_link (
    .clk_fab          (clk_fab),
    .rst_fab_n        (rst_fab_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_rst_early_n (core_rst_early_n),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .host_in_tdata    (host_in_tdata),
    .host_in_tvalid   (host_in_tvalid),
    .host_in_tlast    (host_in_tlast),
    .host_in_tready   (host_in_tready),
    .host_out_tdata   (host_out_tdata),
    .host_out_tvalid  (host_out_tvalid),
    .host_out_tlast   (host_out_tlast),
    .host_out_tready  (host_out_tready),
    .rx_data          (rx_data),
    .rx_last          (rx_last),
    .rx_valid         (rx_valid),
    .rx_ready         (rx_ready),
    .tx_data          (tx_data),
    .tx_last          (tx_last),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .core_rst_fab_n   (core_rst_fab_n),
    .link_rst_n       (link_rst_n)
  );

  // --------------------------------------------------------------- decoder

  wire                run;
  wire [11:0]         ambient;
  wire                ambient_load;
  wire [15:0]         rc_factor;
  wire [4:0]          rc_shift;
  wire [15:0]         hyst_rate;
  wire [4:0]          hyst_shift;
  wire [15:0]         heat_coef;
  wire [4:0]          heat_shift;
  wire [15:0]         cool_coef;
  wire [4:0]          cool_shift;
  wire [15:0]         couple_coef;
  wire [4:0]          couple_shift;
  wire [4:0]          charge_shift;
  wire [15:0]         bleed;
  wire [11:0]         th0;
  wire [11:0]         th1;
  wire [11:0]         th2;
  wire [2:0]          strings;
  wire [3*LANES-1:0]  adj_left;
  wire [3*LANES-1:0]  adj_right;
  wire [23:0]         load_current;
  wire [64*LANES-1:0] bitmap;
  wire                clear_status;

  wire [15:0]         overrun_count;
  wire                overrun_flag;
  wire [15:0]         dropped_frames;
  wire                dac_overflow;
  wire                busy;
  wire [15:0]         step_count;
  wire [95:0]         string_current;
  wire [127:0]        vsum;
  wire [127:0]        rsum;

  wire [LANES-1:0]    host_valid;
  wire                host_write;
  wire [7:0]          host_addr;
  wire [63:0]         host_wdata;
  wire [63:0]         host_mask;
  wire [LANES-1:0]    host_ack;
  wire [64*LANES-1:0] host_rdata;

  bse_decoder #(
    .LANES (LANES)
  ) u_decoder (
    .clk            (clk_core),
    .core_rst_n     (core_rst_n),
    .link_rst_n     (link_rst_n),
    .scan_en        (scan_en),
    .rx_data        (rx_data),
    .rx_last        (rx_last),
    .rx_valid       (rx_valid),
    .rx_ready       (rx_ready),
    .tx_data        (tx_data),
    .tx_last        (tx_last),
    .tx_valid       (tx_valid),
    .tx_ready       (tx_ready),
    .run            (run),
    .ambient        (ambient),
    .ambient_load   (ambient_load),
    .rc_factor      (rc_factor),
    .rc_shift       (rc_shift),
    .hyst_rate      (hyst_rate),
    .hyst_shift     (hyst_shift),
    .heat_coef      (heat_coef),
    .heat_shift     (heat_shift),
    .cool_coef      (cool_coef),
    .cool_shift     (cool_shift),
    .couple_coef    (couple_coef),
    .couple_shift   (couple_shift),
    .charge_shift   (charge_shift),
    .bleed          (bleed),
    .th0            (th0),
    .th1            (th1),
    .th2            (th2),
    .strings        (strings),
    .adj_left       (adj_left),
    .adj_right      (adj_right),
    .load_current   (load_current),
    .bitmap         (bitmap),
    .clear_status   (clear_status),
    .overrun_count  (overrun_count),
    .overrun_flag   (overrun_flag),
    .dropped_frames (dropped_frames),
    .dac_overflow   (dac_overflow),
    .busy           (busy),
    .step_count     (step_count),
    .string_current (string_current),
    .vsum           (vsum),
    .rsum           (rsum),
    .host_valid     (host_valid),
    .host_write     (host_write),
    .host_addr      (host_addr),
    .host_wdata     (host_wdata),
    .host_mask      (host_mask),
    .host_ack       (host_ack),
    .host_rdata     (host_rdata)
  );

  // ------------------------------------------------------------- sequencer

  wire [2:0]       window;
  wire             slot_start;
  wire [5:0]       slot;
  wire [15:0]      dither;
  wire             latch;
  wire             current_load;
  wire             snapshot;
  wire             totals;
  wire             solve_done;
  wire             row_added;
  wire [LANES-1:0] lane_busy;

  bse_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .strobe        (step_strobe_pin),
    .run           (run),
    .clear_status  (clear_status),
    .solve_done    (solve_done),
    .row_added     (row_added),
    .lane_busy     (lane_busy),
    .window        (window),
    .slot_start    (slot_start),
    .slot          (slot),
    .dither        (dither),
    .latch         (latch),
    .current_load  (current_load),
    .snapshot      (snapshot),
    .totals        (totals),
    .busy          (busy),
    .overrun_count (overrun_count),
    .overrun_flag  (overrun_flag),
    .step_count    (step_count)
  );

  // ---------------------------------------------------------------- solver

  wire [3:0] string_active;

  bse_solver u_solver (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .start          (latch),
    .load_current   (load_current),
    .strings        (strings),
    .vsum           (vsum),
    .rsum           (rsum),
    .done           (solve_done),
    .string_current (string_current),
    .string_active  (string_active)
  );

  // ----------------------------------------------------------------- lanes

  wire [LANES-1:0]    res_valid;
  wire [16*LANES-1:0] res_v;
  wire [16*LANES-1:0] res_r0;
  wire [2*LANES-1:0]  res_string;
  wire [LANES-1:0]    t_out_valid;
  wire [16*LANES-1:0] t_out;
  wire [16*LANES-1:0] t_left;
  wire [16*LANES-1:0] t_right;

  genvar l;
  genvar s;
  generate
    for (l = 0; l < LANES; l = l + 1) begin : u_lane
      // bit s of a lane is cell s * LANES + l
      wire [63:0] lane_bitmap;

      for (s = 0; s < 64; s = s + 1) begin : slot_bit
        assign lane_bitmap[s] = bitmap[s*LANES + l];
      end

      bse_lane lane (
        .clk            (clk_core),
        .rst_n          (core_rst_n),
        .rst_early_n    (core_rst_early_n),
        .scan_en        (scan_en),
        .window         (window),
        .slot_start     (slot_start),
        .slot           (slot),
        .dither         (dither),
        .current_load   (current_load),
        .string_current (string_current),
        .bitmap_load    (latch),
        .bitmap         (lane_bitmap),
        .bleed          (bleed),
        .th0            (th0),
        .th1            (th1),
        .th2            (th2),
        .charge_shift   (charge_shift),
        .rc_factor      (rc_factor),
        .rc_shift       (rc_shift),
        .hyst_rate      (hyst_rate),
        .hyst_shift     (hyst_shift),
        .heat_coef      (heat_coef),
        .heat_shift     (heat_shift),
        .cool_coef      (cool_coef),
        .cool_shift     (cool_shift),
        .couple_coef    (couple_coef),
        .couple_shift   (couple_shift),
        .ambient        (ambient),
        .ambient_load   (ambient_load),
        .t_out          (t_out[16*l +: 16]),
        .t_out_valid    (t_out_valid[l]),
        .t_left         (t_left[16*l +: 16]),
        .t_right        (t_right[16*l +: 16]),
        .res_valid      (res_valid[l]),
        .res_v          (res_v[16*l +: 16]),
        .res_r0         (res_r0[16*l +: 16]),
        .res_string     (res_string[2*l +: 2]),
        .host_valid     (host_valid[l]),
        .host_write     (host_write),
        .host_addr      (host_addr),
        .host_wdata     (host_wdata),
        .host_mask      (host_mask),
        .host_ack       (host_ack[l]),
        .host_rdata     (host_rdata[64*l +: 64]),
        .busy           (lane_busy[l])
      );
    end
  endgenerate

  // -------------------------------------------------------------- exchange

  wire                row_valid;
  wire [16*LANES-1:0] row_voltage;

  bse_exchange #(
    .LANES (LANES)
  ) u_exchange (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .res_valid        (res_valid),
    .res_v            (res_v),
    .res_r0           (res_r0),
    .res_string       (res_string),
    .t_out_valid      (t_out_valid),
    .t_out            (t_out),
    .adjacent_left    (adj_left),
    .adjacent_right   (adj_right),
    .t_left           (t_left),
    .t_right          (t_right),
    .accumulate_clear (current_load),
    .snapshot         (snapshot),
    .row_valid        (row_valid),
    .row_voltage      (row_voltage),
    .row_added        (row_added),
    .vsum             (vsum),
    .rsum             (rsum)
  );

  // ------------------------------------------------------------ DAC stream

  bse_dac_stream #(
    .LANES (LANES)
  ) u_dac_stream (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .frame_start    (latch),
    .row_valid      (row_valid),
    .row_voltage    (row_voltage),
    .totals         (totals),
    .vsum           (vsum),
    .string_active  (string_active),
    .clear_status   (clear_status),
    .dac_tdata      (dac_tdata),
    .dac_tvalid     (dac_tvalid),
    .dac_tlast      (dac_tlast),
    .dac_tready     (dac_tready),
    .dac_overflow   (dac_overflow),
    .dropped_frames (dropped_frames)
  );

endmodule
