// ============================================================================
// node_squares.sv : squares and cross products of a node's velocity
// ============================================================================
module node_squares (
  input  logic        clk,
  input  logic        test_enable,

  input  logic        velocity_load,
  input  logic [19:0] ux,
  input  logic [19:0] uy,
  input  logic [19:0] uz,

  output logic [38:0] square_x,
  output logic [38:0] square_y,
  output logic [38:0] square_z,
  output logic [39:0] cross_xy,
  output logic [39:0] cross_xz,
  output logic [39:0] cross_yz
);

  // ==========================================================================
  // Load pulses
  // ==========================================================================
  // The partial products are taken when the velocity is loaded and the
  // terms one cycle later, so that the terms of a node stay in place for
  // the four cycles in which its populations pass stage 3 of the lanes.
  // The pulse has no reset, because the lanes' hold registers take the
  // velocity in reset too and the terms must follow them.
  logic partial_clk;
  logic term_load;
  logic term_clk;

  always_ff @(posedge clk) begin
    term_load <= velocity_load;
  end

  clock_gate u_gate_partial (
    .clk         (clk),
    .enable      (velocity_load),
    .test_enable (test_enable),
    .gated_clk   (partial_clk)
  );

  clock_gate u_gate_term (
    .clk         (clk),
    .enable      (term_load),
    .test_enable (test_enable),
    .gated_clk   (term_clk)
  );

  // ==========================================================================
  // Partial products
  // ==========================================================================
  // u = high * 2^10 + low, with high signed and low unsigned
  logic signed [19:0] velocity [3];
  logic signed [9:0]  high [3];
  logic signed [10:0] low [3];

  assign velocity[0] = $signed(ux);
  assign velocity[1] = $signed(uy);
  assign velocity[2] = $signed(uz);

  for (genvar j = 0; j < 3; j++) begin : g_split
    assign high[j] = velocity[j][19:10];
    assign low[j]  = {1'b0, velocity[j][9:0]};
  end

  // Squares need high*high, high*low and low*low. Cross products of
  // components a and b need all four, in the order xy, xz, yz.
  logic signed [19:0] square_hh [3];
  logic signed [20:0] square_hl [3];
  logic signed [21:0] square_ll [3];
  logic signed [19:0] cross_hh [3];
  logic signed [20:0] cross_hl [3];
  logic signed [20:0] cross_lh [3];
  logic signed [21:0] cross_ll [3];

  localparam int FIRST [3]  = '{0, 0, 1};
  localparam int SECOND [3] = '{1, 2, 2};

  always_ff @(posedge partial_clk) begin
    for (int j = 0; j < 3; j++) begin
      square_hh[j] <= high[j] * high[j];
      square_hl[j] <= high[j] * low[j];
      square_ll[j] <= low[j] * low[j];
      cross_hh[j]  <= high[FIRST[j]] * high[SECOND[j]];
      cross_hl[j]  <= high[FIRST[j]] * low[SECOND[j]];
      cross_lh[j]  <= low[FIRST[j]] * high[SECOND[j]];
      cross_ll[j]  <= low[FIRST[j]] * low[SECOND[j]];
    end
  end

  // ==========================================================================
  // Terms
  // ==========================================================================
  logic [38:0] square [3];
  logic [39:0] product [3];

  always_ff @(posedge term_clk) begin
    for (int j = 0; j < 3; j++) begin
      square[j]  <= 39'((41'(square_hh[j]) <<< 20) + (41'(square_hl[j]) <<< 11) + 41'(square_ll[j]));
      product[j] <= 40'((41'(cross_hh[j]) <<< 20) + (41'(cross_hl[j]) <<< 10)
                    + (41'(cross_lh[j]) <<< 10) + 41'(cross_ll[j]));
    end
  end

  assign square_x = square[0];
  assign square_y = square[1];
  assign square_z = square[2];
  assign cross_xy = product[0];
  assign cross_xz = product[1];
  assign cross_yz = product[2];

endmodule
