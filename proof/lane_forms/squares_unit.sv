// ============================================================================
// squares_unit.sv : lane with per-node squares, ports of the release
// ============================================================================
module squares_unit #(
  parameter int LANES = 5,
  parameter int LANE  = 0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [15:0] cfg_omega,
  input  logic [15:0] cfg_force,

  input  logic        issue_valid,
  input  logic [1:0]  issue_phase,
  input  logic [15:0] issue_pop,
  input  logic [19:0] ux,
  input  logic [19:0] uy,
  input  logic [19:0] uz,
  input  logic [21:0] eq_base,

  output logic [15:0] result
);

  // ==========================================================================
  // Velocity of the node
  // ==========================================================================
  // The release ports give the velocity in the node's first issue cycle
  // only, so it is held here as the moments unit holds it in the engine.
  logic        first_issue;
  logic        velocity_clk;
  logic        velocity_load;
  logic [19:0] ux_node;
  logic [19:0] uy_node;
  logic [19:0] uz_node;

  assign first_issue = issue_valid & (issue_phase == 2'd0);

  clock_gate u_gate_velocity (
    .clk         (clk),
    .enable      (first_issue),
    .test_enable (test_enable),
    .gated_clk   (velocity_clk)
  );

  always_ff @(posedge velocity_clk) begin
    ux_node <= ux;
    uy_node <= uy;
    uz_node <= uz;
  end

  always_ff @(posedge clk) begin
    velocity_load <= first_issue;
  end

  // ==========================================================================
  // Shared units and lane
  // ==========================================================================
  logic [27:0] force_face;
  logic [27:0] force_edge;
  logic [38:0] square_x;
  logic [38:0] square_y;
  logic [38:0] square_z;
  logic [39:0] cross_xy;
  logic [39:0] cross_xz;
  logic [39:0] cross_yz;

  force_constants u_force_constants (
    .clk        (clk),
    .cfg_force  (cfg_force),
    .force_face (force_face),
    .force_edge (force_edge)
  );

  node_squares u_node_squares (
    .clk           (clk),
    .test_enable   (test_enable),
    .velocity_load (velocity_load),
    .ux            (ux_node),
    .uy            (uy_node),
    .uz            (uz_node),
    .square_x      (square_x),
    .square_y      (square_y),
    .square_z      (square_z),
    .cross_xy      (cross_xy),
    .cross_xz      (cross_xz),
    .cross_yz      (cross_yz)
  );

  collide_lane_form #(.LANES(LANES), .LANE(LANE), .SHARED_SQUARES(1'b1)) u_collide_lane (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .cfg_omega   (cfg_omega),
    .force_face  (force_face),
    .force_edge  (force_edge),
    .issue_valid (issue_valid),
    .issue_phase (issue_phase),
    .issue_pop   (issue_pop),
    .ux          (ux),
    .uy          (uy),
    .uz          (uz),
    .eq_base     (eq_base),
    .square_x    (square_x),
    .square_y    (square_y),
    .square_z    (square_z),
    .cross_xy    (cross_xy),
    .cross_xz    (cross_xz),
    .cross_yz    (cross_yz),
    .late_pop    (16'd0),
    .result      (result)
  );

endmodule
