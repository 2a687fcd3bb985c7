// ==== reset_xcheck_tb.sv  Control outputs known from the end of reset =======

`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam real    CORE_HALF_NS = 3.472;
  localparam real    FAB_HALF_NS  = 5.0;
  localparam real    RESET_NS     = 100.0;
  localparam integer WATCH_CYCLES = 200;

  // ------------------------------------------------------------------- design

  reg         clk_core;
  reg         clk_fab;
  reg         rst_core_n;
  reg         rst_fab_n;
  wire        host_in_tready;
  wire [31:0] host_out_tdata;
  wire        host_out_tvalid;
  wire        host_out_tlast;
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
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .scan_in         (8'd0),
    .scan_out        (scan_out)
  );

  // ----------------------------------------------------------------- clocks

  // The fabric clock starts a little later, so the two clocks keep no phase
  initial begin
    clk_core = 1'b0;
    forever #CORE_HALF_NS clk_core = ~clk_core;
  end

  initial begin
    clk_fab = 1'b0;
    #1.3;
    forever #FAB_HALF_NS clk_fab = ~clk_fab;
  end

  // ------------------------------------------------------------ reset, watch

  wire [4:0] controls = {host_in_tready, host_out_tvalid, host_out_tlast, dac_tvalid, dac_tlast};

  integer cycle;
  integer unknown;
  integer index;
  reg     released;

  // Names in the order of the controls vector
  function automatic string control_name(input integer bit_index);
    case (bit_index)
      4: control_name = "host_in_tready";
      3: control_name = "host_out_tvalid";
      2: control_name = "host_out_tlast";
      1: control_name = "dac_tvalid";
      default: control_name = "dac_tlast";
    endcase
  endfunction

  initial begin
    rst_core_n = 1'b0;
    rst_fab_n  = 1'b0;
    released   = 1'b0;
    unknown    = 0;

    // Both resets held for the minimum length
    #RESET_NS;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    released   = 1'b1;

    for (cycle = 0; cycle < WATCH_CYCLES; cycle = cycle + 1) begin
      @(negedge clk_core);
      for (index = 0; index < 5; index = index + 1) begin
        if (controls[index] !== 1'b0 && controls[index] !== 1'b1) begin
          if (unknown < 10) begin
            $display("%0.3f ns: %s is %b, %0d core cycles after reset", $realtime, control_name(index), controls[index], cycle);
          end
          unknown = unknown + 1;
        end
      end
    end

    if (unknown != 0) begin
      $error("reset x-check failed: %0d unknown control samples", unknown);
    end else begin
      $display("reset x-check passed: host_in_tready %b host_out_tvalid %b host_out_tlast %b dac_tvalid %b dac_tlast %b over %0d core cycles",
               host_in_tready, host_out_tvalid, host_out_tlast, dac_tvalid, dac_tlast, WATCH_CYCLES);
    end
    $finish;
  end

endmodule
