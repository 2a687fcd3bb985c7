// ==== host_reset_tb.sv  Core reset alone under streaming host reads ==========

`timescale 1ns / 1ps

module host_reset_tb;

  localparam real    CORE_HALF_NS   = 3.125;
  localparam real    FAB_HALF_NS    = 5.0;
  localparam real    FAB_PERIOD_NS  = 10.0;
  localparam real    FAB_START_NS   = 1.3;
  localparam real    MIN_RESET_NS   = 40.0;
  localparam real    LONG_RESET_NS  = 137.5;
  localparam real    TIME_SLACK_NS  = 0.001;
  localparam integer SEEN_EDGE      = 4;
  localparam integer READY_CYCLES   = 8;
  localparam integer LEAD_CYCLES    = 48;
  localparam integer TAIL_PACKETS   = 8;
  localparam integer QUIET_CYCLES   = 60;
  localparam integer OFFSETS        = 26;
  localparam integer PHASES         = 5;
  localparam integer MAX_EDGES      = 1024;
  localparam integer MAX_BEATS      = 512;
  localparam real    WATCHDOG_NS    = 2000000.0;

`ifdef ROVUMA_BSE_448
  localparam integer LANES = 7;
`else
  localparam integer LANES = 6;
`endif

  localparam integer READ_ADDRESSES = 32 + LANES;

  localparam [31:0] ABORT_BEAT    = 32'hF200_0000;
  localparam [31:0] WRITE_AMBIENT = 32'h1000_1000;
  localparam [31:0] WRITE_BLEED   = 32'h1000_1700;
  localparam [31:0] INFO_VALUE    = 32'h0000_0200 | LANES;

  // host_out_tready patterns
  localparam integer READY_HELD   = 0;
  localparam integer READY_TOGGLE = 1;
  localparam integer READY_STALL  = 2;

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

  // ------------------------------------------------------------------- clocks

  // 50 ns holds a whole number of both periods, so the clk_fab edge number
  // modulo five sets the clk_core phase of a fall placed before that edge
  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF_NS clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #FAB_START_NS;
    forever #FAB_HALF_NS clk_fab = ~clk_fab;
  end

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

  function automatic [7:0] read_address(input integer index);
    integer slot;
    begin
      slot = index % READ_ADDRESSES;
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

  // Values with no step run since the power-up; AMBIENT and BLEED hold the
  // trial's writes until the core reset
  function automatic [31:0] read_value(input [7:0] address, input after_reset, input [11:0] ambient,
                                       input [15:0] bleed);
    begin
      read_value = 32'd0;
      if (address == 8'h06) begin
        read_value = INFO_VALUE;
      end else if (address >= 8'h20 && address < 8'h20 + LANES) begin
        read_value = {25'd0, address[2:0], 1'b0, address[2:0]};
      end else if (address == 8'h10 && !after_reset) begin
        read_value = {20'd0, ambient};
      end else if (address == 8'h17 && !after_reset) begin
        read_value = {16'd0, bleed};
      end
    end
  endfunction

  // ----------------------------------------------------------- trial record

  // Index 0 of every per-edge array is the trial's first clk_fab edge
  integer fab_edge;
  integer trial_base;
  integer fall_index;
  integer stall_index;
  real    fall_time;
  real    rise_time;
  reg     recording;
  reg     risen;

  real        edge_time   [0:MAX_EDGES-1];
  reg         in_ready    [0:MAX_EDGES-1];
  reg         out_valid   [0:MAX_EDGES-1];
  reg  [31:0] out_data    [0:MAX_EDGES-1];
  reg         out_last    [0:MAX_EDGES-1];

  // Host_in beats of the trial: the two writes, then one-beat reads
  integer     beats_sent;
  integer     beats_taken;
  reg  [31:0] beat_word   [0:MAX_BEATS-1];
  reg         beat_last   [0:MAX_BEATS-1];
  reg         beat_read   [0:MAX_BEATS-1];
  integer     taken_edge  [0:MAX_BEATS-1];
  integer     tail_taken;

  // Host_out beats of the trial
  integer     out_count;
  reg  [31:0] out_beat    [0:MAX_BEATS-1];
  reg         out_end     [0:MAX_BEATS-1];
  integer     out_edge    [0:MAX_BEATS-1];

  reg         previous_valid;
  reg         previous_ready;
  reg  [31:0] previous_data;
  reg         previous_last;

  // Sampled at each clk_fab edge, before the edge's own updates
  always @(posedge clk_fab) begin
    fab_edge = fab_edge + 1;
    if (recording && fab_edge - trial_base < MAX_EDGES) begin
      edge_time[fab_edge - trial_base] = $realtime;
      in_ready[fab_edge - trial_base]  = host_in_tready;
      out_valid[fab_edge - trial_base] = host_out_tvalid;
      out_data[fab_edge - trial_base]  = host_out_tdata;
      out_last[fab_edge - trial_base]  = host_out_tlast;
      if (host_in_tvalid === 1'b1 && host_in_tready === 1'b1 && beats_taken < MAX_BEATS) begin
        taken_edge[beats_taken] = fab_edge - trial_base;
        beats_taken = beats_taken + 1;
        if (risen) begin
          tail_taken = tail_taken + 1;
        end
      end
      if (host_out_tvalid === 1'b1 && host_out_tready === 1'b1 && out_count < MAX_BEATS) begin
        out_beat[out_count]      = host_out_tdata;
        out_end[out_count] = host_out_tlast;
        out_edge[out_count]      = fab_edge - trial_base;
        out_count = out_count + 1;
      end
    end

    // a presented beat stays until it is accepted
    if (previous_valid === 1'b1 && previous_ready !== 1'b1) begin
      if (host_out_tvalid !== 1'b1 || host_out_tdata !== previous_data || host_out_tlast !== previous_last) begin
        miss($sformatf("host_out beat %h (tlast %b) changed to %h (tvalid %b, tlast %b) before it was accepted, at %0.3f ns",
                       previous_data, previous_last, host_out_tdata, host_out_tvalid, host_out_tlast, $realtime));
      end
    end
    previous_valid = host_out_tvalid;
    previous_ready = host_out_tready;
    previous_data  = host_out_tdata;
    previous_last  = host_out_tlast;
  end

  // ------------------------------------------------------------ host drivers

  reg        streaming;
  integer    ready_mode;
  reg        draining;
  reg [15:0] pattern;

  // Inputs change at the falling clk_fab edge. A beat is replaced by the
  // next one only after it was taken, and tvalid stays 1 while streaming.
  always @(negedge clk_fab) begin
    if (recording) begin
      beats_sent = beats_taken;
      if (streaming && tail_taken >= TAIL_PACKETS) begin
        streaming = 1'b0;
      end
      if (streaming && beats_sent < MAX_BEATS) begin
        host_in_tvalid = 1'b1;
        host_in_tdata  = beat_word[beats_sent];
        host_in_tlast  = beat_last[beats_sent];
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
      // held low from just before the fall to well after the link sees it
      host_out_tready = !(fab_edge + 1 - trial_base >= stall_index && fab_edge + 1 - trial_base <= fall_index + 9);
    end else begin
      host_out_tready = 1'b1;
    end
  end

  // ------------------------------------------------------------- trial check

  integer    trial;
  integer    fault_count;
  integer    exercised;
  integer    cut_trials;
  integer    whole_trials;
  integer    stall_cut_trials;
  integer    trial_cut;
  integer    trial_between;
  integer    trial_answered;
  integer    trial_before;
  integer    trial_ready_cycles;
  reg [11:0] trial_ambient;
  reg [15:0] trial_bleed;
  string     trial_name;

  task automatic fault(input reg report, input string message);
    begin
      fault_count = fault_count + 1;
      if (report) begin
        miss($sformatf("%0s: %0s", trial_name, message));
      end
    end
  endtask

  // Checks one trial against the link seeing the reset at edge seen_edge,
  // counted from 1 at the first clk_fab edge at or after the fall
  task automatic check_trial(input integer seen_edge, input reg report);
    integer    seen_index;
    integer    release_index;
    integer    index;
    integer    beat;
    integer    out;
    integer    rise_index;
    integer    late_beats;
    integer    last_before;
    reg        found;
    reg [7:0]  address;
    reg [31:0] expected;
    begin
      fault_count    = 0;
      seen_index     = fall_index + seen_edge - 1;
      trial_between  = 0;
      trial_answered = 0;
      trial_before   = 0;
      trial_cut      = 0;

      // last edge at or before the release
      release_index = seen_index;
      while (release_index + 1 < MAX_EDGES && edge_time[release_index + 1] <= rise_time + TIME_SLACK_NS) begin
        release_index = release_index + 1;
      end

      // no host_in transfer from the seen edge to the release
      if (report) begin
        checks = checks + 1;
      end
      for (index = seen_index; index <= release_index; index = index + 1) begin
        if (in_ready[index] !== 1'b0) begin
          fault(report, $sformatf("host_in_tready %b at edge %0d after the fall, with the link in reset from edge %0d",
                                  in_ready[index], index - fall_index + 1, seen_edge));
        end
      end

      // tready back within the bound after the release
      if (report) begin
        checks = checks + 1;
      end
      rise_index = release_index + 1;
      while (rise_index < MAX_EDGES - 1 && in_ready[rise_index] !== 1'b1) begin
        rise_index = rise_index + 1;
      end
      trial_ready_cycles = rise_index - 1 - release_index;
      if (in_ready[rise_index] !== 1'b1
          || edge_time[rise_index - 1] > rise_time + READY_CYCLES * FAB_PERIOD_NS + TIME_SLACK_NS) begin
        fault(report, $sformatf("host_in_tready did not rise within %0d clk_fab cycles of the release", READY_CYCLES));
      end

      // classes of the reads taken
      for (beat = 0; beat < beats_taken; beat = beat + 1) begin
        if (beat_read[beat]) begin
          if (taken_edge[beat] < fall_index) begin
            trial_before = trial_before + 1;
          end else if (taken_edge[beat] < seen_index) begin
            trial_between = trial_between + 1;
          end
        end
      end

      // responses to reads taken before the fall: a whole prefix in order
      if (report) begin
        checks = checks + 1;
      end
      out         = 0;
      last_before = -1;
      beat        = 0;
      found       = 1'b1;
      while (found && beat < beats_taken && taken_edge[beat] < fall_index) begin
        if (beat_read[beat]) begin
          address  = beat_word[beat][15:8];
          expected = read_value(address, 1'b0, trial_ambient, trial_bleed);
          if (out < out_count && out_beat[out] === beat_word[beat] && out_end[out] === 1'b0) begin
            if (out + 1 < out_count && out_beat[out + 1] === expected && out_end[out + 1] === 1'b1) begin
              trial_answered = trial_answered + 1;
              last_before    = out + 1;
              out            = out + 2;
            end else if (out + 1 < out_count && out_beat[out + 1] === ABORT_BEAT) begin
              last_before = out;
              out         = out + 1;
              found       = 1'b0;
            end else begin
              fault(report, $sformatf("response to read %h: header, then %h (tlast %b) for %h",
                                      beat_word[beat], out + 1 < out_count ? out_beat[out + 1] : 32'hx,
                                      out + 1 < out_count ? out_end[out + 1] : 1'bx, expected));
              last_before = out;
              out         = out + 1;
              found       = 1'b0;
            end
          end else begin
            found = 1'b0;
          end
        end
        if (found) begin
          beat = beat + 1;
        end
      end

      // at most the beat on the pins at the seen edge goes out after it
      if (report) begin
        checks = checks + 1;
      end
      late_beats = 0;
      for (index = 0; index <= last_before; index = index + 1) begin
        if (out_edge[index] >= seen_index) begin
          late_beats = late_beats + 1;
        end
      end
      if (late_beats > 1 || (late_beats == 1 && (out_valid[seen_index] !== 1'b1
                                                 || out_data[seen_index] !== out_beat[last_before]))) begin
        fault(report, $sformatf("%0d response beats accepted from edge %0d on, after the beat on the pins there (%b, %h)",
                                late_beats, seen_edge, out_valid[seen_index], out_data[seen_index]));
      end

      // one ABORT after a cut response and none after a whole one
      if (report) begin
        checks = checks + 1;
      end
      if (out < out_count && out_beat[out] === ABORT_BEAT) begin
        trial_cut = 1;
        if (last_before < 0 || out_end[last_before] !== 1'b0) begin
          fault(report, "ABORT after a whole response");
        end else if (out_edge[out] <= seen_index) begin
          fault(report, $sformatf("ABORT accepted at edge %0d after the fall, after %h (tlast 0) at edge %0d, not after the beat presented at edge %0d",
                                  out_edge[out] - fall_index + 1, out_beat[last_before], out_edge[last_before] - fall_index + 1,
                                  seen_edge));
        end
        out = out + 1;
      end else if (last_before >= 0 && out_end[last_before] === 1'b0) begin
        fault(report, $sformatf("response cut after %h without an ABORT, next beat %h",
                                out_beat[last_before], out < out_count ? out_beat[out] : 32'hx));
      end

      // reads taken after the fall and before the seen edge are lost
      if (report) begin
        checks = checks + 1;
      end
      if (out < out_count) begin
        for (beat = 0; beat < beats_taken; beat = beat + 1) begin
          if (beat_read[beat] && taken_edge[beat] >= fall_index && taken_edge[beat] < seen_index
              && out_beat[out] === beat_word[beat]) begin
            fault(report, $sformatf("read %h taken at edge %0d after the fall was answered",
                                    beat_word[beat], taken_edge[beat] - fall_index + 1));
          end
        end
      end

      // every read after the release answered whole, with reset values
      if (report) begin
        checks = checks + 1;
      end
      found = 1'b1;
      for (beat = 0; beat < beats_taken && found; beat = beat + 1) begin
        if (beat_read[beat] && taken_edge[beat] > release_index) begin
          address  = beat_word[beat][15:8];
          expected = read_value(address, 1'b1, trial_ambient, trial_bleed);
          if (out + 1 < out_count && out_beat[out] === beat_word[beat] && out_end[out] === 1'b0
              && out_beat[out + 1] === expected && out_end[out + 1] === 1'b1) begin
            out = out + 2;
          end else begin
            fault(report, $sformatf("read %h after the release: got %h %h (tlast %b %b), expected %h %h",
                                    beat_word[beat], out < out_count ? out_beat[out] : 32'hx,
                                    out + 1 < out_count ? out_beat[out + 1] : 32'hx,
                                    out < out_count ? out_end[out] : 1'bx,
                                    out + 1 < out_count ? out_end[out + 1] : 1'bx, beat_word[beat], expected));
            found = 1'b0;
          end
        end
      end
      if (found && out < out_count) begin
        fault(report, $sformatf("%0d beats more than the responses, first %h", out_count - out, out_beat[out]));
      end
    end
  endtask

  // ------------------------------------------------------------------- trials

  task automatic run_trial(input real offset, input integer phase, input real length, input integer mode);
    integer beat;
    integer index;
    integer seen_edge;
    integer passed_edge;
    integer quiet;
    integer lead;
    begin
      // trial start on a falling edge, with the link idle
      @(negedge clk_fab);
      trial          = trial + 1;
      trial_base     = fab_edge + 1;
      lead           = LEAD_CYCLES + PHASES * (trial % 2);
      fall_index     = lead + ((phase - (trial_base + lead) % PHASES + PHASES) % PHASES);
      stall_index    = fall_index - 2 - (trial / 3) % 2;
      risen          = 1'b0;
      fall_time      = 1.0e9;
      rise_time      = 1.0e9;
      beats_taken    = 0;
      tail_taken     = 0;
      out_count      = 0;
      ready_mode     = mode;
      draining       = 1'b0;
      trial_ambient  = 12'h5A3 ^ trial[11:0];
      trial_bleed    = 16'hC3A5 ^ {trial[7:0], trial[7:0]};
      trial_name     = $sformatf("trial %0d (fall %0.1f ns before an edge, phase %0d, %0.1f ns, %0s)", trial, offset,
                                 phase, length, mode == READY_HELD ? "tready 1" : mode == READY_TOGGLE
                                 ? "tready toggling" : "tready 0 over the reset");
      for (index = 0; index < MAX_EDGES; index = index + 1) begin
        edge_time[index] = 1.0e9;
        in_ready[index]  = 1'bx;
      end
      beat_word[0] = WRITE_AMBIENT;
      beat_last[0] = 1'b0;
      beat_word[1] = {20'd0, trial_ambient};
      beat_last[1] = 1'b1;
      beat_word[2] = WRITE_BLEED;
      beat_last[2] = 1'b0;
      beat_word[3] = {16'd0, trial_bleed};
      beat_last[3] = 1'b1;
      for (beat = 0; beat < MAX_BEATS; beat = beat + 1) begin
        if (beat >= 4) begin
          beat_word[beat] = {4'h2, 12'd0, read_address(beat + trial), 8'd0};
          beat_last[beat] = 1'b1;
        end
        beat_read[beat] = (beat >= 4);
      end
      streaming = 1'b1;
      recording = 1'b1;

      // fall offset ns before the edge at index fall_index
      while (fab_edge - trial_base != fall_index - 2) begin
        @(negedge clk_fab);
      end
      #(FAB_PERIOD_NS + FAB_HALF_NS - offset);
      rst_core_n = 1'b0;
      fall_time  = $realtime;
      #(length);
      rst_core_n = 1'b1;
      rise_time  = $realtime;
      risen      = 1'b1;

      // tail reads, then the drain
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

      // A fall at an edge is inside its setup and hold window, so the link
      // may see it at edge 4 or 5. The simulation has no other window.
      passed_edge = -1;
      for (seen_edge = SEEN_EDGE; seen_edge <= (offset == 0.0 ? SEEN_EDGE + 1 : SEEN_EDGE); seen_edge = seen_edge + 1) begin
        check_trial(seen_edge, 1'b0);
        if (fault_count == 0 && passed_edge < 0) begin
          passed_edge = seen_edge;
        end
      end
      check_trial(passed_edge < 0 ? SEEN_EDGE : passed_edge, 1'b1);

      exercised = exercised + trial_between;
      if (trial_cut) begin
        cut_trials = cut_trials + 1;
        if (mode == READY_STALL) begin
          stall_cut_trials = stall_cut_trials + 1;
        end
      end else begin
        whole_trials = whole_trials + 1;
      end
      $display("%0s: link reset at edge %0d, %0d reads answered of %0d before the fall, %0d taken between the fall and the link reset, %0s, tready back %0d cycles after the release",
               trial_name, passed_edge < 0 ? SEEN_EDGE : passed_edge, trial_answered, trial_before, trial_between,
               trial_cut ? "ABORT after a cut response" : "no ABORT", trial_ready_cycles);
    end
  endtask

  integer offset_step;
  integer phase;
  real    offset;

  initial begin
    checks           = 0;
    misses           = 0;
    trial            = 0;
    fab_edge         = 0;
    trial_base       = 0;
    fall_index       = MAX_EDGES;
    stall_index      = MAX_EDGES;
    recording        = 1'b0;
    streaming        = 1'b0;
    draining         = 1'b0;
    risen            = 1'b0;
    ready_mode       = READY_HELD;
    pattern          = 16'hACE1;
    exercised        = 0;
    cut_trials       = 0;
    whole_trials     = 0;
    stall_cut_trials = 0;
    previous_valid   = 1'b0;
    previous_ready   = 1'b1;
    previous_data    = 32'd0;
    previous_last    = 1'b0;
    host_in_tdata    = 32'd0;
    host_in_tvalid   = 1'b0;
    host_in_tlast    = 1'b0;
    host_out_tready  = 1'b1;
    rst_core_n       = 1'b0;
    rst_fab_n        = 1'b0;

    // Power-up with both resets
    #MIN_RESET_NS;
    #3.0;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    repeat (READY_CYCLES + 2) @(negedge clk_fab);
    checks = checks + 1;
    if (host_in_tready !== 1'b1 || host_out_tvalid !== 1'b0) begin
      miss($sformatf("after the power-up reset: host_in_tready %b, host_out_tvalid %b", host_in_tready, host_out_tvalid));
    end

    // Fall swept across a clk_fab cycle at each clk_core phase, minimum length
    for (phase = 0; phase < PHASES; phase = phase + 1) begin
      for (offset_step = 0; offset_step < OFFSETS; offset_step = offset_step + 1) begin
        offset = (offset_step == 0) ? 0.0 : 0.2 + 0.4 * (offset_step - 1);
        run_trial(offset, phase, MIN_RESET_NS, READY_HELD);
      end
    end

    // Longer reset, and back-pressure on host_out across the reset
    for (offset_step = 0; offset_step < OFFSETS; offset_step = offset_step + 1) begin
      offset = (offset_step == 0) ? 0.0 : 0.2 + 0.4 * (offset_step - 1);
      run_trial(offset, offset_step % PHASES, LONG_RESET_NS, READY_HELD);
      run_trial(offset, (offset_step + 2) % PHASES, MIN_RESET_NS, READY_TOGGLE);
      run_trial(offset, (offset_step + 4) % PHASES, offset_step % 2 ? LONG_RESET_NS : MIN_RESET_NS, READY_STALL);
    end

    // The sweep must take reads between the fall and the link reset, and
    // cut responses, or it has not tested the case
    checks = checks + 1;
    if (exercised == 0) begin
      miss("no read was taken between the fall and the edge at which the link sees the reset");
    end
    checks = checks + 1;
    if (cut_trials == 0 || whole_trials == 0 || stall_cut_trials == 0) begin
      miss($sformatf("the sweep reached %0d cut responses (%0d with host_out_tready 0) and %0d whole ones",
                     cut_trials, stall_cut_trials, whole_trials));
    end

    // Result
    if (misses != 0) begin
      $fatal(1, "HOST RESET FAIL %0d of %0d checks missed", misses, checks);
    end
    $display("%0d checks, %0d trials, %0d reads taken between the fall and the link reset, %0d responses cut with an ABORT (%0d with host_out_tready 0), %0d ended whole",
             checks, trial, exercised, cut_trials, stall_cut_trials, whole_trials);
    $display("HOST RESET PASS");
    $finish;
  end

endmodule
