// ==== bse_decoder.v  Host packet decoder and register file ====================

module bse_decoder #(
  parameter LANES = 6
) (
  input  wire                  clk,
  input  wire                  core_rst_n,
  input  wire                  link_rst_n,
  input  wire                  scan_en,

  input  wire [31:0]           rx_data,
  input  wire                  rx_last,
  input  wire                  rx_valid,
  output wire                  rx_ready,

  output wire [31:0]           tx_data,
  output wire                  tx_last,
  output wire                  tx_valid,
  input  wire                  tx_ready,

  output wire                  run,
  output wire [11:0]           ambient,
  output reg                   ambient_load,
  output wire [15:0]           rc_factor,
  output wire [4:0]            rc_shift,
  output wire [15:0]           hyst_rate,
  output wire [4:0]            hyst_shift,
  output wire [15:0]           heat_coef,
  output wire [4:0]            heat_shift,
  output wire [15:0]           cool_coef,
  output wire [4:0]            cool_shift,
  output wire [15:0]           couple_coef,
  output wire [4:0]            couple_shift,
  output wire [4:0]            charge_shift,
  output wire [15:0]           bleed,
  output wire [11:0]           th0,
  output wire [11:0]           th1,
  output wire [11:0]           th2,
  output wire [2:0]            strings,
  output wire [3*LANES-1:0]    adj_left,
  output wire [3*LANES-1:0]    adj_right,
  output wire [23:0]           load_current,
  output wire [64*LANES-1:0]   bitmap,
  output wire                  clear_status,

  input  wire [15:0]           overrun_count,
  input  wire                  overrun_flag,
  input  wire [15:0]           dropped_frames,
  input  wire                  dac_overflow,
  input  wire                  busy,
  input  wire [15:0]           step_count,
  input  wire [95:0]           string_current,
  input  wire [127:0]          vsum,
  input  wire [127:0]          rsum,

  output wire [LANES-1:0]      host_valid,
  output wire                  host_write,
  output wire [7:0]            host_addr,
  output wire [63:0]           host_wdata,
  output wire [63:0]           host_mask,
  input  wire [LANES-1:0]      host_ack,
  input  wire [64*LANES-1:0]   host_rdata
);

  localparam [3:0] OP_REG_WRITE = 4'h1;
  localparam [3:0] OP_REG_READ  = 4'h2;
  localparam [3:0] OP_MEM_WRITE = 4'h3;
  localparam [3:0] OP_MEM_READ  = 4'h4;
  localparam [3:0] OP_LOAD      = 4'h5;
  localparam [3:0] OP_BITMAP    = 4'h6;

  localparam [1:0] STATUS_OK    = 2'd0;
  localparam [1:0] STATUS_ERROR = 2'd1;

  localparam [1:0] STATE_PARSE   = 2'd0;
  localparam [1:0] STATE_READ    = 2'd1;
  localparam [1:0] STATE_WAIT    = 2'd2;
  localparam [1:0] STATE_RESPOND = 2'd3;

  localparam [3:0] BITMAP_LAST  = 2 * LANES;
  localparam       STAGED_WORDS = 2 * LANES - 1;

  localparam [63:0] KQ_STRING_MASK = 64'h3FFFF000_00000000;

  wire parser_rst_n = core_rst_n & link_rst_n;

  // ------------------------------------------------------------------ parser

  reg  [1:0]  state;
  reg  [3:0]  beat_index;
  reg         fault;
  reg  [3:0]  op_held;
  reg  [2:0]  lane_held;
  reg  [7:0]  addr_held;
  reg  [3:0]  last_index_held;
  reg         beat_valid;
  reg         beat_last;
  reg  [31:0] beat_data;
  wire        access_pending;
  wire        consume;
  wire        first;
  wire        beat_clk;

  // The beat is registered before it is parsed, so that the receive FIFO read
  // and the header decode fall in different cycles. After a tlast beat the
  // next beat waits one cycle, until the packet has been acted on.
  assign rx_ready = parser_rst_n & (state == STATE_PARSE) & ~access_pending & ~(beat_valid & beat_last);
  assign consume  = rx_valid & rx_ready;
  assign first    = (beat_index == 4'd0);

  always @(posedge clk) begin
    if (!parser_rst_n) begin
      beat_valid <= 1'b0;
      beat_last  <= 1'b0;
    end else begin
      beat_valid <= consume;
      beat_last  <= consume & rx_last;
    end
  end

  bse_clock_gate beat_gate (
    .clk         (clk),
    .enable      (consume),
    .test_enable (scan_en),
    .gated_clk   (beat_clk)
  );

  always @(posedge beat_clk) begin
    beat_data <= rx_data;
  end

  // header decode
  wire [3:0] header_op   = beat_data[31:28];
  wire [2:0] header_lane = beat_data[26:24];
  wire [7:0] header_addr = beat_data[15:8];
  reg  [3:0] header_last_index;
  reg        header_known;
  wire       header_lane_bad;
  wire       header_writable;
  wire       header_readable;
  wire       header_fault;

  always @(*) begin
    header_known      = 1'b1;
    header_last_index = 4'd0;
    case (header_op)
      OP_REG_WRITE: header_last_index = 4'd1;
      OP_REG_READ:  header_last_index = 4'd0;
      OP_MEM_WRITE: header_last_index = 4'd2;
      OP_MEM_READ:  header_last_index = 4'd0;
      OP_LOAD:      header_last_index = 4'd1;
      OP_BITMAP:    header_last_index = BITMAP_LAST;
      default:      header_known      = 1'b0;
    endcase
  end

  assign header_lane_bad = ((header_op == OP_MEM_WRITE) | (header_op == OP_MEM_READ)) & (header_lane >= LANES);

  assign header_writable = (header_addr == 8'h00)
                         | ((header_addr >= 8'h10) & (header_addr <= 8'h1B))
                         | ((header_addr >= 8'h20) & (header_addr < 8'h20 + LANES));

  assign header_readable = (header_addr <= 8'h06)
                         | ((header_addr >= 8'h10) & (header_addr <= 8'h1B))
                         | ((header_addr >= 8'h20) & (header_addr < 8'h20 + LANES))
                         | ((header_addr >= 8'h30) & (header_addr <= 8'h34))
                         | ((header_addr >= 8'h38) & (header_addr <= 8'h3F));

  assign header_fault = ~header_known | header_lane_bad | ((header_op == OP_REG_WRITE) & ~header_writable);

  // beat accounting
  reg        at_last_held;
  wire       header_single     = (header_last_index == 4'd0);
  wire [3:0] packet_last_index = first ? header_last_index : last_index_held;
  wire       fault_so_far      = first ? header_fault : fault;
  wire       at_last_index     = first ? header_single : at_last_held;
  wire       end_first         = beat_valid & beat_last & first;
  wire       end_later         = beat_valid & beat_last & ~first;
  wire       good_first        = end_first & ~header_fault & header_single;
  wire       good_later        = end_later & ~fault & at_last_held;
  wire       good_end          = good_first | good_later;
  wire       bad_end           = beat_valid & beat_last & ~good_end;
  wire [3:0] packet_op         = first ? header_op : op_held;
  wire [2:0] packet_lane       = first ? header_lane : lane_held;
  wire [7:0] packet_addr       = first ? header_addr : addr_held;
  wire       packet_is_read    = (packet_op == OP_REG_READ) | (packet_op == OP_MEM_READ);

  always @(posedge clk) begin
    if (!parser_rst_n) begin
      beat_index   <= 4'd0;
      fault        <= 1'b0;
      at_last_held <= 1'b0;
    end else if (beat_valid) begin
      if (beat_last) begin
        beat_index   <= 4'd0;
        fault        <= 1'b0;
        at_last_held <= 1'b0;
      end else begin
        if (beat_index != 4'd15) begin
          beat_index <= beat_index + 4'd1;
        end
        fault        <= fault_so_far | at_last_index;
        at_last_held <= (beat_index + 4'd1 == packet_last_index);
      end
    end
  end

  // held header fields
  wire header_clk;

  bse_clock_gate header_gate (
    .clk         (clk),
    .enable      (beat_valid & first),
    .test_enable (scan_en),
    .gated_clk   (header_clk)
  );

  always @(posedge header_clk) begin
    op_held         <= header_op;
    lane_held       <= header_lane;
    addr_held       <= header_addr;
    last_index_held <= header_last_index;
  end

  // ---------------------------------------------------------------- actions

  // Writes, LOAD and BITMAP end after their header, reads on it, so each action
  // decodes either the held header or the beat itself but never a choice of both.
  wire register_write = good_later & (op_held == OP_REG_WRITE);
  wire load_commit    = good_later & (op_held == OP_LOAD);
  wire bitmap_commit  = good_later & (op_held == OP_BITMAP);
  wire mem_write_end  = good_later & (op_held == OP_MEM_WRITE);
  wire mem_read_end   = good_first & (header_op == OP_MEM_READ);
  wire reg_read_end   = good_first & (header_op == OP_REG_READ);
  wire engine_field   = ~addr_held[7];
  wire state_word     = engine_field & ~addr_held[0];
  wire engine_owns    = run | busy;
  wire mem_write_drop = engine_owns & state_word;
  wire access_issue   = (mem_write_end & ~mem_write_drop) | mem_read_end;
  wire access_done    = |(host_valid & host_ack);

  // packet state machine
  reg  [1:0]  response_status;
  reg  [1:0]  response_last_beat;
  reg  [1:0]  response_beat;

  always @(posedge clk) begin
    if (!parser_rst_n) begin
      state              <= STATE_PARSE;
      response_beat      <= 2'd0;
      response_status    <= STATUS_OK;
      response_last_beat <= 2'd0;
    end else begin
      case (state)
        STATE_PARSE: begin
          if (bad_end & packet_is_read) begin
            state              <= STATE_RESPOND;
            response_status    <= STATUS_ERROR;
            response_last_beat <= 2'd0;
          end else if (reg_read_end & ~header_readable) begin
            state              <= STATE_RESPOND;
            response_status    <= STATUS_ERROR;
            response_last_beat <= 2'd0;
          end else if (reg_read_end) begin
            state              <= STATE_READ;
          end else if (mem_read_end) begin
            state              <= STATE_WAIT;
          end
        end
        STATE_READ: begin
          state              <= STATE_RESPOND;
          response_status    <= STATUS_OK;
          response_last_beat <= 2'd1;
        end
        STATE_WAIT: begin
          if (access_done) begin
            state              <= STATE_RESPOND;
            response_status    <= STATUS_OK;
            response_last_beat <= 2'd2;
          end
        end
        default: begin
          if (tx_ready) begin
            if (response_beat == response_last_beat) begin
              state         <= STATE_PARSE;
              response_beat <= 2'd0;
            end else begin
              response_beat <= response_beat + 2'd1;
            end
          end
        end
      endcase
    end
  end

  // ---------------------------------------------------------- register file

  reg        run_bit;
  reg        clear_pulse;
  reg [11:0] ambient_reg;
  reg [15:0] bleed_reg;
  reg [4:0]  charge_reg;
  reg [2:0]  strings_reg;
  reg [15:0] packet_errors;

  wire ambient_clk;
  wire charge_clk;
  wire bleed_clk;
  wire strings_clk;
  wire errors_clk;

  wire write_control = register_write & (addr_held == 8'h00);
  wire write_ambient = register_write & (addr_held == 8'h10);
  wire write_charge  = register_write & (addr_held == 8'h16);
  wire write_bleed   = register_write & (addr_held == 8'h17);
  wire write_strings = register_write & (addr_held == 8'h1B);
  wire clear_request = write_control & beat_data[1];

  always @(posedge clk) begin
    if (!core_rst_n) begin
      run_bit      <= 1'b0;
      clear_pulse  <= 1'b0;
      ambient_load <= 1'b0;
    end else begin
      clear_pulse  <= clear_request;
      ambient_load <= write_ambient;
      if (write_control) begin
        run_bit <= beat_data[0];
      end
    end
  end

  // CHARGE and STRINGS are narrower than the gated banks, but hold for
  // whole runs, so gating them saves their flops' clock power
  bse_clock_gate charge_gate (
    .clk         (clk),
    .enable      (write_charge | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (charge_clk)
  );

  always @(posedge charge_clk) begin
    if (!core_rst_n) begin
      charge_reg <= 5'd0;
    end else begin
      charge_reg <= beat_data[4:0];
    end
  end

  bse_clock_gate strings_gate (
    .clk         (clk),
    .enable      (write_strings | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (strings_clk)
  );

  always @(posedge strings_clk) begin
    if (!core_rst_n) begin
      strings_reg <= 3'd0;
    end else begin
      strings_reg <= beat_data[2:0];
    end
  end

  bse_clock_gate ambient_gate (
    .clk         (clk),
    .enable      (write_ambient | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (ambient_clk)
  );

  always @(posedge ambient_clk) begin
    if (!core_rst_n) begin
      ambient_reg <= 12'd0;
    end else begin
      ambient_reg <= beat_data[11:0];
    end
  end

  bse_clock_gate bleed_gate (
    .clk         (clk),
    .enable      (write_bleed | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bleed_clk)
  );

  always @(posedge bleed_clk) begin
    if (!core_rst_n) begin
      bleed_reg <= 16'd0;
    end else begin
      bleed_reg <= beat_data[15:0];
    end
  end

  // coefficient pairs at 0x11 to 0x15
  wire [20:0] coefficient [0:4];

  genvar pair;
  generate
    for (pair = 0; pair < 5; pair = pair + 1) begin : coefficient_pair
      wire        pair_clk;
      wire        pair_write = register_write & (addr_held == 8'h11 + pair);
      reg  [20:0] pair_reg;

      bse_clock_gate pair_gate (
        .clk         (clk),
        .enable      (pair_write | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (pair_clk)
      );

      always @(posedge pair_clk) begin
        if (!core_rst_n) begin
          pair_reg <= 21'd0;
        end else begin
          pair_reg <= beat_data[20:0];
        end
      end

      assign coefficient[pair] = pair_reg;
    end
  endgenerate

  // bin thresholds at 0x18 to 0x1A
  wire [11:0] threshold [0:2];

  genvar bin;
  generate
    for (bin = 0; bin < 3; bin = bin + 1) begin : bin_threshold
      wire        bin_clk;
      wire        bin_write = register_write & (addr_held == 8'h18 + bin);
      reg  [11:0] bin_reg;

      bse_clock_gate bin_gate (
        .clk         (clk),
        .enable      (bin_write | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (bin_clk)
      );

      always @(posedge bin_clk) begin
        if (!core_rst_n) begin
          bin_reg <= 12'd0;
        end else begin
          bin_reg <= beat_data[11:0];
        end
      end

      assign threshold[bin] = bin_reg;
    end
  endgenerate

  // adjacency map
  genvar lane;
  generate
    for (lane = 0; lane < LANES; lane = lane + 1) begin : adjacency
      wire      adjacency_write = register_write & (addr_held == 8'h20 + lane);
      wire      adjacency_clk;
      reg [2:0] left_reg;
      reg [2:0] right_reg;

      bse_clock_gate adjacency_gate (
        .clk         (clk),
        .enable      (adjacency_write | ~core_rst_n),
        .test_enable (scan_en),
        .gated_clk   (adjacency_clk)
      );

      always @(posedge adjacency_clk) begin
        if (!core_rst_n) begin
          left_reg  <= lane;
          right_reg <= lane;
        end else begin
          left_reg  <= beat_data[2:0];
          right_reg <= beat_data[6:4];
        end
      end

      assign adj_left[3*lane +: 3]  = left_reg;
      assign adj_right[3*lane +: 3] = right_reg;
    end
  endgenerate

  // saturating error counter
  wire count_error = (bad_end | (reg_read_end & ~header_readable)) & (packet_errors != 16'hFFFF);

  bse_clock_gate errors_gate (
    .clk         (clk),
    .enable      (count_error | clear_request | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (errors_clk)
  );

  always @(posedge errors_clk) begin
    if (!core_rst_n | clear_request) begin
      packet_errors <= 16'd0;
    end else begin
      packet_errors <= packet_errors + 16'd1;
    end
  end

  assign run          = run_bit;
  assign clear_status = clear_pulse;
  assign ambient      = ambient_reg;
  assign rc_factor    = coefficient[0][15:0];
  assign rc_shift     = coefficient[0][20:16];
  assign hyst_rate    = coefficient[1][15:0];
  assign hyst_shift   = coefficient[1][20:16];
  assign heat_coef    = coefficient[2][15:0];
  assign heat_shift   = coefficient[2][20:16];
  assign cool_coef    = coefficient[3][15:0];
  assign cool_shift   = coefficient[3][20:16];
  assign couple_coef  = coefficient[4][15:0];
  assign couple_shift = coefficient[4][20:16];
  assign charge_shift = charge_reg;
  assign bleed        = bleed_reg;
  assign th0          = threshold[0];
  assign th1          = threshold[1];
  assign th2          = threshold[2];
  assign strings      = strings_reg;

  // ------------------------------------------- load current and bitmap copies

  reg  [23:0]             load_committed;
  reg  [64*LANES-1:0]     bitmap_committed;
  wire [32*STAGED_WORDS-1:0] bitmap_staged;
  wire                    load_clk;
  wire                    bitmap_clk;

  // staged words, word 0 shared with MEM_WRITE
  genvar word;
  generate
    for (word = 0; word < STAGED_WORDS; word = word + 1) begin : staging
      wire       staged_clk;
      wire       staged_load;
      reg [31:0] staged_reg;

      if (word == 0) begin : shared_word
        assign staged_load = beat_valid & (beat_index == 4'd1) & ((op_held == OP_BITMAP) | (op_held == OP_MEM_WRITE));
      end else begin : bitmap_word
        assign staged_load = beat_valid & (beat_index == word + 1) & (op_held == OP_BITMAP);
      end

      bse_clock_gate staged_gate (
        .clk         (clk),
        .enable      (staged_load),
        .test_enable (scan_en),
        .gated_clk   (staged_clk)
      );

      always @(posedge staged_clk) begin
        staged_reg <= beat_data;
      end

      assign bitmap_staged[32*word +: 32] = staged_reg;
    end
  endgenerate

  bse_clock_gate load_gate (
    .clk         (clk),
    .enable      (load_commit | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (load_clk)
  );

  always @(posedge load_clk) begin
    if (!core_rst_n) begin
      load_committed <= 24'd0;
    end else begin
      load_committed <= beat_data[23:0];
    end
  end

  // whole-bitmap commit
  bse_clock_gate bitmap_gate (
    .clk         (clk),
    .enable      (bitmap_commit | ~core_rst_n),
    .test_enable (scan_en),
    .gated_clk   (bitmap_clk)
  );

  always @(posedge bitmap_clk) begin
    if (!core_rst_n) begin
      bitmap_committed <= {64*LANES{1'b0}};
    end else begin
      bitmap_committed <= {beat_data, bitmap_staged};
    end
  end

  assign load_current = load_committed;
  assign bitmap       = bitmap_committed;

  // ----------------------------------------------------------- lane access

  // The access is cleared by the core reset alone. A link reset lets it finish,
  // because the lane holds its own part of the handshake until the ack.
  reg  [LANES-1:0] access_lane;
  reg              access_write;
  reg              access_kq_only;
  reg  [7:0]       access_addr;
  reg  [63:0]      access_data;
  wire             access_clk;
  wire [LANES-1:0] issue_lane;

  genvar target;
  generate
    for (target = 0; target < LANES; target = target + 1) begin : lane_select
      assign issue_lane[target] = (packet_lane == target);
    end
  endgenerate

  always @(posedge clk) begin
    if (!core_rst_n) begin
      access_lane    <= {LANES{1'b0}};
      access_write   <= 1'b0;
      access_kq_only <= 1'b0;
    end else if (access_issue) begin
      access_lane    <= issue_lane;
      access_write   <= mem_write_end;
      access_kq_only <= engine_owns & engine_field;
    end else if (access_done) begin
      access_lane    <= {LANES{1'b0}};
    end
  end

  bse_clock_gate access_gate (
    .clk         (clk),
    .enable      (access_issue),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always @(posedge access_clk) begin
    access_addr    <= packet_addr;
    access_data    <= {beat_data, bitmap_staged[31:0]};
  end

  assign access_pending = |access_lane;
  assign host_valid     = access_lane;
  assign host_write     = access_write;
  assign host_addr      = access_addr;
  assign host_wdata     = access_data;
  assign host_mask      = access_kq_only ? KQ_STRING_MASK : {64{1'b1}};

  // -------------------------------------------------------------- responses

  reg  [31:0] read_word;
  reg  [63:0] response_data;
  wire        response_clk;
  wire [63:0] lane_rdata = host_rdata[64*lane_held +: 64];

  // read multiplexer
  always @(*) begin
    case (addr_held)
      8'h00:   read_word = {31'd0, run_bit};
      8'h01:   read_word = {28'd0, overrun_flag, run_bit, dac_overflow, busy};
      8'h02:   read_word = {16'd0, overrun_count};
      8'h03:   read_word = {16'd0, dropped_frames};
      8'h04:   read_word = {16'd0, packet_errors};
      8'h05:   read_word = {16'd0, step_count};
      8'h06:   read_word = {16'd0, 8'h02, 4'd0, LANES[3:0]};
      8'h10:   read_word = {20'd0, ambient_reg};
      8'h11:   read_word = {11'd0, coefficient[0]};
      8'h12:   read_word = {11'd0, coefficient[1]};
      8'h13:   read_word = {11'd0, coefficient[2]};
      8'h14:   read_word = {11'd0, coefficient[3]};
      8'h15:   read_word = {11'd0, coefficient[4]};
      8'h16:   read_word = {27'd0, charge_reg};
      8'h17:   read_word = {16'd0, bleed_reg};
      8'h18:   read_word = {20'd0, threshold[0]};
      8'h19:   read_word = {20'd0, threshold[1]};
      8'h1A:   read_word = {20'd0, threshold[2]};
      8'h1B:   read_word = {29'd0, strings_reg};
      8'h30:   read_word = {8'd0, load_committed};
      8'h31:   read_word = {8'd0, string_current[23:0]};
      8'h32:   read_word = {8'd0, string_current[47:24]};
      8'h33:   read_word = {8'd0, string_current[71:48]};
      8'h34:   read_word = {8'd0, string_current[95:72]};
      8'h38:   read_word = vsum[31:0];
      8'h39:   read_word = vsum[63:32];
      8'h3A:   read_word = vsum[95:64];
      8'h3B:   read_word = vsum[127:96];
      8'h3C:   read_word = rsum[31:0];
      8'h3D:   read_word = rsum[63:32];
      8'h3E:   read_word = rsum[95:64];
      8'h3F:   read_word = rsum[127:96];
      default: read_word = 32'd0;
    endcase
    if ((addr_held[7:4] == 4'h2) & (addr_held[3:0] < LANES)) begin
      read_word = {25'd0, adj_right[3*addr_held[2:0] +: 3], 1'b0, adj_left[3*addr_held[2:0] +: 3]};
    end
  end

  bse_clock_gate response_gate (
    .clk         (clk),
    .enable      ((state == STATE_READ) | ((state == STATE_WAIT) & access_done)),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always @(posedge response_clk) begin
    response_data[63:32] <= lane_rdata[63:32];
    response_data[31:0]  <= (state == STATE_READ) ? read_word : lane_rdata[31:0];
  end

  wire [31:0] response_header = {op_held, 1'b0, lane_held, 2'b00, response_status, 4'd0, addr_held, 8'd0};

  assign tx_valid = (state == STATE_RESPOND);
  assign tx_last  = (response_beat == response_last_beat);
  assign tx_data  = (response_beat == 2'd0) ? response_header
                  : (response_beat == 2'd1) ? response_data[31:0]
                  : response_data[63:32];

endmodule
