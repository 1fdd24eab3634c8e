// ============================================================================
// population_delay.sv : two late copies of the node register
// ============================================================================
module population_delay #(
  parameter int LANES = 5
) (
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    test_enable,

  input  logic                    copy_load,
  input  logic [303:0]            node_pops,

  output logic [303:0]            copy_first,
  output logic [(19-LANES)*16-1:0] copy_second
);

  // ==========================================================================
  // Load pulses
  // ==========================================================================
  // copy_load comes in the last cycle in which the node register holds the
  // node. The second copy is loaded one node interval later and keeps only
  // the populations of issue cycles 1 to 3, since cycle 0 reads the first.
  logic [3:0] load_delay;
  logic       first_clk;
  logic       second_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      load_delay <= '0;
    end else begin
      load_delay <= {load_delay[2:0], copy_load};
    end
  end

  clock_gate u_gate_first (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (test_enable),
    .gated_clk   (first_clk)
  );

  clock_gate u_gate_second (
    .clk         (clk),
    .enable      (load_delay[3]),
    .test_enable (test_enable),
    .gated_clk   (second_clk)
  );

  // ==========================================================================
  // Copies
  // ==========================================================================
  always_ff @(posedge first_clk) begin
    copy_first <= node_pops;
  end

  always_ff @(posedge second_clk) begin
    copy_second <= copy_first[303:16*LANES];
  end

endmodule
