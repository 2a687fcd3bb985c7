// ==== ambient_reset_tb.sv  AMBIENT write against a fabric reset ==============

`timescale 1ns / 1ps

module ambient_reset_tb;

  localparam real    CORE_HALF_NS = 3.125;
  localparam real    FAB_HALF_NS  = 5.0;
  localparam real    FAB_START_NS = 1.3;
  localparam real    RESET_NS     = 100.0;
  localparam integer TRIAL_CYCLES = 100;
  localparam integer READY_CYCLES = 8;
  localparam integer EARLIEST     = -6;
  localparam integer LATEST       = 2;
  localparam real    WATCHDOG_NS  = 40000.0;

`ifdef ROVUMA_BSE_448
  localparam integer LANES = 7;
`else
  localparam integer LANES = 6;
`endif

  localparam [31:0] WRITE_AMBIENT = 32'h1000_1000;
  localparam [31:0] READ_AMBIENT  = 32'h2000_1000;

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

  // Lane copies, which no port shows
  wire [11:0] lane_ambient [0:LANES-1];

  genvar probe;
  generate
    for (probe = 0; probe < LANES; probe = probe + 1) begin : copy_probe
      assign lane_ambient[probe] = dut.u_lane[probe].lane.ambient_copy;
    end
  endgenerate

  // ------------------------------------------------------------------- clocks

  // 50 ns holds a whole number of both periods, so trials that start on
  // every hundredth clk_fab edge see the same phase between the clocks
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
    $display("AMBIENT RESET FAIL watchdog: no result after %0.1f ns", WATCHDOG_NS);
    $fatal(1, "AMBIENT RESET FAIL watchdog");
  end

  // ------------------------------------------------------------ write monitor

  integer core_cycle;
  integer write_cycle;
  integer link_cycle;
  reg     link_on_write;

  // Sampled at the edge that ends each cycle. The link reset is registered
  // from the receive FIFO's read gating, so it can fall no earlier than the
  // cycle after a write, in which ambient_load carries the write to the
  // lanes.
  always @(posedge clk_core) begin
    if (dut.u_decoder.write_ambient === 1'b1 && write_cycle < 0) begin
      write_cycle = core_cycle;
    end
    if (dut.u_decoder.link_rst_n === 1'b0 && link_cycle < 0) begin
      link_cycle = core_cycle;
    end
    if ((dut.u_decoder.write_ambient === 1'b1 || dut.u_decoder.ambient_load === 1'b1)
        && dut.u_decoder.link_rst_n === 1'b0) begin
      link_on_write = 1'b1;
    end
    core_cycle = core_cycle + 1;
  end

  // ------------------------------------------------------------ host receive

  integer      response_beats;
  reg   [31:0] response_header;
  reg   [31:0] response_data;
  reg          response_done;

  always @(posedge clk_fab) begin
    if (rst_fab_n && host_out_tvalid) begin
      if (response_beats == 0) begin
        response_header = host_out_tdata;
      end else begin
        response_data = host_out_tdata;
      end
      response_beats = response_beats + 1;
      if (host_out_tlast) begin
        response_done = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------ helpers

  integer checks;
  integer misses;

  task automatic miss(input string message);
    begin
      misses = misses + 1;
      $display("AMBIENT RESET FAIL %0s", message);
    end
  endtask

  // A beat is presented from a falling clk_fab edge and dropped when the
  // fabric reset is seen instead of tready
  task automatic send_beat(input [31:0] data, input last, output accepted);
    reg waiting;
    begin
      host_in_tdata  = data;
      host_in_tlast  = last;
      host_in_tvalid = 1'b1;
      accepted       = 1'b0;
      waiting        = 1'b1;
      while (waiting) begin
        @(posedge clk_fab);
        if (!rst_fab_n) begin
          waiting = 1'b0;
        end else if (host_in_tready) begin
          accepted = 1'b1;
          waiting  = 1'b0;
        end
      end
      @(negedge clk_fab);
      host_in_tvalid = 1'b0;
    end
  endtask

  task automatic write_ambient(input [11:0] value);
    reg accepted;
    begin
      send_beat(WRITE_AMBIENT, 1'b0, accepted);
      if (accepted) begin
        send_beat({20'd0, value}, 1'b1, accepted);
      end
    end
  endtask

  task automatic read_ambient(output [11:0] value);
    reg     accepted;
    integer waited;
    begin
      response_beats = 0;
      response_done  = 1'b0;
      send_beat(READ_AMBIENT, 1'b1, accepted);
      waited = 0;
      while (!response_done && waited < 200) begin
        @(negedge clk_fab);
        waited = waited + 1;
      end
      checks = checks + 1;
      if (!accepted || !response_done || response_beats != 2 || response_header !== READ_AMBIENT
          || response_data[31:12] !== 20'd0) begin
        miss($sformatf("AMBIENT read: %0d beats, header %h, data %h", response_beats, response_header, response_data));
      end
      value = response_data[11:0];
    end
  endtask

  task automatic wait_ready;
    integer waited;
    begin
      waited = 0;
      while (!host_in_tready && waited <= READY_CYCLES) begin
        @(negedge clk_fab);
        waited = waited + 1;
      end
      checks = checks + 1;
      if (!host_in_tready) begin
        miss($sformatf("host_in_tready low %0d clk_fab cycles after the release", waited));
      end
    end
  endtask

  // ------------------------------------------------------------------ trials

  integer fab_cycle;
  integer trial;
  integer offset;
  integer start_cycle;
  integer lane;
  integer write_offset;
  integer link_offset;
  integer hits;
  integer taken;
  integer lost;
  reg     copies_differ;
  reg     written;
  reg [11:0] old_value;
  reg [11:0] new_value;
  reg [11:0] read_value;

  always @(negedge clk_fab) begin
    fab_cycle = fab_cycle + 1;
  end

  // Reset falls at a falling clk_core edge, offset cycles after the trial's
  // start, and is held for the minimum length of 100 ns
  task automatic fab_reset_at(input integer cycles);
    begin
      repeat (cycles) @(negedge clk_core);
      rst_fab_n = 1'b0;
      #RESET_NS;
      rst_fab_n = 1'b1;
    end
  endtask

  // The AMBIENT write leaves from the trial's start edge, and the fabric
  // reset, where asked for, falls the given number of clk_core cycles later
  task automatic trial_run(input integer index, input reg fab_reset, input integer cycles);
    begin
      while (fab_cycle < index * TRIAL_CYCLES) begin
        @(negedge clk_fab);
      end
      new_value     = old_value ^ (12'h5A3 + index[11:0]);
      write_cycle   = -1;
      link_cycle    = -1;
      link_on_write = 1'b0;
      start_cycle   = core_cycle;
      if (fab_reset) begin
        fork
          write_ambient(new_value);
          fab_reset_at(cycles);
        join
        wait_ready();
      end else begin
        write_ambient(new_value);
      end
      repeat (20) @(negedge clk_fab);
      read_ambient(read_value);

      checks = checks + 1;
      written = (read_value === new_value);
      if (!written && read_value !== old_value) begin
        miss($sformatf("trial %0d: AMBIENT reads %h, neither the old %h nor the written %h", index, read_value, old_value, new_value));
      end
      checks = checks + 1;
      copies_differ = 1'b0;
      for (lane = 0; lane < LANES; lane = lane + 1) begin
        if (lane_ambient[lane] !== read_value) begin
          copies_differ = 1'b1;
        end
      end
      if (copies_differ) begin
        miss($sformatf("trial %0d: lane copies of AMBIENT differ from the readback %h, lane 0 holds %h", index, read_value, lane_ambient[0]));
      end
      old_value = read_value;
    end
  endtask

  initial begin
    checks         = 0;
    misses         = 0;
    hits           = 0;
    taken          = 0;
    lost           = 0;
    core_cycle     = 0;
    fab_cycle      = 0;
    response_beats = 0;
    response_done  = 1'b0;
    host_in_tdata  = 32'd0;
    host_in_tvalid = 1'b0;
    host_in_tlast  = 1'b0;
    rst_core_n     = 1'b0;
    rst_fab_n      = 1'b0;
    old_value      = 12'd0;

    // Power-up with both resets
    #RESET_NS;
    #3.0;
    rst_core_n = 1'b1;
    rst_fab_n  = 1'b1;
    @(negedge clk_fab);
    wait_ready();

    // Write cycle without a reset
    trial_run(1, 1'b0, 0);
    if (write_cycle < 0) begin
      miss("calibration: no AMBIENT write seen in the decoder");
      write_offset = 0;
    end else begin
      write_offset = write_cycle - start_cycle;
    end
    checks = checks + 1;
    if (read_value !== new_value) begin
      miss($sformatf("calibration: AMBIENT reads %h after writing %h", read_value, new_value));
    end
    $display("%0d lanes, AMBIENT write in the decoder %0d clk_core cycles after the packet leaves", LANES, write_offset);

    // Fabric reset swept across the write's cycle
    trial = 2;
    for (offset = write_offset + EARLIEST; offset <= write_offset + LATEST; offset = offset + 1) begin
      trial_run(trial, 1'b1, offset);
      if (written) begin
        taken = taken + 1;
      end else begin
        lost = lost + 1;
      end
      if (link_on_write) begin
        hits = hits + 1;
      end
      if (write_cycle >= 0 && link_cycle >= 0) begin
        link_offset = link_cycle - write_cycle;
        $display("reset %0d cycles after the packet: link reset %0d cycles from the write, AMBIENT %h (%0s), lane copies %h",
                 offset, link_offset, read_value, written ? "written" : "kept", lane_ambient[0]);
      end else begin
        $display("reset %0d cycles after the packet: no write in the decoder, AMBIENT %h (%0s), lane copies %h",
                 offset, read_value, written ? "written" : "kept", lane_ambient[0]);
      end
      trial = trial + 1;
    end

    // The sweep must place the link reset on the write's cycle or on the
    // lanes' load after it, and reach both outcomes, or it has not tested
    // the case
    checks = checks + 1;
    if (hits == 0) begin
      miss("no trial put the link reset on the cycle of the AMBIENT write or of the lanes' load");
    end
    checks = checks + 1;
    if (taken == 0 || lost == 0) begin
      miss($sformatf("the sweep reached one outcome only: %0d writes taken, %0d lost", taken, lost));
    end

    // A core reset clears the register and the copies together
    @(negedge clk_core);
    rst_core_n = 1'b0;
    #RESET_NS;
    rst_core_n = 1'b1;
    @(negedge clk_fab);
    wait_ready();
    read_ambient(read_value);
    checks = checks + 1;
    copies_differ = 1'b0;
    for (lane = 0; lane < LANES; lane = lane + 1) begin
      if (lane_ambient[lane] !== 12'd0) begin
        copies_differ = 1'b1;
      end
    end
    if (read_value !== 12'd0 || copies_differ) begin
      miss($sformatf("after the core reset: AMBIENT reads %h, lane 0 holds %h", read_value, lane_ambient[0]));
    end

    // Result
    if (misses != 0) begin
      $fatal(1, "AMBIENT RESET FAIL %0d of %0d checks missed", misses, checks);
    end
    $display("%0d checks, %0d trials with the link reset on the write's cycle or the lanes' load, %0d writes taken, %0d lost",
             checks, hits, taken, lost);
    $display("AMBIENT RESET PASS");
    $finish;
  end

endmodule
