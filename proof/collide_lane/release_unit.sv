// ============================================================================
// release_unit.sv : released lane under the instance name of lane_unit
// ============================================================================
module release_unit #(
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

  collide_lane_step0 #(.LANES(LANES), .LANE(LANE)) u_collide_lane (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .cfg_omega   (cfg_omega),
    .cfg_force   (cfg_force),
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
