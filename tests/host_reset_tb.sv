// ==== host_reset_tb.sv  Host port against resets under streaming traffic ======

`timescale 1ns / 1ps

module host_reset_tb;

  localparam real    FAB_HALF_NS     = 5.0;
  localparam real    FAB_PERIOD_NS   = 10.0;
  localparam real    FAB_START_NS    = 1.3;
  localparam real    CORE_PERIOD_144 = 6.944;
  localparam real    CORE_PERIOD_160 = 6.25;
  localparam real    MIN_RESET_NS    = 100.0;
  localparam real    LONG_RESET_NS   = 137.5;
  localparam real    TIME_SLACK_NS   = 0.0005;
  localparam integer CLOSED_EDGE     = 3;
  localparam integer READY_CYCLES    = 8;
  localparam integer LEAD_CYCLES     = 40;
  localparam integer TAIL_PACKETS    = 8;
  localparam integer QUIET_CYCLES    = 60;
  localparam integer OFFSETS         = 26;
  localparam integer PHASES          = 5;
  localparam integer MAX_EDGES       = 1024;
  localparam integer MAX_BEATS       = 512;
  localparam real    WATCHDOG_NS     = 40000000.0;

`ifdef ROVUMA_BSE_448
  localparam integer LANES = 7;
`else
  localparam integer LANES = 6;
`endif

  localparam integer READ_ADDRESSES = 32 + LANES;
  localparam integer READ_TAGS      = 7;

  localparam [31:0] ABORT_BEAT    = 32'hF200_0000;
  localparam [31:0] WRITE_AMBIENT = 32'h1000_1000;
  localparam [31:0] WRITE_BLEED   = 32'h1000_1700;
  localparam [31:0] INFO_VALUE    = 32'h0000_0200 | LANES;

  // The data word of every BLEED write is also a REG_READ of INFO with lane
  // field 7, so that a write cut by a reset shows whether its tail beat was
  // discarded or parsed as a packet of its own. Its bits 7:0, ignored in a
  // header, number the write within the trial and show in BLEED.
  localparam [31:0] TAIL_AS_READ  = 32'h2700_0600;

  // reset cases
  localparam integer CORE_ALONE = 0;
  localparam integer FAB_ALONE  = 1;
  localparam integer CORE_FIRST = 2;
  localparam integer FAB_FIRST  = 3;

  // host_out_tready patterns
  localparam integer READY_HELD   = 0;
  localparam integer READY_TOGGLE = 1;
  localparam integer READY_STALL  = 2;

  // beat kinds of the host stream
  localparam integer BEAT_SETUP      = 0;
  localparam integer BEAT_SETUP_TAIL = 4;
  localparam integer BEAT_READ       = 1;
  localparam integer BEAT_WRITE      = 2;
  localparam integer BEAT_WRITE_TAIL = 3;

  // ------------------------------------------------------------------- design

  reg         clk_core;
  reg         clk_fab;
  reg         rst_core_n;
  reg         rst_fab_n;
  reg  [31:0] host_in_tdata;
  reg         host_in_tvalid;
  reg         host_in_tlast;
  wire        host_in_tready;
  wire [31:0] host_out_tdata;
  wire        host_out_tvalid;
  wire        host_out_tlast;
  reg         host_out_tready;
  wire [63:0] dac_tdata;
  wire        dac_tvalid;
  wire        dac_tlast;
  wire [7:0]  scan_out;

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
    .step_strobe     (1'b0),
    .dac_tdata       (dac_tdata),
    .dac_tvalid      (dac_tvalid),
    .dac_tlast       (dac_tlast),
    .dac_tready      (1'b1),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ------------------------------------------------------------ reset nets

  // Every reset between host_in and the packet parser, on the design's own
  // nets. The receive FIFO's read gating, link_open_core, is the AND of
  // rst_early_n and fab_seen_n, so those two stand for it.
  localparam integer NETS = 8;

  wire [NETS-1:0] path_resets = {dut.u_decoder.parser_rst_n,
                                 dut.u_core_reset.rst_n,
                                 dut.u_core_reset.rst_early_n,
                                 dut.u_host_link.link_rst_n,
                                 dut.u_host_link.fab_seen_n,
                                 dut.u_host_link.fab_link_rst_n,
                                 dut.u_host_link.core_sync_fab_n,
                                 dut.u_host_link.fab_rst_n};

  function automatic string net_list(input [NETS-1:0] state);
    string names;
    begin
      names = "";
      if (state[0] !== 1'b1) names = {names, " u_host_link.fab_rst_n"};
      if (state[1] !== 1'b1) names = {names, " u_host_link.core_sync_fab_n"};
      if (state[2] !== 1'b1) names = {names, " u_host_link.fab_link_rst_n"};
      if (state[3] !== 1'b1) names = {names, " u_host_link.fab_seen_n"};
      if (state[4] !== 1'b1) names = {names, " u_host_link.link_rst_n"};
      if (state[5] !== 1'b1) names = {names, " u_core_reset.rst_early_n"};
      if (state[6] !== 1'b1) names = {names, " u_core_reset.rst_n"};
      if (state[7] !== 1'b1) names = {names, " u_decoder.parser_rst_n"};
      net_list = names;
    end
  endfunction

  // ------------------------------------------------------------------- clocks

  // clk_fab rises at 6.3 ns and every 10 ns after. Each trial moves the
  // next rising edge of clk_core to a set phase after a clk_fab edge by
  // stretching one low half, never shortening a cycle. Phases are odd and
  // reset edges even picoseconds, so no reset edge meets a clk_core edge.
  real core_half_ns = CORE_PERIOD_144 / 2.0;
  real core_rise_at = 0.0;

  initial begin
    clk_core = 1'b0;
    forever begin
      if (core_rise_at > $realtime + core_half_ns) begin
        #(core_rise_at - $realtime);
      end else begin
        #(core_half_ns);
      end
      core_rise_at = 0.0;
      clk_core     = 1'b1;
      #(core_half_ns);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_fab = 1'b0;
    #FAB_START_NS;
    forever #FAB_HALF_NS clk_fab = ~clk_fab;
  end

  function automatic real fab_rise_time(input integer number);
    fab_rise_time = FAB_START_NS + FAB_HALF_NS + FAB_PERIOD_NS * (number - 1);
  endfunction

  initial begin
    #WATCHDOG_NS;
    $display("HOST RESET FAIL watchdog: no result after %0.1f ns", WATCHDOG_NS);
    $fatal(1, "HOST RESET FAIL watchdog");
  end

  // ------------------------------------------------------------------ helpers

  integer checks;
  integer misses;

  task automatic miss(input string message);
    begin
      misses = misses + 1;
      $display("HOST RESET FAIL %0s", message);
    end
  endtask

  function automatic [7:0] read_address(input integer slot);
    begin
      if (slot < 7) begin
        read_address = slot;
      end else if (slot < 19) begin
        read_address = 8'h10 + slot - 7;
      end else if (slot < 19 + LANES) begin
        read_address = 8'h20 + slot - 19;
      end else if (slot < 20 + LANES) begin
        read_address = 8'h30;
      end else if (slot < 24 + LANES) begin
        read_address = 8'h31 + slot - 20 - LANES;
      end else begin
        read_address = 8'h38 + slot - 24 - LANES;
      end
    end
  endfunction

  // Each read of a trial has its own header, with a tag in the lane field
  function automatic [31:0] read_header(input integer number, input integer trial_number);
    integer slot;
    integer tag;
    begin
      slot        = (number + 7 * trial_number) % READ_ADDRESSES;
      tag         = (number / READ_ADDRESSES) % READ_TAGS;
      read_header = {4'h2, 1'b0, tag[2:0], 8'h00, read_address(slot), 8'h00};
    end
  endfunction

  // Values with no step run since the power-up. AMBIENT holds the trial's
  // write until a core reset, and BLEED the last write applied.
  function automatic [31:0] read_value(input [7:0] address, input cleared, input [11:0] ambient,
                                       input [15:0] bleed);
    begin
      read_value = 32'd0;
      if (address == 8'h06) begin
        read_value = INFO_VALUE;
      end else if (address >= 8'h20 && address < 8'h20 + LANES) begin
        read_value = {25'd0, address[2:0], 1'b0, address[2:0]};
      end else if (address == 8'h10 && !cleared) begin
        read_value = {20'd0, ambient};
      end else if (address == 8'h17) begin
        read_value = {16'd0, bleed};
      end
    end
  endfunction

  // ----------------------------------------------------------- trial record

  // Index 0 of every per-edge array is the trial's first clk_fab edge
  integer fab_edge;
  integer trial_base;
  integer sample;
  reg     recording;
  reg     risen;

  real            edge_time [0:MAX_EDGES-1];
  reg             in_valid  [0:MAX_EDGES-1];
  reg             in_ready  [0:MAX_EDGES-1];
  reg  [NETS-1:0] net_state [0:MAX_EDGES-1];
  reg             out_valid [0:MAX_EDGES-1];
  reg             out_ready [0:MAX_EDGES-1];
  reg  [31:0]     out_data  [0:MAX_EDGES-1];
  reg             out_last  [0:MAX_EDGES-1];

  // host_in beats of the trial
  integer     beats_total;
  integer     beats_taken;
  integer     tail_packets;
  reg  [31:0] beat_word  [0:MAX_BEATS-1];
  reg         beat_last  [0:MAX_BEATS-1];
  integer     beat_kind  [0:MAX_BEATS-1];
  integer     taken_edge [0:MAX_BEATS-1];

  // host_out beats of the trial
  integer     out_count;
  reg  [31:0] out_beat [0:MAX_BEATS-1];
  reg         out_end  [0:MAX_BEATS-1];
  integer     out_edge [0:MAX_BEATS-1];

  // Sampled at each clk_fab edge, before the edge's own updates
  always @(posedge clk_fab) begin
    fab_edge = fab_edge + 1;
    sample   = fab_edge - trial_base;
    if (recording && sample < MAX_EDGES) begin
      edge_time[sample] = $realtime;
      in_valid[sample]  = host_in_tvalid;
      in_ready[sample]  = host_in_tready;
      net_state[sample] = path_resets;
      out_valid[sample] = host_out_tvalid;
      out_ready[sample] = host_out_tready;
      out_data[sample]  = host_out_tdata;
      out_last[sample]  = host_out_tlast;
      if (host_in_tvalid === 1'b1 && host_in_tready === 1'b1 && beats_taken < beats_total) begin
        taken_edge[beats_taken] = sample;
        if (risen && beat_last[beats_taken]) begin
          tail_packets = tail_packets + 1;
        end
        beats_taken = beats_taken + 1;
      end
      if (host_out_tvalid === 1'b1 && host_out_tready === 1'b1 && out_count < MAX_BEATS) begin
        out_beat[out_count] = host_out_tdata;
        out_end[out_count]  = host_out_tlast;
        out_edge[out_count] = sample;
        out_count = out_count + 1;
      end
    end
  end

  // ------------------------------------------------------------ host drivers

  reg        streaming;
  integer    ready_mode;
  reg        draining;
  reg [15:0] pattern;
  integer    stall_first;
  integer    stall_last;

  // The host is never reset. Inputs change at the falling clk_fab edge, a
  // beat is replaced only once taken, and tvalid stays 1 while streaming.
  // Streaming stops on a packet boundary once the tail is taken.
  always @(negedge clk_fab) begin
    if (recording) begin
      if (streaming && tail_packets >= TAIL_PACKETS && beats_taken > 0 && beat_last[beats_taken - 1]) begin
        streaming = 1'b0;
      end
      if (streaming && beats_taken < beats_total) begin
        host_in_tvalid = 1'b1;
        host_in_tdata  = beat_word[beats_taken];
        host_in_tlast  = beat_last[beats_taken];
      end else begin
        host_in_tvalid = 1'b0;
      end
    end

    pattern = {pattern[14:0], pattern[15] ^ pattern[13] ^ pattern[12] ^ pattern[10]};
    if (draining || !recording) begin
      host_out_tready = 1'b1;
    end else if (ready_mode == READY_TOGGLE) begin
      host_out_tready = pattern[0];
    end else if (ready_mode == READY_STALL) begin
      host_out_tready = !(fab_edge + 1 - trial_base >= stall_first && fab_edge + 1 - trial_base <= stall_last);
    end else begin
      host_out_tready = 1'b1;
    end
  end

  // ------------------------------------------------------------ trial set-up

  integer    trial;
  integer    trial_case;
  integer    trial_mode;
  integer    trial_offset_ps;
  integer    trial_phase_ps;
  integer    trial_delay_ps;
  real       first_length_ns;
  real       second_length_ns;
  reg        has_core;
  reg        has_fab;
  real       core_fall;
  real       core_rise;
  real       fab_fall;
  real       fab_rise;
  real       last_rise;
  reg [11:0] trial_ambient;
  string     trial_name;

  // Setup writes of AMBIENT and BLEED, then one-beat reads with a BLEED
  // write as every fourth packet
  task automatic build_stream;
    integer beat;
    integer packet;
    integer reads;
    integer writes;
    begin
      beat_word[0] = WRITE_AMBIENT;
      beat_last[0] = 1'b0;
      beat_kind[0] = BEAT_SETUP;
      beat_word[1] = {20'd0, trial_ambient};
      beat_last[1] = 1'b1;
      beat_kind[1] = BEAT_SETUP;
      beat_word[2] = WRITE_BLEED;
      beat_last[2] = 1'b0;
      beat_kind[2] = BEAT_SETUP;
      beat_word[3] = TAIL_AS_READ;
      beat_last[3] = 1'b1;
      beat_kind[3] = BEAT_SETUP_TAIL;
      beat   = 4;
      packet = 0;
      reads  = 0;
      writes = 1;
      while (beat < MAX_BEATS - 1) begin
        if ((packet + trial) % 4 == 3) begin
          beat_word[beat]       = WRITE_BLEED;
          beat_last[beat]       = 1'b0;
          beat_kind[beat]       = BEAT_WRITE;
          beat_word[beat + 1]   = TAIL_AS_READ | writes[7:0];
          beat_last[beat + 1]   = 1'b1;
          beat_kind[beat + 1]   = BEAT_WRITE_TAIL;
          writes = writes + 1;
          beat   = beat + 2;
        end else begin
          beat_word[beat] = read_header(reads, trial);
          beat_last[beat] = 1'b1;
          beat_kind[beat] = BEAT_READ;
          reads = reads + 1;
          beat  = beat + 1;
        end
        packet = packet + 1;
      end
      beats_total = beat;
    end
  endtask

  // ------------------------------------------------------------- trial check

  integer fault_count;
  integer trial_lost_beats;
  integer trial_lost_reads;
  integer trial_answered;
  integer trial_before;
  integer trial_cut;
  integer trial_aborted;
  integer trial_tail;
  integer trial_ready_cycles;
  integer trial_into_reset;
  integer trial_release_edges;
  integer trial_bleed_reads;

  // tail beat after the release: none, discarded, parsed as a read
  localparam integer TAIL_NONE      = 0;
  localparam integer TAIL_DISCARDED = 1;
  localparam integer TAIL_PARSED    = 2;

  task automatic fault(input reg report, input string message);
    begin
      fault_count = fault_count + 1;
      if (report) begin
        miss($sformatf("%0s: %0s", trial_name, message));
      end
    end
  endtask

  function automatic integer first_edge_after(input real time_ns, input integer late);
    integer index;
    begin
      index = 0;
      while (index < MAX_EDGES - 1 && edge_time[index] < time_ns - TIME_SLACK_NS) begin
        index = index + 1;
      end
      if (late && edge_time[index] <= time_ns + TIME_SLACK_NS) begin
        index = index + 1;
      end
      first_edge_after = index;
    end
  endfunction

  function automatic integer last_edge_before(input real time_ns);
    integer index;
    begin
      index = 0;
      while (index + 1 < MAX_EDGES && edge_time[index + 1] <= time_ns + TIME_SLACK_NS) begin
        index = index + 1;
      end
      last_edge_before = index;
    end
  endfunction

  function automatic reg meets_edge(input real time_ns);
    integer index;
    begin
      index      = first_edge_after(time_ns, 0);
      meets_edge = (edge_time[index] <= time_ns + TIME_SLACK_NS);
    end
  endfunction

  // Transfers at edges at which a reset of the path is asserted. These are
  // judged on the design's nets, so they need no edge count.
  task automatic check_nets(input reg report);
    integer index;
    integer first_bad;
    integer release_index;
    integer first_fall_index;
    begin
      trial_into_reset    = 0;
      trial_release_edges = 0;
      first_bad           = -1;
      first_fall_index    = first_edge_after(has_core && core_fall < fab_fall ? core_fall : fab_fall, 0);
      release_index       = last_edge_before(last_rise);
      for (index = 0; index < MAX_EDGES && edge_time[index] < 1.0e8; index = index + 1) begin
        if (net_state[index] !== {NETS{1'b1}} && in_valid[index] === 1'b1) begin
          if (index > release_index) begin
            trial_release_edges = trial_release_edges + 1;
          end
          if (in_ready[index] !== 1'b0) begin
            trial_into_reset = trial_into_reset + 1;
            if (first_bad < 0) begin
              first_bad = index;
            end
          end
        end
      end
      if (report) begin
        checks = checks + 1;
      end
      if (first_bad >= 0) begin
        fault(report, $sformatf("%0d beats transferred into reset, first at clk_fab edge %0d after the first fall (%0s), with%0s asserted",
                                trial_into_reset, first_bad - first_fall_index + 1,
                                first_bad > release_index ? "after the release" : "before the release",
                                net_list(net_state[first_bad])));
      end
    end
  endtask

  // Checks one trial with edge 1 of each reset the first clk_fab edge at or
  // after its fall, or one edge later where the fall meets an edge
  task automatic check_trial(input integer core_late, input integer fab_late, input reg report);
    integer    core_first;
    integer    fab_first;
    integer    core_closed;
    integer    fab_closed;
    integer    first_lost;
    integer    closed_first;
    integer    release_index;
    integer    index;
    integer    beat;
    integer    out;
    integer    rise_index;
    integer    late_beats;
    integer    last_before;
    integer    expected_count;
    integer    reset_end;
    integer    first_after;
    reg        open_at_reset;
    reg        written_after;
    reg        found;
    reg        cut;
    reg        cleared;
    reg [15:0] bleed;
    reg [15:0] known_bleed;
    reg [15:0] oldest_bleed;
    reg [15:0] newest_bleed;
    reg [31:0] expected_low  [0:2*MAX_BEATS-1];
    reg [31:0] expected_high [0:2*MAX_BEATS-1];
    reg        expected_end  [0:2*MAX_BEATS-1];
    reg [31:0] expected;
    begin
      fault_count      = 0;
      trial_lost_beats = 0;
      trial_lost_reads = 0;
      trial_answered   = 0;
      trial_before     = 0;
      trial_cut        = 0;
      trial_aborted    = 0;
      trial_tail       = TAIL_NONE;
      trial_bleed_reads = 0;
      cleared          = has_core;

      core_first    = has_core ? first_edge_after(core_fall, core_late) : MAX_EDGES;
      fab_first     = has_fab ? first_edge_after(fab_fall, fab_late) : MAX_EDGES;
      core_closed   = core_first + CLOSED_EDGE - 1;
      fab_closed    = fab_first + CLOSED_EDGE - 1;
      first_lost    = core_first < fab_first ? core_first : fab_first;
      closed_first  = first_lost + CLOSED_EDGE - 1;
      release_index = last_edge_before(last_rise);

      // host_in_tready 0 from edge 3 after each fall until its release
      if (report) begin
        checks = checks + 1;
      end
      if (has_core) begin
        reset_end = last_edge_before(core_rise);
        for (index = core_closed; index <= reset_end; index = index + 1) begin
          if (in_ready[index] !== 1'b0) begin
            fault(report, $sformatf("host_in_tready %b at clk_fab edge %0d after the fall of rst_core_n",
                                    in_ready[index], index - core_first + 1));
          end
        end
      end
      if (has_fab) begin
        reset_end = last_edge_before(fab_rise);
        for (index = fab_closed; index <= reset_end; index = index + 1) begin
          if (in_ready[index] !== 1'b0) begin
            fault(report, $sformatf("host_in_tready %b at clk_fab edge %0d after the fall of rst_fab_n",
                                    in_ready[index], index - fab_first + 1));
          end
        end
      end

      // host_out_tvalid 0 from edge 3 after the fall of rst_fab_n
      if (report) begin
        checks = checks + 1;
      end
      if (has_fab) begin
        reset_end = last_edge_before(fab_rise);
        for (index = fab_closed; index <= reset_end; index = index + 1) begin
          if (out_valid[index] !== 1'b0) begin
            fault(report, $sformatf("host_out_tvalid %b at clk_fab edge %0d after the fall of rst_fab_n",
                                    out_valid[index], index - fab_first + 1));
          end
        end
      end

      // a presented beat stays until accepted, but for the fab reset's clear
      if (report) begin
        checks = checks + 1;
      end
      for (index = 1; index < MAX_EDGES && edge_time[index] < 1.0e8; index = index + 1) begin
        if (out_valid[index - 1] === 1'b1 && out_ready[index - 1] !== 1'b1) begin
          if (out_valid[index] !== 1'b1 ? !(has_fab && index >= fab_closed && out_valid[index] === 1'b0)
                                         : (out_data[index] !== out_data[index - 1]
                                            || out_last[index] !== out_last[index - 1])) begin
            fault(report, $sformatf("host_out beat %h (tlast %b) changed to %h (tvalid %b, tlast %b) before it was accepted, at clk_fab edge %0d after the first fall",
                                    out_data[index - 1], out_last[index - 1], out_data[index], out_valid[index],
                                    out_last[index], index - first_lost + 1));
          end
        end
      end

      // host_in_tready back within the bound after the later release
      if (report) begin
        checks = checks + 1;
      end
      rise_index = release_index + 1;
      while (rise_index < MAX_EDGES - 1 && in_ready[rise_index] !== 1'b1) begin
        rise_index = rise_index + 1;
      end
      trial_ready_cycles = rise_index - 1 - release_index;
      if (in_ready[rise_index] !== 1'b1
          || edge_time[rise_index - 1] > last_rise + READY_CYCLES * FAB_PERIOD_NS + TIME_SLACK_NS) begin
        fault(report, $sformatf("host_in_tready did not rise within %0d clk_fab cycles of the release", READY_CYCLES));
      end

      // Beats taken from edge 1 of the first fall to the release are lost
      if (report) begin
        checks = checks + 1;
      end
      for (beat = 0; beat < beats_taken; beat = beat + 1) begin
        if (taken_edge[beat] >= first_lost && taken_edge[beat] <= release_index) begin
          trial_lost_beats = trial_lost_beats + 1;
          if (beat_kind[beat] == BEAT_READ) begin
            trial_lost_reads = trial_lost_reads + 1;
            for (out = 0; out < out_count; out = out + 1) begin
              if (out_beat[out] === beat_word[beat]) begin
                fault(report, $sformatf("read %h taken at clk_fab edge %0d after the fall was answered at edge %0d",
                                        beat_word[beat], taken_edge[beat] - first_lost + 1,
                                        out_edge[out] - first_lost + 1));
              end
            end
          end
        end else if (taken_edge[beat] < first_lost && beat_kind[beat] == BEAT_READ) begin
          trial_before = trial_before + 1;
        end
      end

      // Responses to reads taken before the fall: a whole prefix in order,
      // then at most one cut response
      if (report) begin
        checks = checks + 1;
      end
      out          = 0;
      last_before  = -1;
      cut          = 1'b0;
      found        = 1'b1;
      bleed        = 16'd0;
      known_bleed  = 16'd0;
      for (beat = 0; beat < beats_taken && found && taken_edge[beat] < first_lost; beat = beat + 1) begin
        if (beat_kind[beat] == BEAT_WRITE_TAIL || beat_kind[beat] == BEAT_SETUP_TAIL) begin
          bleed = beat_word[beat][15:0];
        end else if (beat_kind[beat] == BEAT_READ) begin
          expected = read_value(beat_word[beat][15:8], 1'b0, trial_ambient, bleed);
          if (out < out_count && out_beat[out] === beat_word[beat] && out_end[out] === 1'b0) begin
            if (out + 1 < out_count && out_beat[out + 1] === expected && out_end[out + 1] === 1'b1) begin
              trial_answered = trial_answered + 1;
              known_bleed    = bleed;
              last_before    = out + 1;
              out            = out + 2;
            end else begin
              cut         = 1'b1;
              last_before = out;
              out         = out + 1;
              found       = 1'b0;
            end
          end else begin
            found = 1'b0;
          end
        end
      end

      // The core reset keeps only the beat on the pins at edge 3, and the
      // fab reset lets none out from its edge 3
      if (report) begin
        checks = checks + 1;
      end
      late_beats = 0;
      for (index = 0; index <= last_before; index = index + 1) begin
        if (out_edge[index] >= closed_first) begin
          late_beats = late_beats + 1;
        end
      end
      if (late_beats > 1 || (late_beats == 1 && !(has_core && last_before >= 0 && out_edge[last_before] >= core_closed
                                                 && out_valid[core_closed] === 1'b1
                                                 && out_data[core_closed] === out_beat[last_before]))) begin
        fault(report, $sformatf("%0d response beats to reads before the fall accepted from clk_fab edge %0d on, beside the beat on the pins at edge %0d of the core reset (%b, %h)",
                                late_beats, CLOSED_EDGE, CLOSED_EDGE, has_core ? out_valid[core_closed] : 1'b0,
                                has_core ? out_data[core_closed] : 32'h0));
      end

      // One ABORT after a response cut by a core reset, none otherwise, and
      // none after the fab reset clears the pins
      if (report) begin
        checks = checks + 1;
      end
      if (out < out_count && out_beat[out] === ABORT_BEAT) begin
        trial_aborted = 1;
        if (!cut && !(last_before >= 0 && out_end[last_before] === 1'b0)) begin
          fault(report, "ABORT after a whole response");
        end else if (!has_core) begin
          fault(report, "ABORT after a fab reset alone");
        end else if (out_edge[out] <= core_closed) begin
          fault(report, $sformatf("ABORT accepted at clk_fab edge %0d after the core reset's fall, not after the beat on the pins at edge %0d",
                                  out_edge[out] - core_first + 1, CLOSED_EDGE));
        end else if (has_fab && out_edge[out] >= fab_closed) begin
          fault(report, $sformatf("ABORT accepted at clk_fab edge %0d after the fab reset's fall, which clears the pins after edge %0d",
                                  out_edge[out] - fab_first + 1, CLOSED_EDGE - 1));
        end
        out = out + 1;
      end else if (last_before >= 0 && out_end[last_before] === 1'b0 && has_core && !has_fab) begin
        fault(report, $sformatf("response cut after %h without an ABORT, next beat %h",
                                out_beat[last_before], out < out_count ? out_beat[out] : 32'hx));
      end
      if (last_before >= 0 && out_end[last_before] === 1'b0) begin
        trial_cut = 1;
      end

      // BLEED after the release, until a write after it: 0 after a core
      // reset, else a write whose tlast was taken before the fall and not
      // older than the last one seen applied. A write whose tlast was lost
      // is never applied.
      newest_bleed = 16'd0;
      for (beat = 0; beat < beats_taken && taken_edge[beat] < first_lost; beat = beat + 1) begin
        if (beat_kind[beat] == BEAT_WRITE_TAIL || beat_kind[beat] == BEAT_SETUP_TAIL) begin
          newest_bleed = beat_word[beat][15:0];
        end
      end
      oldest_bleed = cleared ? 16'd0 : known_bleed;
      if (cleared) begin
        newest_bleed = 16'd0;
      end

      // Expected responses after the release. A packet open at a core reset
      // alone is discarded through its tlast, and after a fab reset its
      // tail is a packet of its own.
      expected_count = 0;
      first_after    = beats_taken;
      for (beat = beats_taken - 1; beat >= 0; beat = beat - 1) begin
        if (taken_edge[beat] > release_index) begin
          first_after = beat;
        end
      end
      open_at_reset = (first_after > 0 && first_after < beats_taken && !beat_last[first_after - 1]);
      written_after = 1'b0;
      for (beat = first_after; beat < beats_taken; beat = beat + 1) begin
        if (open_at_reset) begin
          open_at_reset = !beat_last[beat];
          if (has_core && !has_fab) begin
            trial_tail = TAIL_DISCARDED;
          end else if (beat_kind[beat] == BEAT_WRITE_TAIL) begin
            trial_tail = TAIL_PARSED;
            expected_low[expected_count]      = TAIL_AS_READ;
            expected_high[expected_count]     = TAIL_AS_READ;
            expected_end[expected_count]      = 1'b0;
            expected_low[expected_count + 1]  = INFO_VALUE;
            expected_high[expected_count + 1] = INFO_VALUE;
            expected_end[expected_count + 1]  = 1'b1;
            expected_count = expected_count + 2;
          end
        end else if (beat_kind[beat] == BEAT_WRITE_TAIL) begin
          oldest_bleed  = beat_word[beat][15:0];
          newest_bleed  = beat_word[beat][15:0];
          written_after = 1'b1;
        end else if (beat_kind[beat] == BEAT_READ) begin
          if (beat_word[beat][15:8] == 8'h17 && !written_after) begin
            trial_bleed_reads = trial_bleed_reads + 1;
          end
          expected_low[expected_count]      = beat_word[beat];
          expected_high[expected_count]     = beat_word[beat];
          expected_end[expected_count]      = 1'b0;
          expected_low[expected_count + 1]  = read_value(beat_word[beat][15:8], cleared, trial_ambient, oldest_bleed);
          expected_high[expected_count + 1] = read_value(beat_word[beat][15:8], cleared, trial_ambient, newest_bleed);
          expected_end[expected_count + 1]  = 1'b1;
          expected_count = expected_count + 2;
        end
      end

      // every packet after the release answered whole, in order
      if (report) begin
        checks = checks + 1;
      end
      found = 1'b1;
      for (index = 0; index < expected_count && found; index = index + 1) begin
        if (out >= out_count || out_end[out] !== expected_end[index]
            || !(out_beat[out] >= expected_low[index] && out_beat[out] <= expected_high[index])) begin
          fault(report, $sformatf("response beat %0d after the release: %h (tlast %b), expected %h%0s (tlast %b)%0s",
                                  index, out < out_count ? out_beat[out] : 32'hx, out < out_count ? out_end[out] : 1'bx,
                                  expected_low[index], expected_high[index] != expected_low[index]
                                  ? $sformatf(" to %h", expected_high[index]) : "", expected_end[index],
                                  trial_tail == TAIL_DISCARDED && out < out_count && out_beat[out] === TAIL_AS_READ
                                  ? ", the tail of the packet open at the reset was parsed" : ""));
          found = 1'b0;
        end else begin
          if (out_edge[out] <= release_index) begin
            fault(report, $sformatf("response %h to a read after the release accepted before it", out_beat[out]));
          end
          out = out + 1;
        end
      end
      if (found && out < out_count) begin
        fault(report, $sformatf("%0d beats more than the responses, first %h at clk_fab edge %0d after the first fall",
                                out_count - out, out_beat[out], out_edge[out] - first_lost + 1));
      end
      if (expected_count == 0) begin
        fault(report, "no packet answered after the release");
      end
    end
  endtask

  // ------------------------------------------------------------------- trials

  // Totals over the sweep
  integer total_trials;
  integer total_lost_beats;
  integer total_lost_reads;
  integer total_into_reset;
  integer total_release_edges;
  integer total_cut_abort;
  integer total_cut_plain;
  integer total_whole;
  integer total_discarded;
  integer total_parsed;
  integer total_stall_cut;
  integer total_bleed_reads;
  integer worst_ready;
  integer case_trials [0:3];

  function automatic string case_name(input integer which);
    case (which)
      CORE_ALONE: case_name = "core reset";
      FAB_ALONE:  case_name = "fab reset";
      CORE_FIRST: case_name = "core then fab reset";
      default:    case_name = "fab then core reset";
    endcase
  endfunction

  task automatic drive_reset(input reg core, input real fall_at, input real rise_at);
    begin
      #(fall_at - $realtime);
      if (core) begin
        rst_core_n = 1'b0;
      end else begin
        rst_fab_n = 1'b0;
      end
      #(rise_at - $realtime);
      if (core) begin
        rst_core_n = 1'b1;
      end else begin
        rst_fab_n = 1'b1;
      end
    end
  endtask

  // One trial from the settings trial_case to trial_mode. The first reset
  // falls trial_offset_ps before the clk_fab edge at index lead, and the
  // second, if any, trial_delay_ps after the first. The lead moves with the
  // trial number, so that each kind of packet meets the fall.
  task automatic run_trial;
    integer    lead;
    integer    index;
    integer    quiet;
    integer    core_late;
    integer    fab_late;
    integer    passed_core;
    integer    passed_fab;
    real       first_fall;
    real       second_fall;
    reg        core_first;
    begin
      // trial start on a falling edge, with the link idle
      @(negedge clk_fab);
      trial        = trial + 1;
      trial_base   = fab_edge + 1;
      core_rise_at = fab_rise_time(trial_base + 4) + trial_phase_ps / 1000.0;
      risen        = 1'b0;
      beats_taken  = 0;
      tail_packets = 0;
      out_count    = 0;
      ready_mode   = trial_mode;
      draining     = 1'b0;
      lead         = LEAD_CYCLES + trial % 8;
      stall_first  = lead - 2 - trial % 2;
      stall_last   = lead + 9;
      trial_ambient = 12'h5A3 ^ trial[11:0];
      for (index = 0; index < MAX_EDGES; index = index + 1) begin
        edge_time[index] = 1.0e9;
        in_valid[index]  = 1'b0;
        in_ready[index]  = 1'bx;
        out_valid[index] = 1'b0;
      end
      build_stream();

      // reset times
      first_fall  = fab_rise_time(trial_base + lead) - trial_offset_ps / 1000.0;
      second_fall = first_fall + trial_delay_ps / 1000.0;
      core_first  = (trial_case == CORE_ALONE || trial_case == CORE_FIRST);
      has_core    = (trial_case != FAB_ALONE);
      has_fab     = (trial_case != CORE_ALONE);
      core_fall   = 1.0e9;
      core_rise   = 1.0e9;
      fab_fall    = 1.0e9;
      fab_rise    = 1.0e9;
      if (core_first) begin
        core_fall = first_fall;
        core_rise = first_fall + first_length_ns;
        if (has_fab) begin
          fab_fall = second_fall;
          fab_rise = second_fall + second_length_ns;
        end
      end else begin
        fab_fall = first_fall;
        fab_rise = first_fall + first_length_ns;
        if (has_core) begin
          core_fall = second_fall;
          core_rise = second_fall + second_length_ns;
        end
      end
      last_rise = (has_core && (!has_fab || core_rise > fab_rise)) ? core_rise : fab_rise;
      trial_name = $sformatf("trial %0d (%0s, %0.3f ns at %0.3f ns before a clk_fab edge%0s, clk_core %0.3f ns at phase %0.3f ns, %0s)",
                             trial, case_name(trial_case), first_length_ns, trial_offset_ps / 1000.0,
                             has_core && has_fab ? $sformatf(", the other %0.3f ns from %0.3f ns later",
                                                             second_length_ns, trial_delay_ps / 1000.0) : "",
                             2.0 * core_half_ns, trial_phase_ps / 1000.0,
                             trial_mode == READY_HELD ? "host_out_tready 1" : trial_mode == READY_TOGGLE
                             ? "host_out_tready toggling" : "host_out_tready 0 across the fall");
      streaming = 1'b1;
      recording = 1'b1;

      fork
        if (has_core) begin
          drive_reset(1'b1, core_fall, core_rise);
        end
        if (has_fab) begin
          drive_reset(1'b0, fab_fall, fab_rise);
        end
      join
      risen = 1'b1;

      // tail packets, then the drain
      while (streaming) begin
        @(negedge clk_fab);
      end
      draining = 1'b1;
      quiet    = 0;
      while (quiet < QUIET_CYCLES) begin
        @(negedge clk_fab);
        quiet = (host_out_tvalid === 1'b1) ? 0 : quiet + 1;
      end
      recording = 1'b0;
      if (fab_edge - trial_base >= MAX_EDGES) begin
        miss($sformatf("%0s: %0d edges, more than the record holds", trial_name, fab_edge - trial_base));
      end
      if (beats_taken >= beats_total) begin
        miss($sformatf("%0s: the host stream of %0d beats ran out", trial_name, beats_total));
      end

      check_nets(1'b1);

      // A fall on a clk_fab edge may be captured there or at the next edge
      passed_core = -1;
      passed_fab  = -1;
      for (core_late = 0; core_late <= (has_core && meets_edge(core_fall) ? 1 : 0); core_late = core_late + 1) begin
        for (fab_late = 0; fab_late <= (has_fab && meets_edge(fab_fall) ? 1 : 0); fab_late = fab_late + 1) begin
          check_trial(core_late, fab_late, 1'b0);
          if (fault_count == 0 && passed_core < 0) begin
            passed_core = core_late;
            passed_fab  = fab_late;
          end
        end
      end
      check_trial(passed_core < 0 ? 0 : passed_core, passed_fab < 0 ? 0 : passed_fab, 1'b1);

      total_trials        = total_trials + 1;
      case_trials[trial_case] = case_trials[trial_case] + 1;
      total_lost_beats    = total_lost_beats + trial_lost_beats;
      total_lost_reads    = total_lost_reads + trial_lost_reads;
      total_into_reset    = total_into_reset + trial_into_reset;
      total_release_edges = total_release_edges + trial_release_edges;
      total_bleed_reads   = total_bleed_reads + trial_bleed_reads;
      if (trial_cut && trial_aborted) begin
        total_cut_abort = total_cut_abort + 1;
        if (trial_mode == READY_STALL) begin
          total_stall_cut = total_stall_cut + 1;
        end
      end else if (trial_cut) begin
        total_cut_plain = total_cut_plain + 1;
      end else begin
        total_whole = total_whole + 1;
      end
      if (trial_tail == TAIL_DISCARDED) begin
        total_discarded = total_discarded + 1;
      end else if (trial_tail == TAIL_PARSED) begin
        total_parsed = total_parsed + 1;
      end
      if (trial_ready_cycles > worst_ready) begin
        worst_ready = trial_ready_cycles;
      end
      $display("%0s: %0d of %0d reads before the fall answered, %0d beats taken at edges 1 and 2 (%0d reads) lost, %0s%0s, %0d transfers into reset, host_in_tready back %0d cycles after the release",
               trial_name, trial_answered, trial_before, trial_lost_beats, trial_lost_reads,
               trial_cut && trial_aborted ? "response cut with an ABORT" : trial_cut ? "response cut without an ABORT"
               : "responses whole",
               trial_tail == TAIL_DISCARDED ? ", open packet discarded" : trial_tail == TAIL_PARSED
               ? ", tail of the open packet parsed" : "", trial_into_reset, trial_ready_cycles);
    end
  endtask

  // Both resets overlapping: the second falls delay_ps after the first. In
  // the nested order the first is released last.
  task automatic run_overlap(input integer which, input integer delay_ps, input reg nested, input real length_ns);
    begin
      trial_case       = which;
      trial_delay_ps   = delay_ps;
      second_length_ns = length_ns;
      first_length_ns  = nested ? delay_ps / 1000.0 + length_ns + 23.8 : length_ns;
      if (first_length_ns <= delay_ps / 1000.0) begin
        first_length_ns = delay_ps / 1000.0 + 13.4;
      end
      run_trial();
    end
  endtask

  integer period_index;
  integer offset_step;
  integer phase_step;
  integer delay_step;
  integer order;
  integer which;
  integer delays [0:4];
  real    core_period_ns;
  integer core_period_ps;

  initial begin
    checks              = 0;
    misses              = 0;
    trial               = 0;
    fab_edge            = 0;
    trial_base          = 0;
    recording           = 1'b0;
    streaming           = 1'b0;
    draining            = 1'b0;
    risen               = 1'b0;
    ready_mode          = READY_HELD;
    pattern             = 16'hACE1;
    stall_first         = MAX_EDGES;
    stall_last          = -1;
    beats_total         = 0;
    beats_taken         = 0;
    tail_packets        = 0;
    out_count           = 0;
    total_trials        = 0;
    total_lost_beats    = 0;
    total_lost_reads    = 0;
    total_into_reset    = 0;
    total_release_edges = 0;
    total_cut_abort     = 0;
    total_cut_plain     = 0;
    total_whole         = 0;
    total_discarded     = 0;
    total_parsed        = 0;
    total_stall_cut     = 0;
    total_bleed_reads   = 0;
    worst_ready         = 0;
    for (which = 0; which < 4; which = which + 1) begin
      case_trials[which] = 0;
    end
    delays[0] = 0;
    delays[1] = 3400;
    delays[2] = 11800;
    delays[3] = 26200;
    delays[4] = 71600;
    host_in_tdata    = 32'd0;
    host_in_tvalid   = 1'b0;
    host_in_tlast    = 1'b0;
    host_out_tready  = 1'b1;
    trial_mode       = READY_HELD;
    trial_delay_ps   = 0;
    second_length_ns = 0.0;
    rst_core_n       = 1'b0;
    rst_fab_n        = 1'b0;

    // Power-up with both resets
    #MIN_RESET_NS;
    #3.0;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    repeat (READY_CYCLES + 2) @(negedge clk_fab);
    checks = checks + 1;
    if (host_in_tready !== 1'b1 || host_out_tvalid !== 1'b0 || path_resets !== {NETS{1'b1}}) begin
      miss($sformatf("after the power-up reset: host_in_tready %b, host_out_tvalid %b, reset nets %b",
                     host_in_tready, host_out_tvalid, path_resets));
    end

    for (period_index = 0; period_index < 2; period_index = period_index + 1) begin
      core_period_ns = period_index == 0 ? CORE_PERIOD_144 : CORE_PERIOD_160;
      core_period_ps = period_index == 0 ? 6944 : 6250;
      core_half_ns   = core_period_ns / 2.0;

      // Each reset alone at the minimum length, its fall swept across a
      // clk_fab cycle at each clk_core phase
      first_length_ns = MIN_RESET_NS;
      trial_mode      = READY_HELD;
      trial_delay_ps  = 0;
      for (phase_step = 0; phase_step < PHASES; phase_step = phase_step + 1) begin
        trial_phase_ps = ((2 * phase_step + 1) * core_period_ps / (2 * PHASES)) | 1;
        for (offset_step = 0; offset_step < OFFSETS; offset_step = offset_step + 1) begin
          trial_offset_ps = (offset_step == 0) ? 0 : 200 + 400 * (offset_step - 1);
          trial_case = CORE_ALONE;
          run_trial();
          trial_case = FAB_ALONE;
          run_trial();
        end
      end

      // Both resets at the minimum length, in either order, the second
      // falling up to seven clk_fab cycles after the first, released in
      // the same or the other order
      trial_mode = READY_HELD;
      for (offset_step = 0; offset_step < OFFSETS; offset_step = offset_step + 2) begin
        trial_offset_ps = (offset_step == 0) ? 0 : 200 + 400 * (offset_step - 1);
        for (delay_step = 0; delay_step < 5; delay_step = delay_step + 1) begin
          for (order = 0; order < 2; order = order + 1) begin
            trial_phase_ps = ((2 * ((offset_step + delay_step + order) % PHASES) + 1) * core_period_ps / (2 * PHASES)) | 1;
            run_overlap(CORE_FIRST, delays[delay_step], order == 1, MIN_RESET_NS);
            run_overlap(FAB_FIRST, delays[delay_step], order == 1, MIN_RESET_NS);
          end
        end
      end

      // Longer resets, and host_out_tready toggling or held 0 across the fall
      for (offset_step = 0; offset_step < OFFSETS; offset_step = offset_step + 1) begin
        trial_offset_ps = (offset_step == 0) ? 0 : 200 + 400 * (offset_step - 1);
        trial_phase_ps  = ((2 * (offset_step % PHASES) + 1) * core_period_ps / (2 * PHASES)) | 1;
        for (which = CORE_ALONE; which <= FAB_FIRST; which = which + 1) begin
          trial_case      = which;
          trial_delay_ps  = delays[(offset_step + which) % 4];
          first_length_ns = (offset_step % 2) ? LONG_RESET_NS : MIN_RESET_NS;
          if (which >= CORE_FIRST) begin
            run_overlap(which, trial_delay_ps, offset_step % 3 == 0, first_length_ns);
          end else begin
            trial_mode = READY_HELD;
            first_length_ns = LONG_RESET_NS;
            run_trial();
          end
          trial_mode = READY_TOGGLE;
          if (which >= CORE_FIRST) begin
            run_overlap(which, trial_delay_ps, offset_step % 3 == 1, MIN_RESET_NS);
          end else begin
            first_length_ns = MIN_RESET_NS;
            run_trial();
          end
          trial_mode = READY_STALL;
          if (which >= CORE_FIRST) begin
            run_overlap(which, trial_delay_ps, offset_step % 2 == 1, MIN_RESET_NS);
          end else begin
            first_length_ns = (offset_step % 2) ? LONG_RESET_NS : MIN_RESET_NS;
            run_trial();
          end
          trial_mode = READY_HELD;
        end
      end
    end

    // The sweep must reach every case it checks, or it has not tested them
    checks = checks + 1;
    if (total_lost_reads == 0) begin
      miss("no read was taken at clk_fab edges 1 and 2 after a fall");
    end
    checks = checks + 1;
    if (total_release_edges == 0) begin
      miss("no beat was offered after a release while a reset net of the path was still asserted");
    end
    checks = checks + 1;
    if (total_cut_abort == 0 || total_cut_plain == 0 || total_whole == 0 || total_stall_cut == 0) begin
      miss($sformatf("the sweep reached %0d responses cut with an ABORT (%0d with host_out_tready 0), %0d cut without one and %0d whole",
                     total_cut_abort, total_stall_cut, total_cut_plain, total_whole));
    end
    checks = checks + 1;
    if (total_bleed_reads == 0) begin
      miss("no read of BLEED after a release came before the next write");
    end
    checks = checks + 1;
    if (total_discarded == 0 || total_parsed == 0) begin
      miss($sformatf("the sweep left %0d open packets discarded after a core reset and %0d parsed after a fab reset",
                     total_discarded, total_parsed));
    end

    // Result
    if (misses != 0) begin
      $display("%0d transfers into reset over %0d trials", total_into_reset, total_trials);
      $fatal(1, "HOST RESET FAIL %0d of %0d checks missed", misses, checks);
    end
    $display("%0d checks, %0d trials (%0d core reset, %0d fab reset, %0d core then fab, %0d fab then core), %0d transfers into reset, %0d beats offered while the path was in reset after a release, %0d beats lost at edges 1 and 2 (%0d reads), %0d responses cut with an ABORT (%0d with host_out_tready 0), %0d cut without one, %0d whole, %0d open packets discarded, %0d tails parsed, %0d reads of BLEED after a release judged on the writes before it, host_in_tready back at most %0d cycles after the release",
             checks, total_trials, case_trials[CORE_ALONE], case_trials[FAB_ALONE], case_trials[CORE_FIRST],
             case_trials[FAB_FIRST], total_into_reset, total_release_edges, total_lost_beats, total_lost_reads,
             total_cut_abort, total_stall_cut, total_cut_plain, total_whole, total_discarded, total_parsed, total_bleed_reads,
             worst_ready);
    $display("HOST RESET PASS");
    $finish;
  end

endmodule
