// ==== scan_shift_tb.sv  Scan shift through every chain of the netlist ========

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS    = 8;
  localparam integer MAX_BITS  = 16384;
  localparam integer EXTRA     = 256;
  localparam real    HALF_NS   = 20.0;
  localparam integer SAMPLES   = 64;

  // ------------------------------------------------------------------- design

  reg         clk;
  reg  [7:0]  scan_in;
  wire [7:0]  scan_out;
  wire        host_in_tready;
  wire [31:0] host_out_tdata;
  wire        host_out_tvalid;
  wire        host_out_tlast;
  wire [63:0] dac_tdata;
  wire        dac_tvalid;
  wire        dac_tlast;

  // Both clock pins come from the tester's shift clock, in phase
`ifdef ROVUMA_BSE_448
  rovuma_bse_448 dut (
`else
  rovuma_bse dut (
`endif
    .clk_core        (clk),
    .rst_core_n      (1'b1),
    .clk_fab         (clk),
    .rst_fab_n       (1'b1),
    .host_in_tdata   (32'd0),
    .host_in_tvalid  (1'b0),
    .host_in_tlast   (1'b0),
    .host_in_tready  (host_in_tready),
    .host_out_tdata  (host_out_tdata),
    .host_out_tvalid (host_out_tvalid),
    .host_out_tlast  (host_out_tlast),
    .host_out_tready (1'b1),
    .step_strobe     (1'b0),
    .dac_tdata       (dac_tdata),
    .dac_tvalid      (dac_tvalid),
    .dac_tlast       (dac_tlast),
    .dac_tready      (1'b1),
    .scan_en         (1'b1),
    .scan_mode       (1'b1),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Listed flops and their outputs, written from the stitch record
  `include "scan_flops.svh"

  // ---------------------------------------------------------- chain lengths

  integer length [0:CHAINS-1];
  integer longest;
  integer c;

  initial begin
    longest = 0;
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (!$value$plusargs($sformatf("chain_length%0d=%%d", c), length[c])) begin
        $fatal(1, "no +chain_length%0d", c);
      end
      if (length[c] < 1 || length[c] + EXTRA > MAX_BITS) begin
        $fatal(1, "chain %0d length %0d out of range", c, length[c]);
      end
      if (length[c] > longest) begin
        longest = length[c];
      end
    end
  end

  // ---------------------------------------------------------------- shift

  // Each chain gets its own pseudo-random stream. The bit driven before
  // rising edge k leaves the last flop of a chain of n flops after edge
  // k + n - 1, so it is sampled at the following falling edge.
  reg     stream [0:CHAINS-1][0:MAX_BITS-1];
  integer seed   [0:CHAINS-1];
  integer compared [0:CHAINS-1];
  integer wrong    [0:CHAINS-1];
  integer inverted [0:CHAINS-1];
  integer cycle;
  integer total_wrong;
  integer total_misplaced;
  reg     expected;

  initial begin
    clk = 1'b0;
    scan_in = 8'd0;
    total_wrong = 0;
    #1;
    for (c = 0; c < CHAINS; c = c + 1) begin
      seed[c]     = 32'h1357_9bdf + 7919 * c;
      compared[c] = 0;
      wrong[c]    = 0;
      inverted[c] = -1;
    end

    for (cycle = 0; cycle < longest + EXTRA; cycle = cycle + 1) begin
      for (c = 0; c < CHAINS; c = c + 1) begin
        stream[c][cycle] = $random(seed[c]);
        scan_in[c]       = stream[c][cycle];
      end
      #(HALF_NS - 1.0);
      clk = 1'b1;
      #HALF_NS;
      clk = 1'b0;
      #1.0;

      // Sample after the falling edge, before the next bit is driven
      for (c = 0; c < CHAINS; c = c + 1) begin
        if (cycle >= length[c] - 1) begin
          expected = stream[c][cycle - length[c] + 1];
          if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
            wrong[c] = wrong[c] + 1;
          end else begin
            // A chain may invert through its repeaters, but the same way throughout
            if (inverted[c] < 0) begin
              inverted[c] = (scan_out[c] !== expected);
            end
            if ((scan_out[c] ^ inverted[c][0]) !== expected) begin
              wrong[c] = wrong[c] + 1;
            end
          end
          compared[c] = compared[c] + 1;
        end
      end
      if (cycle >= longest - 1 && cycle < longest - 1 + SAMPLES) begin
        sample_flops(cycle - longest + 1);
      end
    end

    check_positions();

    // ------------------------------------------------------------ verdict
    for (c = 0; c < CHAINS; c = c + 1) begin
      if (compared[c] < EXTRA) begin
        $error("chain %0d: only %0d bits compared", c, compared[c]);
        total_wrong = total_wrong + 1;
      end
      $display("chain %0d  %5d flops  %4d bits compared  %4d wrong%s", c, length[c], compared[c], wrong[c],
               inverted[c] == 1 ? "  (inverting)" : "");
      total_wrong = total_wrong + wrong[c];
    end
    if (total_wrong != 0) begin
      $error("scan shift failed: %0d bits wrong", total_wrong);
    end
    if (total_misplaced != 0) begin
      $error("scan position check failed: %0d flops out of place", total_misplaced);
    end
    if (total_wrong == 0 && total_misplaced == 0) begin
      $display("scan shift passed: every chain returns its stream after its length, and every flop holds its listed position");
    end
    $finish;
  end

  // ------------------------------------------------------------ positions

  // Once every chain is full, each listed flop is read after each of the
  // next SAMPLES edges and must follow the stream bit of its own stage,
  // either way up. A flop of another stage matches only by chance, with
  // odds of 2^-SAMPLES.
  localparam integer MAX_REPORT = 10;

  reg     [SAMPLES-1:0] seen    [0:FLOPS-1];
  reg                   unknown [0:FLOPS-1];

  task automatic sample_flops(input integer sample);
    integer flop;
    for (flop = 0; flop < FLOPS; flop = flop + 1) begin
      if (sample == 0) begin
        unknown[flop] = 1'b0;
      end
      if (flop_q[flop] !== 1'b0 && flop_q[flop] !== 1'b1) begin
        unknown[flop] = 1'b1;
      end
      seen[flop][sample] = flop_q[flop];
    end
  endtask

  function automatic [SAMPLES-1:0] window(input integer chain, input integer stage);
    integer sample;
    for (sample = 0; sample < SAMPLES; sample = sample + 1) begin
      window[sample] = stream[chain][longest - 1 + sample - stage];
    end
  endfunction

  task automatic check_positions();
    integer               flop;
    integer               chain;
    integer               stage;
    integer               found;
    integer               match;
    reg     [SAMPLES-1:0] expected;
    reg     [SAMPLES-1:0] other;
    integer               misplaced [0:CHAINS-1];
    integer               flipped   [0:CHAINS-1];
    integer               reported  [0:CHAINS-1];

    total_misplaced = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      misplaced[chain] = 0;
      flipped[chain]   = 0;
      reported[chain]  = 0;
    end

    for (flop = 0; flop < FLOPS; flop = flop + 1) begin
      chain    = flop_chain[flop];
      expected = window(chain, flop_stage[flop]);
      if (!unknown[flop] && seen[flop] === expected) begin
        continue;
      end
      if (!unknown[flop] && seen[flop] === ~expected) begin
        flipped[chain] = flipped[chain] + 1;
        continue;
      end

      misplaced[chain] = misplaced[chain] + 1;
      total_misplaced  = total_misplaced + 1;
      if (reported[chain] >= MAX_REPORT) begin
        continue;
      end
      reported[chain] = reported[chain] + 1;

      // Stage whose stream the flop follows
      found = -1;
      if (!unknown[flop]) begin
        for (stage = 0; stage < length[chain] && found < 0; stage = stage + 1) begin
          other = window(chain, stage);
          if (seen[flop] === other || seen[flop] === ~other) begin
            found = stage;
          end
        end
      end
      if (unknown[flop]) begin
        $display("chain %0d position %0d  %s is unknown", chain, flop_position[flop], flop_name[flop]);
      end else if (found >= 0) begin
        for (match = 0; match < FLOPS; match = match + 1) begin
          if (flop_chain[match] == chain && flop_stage[match] == found) begin
            $display("chain %0d position %0d  %s holds the bits of position %0d", chain, flop_position[flop],
                     flop_name[flop], flop_position[match]);
          end
        end
      end else begin
        $display("chain %0d position %0d  %s follows no stage of its chain", chain, flop_position[flop],
                 flop_name[flop]);
      end
    end

    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      $display("chain %0d  %5d flops  %2d samples  %4d out of place  %4d inverted", chain, length[chain], SAMPLES,
               misplaced[chain], flipped[chain]);
    end
  endtask

endmodule
