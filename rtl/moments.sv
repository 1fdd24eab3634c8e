// ============================================================================
// moments.sv : node register, moments and lane issue
// ============================================================================
module moments #(
  parameter int LANES = 5
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  test_enable,

  input  logic                  head_valid,
  input  logic [7:0]            head_slot,
  input  logic [303:0]          head_pops,
  output logic                  head_take,

  output logic [LANES-1:0]      lane_valid,
  output logic [LANES*2-1:0]    lane_phase,
  output logic [LANES*16-1:0]   lane_pop,
  output logic [LANES*20-1:0]   lane_ux,
  output logic [LANES*20-1:0]   lane_uy,
  output logic [LANES*20-1:0]   lane_uz,
  output logic [LANES*22-1:0]   lane_eq_base,

  output logic                  mom_valid,
  output logic [19:0]           mom_ux,

  output logic                  res_valid,
  output logic [1:0]            res_phase,
  output logic [7:0]            res_slot
);

  // ==========================================================================
  // Sizes
  // ==========================================================================
  localparam int PHASES = (20 + LANES - 1) / LANES;

  // Each copy of the lane outputs drives a group of two lanes. The copies
  // are equal registers, which synthesis must keep apart.
  localparam int GROUPS = (LANES + 1) / 2;

  // Cycles from an issue on the lane outputs to its result at the lane's
  // result port
  localparam int LANE_LATENCY = 11;

  // ==========================================================================
  // Node register
  // ==========================================================================
  logic         node_clk;
  logic [303:0] node_pops;
  logic [7:0]   node_slot;

  clock_gate u_gate_node (
    .clk         (clk),
    .enable      (head_take),
    .test_enable (test_enable),
    .gated_clk   (node_clk)
  );

  always_ff @(posedge node_clk) begin
    node_pops <= head_pops;
    node_slot <= head_slot;
  end

  // ==========================================================================
  // Issue schedule
  // ==========================================================================
  // A node is issued in PHASES consecutive cycles from the cycle after it is
  // taken. The next node is taken in the last issue cycle.
  logic       issue_busy;
  logic [1:0] issue_count;
  logic       issue_last;
  logic       issue_first;

  assign issue_last  = issue_count == 2'(PHASES - 1);
  assign issue_first = issue_busy & (issue_count == 2'd0);
  assign head_take   = head_valid & (~issue_busy | issue_last);

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_busy  <= 1'b0;
      issue_count <= 2'd0;
    end else if (head_take) begin
      issue_busy  <= 1'b1;
      issue_count <= 2'd0;
    end else if (issue_last) begin
      issue_busy  <= 1'b0;
      issue_count <= 2'd0;
    end else if (issue_busy) begin
      issue_count <= issue_count + 2'd1;
    end
  end

  // ==========================================================================
  // Issue registers
  // ==========================================================================
  logic               issue_clk;
  logic [GROUPS-1:0]  group_valid;
  logic [1:0]         group_phase [GROUPS];

  clock_gate u_gate_issue (
    .clk         (clk),
    .enable      (issue_busy),
    .test_enable (test_enable),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
    end else begin
      group_valid <= {GROUPS{issue_busy}};
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_phase[g] <= issue_count;
    end
  end

  // Lane l takes population k * LANES + l in issue cycle k
  for (genvar l = 0; l < LANES; l++) begin : g_issue
    logic [15:0] choice [4];
    logic [15:0] pop_next;

    for (genvar k = 0; k < 4; k++) begin : g_choice
      if (k < PHASES && k * LANES + l < 19) begin : g_used
        assign choice[k] = node_pops[16*(k*LANES+l) +: 16];
      end else begin : g_idle
        assign choice[k] = '0;
      end
    end

    assign pop_next = choice[issue_count];

    always_ff @(posedge issue_clk) begin
      lane_pop[16*l +: 16] <= pop_next;
    end

    assign lane_valid[l]        = group_valid[l/2];
    assign lane_phase[2*l +: 2] = group_phase[l/2];
  end

  // ==========================================================================
  // Stage 1: rho, ux, uy, uz
  // ==========================================================================
  function automatic logic signed [19:0] scale_saturate(input logic signed [20:0] sum);
    if (sum > 21'sd32767) begin
      return 20'sh7FFFF;
    end else if (sum < -21'sd32768) begin
      return 20'sh80000;
    end
    return {sum[15:0], 4'd0};
  endfunction

  logic signed [20:0] d [19];

  for (genvar i = 0; i < 19; i++) begin : g_pop
    assign d[i] = 21'($signed(node_pops[16*i +: 16]));
  end

  logic signed [20:0] sum_rho;
  logic signed [20:0] sum_x;
  logic signed [20:0] sum_y;
  logic signed [20:0] sum_z;

  assign sum_rho = d[0] + d[1] + d[2] + d[3] + d[4] + d[5] + d[6] + d[7] + d[8] + d[9]
                 + d[10] + d[11] + d[12] + d[13] + d[14] + d[15] + d[16] + d[17] + d[18];
  assign sum_x   = d[1] - d[2] + d[7] - d[8] + d[9] - d[10] + d[11] - d[12] + d[13] - d[14];
  assign sum_y   = d[3] - d[4] + d[7] - d[8] - d[9] + d[10] + d[15] - d[16] + d[17] - d[18];
  assign sum_z   = d[5] - d[6] + d[11] - d[12] - d[13] + d[14] + d[15] - d[16] - d[17] + d[18];

  logic               first_clk;
  logic signed [19:0] rho;
  logic signed [19:0] ux;
  logic signed [19:0] uy;
  logic signed [19:0] uz;
  logic signed [19:0] group_ux [GROUPS];
  logic signed [19:0] group_uy [GROUPS];
  logic signed [19:0] group_uz [GROUPS];

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (issue_first),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  always_ff @(posedge first_clk) begin
    rho <= scale_saturate(sum_rho);
    ux  <= scale_saturate(sum_x);
    uy  <= scale_saturate(sum_y);
    uz  <= scale_saturate(sum_z);
    for (int g = 0; g < GROUPS; g++) begin
      group_ux[g] <= scale_saturate(sum_x);
      group_uy[g] <= scale_saturate(sum_y);
      group_uz[g] <= scale_saturate(sum_z);
    end
  end

  // One-cycle pulses marking the node in stages 1 to 4
  logic [3:1] stage_pulse;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_pulse <= '0;
    end else begin
      stage_pulse <= {stage_pulse[2:1], issue_first};
    end
  end

  assign mom_valid = stage_pulse[1];
  assign mom_ux    = ux;

  // ==========================================================================
  // Stage 2: partial products of the squares
  // ==========================================================================
  // u = high * 2^10 + low, with high signed and low unsigned
  logic               square_clk;
  logic signed [19:0] square_hh [3];
  logic signed [19:0] square_hl [3];
  logic signed [20:0] square_ll [3];
  logic signed [19:0] velocity [3];

  assign velocity[0] = ux;
  assign velocity[1] = uy;
  assign velocity[2] = uz;

  clock_gate u_gate_square (
    .clk         (clk),
    .enable      (stage_pulse[1]),
    .test_enable (test_enable),
    .gated_clk   (square_clk)
  );

  for (genvar j = 0; j < 3; j++) begin : g_square
    logic signed [9:0]  high;
    logic signed [10:0] low;

    assign high = velocity[j][19:10];
    assign low  = {1'b0, velocity[j][9:0]};

    always_ff @(posedge square_clk) begin
      square_hh[j] <= high * high;
      square_hl[j] <= high * low;
      square_ll[j] <= low * low;
    end
  end

  // ==========================================================================
  // Stage 3: ux^2 + uy^2 + uz^2
  // ==========================================================================
  logic               sum_clk;
  logic        [39:0] square_sum;

  clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (stage_pulse[2]),
    .test_enable (test_enable),
    .gated_clk   (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    square_sum <= 40'((41'(square_hh[0]) <<< 20) + (41'(square_hl[0]) <<< 11) + 41'(square_ll[0])
                + (41'(square_hh[1]) <<< 20) + (41'(square_hl[1]) <<< 11) + 41'(square_ll[1])
                + (41'(square_hh[2]) <<< 20) + (41'(square_hl[2]) <<< 11) + 41'(square_ll[2]));
  end

  // ==========================================================================
  // Stage 4: base = rho - t3
  // ==========================================================================
  // usq = f + r with f = floor(sum / 2^18) and r its round-up bit. Then
  // t3 = rne(3 usq, 1) = usq + floor(usq / 2) + (usq[0] & ~usq[1]), which
  // is rewritten in f and r so that one adder forms rho - t3 without the
  // increment. A saturated usq (f >= 2^19 - 1) gives t3 = 786430.
  logic               base_clk;
  logic        [21:0] usq_floor;
  logic               usq_round;
  logic        [1:0]  usq_low;
  logic        [1:0]  t3_extra;
  logic               usq_saturated;
  logic signed [21:0] base_open;
  logic signed [21:0] base_saturated;
  logic signed [21:0] base;
  logic signed [21:0] group_base [GROUPS];

  assign usq_floor      = square_sum[39:18];
  assign usq_round      = square_sum[17] & (square_sum[18] | (|square_sum[16:0]));
  assign usq_low        = usq_floor[1:0] + {1'b0, usq_round};
  assign t3_extra       = {1'b0, usq_round} + {1'b0, usq_floor[0] & usq_round}
                        + {1'b0, usq_low[0] & ~usq_low[1]};
  assign usq_saturated  = usq_floor >= 22'd524287;
  assign base_open      = 22'(rho) - $signed({3'b0, usq_floor[18:0]})
                        - $signed({4'b0, usq_floor[18:1]}) - $signed({20'b0, t3_extra});
  assign base_saturated = 22'(rho) - 22'sd786430;
  assign base           = usq_saturated ? base_saturated : base_open;

  clock_gate u_gate_base (
    .clk         (clk),
    .enable      (stage_pulse[3]),
    .test_enable (test_enable),
    .gated_clk   (base_clk)
  );

  always_ff @(posedge base_clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_base[g] <= base;
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane_moments
    assign lane_ux[20*l +: 20]      = group_ux[l/2];
    assign lane_uy[20*l +: 20]      = group_uy[l/2];
    assign lane_uz[20*l +: 20]      = group_uz[l/2];
    assign lane_eq_base[22*l +: 22] = group_base[l/2];
  end

  // ==========================================================================
  // Result timing for the packer
  // ==========================================================================
  logic [LANE_LATENCY:0] result_valid;
  logic [1:0]            result_phase [LANE_LATENCY+1];
  logic [7:0]            result_slot [LANE_LATENCY+1];

  always_ff @(posedge clk) begin
    if (rst) begin
      result_valid <= '0;
    end else begin
      result_valid <= {result_valid[LANE_LATENCY-1:0], issue_busy};
    end
  end

  always_ff @(posedge clk) begin
    result_phase[0] <= issue_count;
    result_slot[0]  <= node_slot;
    for (int s = 1; s <= LANE_LATENCY; s++) begin
      result_phase[s] <= result_phase[s-1];
      result_slot[s]  <= result_slot[s-1];
    end
  end

  assign res_valid = result_valid[LANE_LATENCY];
  assign res_phase = result_phase[LANE_LATENCY];
  assign res_slot  = result_slot[LANE_LATENCY];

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
  a_take_valid: assert property (@(posedge clk) disable iff (rst || !checks_armed) !head_take || head_valid);

  a_phases: assert property (@(posedge clk) PHASES <= 4);
`endif

endmodule
