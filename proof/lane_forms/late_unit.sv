// ============================================================================
// late_unit.sv : lane reading its population late, node-level ports
// ============================================================================
module late_unit #(
  parameter int LANES          = 5,
  parameter int LANE           = 0,
  parameter bit SHARED_SQUARES = 1'b0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [15:0]  cfg_omega,
  input  logic [15:0]  cfg_force,

  input  logic         issue_valid,
  input  logic [1:0]   issue_phase,
  input  logic [303:0] node_pops,
  input  logic [19:0]  ux,
  input  logic [19:0]  uy,
  input  logic [19:0]  uz,
  input  logic [21:0]  eq_base,

  output logic [15:0]  result
);

  // ==========================================================================
  // Node copies
  // ==========================================================================
  // node_pops is the node register of the moments unit, which holds a node
  // from the cycle before its first issue to the cycle before its last.
  logic [303:0]             copy_first;
  logic [(19-LANES)*16-1:0] copy_second;
  logic                     copy_load;

  assign copy_load = issue_valid & (issue_phase == 2'd2);

  population_delay #(.LANES(LANES)) u_population_delay (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .copy_load   (copy_load),
    .node_pops   (node_pops),
    .copy_first  (copy_first),
    .copy_second (copy_second)
  );

  // ==========================================================================
  // Late issue register
  // ==========================================================================
  // This is the issue register of the moments unit, loaded six cycles after
  // the issue so that the population meets its item at stage 7. The phase
  // delay stands for the result phase chain that the moments unit has.
  localparam int DELAY = 6;

  logic [DELAY-1:0]      late_valid;
  logic [DELAY-1:0][1:0] late_phase;
  logic                  late_clk;
  logic [15:0]           late_choice [4];
  logic [15:0]           late_pop;

  always_ff @(posedge clk) begin
    if (rst) begin
      late_valid <= '0;
    end else begin
      late_valid <= {late_valid[DELAY-2:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    late_phase <= {late_phase[DELAY-2:0], issue_phase};
  end

  for (genvar k = 0; k < 4; k++) begin : g_choice
    if (k == 0) begin : g_first
      assign late_choice[k] = copy_first[16*LANE +: 16];
    end else if (k * LANES + LANE < 19) begin : g_second
      assign late_choice[k] = copy_second[16*(k*LANES+LANE-LANES) +: 16];
    end else begin : g_idle
      assign late_choice[k] = '0;
    end
  end

  clock_gate u_gate_late (
    .clk         (clk),
    .enable      (late_valid[DELAY-1]),
    .test_enable (test_enable),
    .gated_clk   (late_clk)
  );

  always_ff @(posedge late_clk) begin
    late_pop <= late_choice[late_phase[DELAY-1]];
  end

  // ==========================================================================
  // Node squares
  // ==========================================================================
  logic [38:0] square_x;
  logic [38:0] square_y;
  logic [38:0] square_z;
  logic [39:0] cross_xy;
  logic [39:0] cross_xz;
  logic [39:0] cross_yz;

  if (SHARED_SQUARES) begin : g_squares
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
  end else begin : g_no_squares
    assign square_x = '0;
    assign square_y = '0;
    assign square_z = '0;
    assign cross_xy = '0;
    assign cross_xz = '0;
    assign cross_yz = '0;
  end

  // ==========================================================================
  // Force and lane
  // ==========================================================================
  logic [27:0] force_face;
  logic [27:0] force_edge;

  force_constants u_force_constants (
    .clk        (clk),
    .cfg_force  (cfg_force),
    .force_face (force_face),
    .force_edge (force_edge)
  );

  collide_lane_form #(
    .LANES           (LANES),
    .LANE            (LANE),
    .SHARED_SQUARES  (SHARED_SQUARES),
    .LATE_POPULATION (1'b1)
  ) u_collide_lane (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .cfg_omega   (cfg_omega),
    .force_face  (force_face),
    .force_edge  (force_edge),
    .issue_valid (issue_valid),
    .issue_phase (issue_phase),
    .issue_pop   (16'd0),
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
    .late_pop    (late_pop),
    .result      (result)
  );

endmodule
