// ==== abort_spread_tb.sv  Host link responses under a skewed core reset ======

`timescale 1ns / 1ps

module abort_spread_tb;

  localparam real    CORE_HALF_NS  = 3.125;
  localparam real    FAB_HALF_NS   = 5.0;
  localparam real    FAB_PERIOD_NS = 10.0;
  localparam real    FAB_START_NS  = 1.3;
  localparam real    RESET_NS      = 100.0;
  localparam real    SPREAD_NS     = 0.3;
  localparam real    STEP_NS       = 0.05;
  localparam integer STEPS         = 21;
  localparam integer EDGES_BEFORE  = 4;
  localparam integer ALIGN_CYCLES  = 5;
  localparam integer SETTLE_CYCLES = 12;
  localparam integer QUIET_CYCLES  = 30;
  localparam integer MAX_EDGES     = 256;
  localparam integer MAX_WORDS     = 64;
  localparam real    WATCHDOG_NS   = 20000000.0;

  localparam [31:0] ABORT_BEAT  = 32'hF200_0000;
  localparam [31:0] SINGLE_WORD = 32'h5555_0000;
  localparam [31:0] LONG_WORD   = 32'hAAAA_0000;
  localparam [31:0] AFTER_WORD  = 32'hCCCC_0000;

  // Spread of the core reset over the link's clk_fab registers
  localparam integer SPREAD_NONE   = 0;
  localparam integer SPREAD_CLEARS = 1;
  localparam integer SPREAD_LOADS  = 2;

  // ------------------------------------------------------------------- design

  reg         clk_core;
  reg         clk_fab;
  reg         rst_core_n;
  reg         rst_fab_n;
  reg         host_out_tready;
  wire        host_in_tready;
  wire [31:0] host_out_tdata;
  wire        host_out_tvalid;
  wire        host_out_tlast;
  wire [31:0] rx_data;
  wire        rx_last;
  wire        rx_valid;
  reg  [31:0] tx_data;
  reg         tx_last;
  reg         tx_valid;
  wire        tx_ready;
  wire        link_rst_n;
  wire        core_rst_fab_n;
  wire        core_rst_early_n;
  wire        core_rst_n;

  bse_core_reset core_reset (
    .clk         (clk_core),
    .rst_in_n    (core_rst_fab_n),
    .rst_early_n (core_rst_early_n),
    .rst_n       (core_rst_n)
  );

  bse_host_link dut (
    .clk_fab          (clk_fab),
    .rst_fab_n        (rst_fab_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_rst_early_n (core_rst_early_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .host_in_tdata    (32'd0),
    .host_in_tvalid   (1'b0),
    .host_in_tlast    (1'b0),
    .host_in_tready   (host_in_tready),
    .host_out_tdata   (host_out_tdata),
    .host_out_tvalid  (host_out_tvalid),
    .host_out_tlast   (host_out_tlast),
    .host_out_tready  (host_out_tready),
    .rx_data          (rx_data),
    .rx_last          (rx_last),
    .rx_valid         (rx_valid),
    .rx_ready         (1'b1),
    .tx_data          (tx_data),
    .tx_last          (tx_last),
    .tx_valid         (tx_valid),
    .tx_ready         (tx_ready),
    .core_rst_fab_n   (core_rst_fab_n),
    .link_rst_n       (link_rst_n)
  );

  // Second link on the same clocks and resets, never forced, so its
  // core_sync_fab_n and fab_link_rst_n are the undelayed copies
  wire        shadow_in_tready;
  wire [31:0] shadow_out_tdata;
  wire        shadow_out_tvalid;
  wire        shadow_out_tlast;
  wire [31:0] shadow_rx_data;
  wire        shadow_rx_last;
  wire        shadow_rx_valid;
  wire        shadow_tx_ready;
  wire        shadow_core_rst_fab_n;
  wire        shadow_core_rst_early_n;
  wire        shadow_core_rst_n;
  wire        shadow_link_rst_n;

  bse_core_reset shadow_core_reset (
    .clk         (clk_core),
    .rst_in_n    (shadow_core_rst_fab_n),
    .rst_early_n (shadow_core_rst_early_n),
    .rst_n       (shadow_core_rst_n)
  );

  bse_host_link shadow (
    .clk_fab          (clk_fab),
    .rst_fab_n        (rst_fab_n),
    .clk_core         (clk_core),
    .rst_core_n       (rst_core_n),
    .core_rst_early_n (shadow_core_rst_early_n),
    .scan_mode        (1'b0),
    .scan_en          (1'b0),
    .host_in_tdata    (32'd0),
    .host_in_tvalid   (1'b0),
    .host_in_tlast    (1'b0),
    .host_in_tready   (shadow_in_tready),
    .host_out_tdata   (shadow_out_tdata),
    .host_out_tvalid  (shadow_out_tvalid),
    .host_out_tlast   (shadow_out_tlast),
    .host_out_tready  (1'b1),
    .rx_data          (shadow_rx_data),
    .rx_last          (shadow_rx_last),
    .rx_valid         (shadow_rx_valid),
    .rx_ready         (1'b1),
    .tx_data          (32'd0),
    .tx_last          (1'b0),
    .tx_valid         (1'b0),
    .tx_ready         (shadow_tx_ready),
    .core_rst_fab_n   (shadow_core_rst_fab_n),
    .link_rst_n       (shadow_link_rst_n)
  );

  // ----------------------------------------------------------- reset branches

  // core_sync_fab_n reaches the clk_fab side by two branches: the
  // asynchronous clears through fab_link_rst_n, and the data pins of the
  // registers that act on the reset (discard, abort_pending, out_skid_valid,
  // skid_live) with the FIFOs' open gating and the core reset's input.
  // Transport delays, so that no edge of a branch is swallowed.
  wire fab_link_now = dut.fab_rst_n & shadow.core_sync_fab_n;
  wire out_load_now = dut.out_free & (dut.skid_live | dut.feed_take);
  reg  fab_link_late;
  reg  sync_late;
  reg  out_load_late;

  always @(fab_link_now) begin
    fab_link_late <= #SPREAD_NS fab_link_now;
  end

  always @(shadow.core_sync_fab_n) begin
    sync_late <= #SPREAD_NS shadow.core_sync_fab_n;
  end

  always @(out_load_now) begin
    out_load_late <= #SPREAD_NS out_load_now;
  end

  // The clears late, or the data loads and the pin word's gate enable late
  // with the clears on time
  task automatic apply_spread(input integer spread);
    begin
      release dut.fab_link_rst_n;
      release dut.core_sync_fab_n;
      release dut.out_load;
      if (spread == SPREAD_CLEARS) begin
        force dut.fab_link_rst_n = fab_link_late;
      end else if (spread == SPREAD_LOADS) begin
        force dut.core_sync_fab_n = sync_late;
        force dut.fab_link_rst_n  = shadow.fab_link_rst_n;
        force dut.out_load        = out_load_late;
      end
    end
  endtask

  // ------------------------------------------------------------------- clocks

  // 50 ns holds a whole number of both periods, so trials that start on
  // every fifth clk_fab edge see the same phase between the clocks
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
    $display("ABORT SPREAD FAIL watchdog: no result after %0.1f ns", WATCHDOG_NS);
    $fatal(1, "ABORT SPREAD FAIL watchdog");
  end

  // ------------------------------------------------------------------ helpers

  integer checks;
  integer misses;

  task automatic miss(input string message);
    begin
      misses = misses + 1;
      $display("ABORT SPREAD FAIL %0s", message);
    end
  endtask

  // --------------------------------------------------------- core side model

  // The response generator writes its queue one word a cycle and drops the
  // rest of it in a link reset
  integer     queued;
  integer     written;
  reg  [31:0] queue_word [0:MAX_WORDS-1];
  reg         queue_last [0:MAX_WORDS-1];
  reg  [31:0] sent_word  [0:MAX_WORDS-1];
  reg         sent_last  [0:MAX_WORDS-1];
  integer     sent;

  always @(posedge clk_core) begin
    if (tx_valid === 1'b1 && tx_ready === 1'b1) begin
      sent_word[sent] = tx_data;
      sent_last[sent] = tx_last;
      sent    = sent + 1;
      written = written + 1;
    end
  end

  always @(negedge clk_core) begin
    if (link_rst_n !== 1'b1) begin
      written = queued;
    end
    if (written < queued) begin
      tx_valid = 1'b1;
      tx_data  = queue_word[written];
      tx_last  = queue_last[written];
    end else begin
      tx_valid = 1'b0;
    end
  end

  task automatic queue_response(input [31:0] base, input integer beats);
    integer beat;
    begin
      for (beat = 1; beat <= beats; beat = beat + 1) begin
        queue_word[queued] = base + beat;
        queue_last[queued] = (beat == beats);
        queued = queued + 1;
      end
    end
  endtask

  // ---------------------------------------------------------------- host side

  integer     fab_edge;
  integer     trial_base;
  reg         recording;
  integer     out_count;
  reg  [31:0] out_word  [0:MAX_WORDS-1];
  reg         out_last  [0:MAX_WORDS-1];
  integer     shown_edge [0:MAX_WORDS-1];
  reg  [31:0] shown_word [0:MAX_WORDS-1];
  integer     shown_count;
  integer     load_index [0:MAX_WORDS-1];
  reg  [31:0] load_word  [0:MAX_WORDS-1];
  integer     stall_first;
  integer     stall_last;
  reg         previous_valid;
  reg         previous_ready;
  reg  [31:0] previous_data;
  reg         previous_last;
  integer     unstable;
  string      trial_name;

  always @(posedge clk_fab) begin
    fab_edge = fab_edge + 1;
    if (recording) begin
      if (host_out_tvalid === 1'b1 && !(previous_valid === 1'b1 && previous_ready !== 1'b1)
          && shown_count < MAX_WORDS) begin
        shown_edge[shown_count] = fab_edge - trial_base;
        shown_word[shown_count] = host_out_tdata;
        shown_count = shown_count + 1;
      end
      if (host_out_tvalid === 1'b1 && host_out_tready === 1'b1 && out_count < MAX_WORDS) begin
        out_word[out_count] = host_out_tdata;
        out_last[out_count] = host_out_tlast;
        out_count = out_count + 1;
      end
    end

    // a presented beat stays until it is accepted
    if (previous_valid === 1'b1 && previous_ready !== 1'b1) begin
      if (host_out_tvalid !== 1'b1 || host_out_tdata !== previous_data || host_out_tlast !== previous_last) begin
        unstable = unstable + 1;
        miss($sformatf("%0s: host_out beat %h (tlast %b) changed to %h (tvalid %b, tlast %b) before it was accepted",
                       trial_name, previous_data, previous_last, host_out_tdata, host_out_tvalid, host_out_tlast));
      end
    end
    previous_valid = host_out_tvalid;
    previous_ready = host_out_tready;
    previous_data  = host_out_tdata;
    previous_last  = host_out_tlast;
  end

  always @(negedge clk_fab) begin
    host_out_tready = !(recording && fab_edge + 1 - trial_base >= stall_first && fab_edge + 1 - trial_base <= stall_last);
  end

  // --------------------------------------------------------------- the trial

  integer whole_count;
  integer cut_count;
  reg     trial_cut;
  string  trial_output;

  // Clean core reset, then singles one-beat responses and a three-beat one.
  // The swept fall comes delta ns before the clk_fab edge at index fall_edge
  // (none if negative), and a two-beat response follows its release.
  task automatic run_trial(input integer singles, input integer fall_edge, input real delta);
    integer quiet;
    integer index;
    reg     swept;
    begin
      while (fab_edge % ALIGN_CYCLES != ALIGN_CYCLES - 1) begin
        @(negedge clk_fab);
      end
      rst_core_n = 1'b0;
      #RESET_NS;
      rst_core_n = 1'b1;
      repeat (SETTLE_CYCLES) @(negedge clk_fab);
      while (fab_edge % ALIGN_CYCLES != ALIGN_CYCLES - 1) begin
        @(negedge clk_fab);
      end

      // record from the next clk_fab edge, at index 0
      trial_base  = fab_edge + 1;
      out_count   = 0;
      shown_count = 0;
      sent        = 0;
      queued      = 0;
      written     = 0;
      trial_cut   = 1'b0;
      recording   = 1'b1;
      swept       = (fall_edge >= 0);
      fork
        begin
          repeat (ALIGN_CYCLES) @(negedge clk_fab);
          @(posedge clk_core);
          for (index = 0; index < singles; index = index + 1) begin
            queue_response(SINGLE_WORD + (index << 8), 1);
          end
          queue_response(LONG_WORD, 3);
        end
        if (swept) begin
          while (fab_edge - trial_base < fall_edge - 1) begin
            @(negedge clk_fab);
          end
          if (fab_edge - trial_base != fall_edge - 1) begin
            miss($sformatf("%0s: the fall cannot be placed before edge %0d", trial_name, fall_edge));
          end
          #(FAB_HALF_NS - delta);
          rst_core_n = 1'b0;
          #RESET_NS;
          rst_core_n = 1'b1;
          repeat (SETTLE_CYCLES) @(negedge clk_fab);
          @(posedge clk_core);
          queue_response(AFTER_WORD, 2);
        end
      join

      quiet = 0;
      while (quiet < QUIET_CYCLES) begin
        @(negedge clk_fab);
        quiet = (host_out_tvalid === 1'b1 || written < queued) ? 0 : quiet + 1;
      end
      recording = 1'b0;
      check_output(swept);
    end
  endtask

  // The beats out are the words written before the reset, in order, up to
  // a cut, one ABORT exactly when the last of them has tlast 0, then the
  // response written after the release
  task automatic check_output(input reg swept);
    integer out;
    integer word;
    integer after;
    reg     matched;
    begin
      trial_output = "";
      for (out = 0; out < out_count; out = out + 1) begin
        trial_output = $sformatf("%0s %h%0s", trial_output, out_word[out], out_last[out] ? "/last" : "");
      end

      after = sent;
      for (word = sent - 1; word >= 0; word = word - 1) begin
        if (sent_word[word][31:16] == AFTER_WORD[31:16]) begin
          after = word;
        end
      end

      checks = checks + 1;
      if (unstable != 0) begin
        miss($sformatf("%0s: %0d presented beats changed before they were accepted", trial_name, unstable));
        unstable = 0;
      end

      checks = checks + 1;
      out = 0;
      while (out < out_count && out < after && out_word[out] === sent_word[out] && out_last[out] === sent_last[out]) begin
        out = out + 1;
      end
      if (!swept && out != sent) begin
        miss($sformatf("%0s: %0d of %0d written words came out:%0s", trial_name, out, sent, trial_output));
      end
      if (out < out_count && out_word[out] === ABORT_BEAT) begin
        trial_cut = 1'b1;
        if (out == 0 || out_last[out - 1] !== 1'b0) begin
          miss($sformatf("%0s: ABORT after a whole response:%0s", trial_name, trial_output));
        end
        out = out + 1;
      end else if (out > 0 && out_last[out - 1] === 1'b0) begin
        miss($sformatf("%0s: response cut after %h without an ABORT:%0s", trial_name, out_word[out - 1], trial_output));
      end

      checks = checks + 1;
      matched = 1'b1;
      for (word = after; word < sent && matched; word = word + 1) begin
        if (out < out_count && out_word[out] === sent_word[word] && out_last[out] === sent_last[word]) begin
          out = out + 1;
        end else begin
          matched = 1'b0;
        end
      end
      if (!matched || out != out_count) begin
        miss($sformatf("%0s: beats other than the written words and one ABORT:%0s", trial_name, trial_output));
      end
      if (swept && sent - after != 2) begin
        miss($sformatf("%0s: %0d words of the response after the release written", trial_name, sent - after));
      end

      if ($test$plusargs("trials")) begin
        $display("%0s:%0s", trial_name, trial_output);
      end
      if (trial_cut) begin
        cut_count = cut_count + 1;
      end else begin
        whole_count = whole_count + 1;
      end
    end
  endtask

  // --------------------------------------------------------------- the sweep

  integer spread;
  integer singles;
  integer target;
  integer lead;
  integer step;
  integer stalled;
  integer load_edge;
  integer group_cut;
  integer group_whole;
  integer group_misses;
  integer sweep_cut;
  integer sweep_whole;
  integer spread_misses [0:2];
  real    delta;
  string  spread_name;
  string  target_name;

  initial begin
    checks          = 0;
    misses          = 0;
    unstable        = 0;
    fab_edge        = 0;
    trial_base      = 0;
    recording       = 1'b0;
    stall_first     = 0;
    stall_last      = -1;
    whole_count     = 0;
    cut_count       = 0;
    sweep_cut       = 0;
    sweep_whole     = 0;
    queued          = 0;
    written         = 0;
    sent            = 0;
    tx_valid        = 1'b0;
    tx_data         = 32'd0;
    tx_last         = 1'b0;
    host_out_tready = 1'b1;
    previous_valid  = 1'b0;
    previous_ready  = 1'b1;
    previous_data   = 32'd0;
    previous_last   = 1'b0;
    trial_name      = "power-up";
    rst_core_n      = 1'b0;
    rst_fab_n       = 1'b0;
    fab_link_late   = 1'b0;
    sync_late       = 1'b0;
    out_load_late   = 1'b0;
    #RESET_NS;
    #3.0;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;

    for (spread = SPREAD_NONE; spread <= SPREAD_LOADS; spread = spread + 1) begin
      apply_spread(spread);
      spread_name = spread == SPREAD_NONE ? "no spread" : spread == SPREAD_CLEARS
                  ? "fab_link_rst_n clears 0.3 ns late" : "core_sync_fab_n loads and pin word gate 0.3 ns late";
      spread_misses[spread] = misses;

      // one single through entry 0, or fifteen so the long response wraps
      for (singles = 1; singles <= 15; singles = singles + 14) begin
        for (stalled = 0; stalled <= 1; stalled = stalled + 1) begin

          // Reference run without the swept reset: the edges that load
          // each beat into the pin register
          stall_first = 0;
          stall_last  = -1;
          trial_name  = $sformatf("%0s, %0d singles, reference", spread_name, singles);
          run_trial(singles, -1, 0.0);
          if (stalled) begin
            stall_first = shown_edge[singles + 1];
            stall_last  = stall_first + 3;
            trial_name  = $sformatf("%0s, %0d singles, tready 0 on beat 2, reference", spread_name, singles);
            run_trial(singles, -1, 0.0);
          end
          checks = checks + 1;
          if (shown_count != singles + 3 || shown_word[singles] !== LONG_WORD + 1) begin
            miss($sformatf("%0s: %0d beats presented:%0s", trial_name, shown_count, trial_output));
          end
          for (target = 0; target < shown_count; target = target + 1) begin
            load_index[target] = shown_edge[target] - 1;
            load_word[target]  = shown_word[target];
          end

          // the last single and the three beats of the long response
          for (target = singles - 1; target <= singles + 2; target = target + 1) begin
            load_edge   = load_index[target];
            target_name = $sformatf("%h", load_word[target]);
            for (lead = 0; lead < EDGES_BEFORE; lead = lead + 1) begin
              group_cut    = cut_count;
              group_whole  = whole_count;
              group_misses = misses;
              for (step = 0; step < STEPS; step = step + 1) begin
                delta = STEP_NS * (step - (STEPS - 1) / 2);
                trial_name = $sformatf("%0s, %0d singles%0s, fall %0.2f ns before the edge %0d cycles ahead of the load of %0s",
                                       spread_name, singles, stalled ? ", tready 0 on beat 2" : "", delta, lead,
                                       target_name);
                run_trial(singles, load_edge - lead, delta);
              end
              $display("%0s, %0d singles%0s, falls %0.2f to %0.2f ns before the edge %0d cycles ahead of the load of %0s: %0d cut with an ABORT, %0d whole, %0d failed",
                       spread_name, singles, stalled ? ", tready 0 on beat 2" : "", -STEP_NS * (STEPS - 1) / 2,
                       STEP_NS * (STEPS - 1) / 2, lead, target_name, cut_count - group_cut,
                       whole_count - group_whole, misses - group_misses);
              sweep_cut   = sweep_cut + cut_count - group_cut;
              sweep_whole = sweep_whole + whole_count - group_whole;
            end
          end
        end
      end
      spread_misses[spread] = misses - spread_misses[spread];
    end
    apply_spread(SPREAD_NONE);

    // The sweep must reach both outcomes, or it has not tested the rule
    checks = checks + 1;
    if (sweep_cut == 0 || sweep_whole == 0) begin
      miss($sformatf("the sweep reached %0d cut responses and %0d whole ones", sweep_cut, sweep_whole));
    end

    // Result
    if (misses != 0) begin
      $display("failures: %0d with no spread, %0d with the clears late, %0d with the loads late",
               spread_misses[0], spread_misses[1], spread_misses[2]);
      $fatal(1, "ABORT SPREAD FAIL %0d of %0d checks missed", misses, checks);
    end
    $display("%0d checks, %0d responses cut with an ABORT, %0d whole", checks, sweep_cut, sweep_whole);
    $display("ABORT SPREAD PASS");
    $finish;
  end

endmodule
