// ==== bse_host_link.v  Host stream pins, skid buffers and FIFOs ==============

module bse_host_link (
  input  wire        clk_fab,
  input  wire        rst_fab_n,
  input  wire        clk_core,
  input  wire        rst_core_n,
  input  wire        core_rst_early_n,
  input  wire        scan_mode,
  input  wire        scan_en,

  input  wire [31:0] host_in_tdata,
  input  wire        host_in_tvalid,
  input  wire        host_in_tlast,
  output wire        host_in_tready,

  output wire [31:0] host_out_tdata,
  output wire        host_out_tvalid,
  output wire        host_out_tlast,
  input  wire        host_out_tready,

  output wire [31:0] rx_data,
  output wire        rx_last,
  output wire        rx_valid,
  input  wire        rx_ready,

  input  wire [31:0] tx_data,
  input  wire        tx_last,
  input  wire        tx_valid,
  output wire        tx_ready,

  output wire        core_rst_fab_n,
  output reg         link_rst_n
);

  localparam [32:0] ABORT_BEAT = {1'b1, 32'hF2000000};

  // ------------------------------------------------------------------- resets

  wire fab_rst_n;
  wire core_sync_fab_n;
  wire fab_link_rst_n;
  wire fab_seen_n;
  wire link_seen_fab_n;
  wire link_open_fab;
  wire link_open_core;

  bse_reset_sync fab_reset_sync (
    .clk       (clk_fab),
    .rst_in_n  (rst_fab_n),
    .scan_mode (scan_mode),
    .rst_out_n (fab_rst_n)
  );

  // The core reset enters through clk_fab, so the port is closed before the
  // core domain, which takes its reset from core_rst_fab_n, sees it.
  bse_sync #(
    .WIDTH (1)
  ) core_reset_sync (
    .clk (clk_fab),
    .d   (rst_core_n),
    .q   (core_sync_fab_n)
  );

  assign core_rst_fab_n = core_sync_fab_n;

  // Shift mode passes the tester-held input to the clears alone, so shifting
  // never resets and scan_mode reaches no data pin.
  assign fab_link_rst_n = fab_rst_n & (scan_mode ? rst_core_n : core_sync_fab_n);

  // clk_core side of the link, from the clk_fab copies of both resets
  bse_sync #(
    .WIDTH (1)
  ) fab_reset_seen_sync (
    .clk (clk_core),
    .d   (fab_rst_n),
    .q   (fab_seen_n)
  );

  // The receive FIFO's read gating takes both resets two flops after clk_fab
  // cleared the write pointer, before the read side's extra pointer stage
  // can show that pointer.
  assign link_open_core = core_rst_early_n & fab_seen_n;

  always @(posedge clk_core) begin
    link_rst_n <= link_open_core;
  end

  // The port and the transmit FIFO's read side open only once clk_fab has
  // seen the clk_core side of the link out of reset.
  bse_sync #(
    .WIDTH (1)
  ) link_reset_sync (
    .clk (clk_fab),
    .d   (link_rst_n),
    .q   (link_seen_fab_n)
  );

  assign link_open_fab = core_sync_fab_n & link_seen_fab_n;

  // ------------------------------------------------------------- receive pins

  reg  [31:0] in_data_pin;
  reg         in_valid_pin;
  reg         in_last_pin;
  reg         in_ready_pin;
  reg         in_ready_seen;
  wire        in_beat;
  wire [32:0] in_word;

  always @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      in_data_pin   <= 32'd0;
      in_valid_pin  <= 1'b0;
      in_last_pin   <= 1'b0;
      in_ready_seen <= 1'b0;
    end else begin
      in_data_pin   <= host_in_tdata;
      in_valid_pin  <= host_in_tvalid;
      in_last_pin   <= host_in_tlast;
      in_ready_seen <= in_ready_pin;
    end
  end

  assign host_in_tready = in_ready_pin;
  assign in_beat        = in_valid_pin & in_ready_seen;
  assign in_word        = {in_last_pin, in_data_pin};

  // packet boundary and discard
  reg  packet_open;
  reg  discard;
  wire open_next;
  wire in_push;

  assign open_next = in_beat ? ~in_last_pin : packet_open;
  assign in_push   = in_beat & ~discard;

  always @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      packet_open <= 1'b0;
      discard     <= 1'b0;
    end else begin
      packet_open <= open_next;
      if (!core_sync_fab_n) begin
        discard <= open_next;
      end else if (in_beat & in_last_pin) begin
        discard <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------- receive skid

  // Two entries, because a beat accepted at the pins reaches this point one cycle
  // after the registered tready that admitted it, and one more beat is already
  // admitted when tready falls.
  reg  [1:0]  in_skid_count;
  reg  [1:0]  in_skid_count_next;
  reg  [32:0] in_skid0;
  reg  [32:0] in_skid1;
  wire        in_skid0_load;
  wire        in_skid1_load;
  wire [32:0] in_skid0_next;
  wire        in_skid0_clk;
  wire        in_skid1_clk;
  wire        rx_head_valid;
  wire [32:0] rx_head;
  wire        rx_write_ready;
  wire        rx_take;

  assign rx_head_valid = (in_skid_count != 2'd0) | in_push;
  assign rx_head       = (in_skid_count != 2'd0) ? in_skid0 : in_word;
  assign rx_take       = rx_head_valid & rx_write_ready;

  always @(*) begin
    in_skid_count_next = in_skid_count;
    case (in_skid_count)
      2'd0: begin
        if (in_push & ~rx_take) begin
          in_skid_count_next = 2'd1;
        end
      end
      2'd1: begin
        if (rx_take & ~in_push) begin
          in_skid_count_next = 2'd0;
        end else if (~rx_take & in_push) begin
          in_skid_count_next = 2'd2;
        end
      end
      default: begin
        if (rx_take & ~in_push) begin
          in_skid_count_next = 2'd1;
        end
      end
    endcase
  end

  assign in_skid0_load = ((in_skid_count == 2'd0) & in_push & ~rx_take)
                       | ((in_skid_count == 2'd1) & in_push & rx_take)
                       | ((in_skid_count == 2'd2) & rx_take);
  assign in_skid1_load = ((in_skid_count == 2'd1) & in_push & ~rx_take)
                       | ((in_skid_count == 2'd2) & in_push & rx_take);
  assign in_skid0_next = (in_skid_count == 2'd2) ? in_skid1 : in_word;

  always @(posedge clk_fab or negedge fab_link_rst_n) begin
    if (!fab_link_rst_n) begin
      in_skid_count <= 2'd0;
    end else begin
      in_skid_count <= in_skid_count_next;
    end
  end

  bse_clock_gate in_skid0_gate (
    .clk         (clk_fab),
    .enable      (in_skid0_load),
    .test_enable (scan_en),
    .gated_clk   (in_skid0_clk)
  );

  bse_clock_gate in_skid1_gate (
    .clk         (clk_fab),
    .enable      (in_skid1_load),
    .test_enable (scan_en),
    .gated_clk   (in_skid1_clk)
  );

  always @(posedge in_skid0_clk) begin
    in_skid0 <= in_skid0_next;
  end

  always @(posedge in_skid1_clk) begin
    in_skid1 <= in_word;
  end

  // tready with room for beats in flight
  always @(posedge clk_fab or negedge fab_link_rst_n) begin
    if (!fab_link_rst_n) begin
      in_ready_pin <= 1'b0;
    end else begin
      in_ready_pin <= link_seen_fab_n
                    & ((in_skid_count_next == 2'd0) | ((in_skid_count_next == 2'd1) & ~in_ready_pin));
    end
  end

  // ---------------------------------------------------------- receive FIFO

  bse_async_fifo #(
    .FAB_TO_CORE (1)
  ) rx_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_fab),
    .write_rst_n (fab_link_rst_n),
    .write_open  (link_open_fab),
    .write_data  (rx_head),
    .write_valid (rx_head_valid),
    .write_ready (rx_write_ready),
    .read_clk    (clk_core),
    .read_rst_n  (link_rst_n),
    .read_open   (link_open_core),
    .read_data   ({rx_last, rx_data}),
    .read_valid  (rx_valid),
    .read_ready  (rx_ready)
  );

  // --------------------------------------------------------- transmit FIFO

  wire [32:0] tx_head;
  wire        tx_head_valid;
  wire        tx_pop_ready;

  bse_async_fifo #(
    .FAB_TO_CORE (0)
  ) tx_fifo (
    .scan_en     (scan_en),
    .write_clk   (clk_core),
    .write_rst_n (link_rst_n),
    .write_open  (link_rst_n),
    .write_data  ({tx_last, tx_data}),
    .write_valid (tx_valid),
    .write_ready (tx_ready),
    .read_clk    (clk_fab),
    .read_rst_n  (fab_link_rst_n),
    .read_open   (link_open_fab),
    .read_data   (tx_head),
    .read_valid  (tx_head_valid),
    .read_ready  (tx_pop_ready)
  );

  // ------------------------------------------------------ response abort

  reg         response_open;
  reg         abort_pending;
  reg         out_skid_valid;
  reg         out_valid_pin;
  reg  [32:0] out_word_pin;
  reg  [32:0] out_skid;
  wire        out_free;
  wire        skid_live;
  wire        feed_valid;
  wire [32:0] feed_word;
  wire        feed_take;
  wire        tx_pop;
  wire [32:0] pin_next;
  wire        out_load;

  // A core reset keeps only the presented beat, so a skid beat behind it is
  // dropped, and the abort beat goes straight into a free pin register.
  assign out_free     = ~out_valid_pin | host_out_tready;
  assign skid_live    = out_skid_valid & core_sync_fab_n;
  assign feed_valid   = abort_pending ? out_free : tx_head_valid;
  assign feed_word    = abort_pending ? ABORT_BEAT : tx_head;
  assign feed_take    = feed_valid & ~skid_live;
  assign tx_pop_ready = ~abort_pending & ~skid_live;
  assign tx_pop       = tx_head_valid & tx_pop_ready;
  assign pin_next     = skid_live ? out_skid : feed_word;

  // abort after a cut response
  always @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      response_open <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (out_load) begin
        response_open <= ~pin_next[32];
      end
      abort_pending <= abort_pending ? ~feed_take : (~core_sync_fab_n & response_open);
    end
  end

  // ------------------------------------------------------------ transmit pins

  wire        out_skid_load;
  wire        out_word_clk;
  wire        out_skid_clk;

  assign out_load      = out_free & (skid_live | feed_take);
  assign out_skid_load = ~out_free & feed_take;

  always @(posedge clk_fab or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      out_valid_pin  <= 1'b0;
      out_skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid_pin  <= skid_live | feed_take;
        out_skid_valid <= 1'b0;
      end else if (feed_take) begin
        out_skid_valid <= 1'b1;
      end else if (!core_sync_fab_n) begin
        out_skid_valid <= 1'b0;
      end
    end
  end

  bse_clock_gate out_word_gate (
    .clk         (clk_fab),
    .enable      (out_load),
    .test_enable (scan_en),
    .gated_clk   (out_word_clk)
  );

  bse_clock_gate out_skid_gate (
    .clk         (clk_fab),
    .enable      (out_skid_load),
    .test_enable (scan_en),
    .gated_clk   (out_skid_clk)
  );

  always @(posedge out_word_clk or negedge fab_rst_n) begin
    if (!fab_rst_n) begin
      out_word_pin <= 33'd0;
    end else begin
      out_word_pin <= pin_next;
    end
  end

  always @(posedge out_skid_clk) begin
    out_skid <= feed_word;
  end

  assign host_out_tdata  = out_word_pin[31:0];
  assign host_out_tvalid = out_valid_pin;
  assign host_out_tlast  = out_word_pin[32];

endmodule
