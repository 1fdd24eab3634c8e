// ============================================================================
// collide_lane_form.sv : collide lane with per-node squares or late population
// ============================================================================
module collide_lane_form #(
  parameter int LANES           = 5,
  parameter int LANE            = 0,
  parameter bit SHARED_SQUARES  = 1'b0,
  parameter bit LATE_POPULATION = 1'b0
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic [15:0] cfg_omega,
  input  logic [27:0] force_face,
  input  logic [27:0] force_edge,

  input  logic        issue_valid,
  input  logic [1:0]  issue_phase,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] issue_pop,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [19:0] ux,
  input  logic [19:0] uy,
  input  logic [19:0] uz,
  input  logic [21:0] eq_base,

  // Each form reads only its own inputs
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [38:0] square_x,
  input  logic [38:0] square_y,
  input  logic [38:0] square_z,
  input  logic [39:0] cross_xy,
  input  logic [39:0] cross_xz,
  input  logic [39:0] cross_yz,

  input  logic [15:0] late_pop,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [15:0] result
);

  // ==========================================================================
  // Population table
  // ==========================================================================
  typedef enum logic [1:0] {
    CLASS_REST,
    CLASS_FACE,
    CLASS_EDGE,
    CLASS_IDLE
  } weight_class_t;

  function automatic int population(input logic [1:0] phase);
    return int'(phase) * LANES + LANE;
  endfunction

  // Velocity components as 2-bit two's complement, {cx, cy, cz}
  function automatic logic [5:0] velocity(input int pop);
    case (pop)
      1:       return 6'b01_00_00;
      2:       return 6'b11_00_00;
      3:       return 6'b00_01_00;
      4:       return 6'b00_11_00;
      5:       return 6'b00_00_01;
      6:       return 6'b00_00_11;
      7:       return 6'b01_01_00;
      8:       return 6'b11_11_00;
      9:       return 6'b01_11_00;
      10:      return 6'b11_01_00;
      11:      return 6'b01_00_01;
      12:      return 6'b11_00_11;
      13:      return 6'b01_00_11;
      14:      return 6'b11_00_01;
      15:      return 6'b00_01_01;
      16:      return 6'b00_11_11;
      17:      return 6'b00_01_11;
      18:      return 6'b00_11_01;
      default: return 6'b00_00_00;
    endcase
  endfunction

  function automatic logic [1:0] velocity_x(input int pop);
    return 2'(velocity(pop) >> 4);
  endfunction

  function automatic weight_class_t weight_class(input int pop);
    if (pop == 0) begin
      return CLASS_REST;
    end else if (pop <= 6) begin
      return CLASS_FACE;
    end else if (pop <= 18) begin
      return CLASS_EDGE;
    end
    return CLASS_IDLE;
  endfunction

  function automatic logic signed [21:0] project(input logic [1:0] c, input logic signed [19:0] u);
    case (c)
      2'b01:   return 22'(u);
      2'b11:   return -22'(u);
      default: return '0;
    endcase
  endfunction

  // ==========================================================================
  // Relaxation rate copy
  // ==========================================================================
  // The local copy keeps the long wire from the step controller off the
  // multiplier paths. The rate is stable for a step, and the first
  // population reaches the relaxation stage many cycles after the start.
  logic [15:0] omega_local;

  always_ff @(posedge clk) begin
    omega_local <= cfg_omega;
  end

  // ==========================================================================
  // Valid and phase pipeline
  // ==========================================================================
  // Stages 0 to 10, the last being the result register. Its own valid bit
  // is not kept here, because the moments unit times the results.
  localparam int STAGES = 11;

  logic [STAGES-2:0] valid;
  logic [STAGES-2:0][1:0] phase;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[STAGES-3:0], issue_valid};
    end
  end

  always_ff @(posedge clk) begin
    phase[0] <= issue_phase;
    for (int s = 1; s < STAGES - 1; s++) begin
      phase[s] <= phase[s-1];
    end
  end

  // One gated clock per stage, enabled by the valid bit entering it
  logic [STAGES-1:0] stage_clk;
  logic [STAGES-1:0] stage_enable;

  assign stage_enable = {valid, issue_valid};

  for (genvar s = 0; s < STAGES; s++) begin : g_stage_gate
    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (stage_enable[s]),
      .test_enable (test_enable),
      .gated_clk   (stage_clk[s])
    );
  end

  // ==========================================================================
  // Moment hold registers
  // ==========================================================================
  // The moments are loaded as the node's phase 0 enters the stage that
  // uses them and held for the node's four issue cycles, so the broadcast
  // from the moments unit is a register-to-register wire.
  logic               velocity_load;
  logic               base_load;
  logic               velocity_clk;
  logic               base_clk;
  logic signed [19:0] ux_hold;
  logic signed [19:0] uy_hold;
  logic signed [19:0] uz_hold;
  logic signed [21:0] base_hold;

  assign velocity_load = issue_valid & (issue_phase == 2'd0);
  assign base_load     = valid[2] & (phase[2] == 2'd0);

  clock_gate u_gate_velocity (
    .clk         (clk),
    .enable      (velocity_load),
    .test_enable (test_enable),
    .gated_clk   (velocity_clk)
  );

  clock_gate u_gate_base (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge velocity_clk) begin
    ux_hold <= $signed(ux);
    uy_hold <= $signed(uy);
    uz_hold <= $signed(uz);
  end

  always_ff @(posedge base_clk) begin
    base_hold <= $signed(eq_base);
  end

  // ==========================================================================
  // Population to stage 7
  // ==========================================================================
  // The late form takes the population from the node copy as its item
  // enters stage 7, so no lane register carries it through stages 0 to 6.
  logic signed [15:0] pop_late;

  if (LATE_POPULATION) begin : g_late
    assign pop_late = $signed(late_pop);
  end else begin : g_carried
    logic signed [15:0] pop_0;
    logic signed [15:0] pop_1;
    logic signed [15:0] pop_2;
    logic signed [15:0] pop_3;
    logic signed [15:0] pop_4;
    logic signed [15:0] pop_5;
    logic signed [15:0] pop_6;

    always_ff @(posedge stage_clk[0]) begin
      pop_0 <= $signed(issue_pop);
    end

    always_ff @(posedge stage_clk[1]) begin
      pop_1 <= pop_0;
    end

    always_ff @(posedge stage_clk[2]) begin
      pop_2 <= pop_1;
    end

    always_ff @(posedge stage_clk[3]) begin
      pop_3 <= pop_2;
    end

    always_ff @(posedge stage_clk[4]) begin
      pop_4 <= pop_3;
    end

    always_ff @(posedge stage_clk[5]) begin
      pop_5 <= pop_4;
    end

    always_ff @(posedge stage_clk[6]) begin
      pop_6 <= pop_5;
    end

    assign pop_late = pop_6;
  end

  // ==========================================================================
  // Stage 1: cu
  // ==========================================================================
  logic [5:0]         velocity_1;
  logic signed [21:0] cu;

  assign velocity_1 = velocity(population(phase[0]));

  always_ff @(posedge stage_clk[1]) begin
    cu <= project(velocity_1[5:4], ux_hold) + project(velocity_1[3:2], uy_hold)
        + project(velocity_1[1:0], uz_hold);
  end

  // ==========================================================================
  // Stage 2: 3 cu
  // ==========================================================================
  logic signed [22:0] cu3;

  always_ff @(posedge stage_clk[2]) begin
    cu3 <= 23'(cu) + (23'(cu) <<< 1);
  end

  // ==========================================================================
  // Stages 2 and 3: cu^2
  // ==========================================================================
  logic signed [22:0] cu3_3;
  logic signed [41:0] cu_square;

  always_ff @(posedge stage_clk[3]) begin
    cu3_3 <= cu3;
  end

  if (SHARED_SQUARES) begin : g_shared_square
    // cu^2 is the sum of the squares of the nonzero components and twice
    // their product, with the sign of cx cy. The node terms are exact, so
    // the sum equals the lane's own square bit for bit.
    logic [5:0]         velocity_3;
    logic               has_x;
    logic               has_y;
    logic               has_z;
    logic        [38:0] first_square;
    logic        [38:0] second_square;
    logic signed [39:0] pair_product;
    logic               cross_negative;
    logic signed [41:0] cross_term;

    assign velocity_3 = velocity(population(phase[2]));
    assign has_x      = velocity_3[5:4] != 2'b00;
    assign has_y      = velocity_3[3:2] != 2'b00;
    assign has_z      = velocity_3[1:0] != 2'b00;

    always_comb begin
      first_square   = '0;
      second_square  = '0;
      pair_product   = '0;
      cross_negative = 1'b0;
      if (has_x) begin
        first_square = square_x;
      end else if (has_y) begin
        first_square = square_y;
      end else if (has_z) begin
        first_square = square_z;
      end
      if (has_x & has_y) begin
        second_square  = square_y;
        pair_product   = $signed(cross_xy);
        cross_negative = velocity_3[5] ^ velocity_3[3];
      end else if (has_x & has_z) begin
        second_square  = square_z;
        pair_product   = $signed(cross_xz);
        cross_negative = velocity_3[5] ^ velocity_3[1];
      end else if (has_y & has_z) begin
        second_square  = square_z;
        pair_product   = $signed(cross_yz);
        cross_negative = velocity_3[3] ^ velocity_3[1];
      end
    end

    // The negated cross term is its complement plus one, the one entering
    // the sum as a low bit.
    assign cross_term = (42'(pair_product) <<< 1) ^ {42{cross_negative}};

    always_ff @(posedge stage_clk[3]) begin
      cu_square <= $signed({3'b0, first_square}) + $signed({3'b0, second_square}) + cross_term
                 + 42'(cross_negative);
    end
  end else begin : g_lane_square
    // cu = high * 2^11 + low, with high signed and low unsigned
    logic signed [10:0] cu_high;
    logic signed [11:0] cu_low;
    logic signed [21:0] square_hh;
    logic signed [21:0] square_hl;
    logic signed [22:0] square_ll;

    assign cu_high = cu[21:11];
    assign cu_low  = {1'b0, cu[10:0]};

    always_ff @(posedge stage_clk[2]) begin
      square_hh <= cu_high * cu_high;
      square_hl <= cu_high * cu_low;
      square_ll <= cu_low * cu_low;
    end

    always_ff @(posedge stage_clk[3]) begin
      cu_square <= (42'(square_hh) <<< 22) + (42'(square_hl) <<< 12) + 42'(square_ll);
    end
  end

  // ==========================================================================
  // Stage 4: rho + 3 cu + t2 - t3, before its rounding increment
  // ==========================================================================
  // t2 = rne(9 cu^2, 19) is not formed on its own. 3 cu and the node's
  // base (rho - t3) are added above bit 19 of 9 cu^2 in one sum, and the
  // round-up bit of t2 goes on to the weight stage. Bit 19 of 9 cu^2 is
  // recovered by removing bit 0 of 3 cu + base. The sticky bits are taken
  // from cu^2 in its register, which is exact because 9 is odd, so sum
  // bits 17:0 are left unused.
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [44:0] a_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               t2_bit19;
  logic               t2_sticky;
  logic signed [25:0] a_floor;
  logic               a_round;

  assign a_sum     = 45'(cu_square) + (45'(cu_square) <<< 3)
                   + ((45'(cu3_3) + 45'(base_hold)) <<< 19);
  assign t2_bit19  = a_sum[19] ^ cu3_3[0] ^ base_hold[0];
  assign t2_sticky = |cu_square[17:0];

  always_ff @(posedge stage_clk[4]) begin
    a_floor <= a_sum[44:19];
    a_round <= a_sum[18] & (t2_bit19 | t2_sticky);
  end

  // ==========================================================================
  // Stage 5: a * W in two partial sums
  // ==========================================================================
  // W = 256 high + low (341 and 85, 56 and 228, 28 and 114), with the
  // round-up bit of t2 added as one more W
  weight_class_t      class_5;
  logic signed [35:0] a_wide;
  logic signed [35:0] rest_high;
  logic signed [35:0] rest_low;
  logic signed [35:0] edge_high;
  logic signed [35:0] edge_low;
  logic signed [35:0] weight_high;
  logic signed [35:0] weight_low;

  assign class_5 = weight_class(population(phase[4]));
  assign a_wide  = 36'(a_floor);

  assign rest_high = (a_wide <<< 8) + (a_wide <<< 6) + (a_wide <<< 4) + (a_wide <<< 2) + a_wide
                   + (a_round ? 36'sd341 : 36'sd0);
  assign rest_low  = (a_wide <<< 6) + (a_wide <<< 4) + (a_wide <<< 2) + a_wide
                   + (a_round ? 36'sd85 : 36'sd0);
  assign edge_high = (a_wide <<< 5) - (a_wide <<< 2) + (a_round ? 36'sd28 : 36'sd0);
  assign edge_low  = (a_wide <<< 7) - (a_wide <<< 4) + (a_wide <<< 1)
                   + (a_round ? 36'sd114 : 36'sd0);

  always_comb begin
    case (class_5)
      CLASS_REST: begin
        weight_high = rest_high;
        weight_low  = rest_low;
      end
      CLASS_FACE: begin
        weight_high = edge_high <<< 1;
        weight_low  = edge_low <<< 1;
      end
      CLASS_EDGE: begin
        weight_high = edge_high;
        weight_low  = edge_low;
      end
      default: begin
        weight_high = '0;
        weight_low  = '0;
      end
    endcase
  end

  logic signed [35:0] product_high;
  logic signed [35:0] product_low;

  always_ff @(posedge stage_clk[5]) begin
    product_high <= weight_high;
    product_low  <= weight_low;
  end

  // ==========================================================================
  // Stage 6: rne(a * W, 18)
  // ==========================================================================
  logic signed [43:0] product;
  logic signed [25:0] eq_floor;
  logic               eq_round;

  assign product = (44'(product_high) <<< 8) + 44'(product_low);

  always_ff @(posedge stage_clk[6]) begin
    eq_floor <= product[43:18];
    eq_round <= product[17] & (product[18] | (|product[16:0]));
  end

  // ==========================================================================
  // Stage 7: eq and diff
  // ==========================================================================
  // A floor at the positive limit stays there when it rounds up, so the
  // round-up is dropped instead of detecting the overflow after it.
  logic               eq_in_range;
  logic               eq_at_top;
  logic               eq_increment;
  logic signed [19:0] eq;
  logic signed [20:0] diff;
  logic signed [15:0] pop_7;

  assign eq_in_range = (eq_floor[25:19] == 7'h00) | (eq_floor[25:19] == 7'h7F);
  assign eq_at_top   = (eq_floor[19:0] == 20'h7FFFF);
  assign eq_increment = eq_round & ~eq_at_top;

  always_comb begin
    if (eq_in_range) begin
      eq = eq_floor[19:0] + {19'd0, eq_increment};
    end else if (eq_floor[25]) begin
      eq = 20'sh80000;
    end else begin
      eq = 20'sh7FFFF;
    end
  end

  always_ff @(posedge stage_clk[7]) begin
    pop_7 <= pop_late;
    diff  <= 21'(eq) - (21'(pop_late) <<< 4);
  end

  // ==========================================================================
  // Stage 8: OMEGA * diff in two partial products, force term
  // ==========================================================================
  logic [1:0]         velocity_x_8;
  weight_class_t      class_8;
  logic signed [27:0] force_magnitude;
  logic signed [29:0] omega_product_low;
  logic signed [29:0] omega_product_high;
  logic signed [27:0] force_term;
  logic signed [15:0] pop_8;

  assign velocity_x_8    = velocity_x(population(phase[7]));
  assign class_8         = weight_class(population(phase[7]));
  assign force_magnitude = (class_8 == CLASS_FACE) ? $signed(force_face) : $signed(force_edge);

  always_ff @(posedge stage_clk[8]) begin
    pop_8              <= pop_7;
    omega_product_low  <= diff * $signed({1'b0, omega_local[7:0]});
    omega_product_high <= diff * $signed({1'b0, omega_local[15:8]});
    case (velocity_x_8)
      2'b01:   force_term <= force_magnitude;
      2'b11:   force_term <= -force_magnitude;
      default: force_term <= '0;
    endcase
  end

  // ==========================================================================
  // Stage 9: v = 2^18 d + OMEGA diff + c_x g K
  // ==========================================================================
  logic signed [38:0] v;
  logic signed [20:0] v_floor;
  logic               v_round;

  assign v = (39'(pop_8) <<< 18) + (39'(omega_product_high) <<< 8)
           + 39'(omega_product_low) + 39'(force_term);

  always_ff @(posedge stage_clk[9]) begin
    v_floor <= v[38:18];
    v_round <= v[17] & (v[18] | (|v[16:0]));
  end

  // ==========================================================================
  // Stage 10: d' = sat16(rne(v, 18))
  // ==========================================================================
  logic               v_in_range;
  logic               v_at_top;
  logic               v_increment;
  logic               idle_10;
  logic signed [15:0] relaxed;

  assign v_in_range = (v_floor[20:15] == 6'h00) | (v_floor[20:15] == 6'h3F);
  assign v_at_top   = (v_floor[15:0] == 16'h7FFF);
  assign v_increment = v_round & ~v_at_top;
  assign idle_10    = weight_class(population(phase[9])) == CLASS_IDLE;

  always_comb begin
    if (idle_10) begin
      relaxed = '0;
    end else if (v_in_range) begin
      relaxed = v_floor[15:0] + {15'd0, v_increment};
    end else if (v_floor[20]) begin
      relaxed = 16'sh8000;
    end else begin
      relaxed = 16'sh7FFF;
    end
  end

  always_ff @(posedge stage_clk[10]) begin
    result <= relaxed;
  end

`ifndef SYNTHESIS
  // Checks start after the first reset, because the synchronized reset is
  // still low in the first cycles of a simulation.
  // verilator lint_off PROCASSINIT
  logic checks_armed = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge clk) begin
    if (rst) begin
      checks_armed <= 1'b1;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================
  // The hold registers are loaded at phase 0 only, so a node must be issued
  // in consecutive cycles with consecutive phases.
  a_phase_order: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    !(issue_valid && issue_phase != 2'd0) || (valid[0] && phase[0] == issue_phase - 2'd1)
  );

  // The force inputs are static copies, so they must not move while a
  // population is in the lane.
  a_force_stable: assert property (
    @(posedge clk) disable iff (rst || !checks_armed)
    !(|valid) || ($stable(force_face) && $stable(force_edge))
  );

  a_lanes: assert property (@(posedge clk) LANES >= 5 && LANE < LANES);
`endif

endmodule
