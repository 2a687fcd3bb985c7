// ==== sequencer_overrun_tb.sv  Sequencer overrun count and sticky flag ======

`timescale 1ns / 1ps

module sequencer_overrun_tb;

  localparam real    CORE_HALF_NS = 3.472;
  localparam integer LANES        = 6;
  localparam integer RESET_CYCLES = 4;
  localparam real    WATCHDOG_NS  = 2000.0;

  // ------------------------------------------------------------------- design

  reg              clk;
  reg              rst_n;
  reg              strobe;
  reg              run;
  reg              clear_status;
  wire [2:0]       window;
  wire             slot_start;
  wire [5:0]       slot;
  wire [15:0]      dither;
  wire             latch;
  wire             current_load;
  wire             snapshot;
  wire             totals;
  wire             busy;
  wire [15:0]      overrun_count;
  wire             overrun_flag;
  wire [15:0]      step_count;

  // The solve never finishes, so the first step stays in progress
  bse_sequencer #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .strobe        (strobe),
    .run           (run),
    .clear_status  (clear_status),
    .solve_done    (1'b0),
    .row_added     (1'b0),
    .lane_busy     ({LANES{1'b0}}),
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

  // -------------------------------------------------------------------- clock

  initial begin
    clk = 1'b0;
    forever #CORE_HALF_NS clk = ~clk;
  end

  initial begin
    #WATCHDOG_NS;
    $display("SEQUENCER FAIL watchdog: no result after %0.1f ns", WATCHDOG_NS);
    $fatal(1, "SEQUENCER FAIL watchdog");
  end

  // ------------------------------------------------------------------ helpers

  integer checks;
  integer misses;

  // Inputs change on the falling edge, away from the sampling edge
  task automatic wait_cycles(input integer count);
    repeat (count) @(negedge clk);
  endtask

  // Strobe high for one cycle, then low for one, with an optional clear in
  // the strobe's sample cycle
  task automatic strobe_pulse(input reg with_clear);
    strobe       = 1'b1;
    clear_status = with_clear;
    wait_cycles(1);
    strobe       = 1'b0;
    clear_status = 1'b0;
    wait_cycles(1);
  endtask

  task automatic clear_pulse;
    clear_status = 1'b1;
    wait_cycles(1);
    clear_status = 1'b0;
    wait_cycles(1);
  endtask

  task automatic check(input string label, input reg [15:0] count_expected, input reg flag_expected);
    checks = checks + 1;
    if (overrun_count !== count_expected || overrun_flag !== flag_expected) begin
      misses = misses + 1;
      $display("SEQUENCER FAIL %s: count %h flag %b, expected count %h flag %b",
               label, overrun_count, overrun_flag, count_expected, flag_expected);
    end
  endtask

  task automatic check_busy(input string label, input reg busy_expected);
    checks = checks + 1;
    if (busy !== busy_expected) begin
      misses = misses + 1;
      $display("SEQUENCER FAIL %s: busy %b, expected %b", label, busy, busy_expected);
    end
  endtask

  // ------------------------------------------------------------------ stimulus

  initial begin
    checks       = 0;
    misses       = 0;
    rst_n        = 1'b0;
    strobe       = 1'b0;
    run          = 1'b0;
    clear_status = 1'b0;

    // Reset
    wait_cycles(RESET_CYCLES);
    rst_n = 1'b1;
    wait_cycles(2);
    check("after reset", 16'h0000, 1'b0);
    check_busy("after reset", 1'b0);

    // Step start
    run = 1'b1;
    wait_cycles(1);
    strobe_pulse(1'b0);
    check_busy("step start", 1'b1);
    check("step start", 16'h0000, 1'b0);

    // Overruns
    strobe_pulse(1'b0);
    check("first overrun", 16'h0001, 1'b1);
    strobe_pulse(1'b0);
    check("second overrun", 16'h0002, 1'b1);

    // Clear alone
    clear_pulse();
    check("clear", 16'h0000, 1'b0);

    // Clear in the cycle of an overrun
    strobe_pulse(1'b1);
    check("clear with overrun", 16'h0001, 1'b1);

    // Saturated count, flag clear
    // Every port sequence that saturates the count has set the flag on the
    // way, so count 16'hFFFF with the flag 0 is only reached by writing the
    // two registers from here. Nothing loads them until the next overrun,
    // clear or reset.
    dut.overrun_count = 16'hFFFF;
    dut.overrun_flag  = 1'b0;
    wait_cycles(3);
    check("saturated deposit held", 16'hFFFF, 1'b0);
    check_busy("saturated deposit held", 1'b1);

    strobe_pulse(1'b0);
    check("saturated overrun", 16'hFFFF, 1'b1);

    // Saturated count, flag set
    strobe_pulse(1'b0);
    check("saturated overrun, flag set", 16'hFFFF, 1'b1);

    // Core reset, with a strobe edge inside it
    rst_n = 1'b0;
    wait_cycles(1);
    strobe_pulse(1'b0);
    wait_cycles(RESET_CYCLES - 3);
    rst_n = 1'b1;
    wait_cycles(2);
    check("core reset", 16'h0000, 1'b0);
    check_busy("core reset", 1'b0);

    // Result
    if (misses != 0) begin
      $fatal(1, "SEQUENCER FAIL %0d of %0d checks missed", misses, checks);
    end
    $display("%0d checks", checks);
    $display("SEQUENCER PASS");
    $finish;
  end

endmodule
