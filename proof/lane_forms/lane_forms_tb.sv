// ============================================================================
// lane_forms_tb.sv : lane sketches against the released lane, random nodes
// ============================================================================
`timescale 1ns/1ps

module lane_forms_tb;

  localparam int LANES   = 5;
  localparam int LATENCY = 11;

  int unsigned seed   = 1;
  int          nodes  = 20000;
  int          checks = 0;
  int          errors = 0;

  // ==========================================================================
  // Clock and stimulus
  // ==========================================================================
  logic         clk = 1'b0;
  logic         rst = 1'b1;
  logic [15:0]  cfg_omega;
  logic [15:0]  cfg_force;
  logic         issue_valid = 1'b0;
  logic [1:0]   issue_phase = 2'd0;
  logic [303:0] node_pops;
  logic [303:0] issue_pops;
  logic [19:0]  ux;
  logic [19:0]  uy;
  logic [19:0]  uz;
  logic [21:0]  eq_base;

  always #0.4165 clk = ~clk;

  // Mostly uniform values, with the ends and zero mixed in
  function automatic logic [19:0] velocity_value();
    case ($urandom_range(7))
      0:       return 20'h80000;
      1:       return 20'h7FFFF;
      2:       return 20'h00000;
      3:       return 20'(int'($urandom_range(511)) - 256);
      default: return 20'($urandom);
    endcase
  endfunction

  function automatic logic [15:0] pop_of(input logic [303:0] pops, input int phase, input int lane);
    int number;
    number = phase * LANES + lane;
    return number < 19 ? pops[16*number +: 16] : 16'd0;
  endfunction

  // ==========================================================================
  // Designs
  // ==========================================================================
  logic [15:0] result_release [LANES];
  logic [15:0] result_squares [LANES];
  logic [15:0] result_late [LANES];
  logic [15:0] result_both [LANES];
  logic [15:0] issue_pop [LANES];

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    always_comb begin
      issue_pop[l] = pop_of(issue_pops, int'(issue_phase), l);
    end

    lane_unit #(.LANES(LANES), .LANE(l)) u_release (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .cfg_omega   (cfg_omega),
      .cfg_force   (cfg_force),
      .issue_valid (issue_valid),
      .issue_phase (issue_phase),
      .issue_pop   (issue_pop[l]),
      .ux          (ux),
      .uy          (uy),
      .uz          (uz),
      .eq_base     (eq_base),
      .result      (result_release[l])
    );

    squares_unit #(.LANES(LANES), .LANE(l)) u_squares (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .cfg_omega   (cfg_omega),
      .cfg_force   (cfg_force),
      .issue_valid (issue_valid),
      .issue_phase (issue_phase),
      .issue_pop   (issue_pop[l]),
      .ux          (ux),
      .uy          (uy),
      .uz          (uz),
      .eq_base     (eq_base),
      .result      (result_squares[l])
    );

    late_unit #(.LANES(LANES), .LANE(l), .SHARED_SQUARES(1'b0)) u_late (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .cfg_omega   (cfg_omega),
      .cfg_force   (cfg_force),
      .issue_valid (issue_valid),
      .issue_phase (issue_phase),
      .node_pops   (node_pops),
      .ux          (ux),
      .uy          (uy),
      .uz          (uz),
      .eq_base     (eq_base),
      .result      (result_late[l])
    );

    late_unit #(.LANES(LANES), .LANE(l), .SHARED_SQUARES(1'b1)) u_both (
      .clk         (clk),
      .rst         (rst),
      .test_enable (1'b0),
      .cfg_omega   (cfg_omega),
      .cfg_force   (cfg_force),
      .issue_valid (issue_valid),
      .issue_phase (issue_phase),
      .node_pops   (node_pops),
      .ux          (ux),
      .uy          (uy),
      .uz          (uz),
      .eq_base     (eq_base),
      .result      (result_both[l])
    );
  end

  // ==========================================================================
  // Result check
  // ==========================================================================
  logic [LATENCY-1:0] due = '0;

  always @(posedge clk) begin
    due <= {due[LATENCY-2:0], issue_valid};
  end

  always @(negedge clk) begin
    if (due[LATENCY-1]) begin
      for (int l = 0; l < LANES; l++) begin
        checks++;
        if ($isunknown(result_release[l]) || result_squares[l] !== result_release[l]
            || result_late[l] !== result_release[l] || result_both[l] !== result_release[l]) begin
          errors++;
          if (errors <= 10) begin
            $display("MISMATCH lane %0d at %0t: release %h squares %h late %h both %h", l, $time,
                     result_release[l], result_squares[l], result_late[l], result_both[l]);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Node sequence
  // ==========================================================================
  // A node is issued in four consecutive cycles. Its populations are in
  // node_pops from the cycle before its first issue to the cycle before its
  // last, as in the node register, and the released lane takes them from
  // the issue register (issue_pops). The moments are in place from the
  // first issue until the next node. The rates change only after the lanes
  // have drained.
  task automatic drain();
    repeat (LATENCY + 2) @(negedge clk);
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("nodes=%d", nodes));
    void'($urandom(seed));

    cfg_omega = 16'($urandom);
    cfg_force = 16'($urandom);
    node_pops  = '0;
    issue_pops = '0;
    ux        = '0;
    uy        = '0;
    uz        = '0;
    eq_base   = '0;

    repeat (4) @(negedge clk);
    rst = 1'b0;
    repeat (20) @(negedge clk);

    for (int n = 0; n < nodes; n++) begin
      if (n % 500 == 499) begin
        @(negedge clk);
        issue_valid = 1'b0;
        drain();
        cfg_omega = 16'($urandom);
        cfg_force = 16'($urandom);
        repeat (4) @(negedge clk);
      end

      for (int p = 0; p < 19; p++) begin
        node_pops[16*p +: 16] = 16'($urandom);
      end
      @(negedge clk);

      ux      = velocity_value();
      uy      = velocity_value();
      uz      = velocity_value();
      eq_base = 22'($urandom);
      issue_pops = node_pops;
      for (int k = 0; k < 4; k++) begin
        issue_valid = 1'b1;
        issue_phase = 2'(k);
        if (k < 3) begin
          @(negedge clk);
        end
      end

      // Back to back in most nodes, else a gap of up to three cycles
      if ($urandom_range(3) == 0) begin
        @(negedge clk);
        issue_valid = 1'b0;
        repeat ($urandom_range(2)) @(negedge clk);
      end
    end
    @(negedge clk);
    issue_valid = 1'b0;
    drain();

    $display("lane forms: %0d nodes, %0d results checked, %0d mismatches", nodes, checks, errors);
    if (errors == 0 && checks == nodes * LANES * 4) begin
      $display("LANE FORMS PASS");
    end else begin
      $error("LANE FORMS FAIL");
    end
    $finish;
  end

endmodule
