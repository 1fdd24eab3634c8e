// ============================================================================
// force_constants.sv : face and edge body force for the lanes
// ============================================================================
module force_constants (
  input  logic        clk,

  input  logic [15:0] cfg_force,

  output logic [27:0] force_face,
  output logic [27:0] force_edge
);

  // ==========================================================================
  // Force copy
  // ==========================================================================
  // The copy keeps the long wire from the step controller off the adders.
  // The force is stable for a step, and the first population reaches the
  // lanes' force stage many cycles after the start.
  logic signed [15:0] force_local;

  always_ff @(posedge clk) begin
    force_local <= $signed(cfg_force);
  end

  // ==========================================================================
  // Face and edge force, g * 2731 and g * 1365
  // ==========================================================================
  // Each product is one sum of shifted terms. Chaining them through the
  // shared factor 273 made the path three adders deep.
  always_ff @(posedge clk) begin
    force_face <= (28'(force_local) <<< 11) + (28'(force_local) <<< 9) + (28'(force_local) <<< 7)
                + (28'(force_local) <<< 5) + (28'(force_local) <<< 3) + (28'(force_local) <<< 1)
                + 28'(force_local);
    force_edge <= (28'(force_local) <<< 10) + (28'(force_local) <<< 8) + (28'(force_local) <<< 6)
                + (28'(force_local) <<< 4) + (28'(force_local) <<< 2) + 28'(force_local);
  end

endmodule
