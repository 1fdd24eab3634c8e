// ============================================================================
// step_control.sv : step start, slot walk and done
// ============================================================================
module step_control (
  input  logic        clk,
  input  logic        rst,

  input  logic        start,
  input  logic [7:0]  start_nodes,
  input  logic [15:0] start_omega,
  input  logic [15:0] start_force,

  output logic        step_active,
  output logic        done,
  output logic        cur,
  output logic [15:0] cfg_omega,
  output logic [15:0] cfg_force,
  output logic [15:0] step_cycles,
  output logic [15:0] step_replays,
  output logic        clear_acc,

  output logic        walk_valid,
  output logic [7:0]  walk_slot,
  input  logic        walk_take,

  input  logic        replay,
  input  logic        node_retired,
  input  logic        writes_idle
);

  // ==========================================================================
  // Configuration
  // ==========================================================================

  logic [7:0] nodes;

  always_ff @(posedge clk) begin
    if (rst) begin
      nodes     <= '0;
      cfg_omega <= '0;
      cfg_force <= '0;
    end else if (start) begin
      nodes     <= start_nodes;
      cfg_omega <= start_omega;
      cfg_force <= start_force;
    end
  end

  assign clear_acc = start;

  // ==========================================================================
  // Slot walk
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_valid <= 1'b0;
      walk_slot  <= '0;
    end else if (start) begin
      walk_valid <= start_nodes != '0;
      walk_slot  <= '0;
    end else if (walk_take) begin
      walk_valid <= walk_slot + 8'd1 != nodes;
      walk_slot  <= walk_slot + 8'd1;
    end
  end

  // ==========================================================================
  // Retire and done
  // ==========================================================================

  logic [7:0]  retired;
  logic [15:0] cycle_count;
  logic        finish;

  assign finish = step_active & ~done & (retired == nodes) & writes_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      retired <= '0;
    end else if (start) begin
      retired <= '0;
    end else if (node_retired) begin
      retired <= retired + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
      done        <= 1'b0;
      cur         <= 1'b0;
    end else begin
      step_active <= start | (step_active & ~done);
      done        <= finish;
      cur         <= cur ^ done;
    end
  end

  // Step length, saturating
  // The count is kept in two bytes, with the upper byte stepped from a
  // compare of the lower one, to avoid a 16-bit carry chain.
  logic [7:0] count_low;
  logic [7:0] count_high;
  logic       counting;

  assign cycle_count = {count_high, count_low};
  assign counting    = step_active & ~&cycle_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_low   <= '0;
      count_high  <= '0;
      step_cycles <= '0;
    end else begin
      if (start) begin
        count_low  <= 8'd1;
        count_high <= '0;
      end else if (counting) begin
        count_low <= count_low + 8'd1;
        if (&count_low) begin
          count_high <= count_high + 8'd1;
        end
      end
      if (done) begin
        step_cycles <= cycle_count;
      end
    end
  end

  // Replay count, saturating
  // Four nibbles, each stepped by a registered carry out of the one below,
  // with its own clear and its own all-ones flag, so that each nibble's
  // logic is local and no path of the count runs further than one nibble in
  // a cycle: the count fits the spare cells of a metal-only change. The
  // count settles three cycles after its last step, long before done, and
  // holds until the next start. A core reset leaves it, because the ring
  // side may still take it on an acknowledge that it saw before the reset.
  // It is cleared two cycles after the start, before any replay of the step
  // can reach it. The full test reads the all-ones flags of the cycle
  // before: a count that reaches all ones had all ones but bit 0 then.
  logic        replay_start;
  logic [3:0]  replay_clear;
  logic [3:0]  replay_ones;
  logic [3:1]  replay_carry;
  logic [3:0]  replay_inc;
  logic [15:0] replay_count;

  assign replay_inc = {replay_carry, replay & ~(&replay_ones & replay_count[0])};

  always_ff @(posedge clk) begin
    if (rst) begin
      replay_start <= 1'b0;
      replay_clear <= '0;
    end else begin
      replay_start <= start;
      replay_clear <= {4{replay_start}};
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_replay
    logic [3:0] nibble;

    assign nibble = replay_count[4*g +: 4];

    always_ff @(posedge clk) begin
      if (replay_clear[g]) begin
        replay_count[4*g +: 4] <= '0;
        replay_ones[g]         <= 1'b0;
      end else begin
        replay_ones[g] <= (g == 0) ? &nibble[3:1] : &nibble;
        if (replay_inc[g]) begin
          replay_count[4*g +: 4] <= nibble + 4'd1;
        end
      end
    end

    if (g < 3) begin : g_carry
      always_ff @(posedge clk) begin
        if (replay_clear[g]) begin
          replay_carry[g+1] <= 1'b0;
        end else begin
          replay_carry[g+1] <= replay_inc[g] & (&nibble);
        end
      end
    end
  end

  assign step_replays = replay_count;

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

  assert property (@(posedge clk) disable iff (rst || !checks_armed) start |-> ~step_active);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) walk_take |-> walk_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) done |-> replay_carry == '0 && !replay);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) (replay_start || |replay_clear) |-> !replay);

  // Step length and replay bounds
  // While a window slot is busy, some bank grants one of the 19 reads and 5
  // writes of a node in every cycle. A gap with no busy slot lasts at most 5
  // cycles up to the next entry, the first entry comes 3 cycles after start,
  // and done at most 42 cycles after the last read grant. A step of N nodes
  // therefore takes at most 29 N + 35 cycles and has at most 24 N - 5 replay
  // cycles, and at least 29 of its cycles replay nothing, so neither field
  // comes near saturation. Both results are loaded in the cycle after done.
  step_length: assert property (@(posedge clk) disable iff (rst || !checks_armed)
                                done |=> int'(step_cycles) <= 29 * int'(nodes) + 35);
  step_replays_bound: assert property (@(posedge clk) disable iff (rst || !checks_armed)
                                       done && nodes != '0 |=> int'(step_replays) <= 24 * int'(nodes) - 5
                                                               && int'(step_replays) + 29 <= int'(step_cycles));
`endif

endmodule
