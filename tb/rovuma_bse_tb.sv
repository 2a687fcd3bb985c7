// ------------------------------------------------------------------
// rovuma_bse_tb.sv  self-checking top-level testbench
// ------------------------------------------------------------------

`timescale 1ns / 1ps

module rovuma_bse_tb;

  import bse_ref::*;

  // ================================================================
  // Constants
  // ================================================================

  localparam logic [3:0] OP_REG_WRITE = 4'h1;
  localparam logic [3:0] OP_REG_READ  = 4'h2;
  localparam logic [3:0] OP_MEM_WRITE = 4'h3;
  localparam logic [3:0] OP_MEM_READ  = 4'h4;
  localparam logic [3:0] OP_LOAD      = 4'h5;
  localparam logic [3:0] OP_BITMAP    = 4'h6;

  localparam logic [7:0] REG_CONTROL        = 8'h00;
  localparam logic [7:0] REG_STATUS         = 8'h01;
  localparam logic [7:0] REG_OVERRUN_COUNT  = 8'h02;
  localparam logic [7:0] REG_DROPPED_FRAMES = 8'h03;
  localparam logic [7:0] REG_PACKET_ERRORS  = 8'h04;
  localparam logic [7:0] REG_STEP_COUNT     = 8'h05;
  localparam logic [7:0] REG_INFO           = 8'h06;
  localparam logic [7:0] REG_AMBIENT        = 8'h10;
  localparam logic [7:0] REG_RC             = 8'h11;
  localparam logic [7:0] REG_HYST           = 8'h12;
  localparam logic [7:0] REG_HEAT           = 8'h13;
  localparam logic [7:0] REG_COOL           = 8'h14;
  localparam logic [7:0] REG_COUPLE         = 8'h15;
  localparam logic [7:0] REG_CHARGE         = 8'h16;
  localparam logic [7:0] REG_BLEED          = 8'h17;
  localparam logic [7:0] REG_BIN0           = 8'h18;
  localparam logic [7:0] REG_STRINGS        = 8'h1B;
  localparam logic [7:0] REG_ADJ            = 8'h20;
  localparam logic [7:0] REG_LOAD_CURRENT   = 8'h30;
  localparam logic [7:0] REG_STRING_CURRENT = 8'h31;
  localparam logic [7:0] REG_VSUM           = 8'h38;
  localparam logic [7:0] REG_RSUM           = 8'h3C;

  localparam logic [31:0] ABORT_BEAT = 32'hF200_0000;

  localparam int STATUS_OK      = 0;
  localparam int STATUS_ERROR   = 1;
  localparam int STATUS_ABORTED = 2;
  localparam int STATUS_LOST    = 3;
  localparam int STATUS_ANY     = 9;

  localparam int STEP_PERIOD    = 720;

  // The derivative's build defines ROVUMA_BSE_448
`ifdef ROVUMA_BSE_448
  localparam int BUILD_LANES = 7;
`else
  localparam int BUILD_LANES = 6;
`endif

  localparam int MIN_RESET_PS     = 100000;
  localparam int READY_CYCLES     = 8;

  // clk_fab edges after a reset's fall, counted from 1: each reset passes
  // two clk_fab flops and acts on the host link after edge 2, so the host
  // pins hold it from edge 3
  localparam int CORE_LINK_EDGE   = 3;
  localparam int FAB_CLEAR_EDGE   = 3;
  localparam int CORE_SYNC_EDGE   = 2;

  // clk_core edges after the core reset's clk_fab copy falls, counted from
  // 1: three flops reset the core registers at edge 4, or at edge 5 where
  // the first flop takes the fall one edge late
  localparam int CORE_RESET_EDGE  = 5;

  // A fall less than this ahead of edge 1 may come within the setup and
  // hold time of the synchronizer's first flop, and the reset is then seen
  // one edge later. Only such a fall is allowed the later edge.
  localparam int CAPTURE_WINDOW_PS = 500;

  // ================================================================
  // Ports, clocks and design
  // ================================================================

  logic        clk_core;
  logic        clk_fab;
  logic        rst_core_n;
  logic        rst_fab_n;
  logic [31:0] host_in_tdata;
  logic        host_in_tvalid;
  logic        host_in_tlast;
  wire         host_in_tready;
  wire  [31:0] host_out_tdata;
  wire         host_out_tvalid;
  wire         host_out_tlast;
  logic        host_out_tready;
  logic        step_strobe;
  wire  [63:0] dac_tdata;
  wire         dac_tvalid;
  wire         dac_tlast;
  logic        dac_tready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  wire  [7:0]  scan_out;

`ifdef ROVUMA_BSE_448
  rovuma_bse_448 dut (
`else
  rovuma_bse dut (
`endif
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .clk_fab         (clk_fab),
    .rst_fab_n       (rst_fab_n),
    .host_in_tdata   (host_in_tdata),
    .host_in_tvalid  (host_in_tvalid),
    .host_in_tlast   (host_in_tlast),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tlast  (host_out_tlast),
    .host_out_tready (host_out_tready),
    .step_strobe     (step_strobe),
    .dac_tdata       (dac_tdata),
    .dac_tvalid      (dac_tvalid),
    .dac_tlast       (dac_tlast),
    .dac_tready      (dac_tready),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  real core_period;

  // Every clock edge lands on an even picosecond, and the bench moves
  // resets only on odd picoseconds, so no reset edge meets a clock edge.
  initial begin
    core_period = 6.944;
    void'($value$plusargs("period_ns=%f", core_period));
    clk_core = 0;
    forever #(core_period / 2.0) clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 0;
    #1.37;
    forever #5.0 clk_fab = ~clk_fab;
  end

  // ================================================================
  // Run state
  // ================================================================

  string       test_name;
  int unsigned seed;
  bse_engine   model;
  int          lanes;
  int          cells;
  bit          checks_on = 0;
  longint      core_cycle = 0;
  longint      fab_cycle = 0;

  longint      figure_step_cycles = 0;
  int          figure_slots_per_step = -1;
  int          steps_measured = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  always @(posedge clk_fab)
    fab_cycle <= fab_cycle + 1;

  // clk_fab edges since each reset's fall
  longint      core_fall_cycle = 0;
  longint      fab_fall_cycle  = 0;
  realtime     core_fall_time  = 0;
  realtime     fab_fall_time   = 0;
  bit          core_fall_late  = 0;
  bit          fab_fall_late   = 0;

  realtime     core_rise_time  = -1.0e6;
  realtime     fab_rise_time   = -1.0e6;

  // Every reset the bench applies keeps the minimum length, low and high
  always @(negedge rst_core_n) begin
    if (checks_on && ($realtime - core_rise_time) * 1000.0 < real'(MIN_RESET_PS) - 0.5)
      fail($sformatf("rst_core_n asserted %0.3f ns after its release", $realtime - core_rise_time));
    core_fall_cycle = fab_cycle;
    core_fall_time  = $realtime;
    core_fall_late  = 0;
  end

  always @(negedge rst_fab_n) begin
    if (checks_on && ($realtime - fab_rise_time) * 1000.0 < real'(MIN_RESET_PS) - 0.5)
      fail($sformatf("rst_fab_n asserted %0.3f ns after its release", $realtime - fab_rise_time));
    fab_fall_cycle = fab_cycle;
    fab_fall_time  = $realtime;
    fab_fall_late  = 0;
  end

  always @(posedge rst_core_n) begin
    if (($realtime - core_fall_time) * 1000.0 < real'(MIN_RESET_PS) - 0.5)
      fail($sformatf("rst_core_n held low %0.3f ns", $realtime - core_fall_time));
    core_rise_time = $realtime;
  end

  always @(posedge rst_fab_n) begin
    if (($realtime - fab_fall_time) * 1000.0 < real'(MIN_RESET_PS) - 0.5)
      fail($sformatf("rst_fab_n held low %0.3f ns", $realtime - fab_fall_time));
    fab_rise_time = $realtime;
  end

  // Number of the current clk_fab edge after the fall, for use at a rising
  // edge of clk_fab, where fab_cycle still holds the count before it
  function automatic longint core_edge();
    return fab_cycle - core_fall_cycle + 1;
  endfunction

  function automatic longint fab_edge();
    return fab_cycle - fab_fall_cycle + 1;
  endfunction

  // The late flags are set at edge 1 and read from edge 2 on
  always @(posedge clk_fab) begin
    if (core_edge() == 1)
      core_fall_late = ($realtime - core_fall_time) * 1000.0 < real'(CAPTURE_WINDOW_PS);
    if (fab_edge() == 1)
      fab_fall_late = ($realtime - fab_fall_time) * 1000.0 < real'(CAPTURE_WINDOW_PS);
  end

  // Edge at which the host link sees the core reset, and the first edge at
  // which the fabric reset holds the host pins at 0
  function automatic longint core_link_edge();
    return core_fall_late ? CORE_LINK_EDGE + 1 : CORE_LINK_EDGE;
  endfunction

  function automatic longint fab_clear_edge();
    return fab_fall_late ? FAB_CLEAR_EDGE + 1 : FAB_CLEAR_EDGE;
  endfunction

  function automatic void fail(string message);
    $display("BENCH FAIL %s: %s (time %0t, core cycle %0d)", test_name, message, $time, core_cycle);
    $finish;
  endfunction

  task automatic wait_core(int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic wait_fab(int count);
    repeat (count) @(posedge clk_fab);
  endtask

  // random delay below limit_ps that ends on an odd picosecond
  task automatic odd_delay(int limit_ps);
    longint now_ps;
    int     picoseconds;
    now_ps      = longint'($realtime * 1000.0 + 0.5);
    picoseconds = $urandom_range(limit_ps - 2, 1);
    if ((now_ps + picoseconds) % 2 == 0)
      picoseconds++;
    #(real'(picoseconds) / 1000.0);
  endtask

  // ================================================================
  // Host transmit driver
  // ================================================================

  typedef struct packed {
    logic        last;
    logic [31:0] data;
  } beat_t;

  typedef struct {
    int          id;
    logic [3:0]  op;
    logic [2:0]  lane;
    logic [7:0]  address;
    int          status;
  } expect_t;

  beat_t   tx_queue [$];
  int      tx_tag_queue [$];
  int      tx_current_tag = -1;
  bit      tx_packet_open = 0;
  bit      tx_current_first = 1;
  bit      tx_next_first = 1;
  bit      tx_hold = 0;
  int      tx_gap_percent = 0;
  bit      header_accepted [int];

  expect_t     expect_queue [$];
  logic [63:0] result_data [int];
  int          result_status [int];
  int          result_beats [int];
  int          next_id = 0;

  always @(posedge clk_fab) begin
    bit    accepted;
    beat_t beat;
    int    tag;

    accepted = host_in_tvalid && host_in_tready;
    if (accepted) begin
      tx_packet_open = !host_in_tlast;
      if (tx_current_tag >= 0) begin
        header_accepted[tx_current_tag] = 1;
        if (!rst_core_n || !rst_fab_n)
          lose_request(tx_current_tag);
      end
      tx_current_tag = -1;
    end

    if (!rst_fab_n) begin
      // The host starts over with a new packet after a fabric reset, so
      // a presented first beat is sent again and a cut packet is dropped.
      if (host_in_tvalid && !accepted) begin
        if (!tx_current_first) begin
          if (!host_in_tlast)
            drop_to_packet_end();
        end
        else begin
          tx_queue.push_front({host_in_tlast, host_in_tdata});
          tx_tag_queue.push_front(tx_current_tag);
        end
      end
      else if (tx_packet_open) begin
        drop_to_packet_end();
      end
      tx_packet_open = 0;
      tx_current_tag = -1;
      tx_next_first  = 1;
      host_in_tvalid <= 0;
    end
    else if (!host_in_tvalid || accepted) begin
      if (tx_queue.size() > 0 && !tx_hold && ($urandom_range(99) >= tx_gap_percent)) begin
        beat = tx_queue.pop_front();
        tag  = tx_tag_queue.pop_front();
        tx_current_tag   = tag;
        tx_current_first = tx_next_first;
        tx_next_first    = beat.last;
        host_in_tvalid <= 1;
        host_in_tdata  <= beat.data;
        host_in_tlast  <= beat.last;
      end
      else begin
        host_in_tvalid <= 0;
      end
    end
  end

  function automatic void drop_to_packet_end();
    beat_t beat;
    while (tx_queue.size() > 0) begin
      beat = tx_queue.pop_front();
      void'(tx_tag_queue.pop_front());
      if (beat.last)
        break;
    end
  endfunction

  function automatic logic [31:0] header(logic [3:0] op, int lane, logic [7:0] address);
    return {op, 1'b0, 3'(lane), 8'h00, address, 8'h00};
  endfunction

  function automatic void push_beat(logic [31:0] data, logic last, int tag = -1);
    tx_queue.push_back({last, data});
    tx_tag_queue.push_back(tag);
  endfunction

  function automatic int push_expect(logic [3:0] op, int lane, logic [7:0] address, int status);
    expect_t item;
    item.id       = next_id++;
    item.op       = op;
    item.lane     = 3'(lane);
    item.address  = address;
    item.status   = status;
    expect_queue.push_back(item);
    return item.id;
  endfunction

  // ================================================================
  // Host packets
  // ================================================================

  function automatic void send_reg_write(logic [7:0] address, logic [31:0] data);
    push_beat(header(OP_REG_WRITE, 0, address), 0);
    push_beat(data, 1);
  endfunction

  function automatic int send_reg_read(logic [7:0] address, int status = STATUS_OK, int lane = 0);
    int id;
    id = push_expect(OP_REG_READ, lane, address, status);
    push_beat(header(OP_REG_READ, lane, address), 1, id);
    return id;
  endfunction

  function automatic void send_mem_write(int lane, logic [7:0] address, logic [63:0] data);
    push_beat(header(OP_MEM_WRITE, lane, address), 0);
    push_beat(data[31:0], 0);
    push_beat(data[63:32], 1);
  endfunction

  function automatic int send_mem_read(int lane, logic [7:0] address, int status = STATUS_OK);
    int id;
    id = push_expect(OP_MEM_READ, lane, address, status);
    push_beat(header(OP_MEM_READ, lane, address), 1, id);
    return id;
  endfunction

  function automatic void send_load(logic [23:0] current);
    push_beat(header(OP_LOAD, 0, 8'h00), 0);
    push_beat({8'h00, current}, 1);
  endfunction

  function automatic void send_bitmap(logic [MAX_CELLS-1:0] bits);
    push_beat(header(OP_BITMAP, 0, 8'h00), 0);
    for (int j = 0; j < 2 * lanes; j++)
      push_beat(bits[32 * j +: 32], (j == 2 * lanes - 1));
  endfunction

  // Write through the model and the port together
  function automatic void reg_write(logic [7:0] address, logic [31:0] data);
    if (!model.write_register(address, data))
      fail($sformatf("bench wrote undefined register %02h", address));
    send_reg_write(address, data);
  endfunction

  function automatic void mem_write(int lane, logic [7:0] address, logic [63:0] data);
    model.write_memory(lane, address, data);
    send_mem_write(lane, address, data);
  endfunction

  function automatic void load_write(logic [23:0] current);
    model.load_current = current;
    send_load(current);
  endfunction

  function automatic void bitmap_write(logic [MAX_CELLS-1:0] bits);
    model.bitmap = bits;
    send_bitmap(bits);
  endfunction

  task automatic wait_result(int id, output logic [63:0] data, output int status);
    int timeout;
    timeout = 0;
    while (!result_status.exists(id)) begin
      @(posedge clk_fab);
      timeout++;
      if (timeout > 40000)
        fail($sformatf("no response to request %0d", id));
    end
    data   = result_data[id];
    status = result_status[id];
  endtask

  task automatic reg_read(logic [7:0] address, output logic [31:0] data);
    logic [63:0] value;
    int          status;
    int          id;
    id = send_reg_read(address);
    wait_result(id, value, status);
    if (status != STATUS_OK)
      fail($sformatf("REG_READ %02h status %0d", address, status));
    data = value[31:0];
  endtask

  task automatic reg_check(logic [7:0] address, logic [31:0] expected, string what = "");
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected)
      fail($sformatf("register %02h %s: expected %08h, seen %08h", address, what, expected, data));
  endtask

  // Compare a register with the model
  task automatic reg_check_model(logic [7:0] address, bit busy = 0);
    logic [31:0] expected;
    if (!model.read_register(address, busy, expected))
      fail($sformatf("bench read undefined register %02h", address));
    reg_check(address, expected, "against the model");
  endtask

  task automatic mem_read(int lane, logic [7:0] address, output logic [63:0] data);
    int status;
    int id;
    id = send_mem_read(lane, address);
    wait_result(id, data, status);
    if (status != STATUS_OK)
      fail($sformatf("MEM_READ lane %0d word %02h status %0d", lane, address, status));
  endtask

  // Every packet before it has been acted on when INFO comes back
  task automatic fence();
    reg_check_model(REG_INFO);
  endtask

  task automatic wait_host_idle();
    int timeout;
    timeout = 0;
    while (tx_queue.size() > 0 || host_in_tvalid) begin
      @(posedge clk_fab);
      timeout++;
      if (timeout > 100000)
        fail("host packets not accepted");
    end
  endtask

  // Every mandatory response has arrived
  task automatic drain_responses();
    int timeout;
    bit waiting;
    timeout = 0;
    do begin
      waiting = expect_queue.size() > 0;
      if (waiting) begin
        @(posedge clk_fab);
        timeout++;
        if (timeout > 40000)
          fail($sformatf("response to request %0d missing", expect_queue[0].id));
      end
    end while (waiting);
  endtask

  // ================================================================
  // Host receive, response parser and checks
  // ================================================================

  int          rx_left = 0;
  expect_t     rx_current;
  logic [63:0] rx_value;
  int          rx_index = 0;
  bit          abort_pending = 0;
  bit          presented_at_reset = 0;
  int          host_out_mode = 0;
  int          host_out_percent = 0;

  always @(posedge clk_fab) begin
    case (host_out_mode)
      0: host_out_tready <= 1;
      1: host_out_tready <= ($urandom_range(99) >= host_out_percent);
      default: host_out_tready <= 0;
    endcase
  end

  function automatic bit header_matches(expect_t item, logic [31:0] data);
    return data[31:28] == item.op && data[26:24] == item.lane && data[15:8] == item.address
           && data[27] == 0 && data[19:16] == 0 && data[7:0] == 0;
  endfunction

  function automatic void finish_response(int status);
    result_status[rx_current.id] = status;
    result_data[rx_current.id]   = rx_value;
    result_beats[rx_current.id]  = rx_index;
    rx_left = 0;
    abort_pending = 0;
  endfunction

  // SRAM words that were never written read as unknown, so only the
  // data of a MEM_READ may hold unknown bits
  function automatic void parse_beat(logic [31:0] data, logic last);
    int status;
    if ($isunknown(data) && !(rx_left > 0 && rx_current.op == OP_MEM_READ))
      fail($sformatf("unknown host_out beat %08h", data));
    if (rx_left == 0) begin
      if (data == ABORT_BEAT && last)
        fail("abort beat outside a response");
      if (expect_queue.size() == 0)
        fail($sformatf("host_out beat %08h without a request", data));
      if (abort_pending && !presented_at_reset)
        fail($sformatf("response header %08h after the core reset cut a response", data));
      presented_at_reset = 0;
      rx_current = expect_queue.pop_front();
      if (!header_matches(rx_current, data))
        fail($sformatf("response header %08h, expected op %0h lane %0d address %02h",
                       data, rx_current.op, rx_current.lane, rx_current.address));
      status   = int'(data[23:20]);
      rx_value = '0;
      rx_index = 1;
      if (rx_current.status != STATUS_ANY && status != rx_current.status)
        fail($sformatf("response %08h status %0d, expected %0d", data, status, rx_current.status));
      if (status == STATUS_ERROR) begin
        if (!last)
          fail($sformatf("ERROR response %08h without tlast", data));
        finish_response(STATUS_ERROR);
      end
      else if (status == STATUS_OK) begin
        if (last)
          fail($sformatf("response header %08h with tlast", data));
        rx_left = (rx_current.op == OP_MEM_READ) ? 2 : 1;
      end
      else begin
        fail($sformatf("response header %08h with status %0d", data, status));
      end
    end
    else begin
      if (abort_pending) begin
        if (data == ABORT_BEAT && last) begin
          finish_response(STATUS_ABORTED);
          return;
        end
        if (!presented_at_reset)
          fail($sformatf("response beat %08h after the core reset instead of the abort beat", data));
      end
      presented_at_reset = 0;
      rx_value[32 * (rx_index - 1) +: 32] = data;
      rx_index++;
      rx_left--;
      if (last != (rx_left == 0))
        fail($sformatf("response beat %0d of %08h with tlast %0b", rx_index - 1, data, last));
      if (rx_left == 0)
        finish_response(STATUS_OK);
    end
  endfunction

  // The link runs on until a reset reaches it. The core reset takes the
  // beat on the pins at its edge as presented, so its requests are settled
  // before that edge's transfer. The fabric reset clears the pins after its
  // last live edge, so its requests are settled after that edge's transfer.
  always @(posedge clk_fab) begin
    if (core_edge() == core_link_edge())
      reset_requests(1);
    if (checks_on && host_out_tvalid && host_out_tready) begin
      parse_beat(host_out_tdata, host_out_tlast);
    end
    if (fab_edge() == fab_clear_edge() - 1)
      reset_requests(0);
  end

  // A reset loses every request already taken in, except that a core
  // reset leaves the presented beat, then the abort beat if it was cut
  function automatic void lose_request(int id);
    for (int i = expect_queue.size() - 1; i >= 0; i--)
      if (expect_queue[i].id == id) begin
        result_status[id] = STATUS_LOST;
        expect_queue.delete(i);
      end
  endfunction

  function automatic void reset_requests(bit core);
    int keep;
    int lost [$];
    keep = -1;
    if (core && rx_left == 0 && host_out_tvalid && expect_queue.size() > 0)
      keep = expect_queue[0].id;
    foreach (expect_queue[i])
      if (header_accepted.exists(expect_queue[i].id) && expect_queue[i].id != keep)
        lost.push_back(expect_queue[i].id);
    foreach (lost[i])
      lose_request(lost[i]);
    // A fabric reset clears the pins and cancels the abort beat. Where it
    // has already done so, the core reset finds no beat presented and no
    // response open, so it adds no abort beat.
    if (core) begin
      abort_pending      = (rx_left > 0) || (host_out_tvalid && !host_out_tlast);
      presented_at_reset = host_out_tvalid;
    end
    else begin
      if (rx_left > 0)
        finish_response(STATUS_LOST);
      abort_pending      = 0;
      presented_at_reset = 0;
    end
  endfunction

  // Requests still queued in the bench are withdrawn during a fabric reset
  function automatic void flush_host();
    if (rst_fab_n)
      fail("bench flushed its packets outside a fabric reset");
    foreach (tx_tag_queue[i])
      if (tx_tag_queue[i] >= 0)
        lose_request(tx_tag_queue[i]);
    if (tx_current_tag >= 0)
      lose_request(tx_current_tag);
    tx_queue.delete();
    tx_tag_queue.delete();
    tx_current_tag = -1;
    tx_packet_open = 0;
    tx_next_first  = 1;
    host_in_tvalid = 0;
  endfunction

  // ================================================================
  // Stream protocol checks
  // ================================================================

  logic [32:0] hin_held;
  bit          hin_pending = 0;
  logic [32:0] hout_held;
  bit          hout_pending = 0;
  logic [64:0] dac_held;
  bit          dac_pending = 0;
  bit          dac_reset_seen = 0;
  int          ready_wait = 0;
  bit          ready_armed = 1;
  int          core_low_edges = 0;
  bit          dac_must_idle = 1;

  // Each reset holds the host pins from the edge at which it reaches the
  // host link until its release
  always @(posedge clk_fab) begin
    if (checks_on) begin
      if (!rst_fab_n && fab_edge() >= fab_clear_edge() && host_in_tready)
        fail($sformatf("host_in_tready high during rst_fab_n, clk_fab edge %0d after its fall", fab_edge()));
      if (!rst_core_n && core_edge() >= core_link_edge() && host_in_tready)
        fail($sformatf("host_in_tready high during rst_core_n, clk_fab edge %0d after its fall", core_edge()));
      if (!rst_fab_n && fab_edge() >= fab_clear_edge() && host_out_tvalid)
        fail($sformatf("host_out_tvalid high during rst_fab_n, clk_fab edge %0d after its fall", fab_edge()));
      if ($isunknown({host_in_tready, host_out_tvalid, scan_out}))
        fail("unknown host_in_tready, host_out_tvalid or scan_out");
      if (host_out_tvalid && $isunknown(host_out_tlast))
        fail("unknown host_out_tlast");

      if (hin_pending && rst_fab_n)
        if (!host_in_tvalid || {host_in_tlast, host_in_tdata} != hin_held)
          fail("host_in beat changed before it was accepted");
      // Only the fabric reset's clear may drop a presented beat, and not
      // before edge 3 after its fall
      if (hout_pending)
        if (!host_out_tvalid ? !(!rst_fab_n && fab_edge() >= FAB_CLEAR_EDGE)
                             : {host_out_tlast, host_out_tdata} != hout_held)
          fail($sformatf("host_out beat %09h changed before it was accepted", hout_held));
    end
    if (rst_core_n && rst_fab_n && !host_in_tready) begin
      ready_wait++;
      if (checks_on && ready_wait > READY_CYCLES && ready_armed)
        fail($sformatf("host_in_tready still low %0d clk_fab cycles after the reset", ready_wait));
    end
    else begin
      ready_wait = 0;
    end
    if (!rst_core_n || !rst_fab_n)
      ready_armed = 1;
    else if (host_in_tready)
      ready_armed = 0;
    hin_pending  = host_in_tvalid && !host_in_tready && rst_fab_n;
    hin_held     = {host_in_tlast, host_in_tdata};
    hout_pending = host_out_tvalid && !host_out_tready;
    hout_held    = {host_out_tlast, host_out_tdata};
  end

  always @(posedge clk_core) begin
    if (checks_on) begin
      if ($isunknown({dac_tvalid}))
        fail("unknown dac_tvalid");
      if (dac_tvalid && $isunknown(dac_tlast))
        fail("unknown dac_tlast");
      if (dac_must_idle && dac_tvalid)
        fail("dac_tvalid high after a core reset with no step started");
      if (dac_pending && !dac_reset_seen && rst_core_n)
        if (!dac_tvalid || {dac_tlast, dac_tdata} != dac_held)
          fail($sformatf("DAC beat %017h changed before it was accepted", dac_held));
    end
    // clk_core edges since the core reset's clk_fab copy fell
    if (rst_core_n)
      core_low_edges = 0;
    else if (fab_cycle - core_fall_cycle >= (core_fall_late ? CORE_SYNC_EDGE + 1 : CORE_SYNC_EDGE))
      core_low_edges++;
    if (core_low_edges >= CORE_RESET_EDGE)
      dac_must_idle = 1;
    if (!(dac_tvalid && !dac_tready))
      dac_reset_seen = 0;
    else if (!rst_core_n)
      dac_reset_seen = 1;
    dac_pending = dac_tvalid && !dac_tready;
    dac_held    = {dac_tlast, dac_tdata};
  end

  // ================================================================
  // DAC receiver
  // ================================================================

  class dac_frame;
    logic [63:0] beats [$];
    longint      end_cycle;
  endclass

  dac_frame rx_frames [$];
  dac_frame rx_partial;
  int       dac_ready_mode = 0;
  int       dac_ready_percent = 0;

  always @(posedge clk_core) begin
    case (dac_ready_mode)
      0: dac_tready <= 1;
      1: dac_tready <= ($urandom_range(99) >= dac_ready_percent);
      3: dac_tready <= !dac_tready || ($urandom_range(99) >= dac_ready_percent);
      default: dac_tready <= 0;
    endcase
  end

  always @(posedge clk_core) begin
    if (rx_partial == null)
      rx_partial = new;
    if (!rst_core_n) begin
      rx_partial.beats.delete();
    end
    else if (dac_tvalid && dac_tready) begin
      rx_partial.beats.push_back(dac_tdata);
      if (rx_partial.beats.size() > 16 * lanes + 2)
        fail($sformatf("DAC frame runs past %0d beats without dac_tlast", 16 * lanes + 2));
      if (dac_tlast) begin
        rx_partial.end_cycle = core_cycle;
        rx_frames.push_back(rx_partial);
        rx_partial = new;
      end
    end
  end

  task automatic wait_frame(output dac_frame frame, input int timeout_cycles = 1500);
    int timeout;
    timeout = 0;
    while (rx_frames.size() == 0) begin
      @(posedge clk_core);
      timeout++;
      if (timeout > timeout_cycles)
        fail("DAC frame missing");
    end
    frame = rx_frames.pop_front();
  endtask

  task automatic expect_no_frame(int cycles);
    wait_core(cycles);
    if (rx_frames.size() != 0 || rx_partial.beats.size() != 0)
      fail("DAC frame sent with no step started");
  endtask

  function automatic string cell_list(int beat);
    return $sformatf("cells %0d to %0d", 4 * beat, 4 * beat + 3);
  endfunction

  // Empty string when the frame matches. Where truncation is allowed, a
  // short frame must hold a prefix and totals marked truncated.
  function automatic string frame_difference(dac_frame frame, logic [63:0] expected [$], bit allow_truncation);
    int          voltage_beats;
    int          seen_voltage;
    logic [63:0] total;
    logic [63:0] truncated_flags;

    voltage_beats = expected.size() - 2;
    seen_voltage  = frame.beats.size() - 2;
    if (frame.beats.size() != expected.size()) begin
      if (!allow_truncation || seen_voltage < 0)
        return $sformatf("frame of %0d beats, expected %0d", frame.beats.size(), expected.size());
    end
    for (int m = 0; m < seen_voltage; m++)
      if (frame.beats[m] !== expected[m])
        return $sformatf("beat %0d (%s): expected %016h, seen %016h", m, cell_list(m), expected[m], frame.beats[m]);
    truncated_flags = (seen_voltage < voltage_beats) ? {5'd0, 1'b1, 26'd0, 5'd0, 1'b1, 26'd0} : '0;
    for (int t = 0; t < 2; t++) begin
      total = expected[voltage_beats + t] | truncated_flags;
      if (frame.beats[seen_voltage + t] !== total)
        return $sformatf("total beat %0d: expected %016h, seen %016h", t, total, frame.beats[seen_voltage + t]);
    end
    return "";
  endfunction

  // ================================================================
  // Resets
  // ================================================================

  // Low for exactly the minimum length, an even count of picoseconds, so
  // that the release stays on an odd picosecond
  task automatic hold_reset();
    #(real'(MIN_RESET_PS) / 1000.0);
  endtask

  task automatic pulse_reset(bit core, bit fab);
    odd_delay(2000);
    if (core)
      rst_core_n = 0;
    if (fab)
      rst_fab_n = 0;
    hold_reset();
    if (core)
      rst_core_n = 1;
    if (fab)
      rst_fab_n = 1;
    if (core)
      model.core_reset();
  endtask

  task automatic wait_link_ready();
    int timeout;
    timeout = 0;
    while (!host_in_tready) begin
      @(posedge clk_fab);
      timeout++;
      if (timeout > 200)
        fail("host_in_tready stays low after reset");
    end
  endtask

  task automatic power_up();
    logic [31:0] info;
    rst_core_n      = 0;
    rst_fab_n       = 0;
    host_in_tvalid  = 0;
    host_in_tdata   = '0;
    host_in_tlast   = 0;
    step_strobe     = 0;
    scan_en         = 0;
    scan_mode       = 0;
    scan_in         = '0;
    tx_current_tag  = -1;
    model           = new(6);
    lanes           = 6;
    odd_delay(2000);
    hold_reset();
    rst_core_n = 1;
    rst_fab_n  = 1;
    wait_core(4);
    checks_on = 1;
    dac_must_idle = 1;
    wait_link_ready();
    reg_read(REG_INFO, info);
    lanes = int'(info[3:0]);
    if (lanes != BUILD_LANES || info[15:8] != VERSION || info[31:16] != 0 || info[7:4] != 0)
      fail($sformatf("INFO reads %08h, expected version %02h and %0d lanes", info, VERSION, BUILD_LANES));
    cells = 64 * lanes;
    model = new(lanes);
    $display("bench: %s, LANES = %0d, seed %0d", test_name, lanes, seed);
  endtask

  // ================================================================
  // Steps
  // ================================================================

  task automatic pulse_strobe(output longint sample_cycle);
    @(posedge clk_core);
    step_strobe <= 1;
    @(posedge clk_core);
    sample_cycle = core_cycle;
    step_strobe <= 0;
  endtask

  task automatic wait_until_cycle(longint cycle);
    if (core_cycle > cycle)
      fail($sformatf("step period overrun, strobe due at cycle %0d", cycle));
    while (core_cycle < cycle)
      @(posedge clk_core);
  endtask

  // A step that the engine must start: model first, then the strobe
  task automatic start_step(output longint sample_cycle);
    model.step();
    dac_must_idle = 0;
    pulse_strobe(sample_cycle);
  endtask

  task automatic check_frame(longint sample_cycle, string tag, bit measure = 1);
    dac_frame frame;
    string    difference;
    longint   cycles;
    wait_frame(frame);
    difference = frame_difference(frame, model.frame, 0);
    if (difference != "")
      fail($sformatf("%s, step %0d: %s", tag, model.step_count - 1, difference));
    cycles = frame.end_cycle - sample_cycle;
    if (measure) begin
      if (cycles > STEP_PERIOD)
        fail($sformatf("%s: step took %0d cycles", tag, cycles));
      if (cycles > figure_step_cycles)
        figure_step_cycles = cycles;
      if (figure_slots_per_step < 0 || 4 * (frame.beats.size() - 2) < figure_slots_per_step)
        figure_slots_per_step = 4 * (frame.beats.size() - 2);
      steps_measured++;
    end
  endtask

  task automatic run_step(string tag);
    longint sample_cycle;
    start_step(sample_cycle);
    check_frame(sample_cycle, tag);
  endtask

  // Engine-visible state against the model
  task automatic check_engine_registers();
    reg_check_model(REG_STEP_COUNT);
    for (int s = 0; s < 4; s++) begin
      reg_check_model(REG_STRING_CURRENT + 8'(s));
      reg_check_model(REG_VSUM + 8'(s));
      reg_check_model(REG_RSUM + 8'(s));
    end
  endtask

  task automatic check_memory(int lane, logic [7:0] address);
    logic [63:0] data;
    mem_read(lane, address, data);
    if (data !== model.mem[lane][address])
      fail($sformatf("lane %0d word %02h: expected %016h, seen %016h", lane, address, model.mem[lane][address], data));
  endtask

  // Pipelined readback of every slot of every lane against the model
  task automatic check_all_slots();
    int          ids [int];
    logic [63:0] data;
    int          status;
    for (int l = 0; l < lanes; l++)
      for (int a = 0; a < 128; a++)
        ids[l * 256 + a] = send_mem_read(l, 8'(a));
    for (int l = 0; l < lanes; l++)
      for (int a = 0; a < 128; a++) begin
        wait_result(ids[l * 256 + a], data, status);
        if (status != STATUS_OK || data !== model.mem[l][a])
          fail($sformatf("lane %0d word %02h: expected %016h, seen %016h (status %0d)",
                         l, a, model.mem[l][a], data, status));
      end
  endtask

  // ================================================================
  // Stimulus profiles
  // ================================================================

  function automatic longint random_range(longint low, longint high);
    longint span;
    span = high - low + 1;
    return low + longint'({$urandom, $urandom} % span);
  endfunction

  function automatic logic [63:0] slot_state(longint charge, longint vrc);
    return {24'(vrc), 40'(charge)};
  endfunction

  function automatic logic [63:0] slot_second(longint hyst, longint temp, longint kq, int string_number);
    return {2'b00, 2'(string_number), 16'(kq), 24'(temp), 20'(hyst)};
  endfunction

  // kind 0: ordinary cells, 1: full scale, 2: slow rates
  function automatic void fill_memory(int kind, int strings_used);
    longint charge, vrc, hyst, temp, kq;
    logic [15:0] ocv, r0, r1, bound;
    for (int l = 0; l < lanes; l++) begin
      for (int s = 0; s < SLOTS; s++) begin
        int cell_index;
        cell_index = s * lanes + l;
        case (kind)
          1: begin
            charge = random_range(0, (64'sd1 <<< 40) - 1);
            vrc    = random_range(-(64'sd1 <<< 23), (64'sd1 <<< 23) - 1);
            hyst   = random_range(-(64'sd1 <<< 19), (64'sd1 <<< 19) - 1);
            temp   = random_range(-(64'sd1 <<< 23), (64'sd1 <<< 23) - 1);
            kq     = (cell_index % 3 == 0) ? 65535 : random_range(0, 65535);
          end
          2: begin
            charge = random_range(64'sd1 <<< 38, 3 * (64'sd1 <<< 38));
            vrc    = random_range(-2000, 2000);
            hyst   = random_range(-3000, 3000);
            temp   = random_range(300 * 4096, 500 * 4096);
            kq     = random_range(51000, 51500);
          end
          default: begin
            charge = random_range(64'sd1 <<< 36, (64'sd1 <<< 40) - (64'sd1 <<< 36));
            vrc    = random_range(-200000, 200000);
            hyst   = random_range(-20000, 20000);
            temp   = random_range(0, 800 * 4096);
            kq     = random_range(1000, 60000);
          end
        endcase
        mem_write(l, 8'(2 * s), slot_state(charge, vrc));
        mem_write(l, 8'(2 * s + 1), slot_second(hyst, temp, kq, (cell_index * strings_used) / cells));
      end
      for (int b = 0; b < 4; b++)
        for (int k = 0; k < 32; k++) begin
          case (kind)
            1: begin
              ocv   = (k % 2 == 0) ? 16'h0000 : 16'hFFFF;
              r0    = (k % 4 < 2) ? 16'hFFFF : 16'h0000;
              r1    = (k % 2 == 1) ? 16'h0000 : 16'hFFFF;
              bound = (k % 3 == 0) ? 16'hFFFF : 16'(random_range(0, 65535));
              if (b == 3) begin
                r0 = 16'hFFFF;
                r1 = 16'hFFFF;
              end
            end
            default: begin
              ocv   = 16'(30000 + 250 * k + 40 * b + random_range(0, 120));
              r0    = 16'(random_range(900, 3200));
              r1    = 16'(random_range(400, 2400));
              bound = 16'(random_range(40, 400));
            end
          endcase
          mem_write(l, 8'(CURVE_BASE + 32 * b + k), {bound, r1, r0, ocv});
        end
    end
  endfunction

  function automatic void configure(int kind, int strings_used);
    case (kind)
      1: begin
        reg_write(REG_AMBIENT, 32'h0000_0800);
        reg_write(REG_RC,      {11'd0, 5'd0, 16'hFFFF});
        reg_write(REG_HYST,    {11'd0, 5'd0, 16'hFFFF});
        reg_write(REG_HEAT,    {11'd0, 5'd0, 16'hFFFF});
        reg_write(REG_COOL,    {11'd0, 5'd0, 16'hFFFF});
        reg_write(REG_COUPLE,  {11'd0, 5'd0, 16'hFFFF});
        reg_write(REG_CHARGE,  32'd0);
        reg_write(REG_BLEED,   32'h0000_FFFF);
        reg_write(REG_BIN0,      32'h0000_0800);
        reg_write(REG_BIN0 + 1,  32'h0000_0000);
        reg_write(REG_BIN0 + 2,  32'h0000_07FF);
      end
      2: begin
        reg_write(REG_AMBIENT, 32'd400);
        reg_write(REG_RC,      {11'd0, 5'd20, 16'd34360});
        reg_write(REG_HYST,    {11'd0, 5'd20, 16'd700});
        reg_write(REG_HEAT,    {11'd0, 5'd12, 16'd900});
        reg_write(REG_COOL,    {11'd0, 5'd20, 16'd5000});
        reg_write(REG_COUPLE,  {11'd0, 5'd20, 16'd3000});
        reg_write(REG_CHARGE,  32'd8);
        reg_write(REG_BLEED,   32'd500);
        reg_write(REG_BIN0,      32'd160);
        reg_write(REG_BIN0 + 1,  32'd400);
        reg_write(REG_BIN0 + 2,  32'd640);
      end
      default: begin
        reg_write(REG_AMBIENT, 32'(random_range(200, 500)));
        reg_write(REG_RC,      {11'd0, 5'(random_range(6, 14)), 16'(random_range(1000, 65535))});
        reg_write(REG_HYST,    {11'd0, 5'(random_range(8, 16)), 16'(random_range(100, 65535))});
        reg_write(REG_HEAT,    {11'd0, 5'(random_range(2, 10)), 16'(random_range(100, 65535))});
        reg_write(REG_COOL,    {11'd0, 5'(random_range(4, 12)), 16'(random_range(100, 65535))});
        reg_write(REG_COUPLE,  {11'd0, 5'(random_range(4, 12)), 16'(random_range(100, 65535))});
        reg_write(REG_CHARGE,  32'(random_range(0, 6)));
        reg_write(REG_BLEED,   32'(random_range(100, 20000)));
        reg_write(REG_BIN0,      32'd160);
        reg_write(REG_BIN0 + 1,  32'd400);
        reg_write(REG_BIN0 + 2,  32'd640);
      end
    endcase
    for (int l = 0; l < lanes; l++)
      reg_write(REG_ADJ + 8'(l), {25'd0, 3'((l + 1) % lanes), 1'b0, 3'((l + lanes - 1) % lanes)});
    reg_write(REG_STRINGS, 32'(strings_used));
  endfunction

  function automatic logic [MAX_CELLS-1:0] random_bitmap();
    logic [MAX_CELLS-1:0] bits;
    for (int i = 0; i < MAX_CELLS; i += 32)
      bits[i +: 32] = $urandom;
    return bits & ((MAX_CELLS'(1) << cells) - 1);
  endfunction

  // Memory, registers, load and bitmap, then run
  task automatic bring_up(int kind, int strings_used, logic [23:0] current);
    fill_memory(kind, strings_used);
    configure(kind, strings_used);
    load_write(current);
    bitmap_write(random_bitmap());
    reg_write(REG_CONTROL, 32'd1);
    fence();
  endtask

  // ================================================================
  // Replay of the reference model's cases
  // ================================================================

  localparam int REPLAY_DEPTH = 32768;

  logic [35:0] replay_host   [REPLAY_DEPTH];
  logic [67:0] replay_expect [REPLAY_DEPTH];

  // Apply one whole host packet to the model as the decoder must
  function automatic void model_packet(logic [31:0] beats [$]);
    logic [3:0]  op;
    int          lane;
    logic [7:0]  address;
    op      = beats[0][31:28];
    lane    = int'(beats[0][26:24]);
    address = beats[0][15:8];
    case (op)
      OP_REG_WRITE: if (beats.size() == 2) void'(model.write_register(address, beats[1]));
      OP_MEM_WRITE: if (beats.size() == 3 && lane < lanes) model.write_memory(lane, address, {beats[2], beats[1]});
      OP_LOAD:      if (beats.size() == 2) model.load_current = beats[1][23:0];
      OP_BITMAP: begin
        if (beats.size() == 1 + 2 * lanes)
          for (int j = 0; j < 2 * lanes; j++)
            model.bitmap[32 * j +: 32] = beats[1 + j];
      end
      default: ;
    endcase
  endfunction

  // Cases for other lane counts than six carry the count in their names
  task automatic replay(string case_name);
    string       name;
    int          handle;
    int          expect_index;
    int          frames_due;
    int          steps;
    logic [31:0] packet [$];
    dac_frame    frame;
    string       difference;
    longint      sample_cycle;

    name = (lanes == 6) ? case_name : $sformatf("%s_lanes%0d", case_name, lanes);
    foreach (replay_host[i])
      replay_host[i] = 36'hE_0000_0000;
    foreach (replay_expect[i])
      replay_expect[i] = 68'hE_0000_0000_0000_0000;
    handle = $fopen({"tests/cases/", name, "_host.mem"}, "r");
    if (handle == 0)
      fail({"missing tests/cases/", name, "_host.mem"});
    $fclose(handle);
    handle = $fopen({"tests/cases/", name, "_expect.mem"}, "r");
    if (handle == 0)
      fail({"missing tests/cases/", name, "_expect.mem"});
    $fclose(handle);
    $readmemh({"tests/cases/", name, "_host.mem"}, replay_host);
    $readmemh({"tests/cases/", name, "_expect.mem"}, replay_expect);

    expect_index = 0;
    frames_due   = 0;
    steps        = 0;
    for (int i = 0; i < REPLAY_DEPTH; i++) begin
      if (replay_host[i] == 36'hE_0000_0000)
        break;
      if (replay_host[i] == 36'hF_0000_0000) begin
        fence();
        if (frames_due > 0) begin
          check_replay_frame(name, expect_index, sample_cycle);
          frames_due = 0;
        end
        if (model.run) begin
          start_step(sample_cycle);
          frames_due = 1;
          steps++;
        end
        else begin
          pulse_strobe(sample_cycle);
        end
        continue;
      end
      push_beat(replay_host[i][31:0], replay_host[i][32]);
      packet.push_back(replay_host[i][31:0]);
      if (replay_host[i][32]) begin
        if ((packet[0][31:28] == OP_REG_READ || packet[0][31:28] == OP_MEM_READ) && packet.size() == 1)
          tx_tag_queue[$] = push_expect(packet[0][31:28], int'(packet[0][26:24]), packet[0][15:8], STATUS_ANY);
        model_packet(packet);
        packet.delete();
      end
      if (tx_queue.size() > 64)
        wait_host_idle();
    end
    fence();
    if (frames_due > 0)
      check_replay_frame(name, expect_index, sample_cycle);
    if (replay_expect[expect_index] != 68'hE_0000_0000_0000_0000)
      fail($sformatf("%s replay: expected DAC beat %0d never sent", name, expect_index));
    drain_responses();
    $display("bench: %s replay, %0d steps match the case file and the model", name, steps);
  endtask

  task automatic check_replay_frame(string name, inout int expect_index, input longint sample_cycle);
    dac_frame frame;
    string    difference;
    wait_frame(frame);
    foreach (frame.beats[m]) begin
      logic [67:0] expected;
      expected = replay_expect[expect_index + m];
      if (expected == 68'hE_0000_0000_0000_0000)
        fail($sformatf("%s replay: DAC beat %0d beyond the case file", name, expect_index + m));
      if (expected[63:0] !== frame.beats[m] || expected[64] != (m == frame.beats.size() - 1))
        fail($sformatf("%s replay: DAC beat %0d (frame beat %0d): expected %017h, seen %016h",
                       name, expect_index + m, m, expected[64:0], frame.beats[m]));
    end
    expect_index += frame.beats.size();
    difference = frame_difference(frame, model.frame, 0);
    if (difference != "")
      fail($sformatf("%s replay, bench model against the case file: %s", name, difference));
    if (frame.end_cycle - sample_cycle > STEP_PERIOD)
      fail($sformatf("%s replay: step took %0d cycles", name, frame.end_cycle - sample_cycle));
    if (frame.end_cycle - sample_cycle > figure_step_cycles)
      figure_step_cycles = frame.end_cycle - sample_cycle;
    if (figure_slots_per_step < 0 || 4 * (frame.beats.size() - 2) < figure_slots_per_step)
      figure_slots_per_step = 4 * (frame.beats.size() - 2);
  endtask

  // ================================================================
  // Run: workload
  // ================================================================

  task automatic test_workload();
    longint sample_cycle;
    longint first_cycle;
    longint window_cycle;
    realtime window_start;
    realtime window_end;

    replay("workload");
    pulse_reset(1, 0);
    wait_link_ready();

    bring_up(0, 2, 24'd150000);
    first_cycle = core_cycle + 20;
    for (int n = 0; n < 10; n++) begin
      wait_until_cycle(first_cycle + n * STEP_PERIOD - 1);
      start_step(sample_cycle);
      if (n == 0) begin
        window_start = $realtime;
        window_cycle = sample_cycle;
      end
      load_write(24'(random_range(-400000, 900000)));
      bitmap_write(random_bitmap());
      fence();
      check_frame(sample_cycle, "workload");
      if (n == 6) begin
        reg_write(REG_BLEED, 32'(random_range(1000, 65535)));
        fence();
      end
    end

    // Power window of ten whole step periods, from the first sample edge
    wait_until_cycle(window_cycle + 10 * STEP_PERIOD);
    window_end = $realtime;
    reg_write(REG_CONTROL, 32'd0);
    fence();
    check_engine_registers();
    reg_check_model(REG_LOAD_CURRENT);
    for (int i = 0; i < 12; i++)
      check_memory($urandom_range(lanes - 1), 8'($urandom_range(127)));
    $display("FIGURE step_cycles %0d", figure_step_cycles);
    $display("FIGURE slots_per_step %0d", figure_slots_per_step);
    $display("FIGURE window_start_ns %0.3f", window_start);
    $display("FIGURE window_end_ns %0.3f", window_end);
  endtask

  // ================================================================
  // Run: config
  // ================================================================

  task automatic check_all_registers(bit busy = 0);
    logic [31:0] unused;
    for (int a = 0; a < 256; a++)
      if (model.read_register(8'(a), busy, unused))
        reg_check_model(8'(a), busy);
  endtask

  task automatic test_config();
    logic [7:0]  coefficients [12] = '{8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16, 8'h17,
                                       8'h18, 8'h19, 8'h1A, 8'h1B};
    logic [63:0] written;
    longint      sample_cycle;
    int          lane;
    int          slot;
    int          key;
    dac_frame    frame;
    bse_engine   old_curve;
    int          switch_slot;
    int          lanes_picked [4];
    int          slots_picked [4];
    int          ids_held [40];
    bit          ready_low_seen;

    // Reset values
    check_all_registers();

    // Register write and readback
    for (int round = 0; round < 2; round++) begin
      foreach (coefficients[i])
        reg_write(coefficients[i], $urandom);
      for (int l = 0; l < lanes; l++)
        reg_write(REG_ADJ + 8'(l), {$urandom} & 32'hFFFF_FF00 | 32'(random_range(0, lanes - 1)) | (32'(random_range(0, lanes - 1)) << 4));
      reg_write(REG_CONTROL, $urandom & 32'hFFFF_FFFD);
      check_all_registers();
    end
    reg_write(REG_CONTROL, 32'd0);

    // Memory words in every lane
    for (int l = 0; l < lanes; l++) begin
      for (int i = 0; i < 6; i++) begin
        mem_write(l, 8'($urandom_range(63) * 2), {$urandom, $urandom});
        mem_write(l, 8'($urandom_range(63) * 2 + 1), {$urandom, $urandom});
        mem_write(l, 8'(CURVE_BASE + $urandom_range(127)), {$urandom, $urandom});
      end
    end
    for (int l = 0; l < lanes; l++)
      for (int a = 0; a < 256; a++)
        if (model.mem[l][a] !== '0)
          check_memory(l, 8'(a));

    // Owner masks while running, on words written while stopped
    for (int i = 0; i < 4; i++) begin
      lanes_picked[i] = $urandom_range(lanes - 1);
      slots_picked[i] = $urandom_range(63);
      mem_write(lanes_picked[i], 8'(2 * slots_picked[i]), {$urandom, $urandom});
      mem_write(lanes_picked[i], 8'(2 * slots_picked[i] + 1), {$urandom, $urandom});
    end
    reg_write(REG_CONTROL, 32'd1);
    for (int i = 0; i < 4; i++) begin
      lane = lanes_picked[i];
      slot = slots_picked[i];
      mem_write(lane, 8'(2 * slot), {$urandom, $urandom});
      mem_write(lane, 8'(2 * slot + 1), {$urandom, $urandom});
      mem_write(lane, 8'(CURVE_BASE + $urandom_range(127)), {$urandom, $urandom});
      check_memory(lane, 8'(2 * slot));
      check_memory(lane, 8'(2 * slot + 1));
    end
    for (int a = CURVE_BASE; a < 256; a++)
      if (model.mem[lane][a] !== '0)
        check_memory(lane, 8'(a));
    reg_write(REG_CONTROL, 32'd0);
    fence();

    // Engine run for the parameter and curve cases
    fill_memory(0, 2);
    configure(0, 2);
    reg_write(REG_HEAT, {11'd0, 5'd2, 16'd60000});
    load_write(24'd600000);
    bitmap_write(random_bitmap());
    // every cell of lane 1 on breakpoint 9 of bin 1
    for (int s = 0; s < SLOTS; s++) begin
      mem_write(1, 8'(2 * s), {model.mem[1][2 * s][63:40], 5'd9, 35'(random_range(0, (64'sd1 <<< 35) - 1))});
      mem_write(1, 8'(2 * s + 1), {model.mem[1][2 * s + 1][63:44], 12'(200 + s), 12'(random_range(0, 4095)), model.mem[1][2 * s + 1][19:0]});
    end
    reg_write(REG_ADJ + 8'd2, {25'd0, 3'd7, 1'b0, 3'd1});
    reg_write(REG_ADJ + 8'd0, {25'd0, 3'd2, 1'b0, 3'(lanes)});
    reg_write(REG_CONTROL, 32'd1);
    fence();
    reg_check_model(REG_ADJ + 8'd2);
    reg_check_model(REG_ADJ + 8'd0);
    run_step("config");
    run_step("config");

    // kq and string number of one slot rewritten whole while running
    lane = (lanes > 3) ? 3 : lanes - 1;
    slot = 10;
    written = {2'b11, 2'd1, 16'd65000, 44'hABC_DEF0_1234};
    mem_write(lane, 8'(2 * slot + 1), written);
    mem_write(lane, 8'(2 * slot), {$urandom, $urandom});
    fence();
    check_memory(lane, 8'(2 * slot + 1));
    check_memory(lane, 8'(2 * slot));
    for (int n = 0; n < 3; n++)
      run_step("config after kq write");
    check_memory(lane, 8'(2 * slot + 1));
    check_memory(lane, 8'(2 * slot));

    // Curve entry of lane 1 rewritten during a sweep, OCV only
    old_curve = model.copy();
    key = CURVE_BASE + 32 + 9;
    written = model.mem[1][key];
    written[15:0] = written[15:0] - 16'd900;
    model.mem[1][key] = written;
    start_step(sample_cycle);
    old_curve.step();
    wait_core(250);
    send_mem_write(1, 8'(key), written);
    wait_frame(frame);
    switch_slot = -1;
    for (int s = 0; s < SLOTS; s++) begin
      logic [15:0] seen;
      int cell_index;
      cell_index = s * lanes + 1;
      seen = frame.beats[cell_index / 4][16 * (cell_index % 4) +: 16];
      if (seen === model.voltage[cell_index] && seen !== old_curve.voltage[cell_index]) begin
        if (switch_slot < 0)
          switch_slot = s;
      end
      else if (seen === old_curve.voltage[cell_index] && seen !== model.voltage[cell_index]) begin
        if (switch_slot >= 0)
          fail($sformatf("slot %0d of lane 1 used the old curve entry after slot %0d used the new one", s, switch_slot));
      end
      else if (seen !== model.voltage[cell_index]) begin
        fail($sformatf("cell %0d: voltage %04h matches neither curve entry (old %04h, new %04h)",
                       cell_index, seen, old_curve.voltage[cell_index], model.voltage[cell_index]));
      end
      if (switch_slot < 0)
        model.voltage[cell_index] = old_curve.voltage[cell_index];
    end
    if (switch_slot <= 0)
      fail($sformatf("curve write during the sweep took effect at slot %0d", switch_slot));
    $display("bench: curve write during the sweep took effect from slot %0d", switch_slot);
    // totals follow the voltages that were sent
    for (int s = 0; s < 4; s++)
      model.vsum[s] = 0;
    for (int c = 0; c < cells; c++) begin
      int sn;
      sn = int'(model.mem[c % lanes][2 * (c / lanes) + 1][61:60]);
      model.vsum[sn] = model.vsum[sn] + longint'(model.voltage[c]);
    end
    model.frame[16 * lanes]     = {model.total(1), model.total(0)};
    model.frame[16 * lanes + 1] = {model.total(3), model.total(2)};
    for (int m = 0; m < 16 * lanes; m++)
      model.frame[m] = {model.voltage[4 * m + 3], model.voltage[4 * m + 2], model.voltage[4 * m + 1], model.voltage[4 * m]};
    if (frame_difference(frame, model.frame, 0) != "")
      fail({"frame with the curve write: ", frame_difference(frame, model.frame, 0)});
    run_step("config after curve write");
    reg_write(REG_CONTROL, 32'd0);
    fence();
    check_memory(1, 8'(key));
    check_engine_registers();
    check_all_slots();

    // Zero coupling and cooling differences
    // With every lane its own neighbour the coupling difference is 0, and
    // the first slots of each lane sit exactly at ambient. Both products must
    // then come out exactly 0 under a nonzero coefficient, a case that random
    // temperatures almost never give.
    for (int l = 0; l < lanes; l++)
      reg_write(REG_ADJ + 8'(l), (l % 2 == 1) ? 32'h0000_0077 : {25'd0, 3'(l), 1'b0, 3'(l)});
    reg_write(REG_COUPLE, {11'd0, 5'd3, 16'(random_range(2000, 65535))});
    reg_write(REG_COOL,   {11'd0, 5'd2, 16'(random_range(2000, 65535))});
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < 4; s++) begin
        written = model.mem[l][2 * s + 1];
        written[43:20] = 24'(sext(64'(model.ambient), 12) * 4096 + random_range(0, 255));
        mem_write(l, 8'(2 * s + 1), written);
      end
    reg_write(REG_CONTROL, 32'd1);
    fence();
    run_step("zero coupling and cooling differences");
    reg_write(REG_CONTROL, 32'd0);
    fence();
    check_all_slots();

    // Responses held back: the link stalls and loses nothing
    host_out_mode = 2;
    for (int i = 0; i < 40; i++) begin
      ids_held[i] = send_reg_read(REG_AMBIENT);
      if (i == 20)
        load_write(24'd4321);
    end
    ready_low_seen = 0;
    repeat (400) begin
      @(posedge clk_fab);
      if (!host_in_tready)
        ready_low_seen = 1;
    end
    if (!ready_low_seen)
      fail("host_in_tready stayed high with the responses held back");
    host_out_mode = 0;
    foreach (ids_held[i]) begin
      logic [63:0] data;
      int          status;
      wait_result(ids_held[i], data, status);
      if (status != STATUS_OK || data[31:0] !== {20'd0, model.ambient})
        fail($sformatf("held-back response %0d: status %0d, data %08h", i, status, data[31:0]));
    end
    reg_check_model(REG_LOAD_CURRENT);
  endtask

  // ================================================================
  // Run: malformed
  // ================================================================

  int expected_errors = 0;

  task automatic good_packet_after(string what);
    logic [31:0] value;
    value = 32'(random_range(0, 4095));
    reg_write(REG_AMBIENT, value);
    reg_check(REG_AMBIENT, value, {"good packet after ", what});
    reg_check(REG_PACKET_ERRORS, 32'(expected_errors), {"PACKET_ERRORS after ", what});
  endtask

  task automatic bad_packet(string what, logic [31:0] beats [$], int read_lane = -1, logic [3:0] read_op = 0);
    int id;
    id = -1;
    if (read_lane >= 0)
      id = push_expect(read_op, read_lane, beats[0][15:8], STATUS_ERROR);
    foreach (beats[i])
      push_beat(beats[i], i == beats.size() - 1, (i == 0) ? id : -1);
    expected_errors++;
    model.packet_errors = expected_errors;
    good_packet_after(what);
  endtask

  // From beat 17 on, the packet is a well-formed one of its own op, so a
  // beat count that wrapped at 16 instead of holding would act on it.
  task automatic wrapped_packet(string what, logic [3:0] op, int lane, logic [7:0] address,
                                logic [31:0] tail [$], int rounds = 1);
    logic [31:0] beats [$];
    bit          read;
    beats = '{};
    for (int r = 0; r < rounds; r++) begin
      beats.push_back(header(op, lane, address));
      for (int i = 1; i < 16; i++)
        beats.push_back($urandom);
    end
    beats.push_back(header(op, lane, address));
    foreach (tail[i])
      beats.push_back(tail[i]);
    read = (op == OP_REG_READ || op == OP_MEM_READ);
    bad_packet($sformatf("%s of %0d beats", what, beats.size()), beats, read ? lane : -1, op);
  endtask

  // The good reads right behind an ERROR response must come back OK
  task automatic reads_after_error(string what, logic [31:0] beats [$], int read_lane, logic [3:0] read_op,
                                   bit memory_first);
    int          memory_id;
    int          register_id;
    int          lane;
    logic [7:0]  address;
    logic [63:0] data;
    int          status;
    int          id;

    id = push_expect(read_op, read_lane, beats[0][15:8], STATUS_ERROR);
    foreach (beats[i])
      push_beat(beats[i], i == beats.size() - 1, (i == 0) ? id : -1);
    expected_errors++;
    model.packet_errors = expected_errors;
    lane    = $urandom_range(lanes - 1);
    address = 8'($urandom_range(255));
    if (memory_first) begin
      memory_id   = send_mem_read(lane, address);
      register_id = send_reg_read(REG_BLEED);
    end
    else begin
      register_id = send_reg_read(REG_BLEED);
      memory_id   = send_mem_read(lane, address);
    end
    wait_result(memory_id, data, status);
    if (status != STATUS_OK || data !== model.mem[lane][address])
      fail($sformatf("MEM_READ after %s: status %0d, lane %0d word %02h expected %016h, seen %016h",
                     what, status, lane, address, model.mem[lane][address], data));
    wait_result(register_id, data, status);
    if (status != STATUS_OK || data[31:0] !== {16'd0, model.bleed})
      fail($sformatf("REG_READ after %s: status %0d, BLEED expected %04h, seen %08h",
                     what, status, model.bleed, data[31:0]));
    good_packet_after(what);
  endtask

  task automatic test_malformed();
    logic [31:0] beats [$];
    logic [7:0]  read_only [13] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h30, 8'h31, 8'h34, 8'h38, 8'h3B, 8'h3C, 8'h3F};
    logic [7:0]  undefined [7]  = '{8'h07, 8'h0F, 8'h1C, 8'h2F, 8'h35, 8'h40, 8'hFF};

    expected_errors = 0;
    fill_memory(0, 2);
    configure(0, 2);
    load_write(24'd12345);
    bitmap_write(random_bitmap());
    fence();

    // Unknown operations
    for (int op = 0; op < 16; op++) begin
      if (op >= 1 && op <= 6)
        continue;
      beats = '{{4'(op), 28'h0001000}};
      if (op == 7)
        beats = '{{4'(op), 28'h0001000}, 32'h1000_1000, 32'h0000_0123};
      bad_packet($sformatf("unknown op %0h", op), beats);
    end

    // Short packets
    beats = '{header(OP_REG_WRITE, 0, REG_AMBIENT)};
    bad_packet("REG_WRITE of one beat", beats);
    beats = '{header(OP_MEM_WRITE, 0, 8'h05), 32'hDEAD_BEEF};
    bad_packet("MEM_WRITE of two beats", beats);
    beats = '{header(OP_LOAD, 0, 8'h00)};
    bad_packet("LOAD of one beat", beats);
    beats = '{header(OP_BITMAP, 0, 8'h00)};
    for (int j = 0; j < 2 * lanes - 1; j++)
      beats.push_back($urandom);
    bad_packet("BITMAP one word short", beats);

    // Long packets
    beats = '{header(OP_REG_WRITE, 0, REG_BLEED), 32'h0000_7777, 32'h0000_0001};
    bad_packet("REG_WRITE of three beats", beats);
    beats = '{header(OP_REG_READ, 0, REG_BLEED), 32'h0};
    bad_packet("REG_READ of two beats", beats, 0, OP_REG_READ);
    beats = '{header(OP_MEM_WRITE, 1, 8'h07), 32'h1111_1111, 32'h2222_2222, 32'h3};
    bad_packet("MEM_WRITE of four beats", beats);
    beats = '{header(OP_MEM_READ, 2, 8'h09), 32'h0};
    bad_packet("MEM_READ of two beats", beats, 2, OP_MEM_READ);
    beats = '{header(OP_LOAD, 0, 8'h00), 32'h0000_0999, 32'h0};
    bad_packet("LOAD of three beats", beats);
    beats = '{header(OP_BITMAP, 0, 8'h00)};
    for (int j = 0; j < 2 * lanes + 1; j++)
      beats.push_back($urandom);
    bad_packet("BITMAP one word long", beats);

    // Lanes beyond LANES
    for (int l = lanes; l < 8; l++) begin
      beats = '{header(OP_MEM_WRITE, l, 8'h04), 32'h5555_5555, 32'h6666_6666};
    bad_packet($sformatf("MEM_WRITE to lane %0d", l), beats);
      beats = '{header(OP_MEM_READ, l, 8'h04)};
    bad_packet($sformatf("MEM_READ of lane %0d", l), beats, l, OP_MEM_READ);
    end

    // Read-only and undefined addresses
    foreach (read_only[i]) begin
      beats = '{header(OP_REG_WRITE, 0, read_only[i]), 32'hFFFF_FFFF};
      bad_packet($sformatf("REG_WRITE to read-only %02h", read_only[i]), beats);
    end
    foreach (undefined[i]) begin
      beats = '{header(OP_REG_WRITE, 0, undefined[i]), 32'h0000_0001};
      bad_packet($sformatf("REG_WRITE to undefined %02h", undefined[i]), beats);
    end
    beats = '{header(OP_REG_WRITE, 0, REG_ADJ + 8'(lanes)), 32'h0000_0011};
    bad_packet($sformatf("REG_WRITE to ADJ of lane %0d", lanes), beats);

    // Undefined reads get an ERROR response
    foreach (undefined[i]) begin
      beats = '{header(OP_REG_READ, 0, undefined[i])};
      bad_packet($sformatf("REG_READ of undefined %02h", undefined[i]), beats, 0, OP_REG_READ);
    end

    // Good reads at once after an ERROR response
    beats = '{header(OP_REG_READ, 0, 8'h07)};
    reads_after_error("REG_READ of undefined 07", beats, 0, OP_REG_READ, 1);
    beats = '{header(OP_MEM_READ, 7, 8'h10)};
    reads_after_error("MEM_READ of lane 7", beats, 7, OP_MEM_READ, 1);
    beats = '{header(OP_MEM_READ, 3, 8'h90), 32'h0};
    reads_after_error("MEM_READ of two beats", beats, 3, OP_MEM_READ, 1);
    beats = '{header(OP_REG_READ, 0, REG_AMBIENT), 32'h0};
    reads_after_error("REG_READ of two beats", beats, 0, OP_REG_READ, 0);

    // Packets past sixteen beats
    wrapped_packet("REG_WRITE", OP_REG_WRITE, 0, REG_BLEED, '{{16'd0, ~model.bleed}});
    reg_check_model(REG_BLEED);
    wrapped_packet("REG_WRITE", OP_REG_WRITE, 0, REG_BLEED, '{{16'd0, ~model.bleed}}, 2);
    reg_check_model(REG_BLEED);
    wrapped_packet("MEM_WRITE", OP_MEM_WRITE, 1, 8'h85, '{~model.mem[1][8'h85][31:0], ~model.mem[1][8'h85][63:32]});
    check_memory(1, 8'h85);
    wrapped_packet("MEM_WRITE", OP_MEM_WRITE, 2, 8'h0C, '{~model.mem[2][8'h0C][31:0], ~model.mem[2][8'h0C][63:32]});
    check_memory(2, 8'h0C);
    wrapped_packet("LOAD", OP_LOAD, 0, 8'h00, '{{8'h00, ~model.load_current}});
    reg_check_model(REG_LOAD_CURRENT);
    begin
      logic [31:0] words [$];
      for (int j = 0; j < 2 * lanes; j++)
        words.push_back(~model.bitmap[32 * j +: 32]);
      wrapped_packet("BITMAP", OP_BITMAP, 0, 8'h00, words);
    end
    wrapped_packet("MEM_READ", OP_MEM_READ, 2, 8'h0B, '{});
    wrapped_packet("REG_READ", OP_REG_READ, 0, REG_BLEED, '{});

    // Nothing of the bad packets was applied
    reg_check_model(REG_BLEED);
    reg_check_model(REG_LOAD_CURRENT);
    check_memory(0, 8'h05);
    check_memory(1, 8'h07);
    check_memory(1, 8'h85);
    check_memory(2, 8'h0C);

    // A large bleed shows every bitmap bit in the frames
    reg_write(REG_BLEED, 32'd30000);
    reg_write(REG_CONTROL, 32'd1);
    fence();
    run_step("malformed");
    run_step("malformed");
    reg_write(REG_CONTROL, 32'd2);
    model.packet_errors = 0;
    fence();
    reg_check(REG_PACKET_ERRORS, 32'd0, "after clear");
    reg_check_model(REG_CONTROL);
  endtask

  // ================================================================
  // Run: backpressure
  // ================================================================

  task automatic test_backpressure();
    longint      sample_cycle;
    dac_frame    frame;
    string       difference;
    bse_engine   frames [$];
    logic [31:0] status;
    int          matched;

    bring_up(0, 2, 24'd300000);

    // Single-cycle stalls
    dac_ready_mode    = 3;
    dac_ready_percent = 15;
    for (int n = 0; n < 3; n++) begin
      start_step(sample_cycle);
      load_write(24'(random_range(0, 700000)));
      fence();
      check_frame(sample_cycle, "single-cycle stalls", 0);
    end
    wait_core(100);
    dac_ready_mode = 0;
    reg_check(REG_STATUS, 32'h4, "after single-cycle stalls");
    reg_check(REG_DROPPED_FRAMES, 32'd0, "after single-cycle stalls");

    // Held low from early in one step to the middle of the next
    start_step(sample_cycle);
    frames.push_back(model.copy());
    load_write(24'd800000);
    fence();
    wait_until_cycle(sample_cycle + 150);
    dac_ready_mode = 2;
    wait_until_cycle(sample_cycle + STEP_PERIOD - 2);
    start_step(sample_cycle);
    frames.push_back(model.copy());
    wait_core(300);
    dac_ready_mode = 0;
    wait_until_cycle(sample_cycle + STEP_PERIOD - 2);
    start_step(sample_cycle);
    frames.push_back(model.copy());

    // Frames in step order, a whole frame may be missing
    matched = 0;
    while (matched < 2) begin
      wait_frame(frame, 2000);
      while (1) begin
        if (frames.size() == 0)
          fail("DAC frame matches no step");
        difference = frame_difference(frame, frames[0].frame, 1);
        if (difference == "")
          break;
        model.dropped_frames++;
        $display("bench: frame of step %0d not sent", frames[0].step_count - 1);
        void'(frames.pop_front());
      end
      if (matched == 0 && frame.beats.size() == 16 * lanes + 2)
        fail("frame held back by dac_tready was not truncated");
      if (matched == 0)
        $display("bench: frame of step %0d truncated to %0d beats", frames[0].step_count - 1, frame.beats.size());
      void'(frames.pop_front());
      matched++;
    end
    if (frames.size() != 0)
      fail("last DAC frame missing");
    if (model.dropped_frames != 1)
      fail($sformatf("%0d frames dropped, expected 1", model.dropped_frames));
    model.dac_overflow = 1;
    wait_core(100);
    reg_check_model(REG_DROPPED_FRAMES);
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check_model(REG_STATUS);

    // Normal again
    run_step("after back-pressure");
    reg_write(REG_CONTROL, 32'd3);
    fence();
    reg_check_model(REG_STATUS);
    reg_check_model(REG_DROPPED_FRAMES);
    run_step("after clear");
  endtask

  // ================================================================
  // Run: strings4
  // ================================================================

  task automatic test_strings4();
    longint sample_cycle;

    bring_up(0, 4, 24'd500000);
    figure_step_cycles = 0;
    for (int n = 0; n < 4; n++) begin
      start_step(sample_cycle);
      load_write(24'(random_range(-300000, 900000)));
      fence();
      check_frame(sample_cycle, "four strings");
    end
    $display("bench: step_cycles at four strings %0d", figure_step_cycles);
    check_timed_reads();
    if (model.active[0] + model.active[1] + model.active[2] + model.active[3] != 4)
      fail("four strings not all active");
    figure_step_cycles = 0;
    reg_write(REG_STRINGS, 32'd2);
    fence();
    for (int n = 0; n < 3; n++) begin
      start_step(sample_cycle);
      load_write(24'(random_range(-300000, 900000)));
      fence();
      check_frame(sample_cycle, "two strings");
    end
    $display("bench: step_cycles at two strings %0d", figure_step_cycles);
    reg_write(REG_STRINGS, 32'd7);
    fence();
    reg_check_model(REG_STRINGS);
    run_step("STRINGS above four");
    if (model.active[0] + model.active[1] + model.active[2] + model.active[3] != 4)
      fail("STRINGS = 7 did not act as four");
    reg_write(REG_CONTROL, 32'd0);
    fence();
    check_engine_registers();
  endtask

  // Host reads timed against the sweep
  // Each step sends one read to every lane, to slot 1 + 9k in lane k, at
  // the same offset from that slot's window, and the offset moves by one
  // or a few cycles from step to step. The lanes run in lockstep, so a
  // read that reaches a lane after its slot was read must return the
  // written-back state in every lane alike. Offsets are taken against the
  // end of the step's frame, which follows the sweep by a fixed time.
  // The clock crossing moves a read by a cycle or two, hence the margin.
  localparam int TIMED_FIRST   = 32;
  localparam int TIMED_LAST    = 159;
  localparam int TIMED_MARGIN  = 3;
  localparam int CURVE_SPREAD  = 16;

  task automatic timed_step(bit curve, int offset, inout int last_old [], inout int first_new [],
                            inout longint fastest, inout longint slowest);
    bse_engine   earlier;
    dac_frame    frame;
    string       difference;
    longint      sample_cycle;
    longint      sent [$];
    logic [7:0]  words [$];
    int          ids [$];
    logic [63:0] data;
    int          status;
    int          slot;
    longint      latency;
    longint      relative;

    earlier = model.copy();
    start_step(sample_cycle);
    for (int l = 0; l < lanes; l++) begin
      slot = 1 + 9 * l;
      words.push_back(curve ? 8'(CURVE_BASE + 2 * slot + 1) : 8'(2 * slot));
      while (core_cycle < sample_cycle + offset + 8 * slot)
        @(posedge clk_core);
      sent.push_back(core_cycle);
      ids.push_back(send_mem_read(l, words[l]));
      wait_result(ids[l], data, status);
      latency = core_cycle - sent[l];
      if (status != STATUS_OK)
        fail($sformatf("timed read of lane %0d word %02h: status %0d", l, words[l], status));
      if (curve) begin
        if (data !== model.mem[l][words[l]])
          fail($sformatf("timed read of lane %0d word %02h: expected %016h, seen %016h",
                         l, words[l], model.mem[l][words[l]], data));
        if (latency < fastest)
          fastest = latency;
        if (latency > slowest)
          slowest = latency;
      end
      else if (data !== earlier.mem[l][words[l]] && data !== model.mem[l][words[l]]) begin
        fail($sformatf("timed read of lane %0d word %02h: %016h is neither %016h before nor %016h after the step",
                       l, words[l], data, earlier.mem[l][words[l]], model.mem[l][words[l]]));
      end
    end

    wait_frame(frame);
    difference = frame_difference(frame, model.frame, 0);
    if (difference != "")
      fail($sformatf("timed reads, step %0d: %s", model.step_count - 1, difference));
    if (curve)
      return;

    // offsets against the frame end, old and new state apart
    foreach (words[l]) begin
      if (earlier.mem[l][words[l]] === model.mem[l][words[l]])
        continue;
      wait_result(ids[l], data, status);
      relative = sent[l] - 8 * int'(words[l][6:1]) - frame.end_cycle;
      if (data === model.mem[l][words[l]]) begin
        if (relative < first_new[l])
          first_new[l] = int'(relative);
      end
      else if (relative > last_old[l]) begin
        last_old[l] = int'(relative);
      end
    end
  endtask

  task automatic check_timed_reads();
    int     last_old [] = new[lanes];
    int     first_new [] = new[lanes];
    longint fastest = 1 << 30;
    longint slowest = 0;

    foreach (last_old[l]) begin
      last_old[l]  = -(1 << 30);
      first_new[l] = 1 << 30;
    end
    for (int offset = TIMED_FIRST; offset <= TIMED_LAST; offset += 2)
      timed_step(0, offset, last_old, first_new, fastest, slowest);
    for (int offset = TIMED_FIRST; offset <= TIMED_LAST; offset += 8)
      timed_step(1, offset, last_old, first_new, fastest, slowest);

    // lockstep, so one boundary for all lanes
    foreach (last_old[l])
      $display("bench: lane %0d timed reads, last old state at %0d, first new state at %0d",
               l, last_old[l], first_new[l]);
    $display("bench: curve reads during the sweep took %0d to %0d cycles", fastest, slowest);
    foreach (last_old[a]) begin
      if (last_old[a] < -(1 << 29) || first_new[a] > (1 << 29))
        fail($sformatf("lane %0d timed reads did not cross the slot read", a));
      foreach (first_new[b])
        if (last_old[a] >= first_new[b] + TIMED_MARGIN)
          fail($sformatf("lane %0d returned the state before write-back at offset %0d, lane %0d the new state from offset %0d",
                         a, last_old[a], b, first_new[b]));
    end

    // curve entries are never in flight
    if (slowest - fastest > CURVE_SPREAD)
      fail($sformatf("curve reads during the sweep waited, %0d to %0d cycles", fastest, slowest));
  endtask

  // ================================================================
  // Run: fullscale
  // ================================================================

  task automatic test_fullscale();
    logic [23:0] currents [6] = '{24'h7FFFFF, 24'h800000, 24'h7FFFFF, 24'h800001, 24'h800000, 24'h7FFFF0};
    longint      vrc_top;
    longint      distance [8] = '{0, 1, 3, 5000, 65536, 70000, 140000, 1000000};
    int          lane_picked [8];
    int          slot_picked [8];
    int          at_top;
    int          below_top;

    replay("fullscale");
    pulse_reset(1, 0);
    wait_link_ready();

    bring_up(1, 1, 24'h7FFFFF);
    bitmap_write({MAX_CELLS{1'b1}} & ((MAX_CELLS'(1) << cells) - 1));
    fence();
    run_step("full scale");

    // RC branch at and just below its positive limit
    // Full-scale current on bin 3, where R1 is FFFF, puts the target at
    // 2^23 - 1. Branches that start a short distance below it end on the
    // limit, and those farther down end a few LSB short of it.
    vrc_top = (64'sd1 <<< 23) - 1;
    reg_write(REG_CONTROL, 32'd0);
    fence();
    for (int i = 0; i < 8; i++) begin
      lane_picked[i] = i % lanes;
      slot_picked[i] = 8 * i + 5;
      mem_write(lane_picked[i], 8'(2 * slot_picked[i]),
                slot_state(random_range(0, (64'sd1 <<< 40) - 1), vrc_top - distance[i]));
      mem_write(lane_picked[i], 8'(2 * slot_picked[i] + 1),
                slot_second(random_range(-4000, 4000), 64'h7FF000 + random_range(0, 4095), random_range(0, 65535), 0));
    end
    reg_write(REG_CONTROL, 32'd1);
    fence();
    run_step("RC branch at its positive limit");
    at_top    = 0;
    below_top = 0;
    for (int i = 0; i < 8; i++) begin
      logic [23:0] vrc_new;
      vrc_new = model.mem[lane_picked[i]][2 * slot_picked[i]][63:40];
      if (vrc_new == 24'h7FFFFF)
        at_top++;
      else if (vrc_new >= 24'h7FFF00)
        below_top++;
      check_memory(lane_picked[i], 8'(2 * slot_picked[i]));
      check_memory(lane_picked[i], 8'(2 * slot_picked[i] + 1));
    end
    if (at_top == 0 || below_top == 0)
      fail($sformatf("RC branches: %0d on the positive limit and %0d just below it", at_top, below_top));
    $display("bench: %0d RC branches on the positive limit and %0d just below it", at_top, below_top);

    for (int n = 0; n < 6; n++) begin
      load_write(currents[n]);
      if (n == 3) begin
        reg_write(REG_STRINGS, 32'd2);
        bitmap_write(random_bitmap());
      end
      fence();
      run_step("full scale");
    end
    reg_write(REG_CONTROL, 32'd0);
    fence();
    check_engine_registers();
    for (int i = 0; i < 12; i++)
      check_memory($urandom_range(lanes - 1), 8'($urandom_range(127)));
  endtask

  // ================================================================
  // Run: slowrates
  // ================================================================

  task automatic test_slowrates();
    longint sample_cycle;

    replay("slowrates");
    pulse_reset(1, 0);
    wait_link_ready();

    // 50 Ah cells on two strings, 1C then 0.1C per string
    bring_up(2, 2, 24'd1000000);
    for (int n = 0; n < 24; n++) begin
      start_step(sample_cycle);
      if (n == 12)
        load_write(24'd100000);
      fence();
      check_frame(sample_cycle, "slow rates", 0);
    end
    reg_write(REG_CONTROL, 32'd0);
    fence();
    check_engine_registers();
    for (int l = 0; l < lanes; l++)
      for (int s = 0; s < 4; s++) begin
        check_memory(l, 8'(2 * s));
        check_memory(l, 8'(2 * s + 1));
      end
  endtask

  // ================================================================
  // Run: strobe_commit
  // ================================================================

  // The last beat of a LOAD or BITMAP packet lands at offsets around the
  // strobe, and the step must use the whole old copy or the whole new one.
  task automatic test_strobe_commit();
    longint      sample_cycle;
    dac_frame    frame;
    bse_engine   old_copy;
    bse_engine   new_copy;
    int          new_seen;
    int          old_seen;
    logic [23:0] next_load;
    logic [MAX_CELLS-1:0] next_bitmap;
    int          offset;

    bring_up(0, 2, 24'd200000);
    reg_write(REG_BLEED, 32'd30000);
    fence();
    run_step("strobe_commit");

    for (int kind = 0; kind < 2; kind++) begin
      new_seen = 0;
      old_seen = 0;
      for (offset = -22; offset <= 4; offset++) begin
        old_copy = model.copy();
        if (kind == 0) begin
          next_load = (model.load_current == 24'd200000) ? 24'd700000 : 24'd200000;
          new_copy = model.copy();
          new_copy.load_current = next_load;
          push_beat(header(OP_LOAD, 0, 8'h00), 0);
          wait_host_idle();
          tx_hold = 1;
          push_beat({8'h00, next_load}, 1);
        end
        else begin
          next_bitmap = (model.bitmap[0]) ? '0 : ({MAX_CELLS{1'b1}} & ((MAX_CELLS'(1) << cells) - 1));
          new_copy = model.copy();
          new_copy.bitmap = next_bitmap;
          push_beat(header(OP_BITMAP, 0, 8'h00), 0);
          for (int j = 0; j < 2 * lanes - 1; j++)
            push_beat(next_bitmap[32 * j +: 32], 0);
          wait_host_idle();
          tx_hold = 1;
          push_beat(next_bitmap[32 * (2 * lanes - 1) +: 32], 1);
        end
        wait_core(40 + $urandom_range(3));
        if (offset < 0) begin
          tx_hold = 0;
          wait_core(-offset);
          model = new_copy;
          old_copy.step();
          new_copy.step();
          dac_must_idle = 0;
          pulse_strobe(sample_cycle);
        end
        else begin
          model = new_copy;
          old_copy.step();
          new_copy.step();
          dac_must_idle = 0;
          pulse_strobe(sample_cycle);
          wait_core(offset);
          tx_hold = 0;
        end
        wait_host_idle();
        wait_frame(frame);
        if (frame_difference(frame, new_copy.frame, 0) == "") begin
          new_seen++;
          model = new_copy;
        end
        else if (frame_difference(frame, old_copy.frame, 0) == "") begin
          old_seen++;
          // the new copy is committed for the next step
          model = old_copy;
          if (kind == 0)
            model.load_current = next_load;
          else
            model.bitmap = next_bitmap;
        end
        else begin
          fail($sformatf("%s tlast at offset %0d: torn copy (old: %s; new: %s)",
                         kind ? "BITMAP" : "LOAD", offset,
                         frame_difference(frame, old_copy.frame, 0), frame_difference(frame, new_copy.frame, 0)));
        end
        fence();
        reg_check_model(REG_LOAD_CURRENT);
        wait_core(100);
      end
      $display("bench: %s commit, %0d steps took the new copy and %0d the old",
               kind ? "BITMAP" : "LOAD", new_seen, old_seen);
      if (new_seen == 0 || old_seen == 0)
        fail("the offsets did not reach both sides of the strobe");
    end
  endtask

  // ================================================================
  // Run: reset_core
  // ================================================================

  // After a reset in the sweep, slots before the cut hold the new step,
  // later ones the old, and one slot may hold a new state word only
  task automatic check_cut_sweep(bse_engine previous, bse_engine later, int lane_for_curve, output int cut_slot);
    int          ids [int];
    logic [63:0] data [int];
    int          status;
    int          phase;
    int          torn;
    bit          state_new, state_old, second_new, second_old;

    for (int l = 0; l < lanes; l++)
      for (int a = 0; a < 128; a++)
        ids[l * 256 + a] = send_mem_read(l, 8'(a));
    for (int a = CURVE_BASE; a < 256; a++)
      ids[lane_for_curve * 256 + a] = send_mem_read(lane_for_curve, 8'(a));
    foreach (ids[key]) begin
      wait_result(ids[key], data[key], status);
      if (status != STATUS_OK)
        fail($sformatf("readback of word %0d after the cut sweep: status %0d", key, status));
    end
    for (int a = CURVE_BASE; a < 256; a++)
      if (data[lane_for_curve * 256 + a] !== previous.mem[lane_for_curve][a])
        fail($sformatf("curve word %02h of lane %0d changed by the core reset", a, lane_for_curve));

    cut_slot = 64;
    for (int l = 0; l < lanes; l++) begin
      // 0: new words, 1: slots with a new state word, 2: old words. A
      // window writes the state word of one slot and then the second word
      // of the slot before it, so a reset between these two writes leaves
      // two such slots in a row.
      phase = 0;
      torn  = 0;
      for (int s = 0; s < SLOTS; s++) begin
        logic [63:0] state;
        logic [63:0] second;
        state  = data[l * 256 + 2 * s];
        second = data[l * 256 + 2 * s + 1];
        state_new  = (state === later.mem[l][2 * s]);
        state_old  = (state === previous.mem[l][2 * s]);
        second_new = (second === later.mem[l][2 * s + 1]);
        second_old = (second === previous.mem[l][2 * s + 1]);
        if (!(state_new || state_old) || !(second_new || second_old))
          fail($sformatf("lane %0d slot %0d after the core reset: %016h %016h matches neither step (old %016h %016h, new %016h %016h)",
                         l, s, state, second, previous.mem[l][2 * s], previous.mem[l][2 * s + 1],
                         later.mem[l][2 * s], later.mem[l][2 * s + 1]));
        if (phase == 0 && !(state_new && second_new)) begin
          phase = (state_new && second_old) ? 1 : 2;
          torn  = (phase == 1) ? 1 : 0;
          if (phase == 1 && l == 0)
            $display("bench: slot %0d holds a new state word with its old second word", s);
          if (s < cut_slot)
            cut_slot = s;
        end
        else if (phase == 1) begin
          if (torn == 1 && state_new && !state_old && second_old) begin
            torn = 2;
            if (l == 0)
              $display("bench: slot %0d also holds a new state word with its old second word", s);
          end
          else begin
            phase = 2;
          end
        end
        if (phase == 2 && !(state_old && second_old))
          fail($sformatf("lane %0d slot %0d holds new words after an older slot", l, s));
        previous.mem[l][2 * s]     = state;
        previous.mem[l][2 * s + 1] = second;
      end
    end
  endtask

  task automatic restart_engine(logic [MAX_CELLS-1:0] bits);
    configure(0, 2);
    reg_write(REG_BLEED, 32'd20000);
    load_write(24'd400000);
    bitmap_write(bits);
    reg_write(REG_CONTROL, 32'd1);
    fence();
  endtask

  task automatic test_reset_core();
    longint      sample_cycle;
    bse_engine   previous;
    int          cut_slot;
    int          id;
    logic [63:0] data;
    int          status;
    logic [31:0] value;
    logic [MAX_CELLS-1:0] all_cells;

    all_cells = {MAX_CELLS{1'b1}} & ((MAX_CELLS'(1) << cells) - 1);
    fill_memory(0, 2);
    fence();

    for (int window = 0; window < 8; window++) begin
      restart_engine(all_cells);
      previous = model.copy();
      start_step(sample_cycle);

      // overrun early in the step, so the flag is set at the reset
      strobe_at(sample_cycle + 30);
      model.overrun_strobe();
      reg_check_model(REG_STATUS, 1);
      wait_until_cycle(sample_cycle + 280 + window);

      // mid packet in and mid response out at the same reset
      if (window == 0) begin
        host_out_mode = 2;
        id = send_mem_read(2, 8'h11);
        push_beat(header(OP_BITMAP, 0, 8'h00), 0);
        for (int j = 0; j < 2 * lanes; j++)
          push_beat((j % 2 == 0) ? header(OP_REG_WRITE, 0, REG_AMBIENT) : 32'h0000_0ABC, j == 2 * lanes - 1);
        while (!host_out_tvalid || tx_queue.size() > 2 * lanes - 4)
          @(posedge clk_fab);
      end
      pulse_reset(1, 0);
      if (window == 0) begin
        wait_fab(20);
        host_out_mode = 0;
        wait_result(id, data, status);
        if (status != STATUS_ABORTED || result_beats[id] != 1)
          fail($sformatf("response cut by the core reset: status %0d after %0d beats, expected the abort beat after the header",
                         status, result_beats[id]));
      end

      // access in the first cycle after the reset
      reg_check(REG_AMBIENT, 32'd0, "first access after the core reset");
      check_all_registers();
      previous.core_reset();
      check_cut_sweep(previous, model, window % lanes, cut_slot);
      if (cut_slot == 0 || cut_slot == 64)
        fail($sformatf("core reset did not cut the sweep (cut at slot %0d)", cut_slot));
      $display("bench: core reset at window offset %0d cut the sweep at slot %0d", window, cut_slot);
      model = previous;
    end

    // the engine runs on from the cut contents
    restart_engine(all_cells);
    run_step("after the cut sweeps");
    start_step(sample_cycle);
    strobe_at(sample_cycle + 30);
    model.overrun_strobe();
    check_frame(sample_cycle, "after the cut sweeps");
    reg_check_model(REG_STATUS);

    // reset between two packets, then a packet and a strobe in the
    // first cycle after it
    reg_write(REG_CONTROL, 32'd1);
    fence();
    odd_delay(3000);
    rst_core_n = 0;
    hold_reset();
    value = 32'(random_range(1, 4095));
    model.core_reset();
    send_reg_write(REG_AMBIENT, value);
    model.ambient = value[11:0];
    rst_core_n  = 1;
    step_strobe = 1;
    @(posedge clk_core);
    step_strobe <= 0;
    reg_check(REG_AMBIENT, value, "first packet after a reset between packets");
    expect_no_frame(STEP_PERIOD);
    reg_check(REG_STEP_COUNT, 32'd0, "strobe in the first cycle after the reset");
    reg_check(REG_PACKET_ERRORS, 32'd0, "after the core resets");
    reg_check(REG_STATUS, 32'd0, "overrun flag after the core reset");
    reg_check(REG_OVERRUN_COUNT, 32'd0, "after the core reset");
  endtask

  // ================================================================
  // Run: reset_fab
  // ================================================================

  task automatic test_reset_fab();
    longint      sample_cycle;
    int          id;
    logic [63:0] data;
    int          status;

    bring_up(0, 2, 24'd250000);
    run_step("before the fabric reset");

    for (int round = 0; round < 3; round++) begin
      start_step(sample_cycle);

      // overrun ahead of the first reset, flag kept by all three
      if (round == 0) begin
        strobe_at(sample_cycle + 40);
        model.overrun_strobe();
        reg_check_model(REG_STATUS, 1);
      end
      wait_until_cycle(sample_cycle + 100 + 60 * round);

      // response held, bitmap packet half in
      host_out_mode = 2;
      id = send_mem_read(round, 8'h21);
      push_beat(header(OP_BITMAP, 0, 8'h00), 0);
      for (int j = 0; j < 2 * lanes; j++)
        push_beat($urandom, j == 2 * lanes - 1);
      while (!host_out_tvalid || tx_queue.size() > lanes)
        @(posedge clk_fab);
      odd_delay(10000);
      rst_fab_n = 0;
      hold_reset();
      rst_fab_n = 1;
      host_out_mode = 0;
      wait_result(id, data, status);
      if (status == STATUS_OK)
        fail("response completed across the fabric reset");

      // first access after the reset, engine and registers kept
      reg_check_model(REG_AMBIENT);
      check_frame(sample_cycle, "across the fabric reset", 0);
      check_all_registers(0);
      reg_check_model(REG_LOAD_CURRENT);
      run_step("after the fabric reset");
    end

    // a strobe during a fabric reset starts its step
    odd_delay(10000);
    rst_fab_n = 0;
    start_step(sample_cycle);
    hold_reset();
    rst_fab_n = 1;
    check_frame(sample_cycle, "strobe during the fabric reset", 0);
    reg_write(REG_CONTROL, 32'd0);
    fence();
    reg_check(REG_STATUS, 32'h8, "overrun flag after four fabric resets");
    reg_check_model(REG_OVERRUN_COUNT);
    check_all_slots();
  endtask

  // ================================================================
  // Run: reset_both
  // ================================================================

  task automatic random_traffic(int packets);
    for (int i = 0; i < packets; i++) begin
      case ($urandom_range(5))
        0: send_reg_write(8'($urandom_range(16, 27)), $urandom);
        1: void'(send_reg_read(8'($urandom_range(16, 27))));
        2: send_load(24'($urandom));
        3: send_bitmap(random_bitmap());
        4: void'(send_mem_read($urandom_range(lanes - 1), 8'($urandom)));
        default: send_mem_write($urandom_range(lanes - 1), 8'($urandom_range(128, 255)), {$urandom, $urandom});
      endcase
    end
  endtask

  task automatic check_after_both();
    model.core_reset();
    for (int a = 0; a < 7; a++)
      reg_check_model(8'(a));
    reg_check_model(REG_AMBIENT);
    reg_check_model(REG_STRINGS);
    reg_check_model(REG_LOAD_CURRENT);
    reg_check_model(REG_VSUM);
  endtask

  // Unmodelled step with an overrun, ended by a reset or a frame wait
  task automatic set_overrun_flag();
    longint sample_cycle;
    reg_write(REG_CONTROL, 32'd1);
    fence();
    dac_must_idle = 0;
    pulse_strobe(sample_cycle);
    strobe_at(sample_cycle + 10);
    model.overrun_strobe();
    reg_check_model(REG_STATUS, 1);
  endtask

  task automatic test_reset_both();
    longint      sample_cycle;
    dac_frame    frame;
    int          id;
    logic [63:0] data;
    int          status;
    int          kind;
    logic [31:0] value;

    // random start: random traffic, strobes and stalls, then both resets
    for (int round = 0; round < 3; round++) begin
      host_out_mode    = 1;
      host_out_percent = $urandom_range(60);
      dac_ready_mode   = 1;
      dac_ready_percent = $urandom_range(80);
      tx_gap_percent   = $urandom_range(40);
      dac_must_idle    = 0;
      send_reg_write(REG_STRINGS, 32'd2);
      send_reg_write(REG_CONTROL, 32'd1);
      random_traffic($urandom_range(4, 20));
      repeat ($urandom_range(6)) begin
        wait_core($urandom_range(50, 900));
        pulse_strobe(sample_cycle);
      end
      wait_fab($urandom_range(200));
      case (round)
        0: begin
          odd_delay(3000);
          rst_core_n = 0;
          rst_fab_n  = 0;
          hold_reset();
          flush_host();
          rst_core_n = 1;
          rst_fab_n  = 1;
        end
        1: begin
          odd_delay(3000);
          rst_core_n = 0;
          wait_fab($urandom_range(1, 3));
          odd_delay(3000);
          rst_fab_n = 0;
          hold_reset();
          flush_host();
          rst_core_n = 1;
          odd_delay(9000);
          rst_fab_n = 1;
        end
        default: begin
          odd_delay(3000);
          rst_fab_n = 0;
          wait_core($urandom_range(1, 3));
          odd_delay(3000);
          rst_core_n = 0;
          hold_reset();
          flush_host();
          rst_fab_n = 1;
          odd_delay(9000);
          rst_core_n = 1;
        end
      endcase
      dac_ready_mode = 0;
      host_out_mode  = 0;
      tx_gap_percent = 0;
      wait_core(8);
      rx_frames.delete();
      check_after_both();
      drain_responses();
    end

    // nested: core inside fab, fab inside core
    for (int round = 0; round < 2; round++) begin
      reg_write(REG_AMBIENT, 32'h123);
      set_overrun_flag();
      odd_delay(3000);
      if (round == 0) rst_fab_n = 0; else rst_core_n = 0;
      wait_fab(2);
      odd_delay(3000);
      if (round == 0) rst_core_n = 0; else rst_fab_n = 0;
      hold_reset();
      if (round == 0) rst_core_n = 1; else rst_fab_n = 1;
      wait_fab(3);
      odd_delay(3000);
      if (round == 0) rst_fab_n = 1; else rst_core_n = 1;
      check_after_both();
    end

    // reset phase swept across the crossing of a request and its response
    for (int offset = 0; offset < 54; offset++) begin
      kind = offset % 3;
      if (kind == 1)
        set_overrun_flag();
      value = 32'(random_range(1, 4095));
      reg_write(REG_AMBIENT, value);
      fence();
      id = send_reg_read(REG_AMBIENT);
      while (!(host_in_tvalid && host_in_tready))
        @(posedge clk_fab);
      repeat (offset / 3) @(posedge clk_core);
      odd_delay(6900);
      if (kind != 1) rst_core_n = 0;
      if (kind != 0) rst_fab_n = 0;
      hold_reset();
      if (kind != 1) rst_core_n = 1;
      if (kind != 0) rst_fab_n = 1;
      if (kind != 1)
        model.core_reset();
      wait_result(id, data, status);
      if (status == STATUS_OK && data[31:0] != value)
        fail($sformatf("read across a reset at offset %0d returned %08h", offset, data[31:0]));
      reg_check_model(REG_AMBIENT);
      reg_check_model(REG_INFO);
      if (kind == 1)
        wait_frame(frame);
      reg_check_model(REG_STATUS);
      reg_check_model(REG_OVERRUN_COUNT);
    end
    drain_responses();
  endtask

  // ================================================================
  // Run: overrun
  // ================================================================

  // Clear trials launch their CONTROL write on clk_fab edges that repeat
  // the clock phase of a reference edge, with the host link idle, so the
  // write crosses to clk_core in the same number of cycles every time.
  // Strobes are placed at core-cycle offsets from the launch edge.
  longint  trial_fab_cycle;
  longint  trial_core_cycle;
  realtime trial_time;
  longint  trial_fab_spacing;
  longint  trial_core_spacing;
  longint  core_period_ps;

  task automatic strobe_at(longint raise_cycle);
    wait_until_cycle(raise_cycle);
    step_strobe <= 1;
    wait_until_cycle(raise_cycle + 1);
    step_strobe <= 0;
  endtask

  // Trial spacing: whole periods of both clocks, long enough for a step
  // and the reads after it
  task automatic align_trials();
    realtime first;
    longint  fab_period_ps;
    longint  fab_cycles;

    @(posedge clk_core);
    first = $realtime;
    @(posedge clk_core);
    core_period_ps = longint'(($realtime - first) * 1000.0);
    @(posedge clk_fab);
    first = $realtime;
    @(posedge clk_fab);
    fab_period_ps = longint'(($realtime - first) * 1000.0);
    fab_cycles = 1;
    while ((fab_cycles * fab_period_ps) % core_period_ps != 0 && fab_cycles <= 4000)
      fab_cycles++;
    if (fab_cycles > 4000)
      fail("clk_core and clk_fab share no period below 4,000 clk_fab cycles");
    trial_fab_spacing  = 0;
    trial_core_spacing = 0;
    while (trial_core_spacing < STEP_PERIOD + 400) begin
      trial_fab_spacing  += fab_cycles;
      trial_core_spacing += fab_cycles * fab_period_ps / core_period_ps;
    end
    @(negedge clk_fab);
    trial_fab_cycle = fab_cycle;
    @(posedge clk_fab);
    trial_core_cycle = core_cycle;
    trial_time       = $realtime;
  endtask

  // A busy step with two overruns, then a CONTROL write and strobes
  // raised at first_raise, first_raise + 2 and so on from the write's
  // launch edge. Returns OVERRUN_COUNT and STATUS after the step.
  task automatic clear_trial(int index, logic [31:0] control, int first_raise, int raise_count,
                             output int count, output logic [31:0] status);
    longint      sample_cycle;
    longint      fab_target;
    longint      launch;
    longint      launch_ps;
    logic [31:0] value;

    fab_target = trial_fab_cycle + index * trial_fab_spacing;
    launch     = trial_core_cycle + index * trial_core_spacing;
    wait_until_cycle(launch - 48);
    start_step(sample_cycle);
    strobe_at(sample_cycle + 10);
    strobe_at(sample_cycle + 14);
    model.overrun_strobe();
    model.overrun_strobe();

    do
      @(negedge clk_fab);
    while (fab_cycle < fab_target);
    if (fab_cycle != fab_target || tx_queue.size() != 0 || host_in_tvalid)
      fail($sformatf("clear trial %0d: host link not idle at its launch edge", index));
    reg_write(REG_CONTROL, control);
    @(posedge clk_fab);
    launch_ps = longint'(($realtime - trial_time) * 1000.0);
    if (core_cycle != launch || launch_ps != index * trial_core_spacing * core_period_ps)
      fail($sformatf("clear trial %0d: launch edge at core cycle %0d, %0d ps after the reference, expected cycle %0d",
                     index, core_cycle, launch_ps, launch));

    // both beats taken on the next two clk_fab edges
    fork
      begin
        repeat (2) begin
          @(posedge clk_fab);
          if (!(host_in_tvalid && host_in_tready))
            fail($sformatf("clear trial %0d: CONTROL write held at host_in", index));
        end
      end
    join_none

    for (int i = 0; i < raise_count; i++)
      strobe_at(launch + first_raise + 2 * i);
    check_frame(sample_cycle, $sformatf("clear trial %0d", index), 0);
    reg_read(REG_OVERRUN_COUNT, value);
    count = int'(value);
    reg_read(REG_STATUS, status);
  endtask

  // Strobes every other cycle while a write clears run. Those sampled up
  // to the write's own cycle are judged by the old run bit and counted,
  // so the last counted one marks that cycle.
  task automatic calibrate_clear(int index, int parity, output int last_counted);
    int          count;
    int          counted;
    logic [31:0] status;
    logic [31:0] expected;

    clear_trial(index, 32'd0, 1 + parity, 100, count, status);
    counted = count - model.overrun_count;
    if (counted < 1 || counted >= 100)
      fail($sformatf("calibration trial %0d: %0d of 100 strobes counted, so the train missed the CONTROL write",
                     index, counted));
    last_counted = 1 + parity + 2 * (counted - 1);
    model.overrun_count = count;
    void'(model.read_register(REG_STATUS, 0, expected));
    if (status !== expected)
      fail($sformatf("calibration trial %0d: STATUS %08h, expected %08h with the overrun flag set", index, status, expected));
    reg_write(REG_CONTROL, 32'd1);
    fence();
  endtask

  // Overrun strobes sampled before, in and after the cycle of a clear write.
  // The clear acts in the cycle after the write, so an event up to the
  // write's own cycle is cleared and one from the next cycle on is kept.
  // The write's cycle comes from identical writes that clear run.
  task automatic test_overrun_clear();
    int    last_odd;
    int    last_even;
    int    coincident;
    int    repeat_odd;
    int    repeat_even;
    int    counts [5];
    int    expected [5];
    logic [31:0] statuses [5];
    logic [31:0] expected_status [5];
    bit    mismatch;
    int    index;
    string outcomes;

    align_trials();
    index = 1;
    calibrate_clear(index++, 0, last_odd);
    calibrate_clear(index++, 1, last_even);
    if (last_odd - last_even != 1 && last_even - last_odd != 1)
      fail($sformatf("calibration trains disagree: last counted strobes at offsets %0d and %0d", last_odd, last_even));
    coincident = (last_odd > last_even) ? last_odd : last_even;

    // the model took the clear with the write, so only a strobe from the
    // cycle in which the clear acts is left, with the flag set
    for (int offset = -2; offset <= 2; offset++) begin
      clear_trial(index++, 32'd3, coincident + offset, 1, counts[offset + 2], statuses[offset + 2]);
      expected[offset + 2] = (offset < 1) ? 0 : 1;
      if (offset >= 1)
        model.overrun_strobe();
      void'(model.read_register(REG_STATUS, 0, expected_status[offset + 2]));
      model.overrun_count = counts[offset + 2];
    end

    // the write's cycle has not moved over the trials
    calibrate_clear(index++, 0, repeat_odd);
    calibrate_clear(index++, 1, repeat_even);
    if (repeat_odd != last_odd || repeat_even != last_even)
      fail($sformatf("CONTROL write moved between trials: calibration at offsets %0d and %0d, repeat at %0d and %0d",
                     last_odd, last_even, repeat_odd, repeat_even));

    mismatch = 0;
    outcomes = "";
    foreach (counts[i]) begin
      outcomes = {outcomes, $sformatf(" %0d (expected %0d)", counts[i], expected[i])};
      if (counts[i] != expected[i])
        mismatch = 1;
    end
    $display("bench: clear lands with the strobe at offset %0d, trials every %0d core cycles", coincident, trial_core_spacing);
    $display("bench: OVERRUN_COUNT for strobes 2 and 1 cycles before, in, 1 and 2 after the clear write's cycle:%s", outcomes);
    if (mismatch)
      fail("overrun strobes around a clear: the event in the cycle in which the clear acts must be kept, those up to the write cleared");

    mismatch = 0;
    outcomes = "";
    foreach (statuses[i]) begin
      outcomes = {outcomes, $sformatf(" %08h (expected %08h)", statuses[i], expected_status[i])};
      if (statuses[i] !== expected_status[i])
        mismatch = 1;
    end
    $display("bench: STATUS for the same strobes:%s", outcomes);
    if (mismatch)
      fail("overrun flag around a clear: the flag must be cleared for strobes up to the write's cycle and set for later ones");
  endtask

  task automatic test_overrun();
    longint sample_cycle;
    longint extra_cycle;
    logic [31:0] status;

    bring_up(0, 2, 24'd350000);
    run_step("overrun");

    // strobes while busy
    start_step(sample_cycle);
    wait_core(200);
    reg_check(REG_STATUS, 32'h5, "busy during a step");
    pulse_strobe(extra_cycle);
    model.overrun_strobe();
    reg_check(REG_STATUS, 32'hD, "busy after an overrun");
    reg_check(REG_OVERRUN_COUNT, 32'd1, "after an overrun");
    wait_core(100);
    pulse_strobe(extra_cycle);
    model.overrun_strobe();
    check_frame(sample_cycle, "overrun");
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check_model(REG_STEP_COUNT);
    reg_check(REG_STATUS, 32'hC, "overrun flag after the step");
    if (rx_frames.size() != 0)
      fail("frame for an ignored strobe");

    // a long strobe is one step
    @(posedge clk_core);
    model.step();
    dac_must_idle = 0;
    step_strobe <= 1;
    @(posedge clk_core);
    sample_cycle = core_cycle;
    wait_core(60);
    step_strobe <= 0;
    check_frame(sample_cycle, "long strobe");
    expect_no_frame(200);
    reg_check_model(REG_STEP_COUNT);
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check_model(REG_STATUS);

    // a strobe already high when run is set starts nothing
    reg_write(REG_CONTROL, 32'd0);
    fence();
    @(posedge clk_core);
    step_strobe <= 1;
    wait_core(4);
    reg_write(REG_CONTROL, 32'd1);
    fence();
    wait_core(10);
    step_strobe <= 0;
    expect_no_frame(STEP_PERIOD);
    reg_check_model(REG_STEP_COUNT);
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check(REG_STATUS, 32'hC, "overrun flag after later steps");

    // clear, then a strobe with run = 0 while a step completes
    reg_write(REG_CONTROL, 32'd3);
    fence();
    reg_check(REG_STATUS, 32'h4, "overrun flag after a clear");
    start_step(sample_cycle);
    wait_core(200);
    reg_write(REG_CONTROL, 32'd0);
    fence();
    pulse_strobe(extra_cycle);
    reg_check(REG_STATUS, 32'h1, "strobe with run = 0 while the step completes");
    check_frame(sample_cycle, "run cleared before a strobe");
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check_model(REG_STATUS);
    reg_write(REG_CONTROL, 32'd1);
    fence();

    // run cleared during a step: that step completes
    start_step(sample_cycle);
    wait_core(300);
    reg_write(REG_CONTROL, 32'd0);
    fence();
    check_frame(sample_cycle, "run cleared mid-step");
    pulse_strobe(extra_cycle);
    expect_no_frame(STEP_PERIOD);
    reg_check_model(REG_STEP_COUNT);
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check(REG_STATUS, 32'h0, "stopped");

    // strobes during a core reset, then run from step number 0
    reg_write(REG_CONTROL, 32'd1);
    fence();
    start_step(sample_cycle);
    strobe_at(sample_cycle + 30);
    model.overrun_strobe();
    check_frame(sample_cycle, "overrun ahead of the core reset");
    reg_check(REG_STATUS, 32'hC, "overrun flag ahead of the core reset");
    odd_delay(3000);
    rst_core_n = 0;
    repeat (3) begin
      @(posedge clk_core);
      step_strobe <= 1;
      @(posedge clk_core);
      step_strobe <= 0;
    end
    hold_reset();
    rst_core_n = 1;
    model.core_reset();
    reg_check_model(REG_STEP_COUNT);
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check_model(REG_CONTROL);
    reg_check(REG_STATUS, 32'h0, "overrun flag after the core reset");
    expect_no_frame(100);
    configure(0, 2);
    reg_write(REG_BLEED, 32'd40000);
    reg_write(REG_CONTROL, 32'd1);
    fence();
    run_step("first step after the reset, bitmap and load cleared");
    run_step("second step after the reset, bitmap and load cleared");
    load_write(24'd350000);
    bitmap_write(random_bitmap());
    fence();
    run_step("third step after the reset");
    reg_check_model(REG_STEP_COUNT);
    reg_check_model(REG_OVERRUN_COUNT);

    // clear in the cycle of an overrun
    test_overrun_clear();
    reg_check_model(REG_STEP_COUNT);
    reg_check_model(REG_OVERRUN_COUNT);
    reg_check_model(REG_STATUS);
  endtask

  // ================================================================
  // Main
  // ================================================================

  initial begin
    #3ms;
    fail("watchdog");
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    power_up();
    case (test_name)
      "workload":      test_workload();
      "config":        test_config();
      "malformed":     test_malformed();
      "backpressure":  test_backpressure();
      "strings4":      test_strings4();
      "fullscale":     test_fullscale();
      "slowrates":     test_slowrates();
      "strobe_commit": test_strobe_commit();
      "reset_core":    test_reset_core();
      "reset_fab":     test_reset_fab();
      "reset_both":    test_reset_both();
      "overrun":       test_overrun();
      default:         fail("unknown test");
    endcase
    wait_host_idle();
    drain_responses();
    $display("bench: %s done at %0t", test_name, $time);
    $display("BENCH PASS");
    $finish;
  end

endmodule
