// ==== bse_core_reset.v  Synchronous core reset chain ==========================

module bse_core_reset (
  input  wire clk,
  input  wire rst_in_n,
  output wire rst_early_n,
  output reg  rst_n
);

  // SRAM enables clear on the early output, one edge before every other register
  bse_sync #(
    .WIDTH (1)
  ) reset_sync (
    .clk (clk),
    .d   (rst_in_n),
    .q   (rst_early_n)
  );

  always @(posedge clk) begin
    rst_n <= rst_early_n;
  end

endmodule
