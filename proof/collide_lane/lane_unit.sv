// ============================================================================
// lane_unit.sv : lane with shared force, ports of the release
// ============================================================================
module lane_unit #(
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

  logic [27:0] force_face;
  logic [27:0] force_edge;

  force_constants u_force_constants (
    .clk        (clk),
    .cfg_force  (cfg_force),
    .force_face (force_face),
    .force_edge (force_edge)
  );

  collide_lane #(.LANES(LANES), .LANE(LANE)) u_collide_lane (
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
    .result      (result)
  );

endmodule
