// ==== bse_async_fifo.v  Sixteen-word asynchronous FIFO, Gray pointers ========

module bse_async_fifo #(
  parameter FAB_TO_CORE = 1
) (
  input  wire        scan_en,

  input  wire        write_clk,
  input  wire        write_rst_n,
  input  wire        write_open,
  input  wire [32:0] write_data,
  input  wire        write_valid,
  output wire        write_ready,

  input  wire        read_clk,
  input  wire        read_rst_n,
  input  wire        read_open,
  output wire [32:0] read_data,
  output wire        read_valid,
  input  wire        read_ready
);

  // With FAB_TO_CORE set, the write side runs on clk_fab with an asynchronous reset
  // and the read side on clk_core with a synchronous one. Clear, it is the mirror image.
  // The handshakes are gated by their own open inputs, which change at clock edges,
  // so an asynchronous clear never reaches write_ready or read_valid.

  reg  [4:0]       write_binary;
  reg  [4:0]       write_gray;
  wire [4:0]       read_gray_seen;
  wire             full;
  wire             push;
  wire [4:0]       write_binary_next;
  wire [16*33-1:0] entries;

  reg  [4:0]       read_binary;
  reg  [4:0]       read_gray;
  wire [4:0]       write_gray_synced;
  wire [4:0]       write_gray_seen;
  wire             empty;
  wire             pop;
  wire [4:0]       read_binary_next;

  // ---------------------------------------------------------------- write side

  assign full              = (write_gray == {~read_gray_seen[4:3], read_gray_seen[2:0]});
  assign write_ready       = write_open & ~full;
  assign push              = write_valid & write_ready;
  assign write_binary_next = write_binary + 5'd1;

  generate
    if (FAB_TO_CORE) begin : write_pointer_async
      always @(posedge write_clk or negedge write_rst_n) begin
        if (!write_rst_n) begin
          write_binary <= 5'd0;
          write_gray   <= 5'd0;
        end else if (push) begin
          write_binary <= write_binary_next;
          write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
      end
    end else begin : write_pointer_sync
      always @(posedge write_clk) begin
        if (!write_rst_n) begin
          write_binary <= 5'd0;
          write_gray   <= 5'd0;
        end else if (push) begin
          write_binary <= write_binary_next;
          write_gray   <= write_binary_next ^ (write_binary_next >> 1);
        end
      end
    end
  endgenerate

  // storage
  genvar word;
  generate
    for (word = 0; word < 16; word = word + 1) begin : storage
      wire       entry_clk;
      reg [32:0] entry;

      bse_clock_gate entry_gate (
        .clk         (write_clk),
        .enable      (push & (write_binary[3:0] == word)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always @(posedge entry_clk) begin
        entry <= write_data;
      end

      assign entries[word*33 +: 33] = entry;
    end
  endgenerate

  bse_sync #(
    .WIDTH (5)
  ) read_gray_sync (
    .clk (write_clk),
    .d   (read_gray),
    .q   (read_gray_seen)
  );

  // ----------------------------------------------------------------- read side

  bse_sync #(
    .WIDTH (5)
  ) write_gray_sync (
    .clk (read_clk),
    .d   (write_gray),
    .q   (write_gray_synced)
  );

  // The core sees the write pointer one cycle after the synchronizer, so that a
  // reset of the write side always reaches the read gating first and a pointer
  // cleared by that reset is never taken for new words. The read side's reset
  // clears this stage, so after a reset the read side waits for the write
  // pointer that the synchronizer holds one edge after the release.
  generate
    if (FAB_TO_CORE) begin : write_pointer_delay
      reg [4:0] write_gray_late;

      always @(posedge read_clk) begin
        if (!read_rst_n) begin
          write_gray_late <= 5'd0;
        end else begin
          write_gray_late <= write_gray_synced;
        end
      end

      assign write_gray_seen = write_gray_late;
    end else begin : write_pointer_direct
      assign write_gray_seen = write_gray_synced;
    end
  endgenerate

  assign empty            = (read_gray == write_gray_seen);
  assign read_valid       = read_open & ~empty;
  assign pop              = read_valid & read_ready;
  assign read_binary_next = read_binary + 5'd1;
  assign read_data        = entries[read_binary[3:0]*33 +: 33];

  generate
    if (FAB_TO_CORE) begin : read_pointer_sync
      always @(posedge read_clk) begin
        if (!read_rst_n) begin
          read_binary <= 5'd0;
          read_gray   <= 5'd0;
        end else if (pop) begin
          read_binary <= read_binary_next;
          read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
      end
    end else begin : read_pointer_async
      always @(posedge read_clk or negedge read_rst_n) begin
        if (!read_rst_n) begin
          read_binary <= 5'd0;
          read_gray   <= 5'd0;
        end else if (pop) begin
          read_binary <= read_binary_next;
          read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        end
      end
    end
  endgenerate

endmodule
