// ==== scan_shift_tb.sv  Scan shift through every chain of the netlist ========

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam integer CHAINS    = 8;
  localparam integer MAX_BITS  = 16384;
  localparam integer EXTRA     = 256;
  localparam real    HALF_NS   = 20.0;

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
  rovuma_bse dut (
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
    end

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
    end else begin
      $display("scan shift passed: every chain returns its stream after its length");
    end
    $finish;
  end

endmodule
