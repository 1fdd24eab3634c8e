// ============================================================================
// momentum_acc.sv : flow-axis momentum sum of a step
// ============================================================================
module momentum_acc (
  input  logic        clk,
  input  logic        rst,

  input  logic        clear,
  input  logic        add_valid,
  input  logic [19:0] add_ux,

  output logic [39:0] momentum
);

  // Input register
  // The moments unit sits in the centre band and the accumulator beside the
  // lanes, so ux crosses that distance in a cycle of its own.
  logic        add_pending;
  logic [19:0] add_value;

  always_ff @(posedge clk) begin
    if (rst) begin
      add_pending <= 1'b0;
    end else begin
      add_pending <= add_valid & ~clear;
    end
  end

  always_ff @(posedge clk) begin
    if (add_valid) begin
      add_value <= add_ux;
    end
  end

  // Wrapping sum
  always_ff @(posedge clk) begin
    if (rst | clear) begin
      momentum <= '0;
    end else if (add_pending) begin
      momentum <= momentum + {{20{add_value[19]}}, add_value};
    end
  end

endmodule
