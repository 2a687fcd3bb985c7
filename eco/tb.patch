--- a/tb/bse_ref.sv
+++ b/tb/bse_ref.sv
@@ -11,6 +11,9 @@
   localparam int SLOTS      = 64;
   localparam int CURVE_BASE = 128;
 
+  // INFO.version of revision 2 (release 1.4)
+  localparam logic [7:0] VERSION = 8'h02;
+
   typedef logic signed [127:0] wide_t;
 
   // ================================================================
@@ -119,6 +122,7 @@
     int dropped_frames;
     int packet_errors;
     bit dac_overflow;
+    bit overrun;
 
     // Engine state across steps
     longint vsum [4];
@@ -169,6 +173,7 @@
       dropped_frames = 0;
       packet_errors  = 0;
       dac_overflow   = 0;
+      overrun        = 0;
       for (int s = 0; s < 4; s++) begin
         vsum[s]           = 0;
         rsum[s]           = 0;
@@ -206,6 +211,7 @@
       other.dropped_frames = dropped_frames;
       other.packet_errors  = packet_errors;
       other.dac_overflow   = dac_overflow;
+      other.overrun        = overrun;
       other.vsum           = vsum;
       other.rsum           = rsum;
       other.string_current = string_current;
@@ -230,6 +236,7 @@
             dropped_frames = 0;
             packet_errors  = 0;
             dac_overflow   = 0;
+            overrun        = 0;
           end
         end
         8'h10: ambient = data[11:0];
@@ -272,17 +279,24 @@
       return 1;
     endfunction
 
+    // Strobe sampled with run = 1 while a step is in progress
+    function void overrun_strobe();
+      if (overrun_count < 16'hFFFF)
+        overrun_count++;
+      overrun = 1;
+    endfunction
+
     // Returns 1 when the address is defined; busy is given by the caller
     function bit read_register(logic [7:0] address, bit busy, output logic [31:0] data);
       data = '0;
       case (address)
         8'h00: data[0] = run;
-        8'h01: data = {29'd0, run, dac_overflow, busy};
+        8'h01: data = {28'd0, overrun, run, dac_overflow, busy};
         8'h02: data[15:0] = 16'(overrun_count);
         8'h03: data[15:0] = 16'(dropped_frames);
         8'h04: data[15:0] = 16'(packet_errors);
         8'h05: data[15:0] = 16'(step_count);
-        8'h06: data = {16'd0, 8'h01, 4'd0, 4'(lanes)};
+        8'h06: data = {16'd0, VERSION, 4'd0, 4'(lanes)};
         8'h10: data[11:0] = ambient;
         8'h11: data = {11'd0, rc_shift, rc_factor};
         8'h12: data = {11'd0, hyst_shift, hyst_rate};
--- a/tb/rovuma_bse_tb.sv
+++ b/tb/rovuma_bse_tb.sv
@@ -398,8 +398,7 @@
 
   // Every packet before it has been acted on when INFO comes back
   task automatic fence();
-    logic [31:0] data;
-    reg_read(REG_INFO, data);
+    reg_check_model(REG_INFO);
   endtask
 
   task automatic wait_host_idle();
@@ -823,8 +822,8 @@
     wait_link_ready();
     reg_read(REG_INFO, info);
     lanes = int'(info[3:0]);
-    if (lanes < 4 || lanes > 7 || info[15:8] != 8'h01)
-      fail($sformatf("INFO reads %08h", info));
+    if (lanes < 4 || lanes > 7 || info[15:8] != VERSION || info[31:16] != 0 || info[7:4] != 0)
+      fail($sformatf("INFO reads %08h, expected version %02h", info, VERSION));
     cells = 64 * lanes;
     model = new(lanes);
     $display("bench: %s, LANES = %0d, seed %0d", test_name, lanes, seed);
@@ -2063,7 +2062,12 @@
       restart_engine(all_cells);
       previous = model.copy();
       start_step(sample_cycle);
-      wait_core(280 + window);
+
+      // overrun early in the step, so the flag is set at the reset
+      strobe_at(sample_cycle + 30);
+      model.overrun_strobe();
+      reg_check_model(REG_STATUS, 1);
+      wait_until_cycle(sample_cycle + 280 + window);
 
       // mid packet in and mid response out at the same reset
       if (window == 0) begin
@@ -2099,7 +2103,11 @@
     // the engine runs on from the cut contents
     restart_engine(all_cells);
     run_step("after the cut sweeps");
-    run_step("after the cut sweeps");
+    start_step(sample_cycle);
+    strobe_at(sample_cycle + 30);
+    model.overrun_strobe();
+    check_frame(sample_cycle, "after the cut sweeps");
+    reg_check_model(REG_STATUS);
 
     // reset between two packets, then a packet and a strobe in the
     // first cycle after it
@@ -2120,6 +2128,8 @@
     expect_no_frame(STEP_PERIOD);
     reg_check(REG_STEP_COUNT, 32'd0, "strobe in the first cycle after the reset");
     reg_check(REG_PACKET_ERRORS, 32'd0, "after the core resets");
+    reg_check(REG_STATUS, 32'd0, "overrun flag after the core reset");
+    reg_check(REG_OVERRUN_COUNT, 32'd0, "after the core reset");
   endtask
 
   // ================================================================
@@ -2137,7 +2147,14 @@
 
     for (int round = 0; round < 3; round++) begin
       start_step(sample_cycle);
-      wait_core(100 + 60 * round);
+
+      // overrun ahead of the first reset, flag kept by all three
+      if (round == 0) begin
+        strobe_at(sample_cycle + 40);
+        model.overrun_strobe();
+        reg_check_model(REG_STATUS, 1);
+      end
+      wait_until_cycle(sample_cycle + 100 + 60 * round);
 
       // response held, bitmap packet half in
       host_out_mode = 2;
@@ -2173,6 +2190,8 @@
     check_frame(sample_cycle, "strobe during the fabric reset", 0);
     reg_write(REG_CONTROL, 32'd0);
     fence();
+    reg_check(REG_STATUS, 32'h8, "overrun flag after four fabric resets");
+    reg_check_model(REG_OVERRUN_COUNT);
     check_all_slots();
   endtask
 
@@ -2203,8 +2222,21 @@
     reg_check_model(REG_VSUM);
   endtask
 
+  // Unmodelled step with an overrun, ended by a reset or a frame wait
+  task automatic set_overrun_flag();
+    longint sample_cycle;
+    reg_write(REG_CONTROL, 32'd1);
+    fence();
+    dac_must_idle = 0;
+    pulse_strobe(sample_cycle);
+    strobe_at(sample_cycle + 10);
+    model.overrun_strobe();
+    reg_check_model(REG_STATUS, 1);
+  endtask
+
   task automatic test_reset_both();
     longint      sample_cycle;
+    dac_frame    frame;
     int          id;
     logic [63:0] data;
     int          status;
@@ -2274,7 +2306,7 @@
     // nested: core inside fab, fab inside core
     for (int round = 0; round < 2; round++) begin
       reg_write(REG_AMBIENT, 32'h123);
-      fence();
+      set_overrun_flag();
       odd_delay(3000);
       if (round == 0) rst_fab_n = 0; else rst_core_n = 0;
       wait_fab(2);
@@ -2291,6 +2323,8 @@
     // reset phase swept across the crossing of a request and its response
     for (int offset = 0; offset < 54; offset++) begin
       kind = offset % 3;
+      if (kind == 1)
+        set_overrun_flag();
       value = 32'(random_range(1, 4095));
       reg_write(REG_AMBIENT, value);
       fence();
@@ -2311,6 +2345,10 @@
         fail($sformatf("read across a reset at offset %0d returned %08h", offset, data[31:0]));
       reg_check_model(REG_AMBIENT);
       reg_check_model(REG_INFO);
+      if (kind == 1)
+        wait_frame(frame);
+      reg_check_model(REG_STATUS);
+      reg_check_model(REG_OVERRUN_COUNT);
     end
     drain_responses();
   endtask
@@ -2372,9 +2410,9 @@
 
   // A busy step with two overruns, then a CONTROL write and strobes
   // raised at first_raise, first_raise + 2 and so on from the write's
-  // launch edge. Returns OVERRUN_COUNT after the step.
+  // launch edge. Returns OVERRUN_COUNT and STATUS after the step.
   task automatic clear_trial(int index, logic [31:0] control, int first_raise, int raise_count,
-                             output int count);
+                             output int count, output logic [31:0] status);
     longint      sample_cycle;
     longint      fab_target;
     longint      launch;
@@ -2387,7 +2425,8 @@
     start_step(sample_cycle);
     strobe_at(sample_cycle + 10);
     strobe_at(sample_cycle + 14);
-    model.overrun_count += 2;
+    model.overrun_strobe();
+    model.overrun_strobe();
 
     do
       @(negedge clk_fab);
@@ -2417,22 +2456,28 @@
     check_frame(sample_cycle, $sformatf("clear trial %0d", index), 0);
     reg_read(REG_OVERRUN_COUNT, value);
     count = int'(value);
+    reg_read(REG_STATUS, status);
   endtask
 
   // Strobes every other cycle while a write clears run. Those sampled up
   // to the write's own cycle are judged by the old run bit and counted,
   // so the last counted one marks that cycle.
   task automatic calibrate_clear(int index, int parity, output int last_counted);
-    int count;
-    int counted;
+    int          count;
+    int          counted;
+    logic [31:0] status;
+    logic [31:0] expected;
 
-    clear_trial(index, 32'd0, 1 + parity, 100, count);
+    clear_trial(index, 32'd0, 1 + parity, 100, count, status);
     counted = count - model.overrun_count;
     if (counted < 1 || counted >= 100)
       fail($sformatf("calibration trial %0d: %0d of 100 strobes counted, so the train missed the CONTROL write",
                      index, counted));
     last_counted = 1 + parity + 2 * (counted - 1);
     model.overrun_count = count;
+    void'(model.read_register(REG_STATUS, 0, expected));
+    if (status !== expected)
+      fail($sformatf("calibration trial %0d: STATUS %08h, expected %08h with the overrun flag set", index, status, expected));
     reg_write(REG_CONTROL, 32'd1);
     fence();
   endtask
@@ -2449,6 +2494,8 @@
     int    repeat_even;
     int    counts [5];
     int    expected [5];
+    logic [31:0] statuses [5];
+    logic [31:0] expected_status [5];
     bit    mismatch;
     int    index;
     string outcomes;
@@ -2461,9 +2508,14 @@
       fail($sformatf("calibration trains disagree: last counted strobes at offsets %0d and %0d", last_odd, last_even));
     coincident = (last_odd > last_even) ? last_odd : last_even;
 
+    // the model took the clear with the write, so only a strobe from the
+    // cycle in which the clear acts is left, with the flag set
     for (int offset = -2; offset <= 2; offset++) begin
-      clear_trial(index++, 32'd3, coincident + offset, 1, counts[offset + 2]);
+      clear_trial(index++, 32'd3, coincident + offset, 1, counts[offset + 2], statuses[offset + 2]);
       expected[offset + 2] = (offset < 1) ? 0 : 1;
+      if (offset >= 1)
+        model.overrun_strobe();
+      void'(model.read_register(REG_STATUS, 0, expected_status[offset + 2]));
       model.overrun_count = counts[offset + 2];
     end
 
@@ -2485,6 +2537,17 @@
     $display("bench: OVERRUN_COUNT for strobes 2 and 1 cycles before, in, 1 and 2 after the clear write's cycle:%s", outcomes);
     if (mismatch)
       fail("overrun strobes around a clear: the event in the cycle in which the clear acts must be kept, those up to the write cleared");
+
+    mismatch = 0;
+    outcomes = "";
+    foreach (statuses[i]) begin
+      outcomes = {outcomes, $sformatf(" %08h (expected %08h)", statuses[i], expected_status[i])};
+      if (statuses[i] !== expected_status[i])
+        mismatch = 1;
+    end
+    $display("bench: STATUS for the same strobes:%s", outcomes);
+    if (mismatch)
+      fail("overrun flag around a clear: the flag must be cleared for strobes up to the write's cycle and set for later ones");
   endtask
 
   task automatic test_overrun();
@@ -2500,12 +2563,16 @@
     wait_core(200);
     reg_check(REG_STATUS, 32'h5, "busy during a step");
     pulse_strobe(extra_cycle);
+    model.overrun_strobe();
+    reg_check(REG_STATUS, 32'hD, "busy after an overrun");
+    reg_check(REG_OVERRUN_COUNT, 32'd1, "after an overrun");
     wait_core(100);
     pulse_strobe(extra_cycle);
+    model.overrun_strobe();
     check_frame(sample_cycle, "overrun");
-    model.overrun_count = 2;
     reg_check_model(REG_OVERRUN_COUNT);
     reg_check_model(REG_STEP_COUNT);
+    reg_check(REG_STATUS, 32'hC, "overrun flag after the step");
     if (rx_frames.size() != 0)
       fail("frame for an ignored strobe");
 
@@ -2522,6 +2589,7 @@
     expect_no_frame(200);
     reg_check_model(REG_STEP_COUNT);
     reg_check_model(REG_OVERRUN_COUNT);
+    reg_check_model(REG_STATUS);
 
     // a strobe already high when run is set starts nothing
     reg_write(REG_CONTROL, 32'd0);
@@ -2536,6 +2604,23 @@
     expect_no_frame(STEP_PERIOD);
     reg_check_model(REG_STEP_COUNT);
     reg_check_model(REG_OVERRUN_COUNT);
+    reg_check(REG_STATUS, 32'hC, "overrun flag after later steps");
+
+    // clear, then a strobe with run = 0 while a step completes
+    reg_write(REG_CONTROL, 32'd3);
+    fence();
+    reg_check(REG_STATUS, 32'h4, "overrun flag after a clear");
+    start_step(sample_cycle);
+    wait_core(200);
+    reg_write(REG_CONTROL, 32'd0);
+    fence();
+    pulse_strobe(extra_cycle);
+    reg_check(REG_STATUS, 32'h1, "strobe with run = 0 while the step completes");
+    check_frame(sample_cycle, "run cleared before a strobe");
+    reg_check_model(REG_OVERRUN_COUNT);
+    reg_check_model(REG_STATUS);
+    reg_write(REG_CONTROL, 32'd1);
+    fence();
 
     // run cleared during a step: that step completes
     start_step(sample_cycle);
@@ -2552,6 +2637,11 @@
     // strobes during a core reset, then run from step number 0
     reg_write(REG_CONTROL, 32'd1);
     fence();
+    start_step(sample_cycle);
+    strobe_at(sample_cycle + 30);
+    model.overrun_strobe();
+    check_frame(sample_cycle, "overrun ahead of the core reset");
+    reg_check(REG_STATUS, 32'hC, "overrun flag ahead of the core reset");
     odd_delay(3000);
     rst_core_n = 0;
     repeat (3) begin
@@ -2566,6 +2656,7 @@
     reg_check_model(REG_STEP_COUNT);
     reg_check_model(REG_OVERRUN_COUNT);
     reg_check_model(REG_CONTROL);
+    reg_check(REG_STATUS, 32'h0, "overrun flag after the core reset");
     expect_no_frame(100);
     configure(0, 2);
     reg_write(REG_BLEED, 32'd40000);
