// ==== clock_gate_cell.v  Zero-delay model of the scan clock gate cell =========

// The model written from Liberty leaves out integrated clock gates, so this
// one follows the cell's state table: the enable is latched while CLK is low.
module sg13g2_slgcp_1 (
  output wire GCLK,
  input  wire CLK,
  input  wire GATE,
  input  wire SCE
);

  reg enable_latched;

  always @* begin
    if (!CLK) begin
      enable_latched = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latched;

endmodule
