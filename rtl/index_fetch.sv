// ============================================================================
// index_fetch.sv : neighbor list read and index register
// ============================================================================
module index_fetch (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         walk_valid,
  input  logic [7:0]   walk_slot,
  output logic         walk_take,

  input  logic         nbr_wr_en,
  input  logic         nbr_wr_sel,
  input  logic [7:0]   nbr_wr_addr,
  input  logic [127:0] nbr_wr_data,

  output logic         index_valid,
  output logic [7:0]   index_slot,
  output logic [161:0] index_fields,
  input  logic         index_take
);

  // ==========================================================================
  // Read issue
  // ==========================================================================

  // The next read waits for the one in flight, because both would land in
  // the index register.
  logic inflight;

  assign walk_take = walk_valid & ~inflight & (~index_valid | index_take);

  always_ff @(posedge clk) begin
    if (rst) begin
      inflight    <= 1'b0;
      index_valid <= 1'b0;
    end else begin
      inflight    <= walk_take;
      index_valid <= inflight | (index_valid & ~index_take);
    end
  end

  // ==========================================================================
  // Neighbor macros
  // ==========================================================================

  // Stream writes come only between steps, so they never meet a walk read
  logic [7:0]   nbr_addr;

  // Bits 127:81 of a neighbor word are stored and never read
  // verilator lint_off UNUSEDSIGNAL
  logic [127:0] nbr0_data;
  logic [127:0] nbr1_data;
  // verilator lint_on UNUSEDSIGNAL

  assign nbr_addr = nbr_wr_en ? nbr_wr_addr : walk_slot;

  nbr_bank u_nbr_bank_0 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .req_valid   (walk_take | (nbr_wr_en & ~nbr_wr_sel)),
    .req_write   (nbr_wr_en & ~nbr_wr_sel),
    .req_addr    (nbr_addr),
    .req_wdata   (nbr_wr_data),
    .rd_data     (nbr0_data)
  );

  nbr_bank u_nbr_bank_1 (
    .clk         (clk),
    .rst         (rst),
    .test_enable (test_enable),
    .req_valid   (walk_take | (nbr_wr_en & nbr_wr_sel)),
    .req_write   (nbr_wr_en & nbr_wr_sel),
    .req_addr    (nbr_addr),
    .req_wdata   (nbr_wr_data),
    .rd_data     (nbr1_data)
  );

  // ==========================================================================
  // Index register
  // ==========================================================================

  logic fields_clk;

  always_ff @(posedge clk) begin
    if (walk_take) begin
      index_slot <= walk_slot;
    end
  end

  clock_gate u_fields_gate (
    .clk         (clk),
    .enable      (inflight),
    .test_enable (test_enable),
    .gated_clk   (fields_clk)
  );

  // Directions 1 to 9 from NBR0 and 10 to 18 from NBR1
  always_ff @(posedge fields_clk) begin
    index_fields <= {nbr1_data[80:0], nbr0_data[80:0]};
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

  assert property (@(posedge clk) disable iff (rst || !checks_armed) ~(walk_take & nbr_wr_en));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) inflight |-> ~index_valid);
`endif

endmodule
