// ============================================================================
// reset_sync.sv : reset synchronizer, active-low in, active-high out
// ============================================================================
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  // Synchronous deassertion and assertion, because the kit's scan flops
  // have no asynchronous reset. The raw reset feeds only the first stage.
  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= ~rst_n_in;
    stage2 <= stage1;
  end

  assign rst_out = stage2;

endmodule
