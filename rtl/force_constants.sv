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
  // 1365 = 5 * 273 and 2731 = 2 * 1365 + 1
  logic signed [27:0] force_273;
  logic signed [27:0] force_1365;
  logic signed [27:0] force_2731;

  assign force_273  = (28'(force_local) <<< 8) + (28'(force_local) <<< 4) + 28'(force_local);
  assign force_1365 = (force_273 <<< 2) + force_273;
  assign force_2731 = (force_1365 <<< 1) + 28'(force_local);

  always_ff @(posedge clk) begin
    force_face <= force_2731;
    force_edge <= force_1365;
  end

endmodule
