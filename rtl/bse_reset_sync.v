// ==== bse_reset_sync.v  Reset synchronizer, assertion and release at edges ===

module bse_reset_sync (
  input  wire clk,
  input  wire rst_in_n,
  input  wire scan_mode,
  output wire rst_out_n
);

  reg stage1;
  reg stage2;

  // Both edges of the reset pass two flops, so the registers it clears
  // change just after a clock edge and no gate enable takes it mid-cycle
  always @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // shift mode passes the tester-held input so shifting never resets
  assign rst_out_n = scan_mode ? rst_in_n : stage2;

endmodule
