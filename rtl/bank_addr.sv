// ============================================================================
// bank_addr.sv : read sources, word address, bank and row
// ============================================================================
module bank_addr (
  input  logic         clk,
  input  logic         rst,

  input  logic [7:0]   index_slot,
  input  logic [161:0] index_fields,
  input  logic         index_take,

  output logic [151:0] read_bank,
  output logic [132:0] read_row,
  output logic [37:0]  read_lane,

  output logic         nbr_error
);

  localparam int READS = 19;
  localparam int SLOTS = 204;

  function automatic int opposite(input int i);
    if (i == 0) begin
      opposite = 0;
    end else if (i % 2 == 1) begin
      opposite = i + 1;
    end else begin
      opposite = i - 1;
    end
  endfunction

  // ==========================================================================
  // Word addresses
  // ==========================================================================

  // Both candidate words of a request are formed side by side and the
  // bounce decision only picks one, to keep the adder off the field decode.
  // Population 0 and every bounced link read the node itself. A fluid field
  // with a neighbor past the last slot bounces too and is reported.
  logic [9:0]       self_word [5];
  logic [READS-1:0] bad_link;
  logic [9:0]       word      [READS];
  logic [1:0]       lane      [READS];

  // The slot is loaded a cycle ahead of its fields, so the node's first word
  // address is registered here while the neighbor words are read.
  logic [9:0] self_base;
  logic [6:0] self_row_next;

  always_ff @(posedge clk) begin
    self_base     <= {index_slot, 2'b00} + {2'b00, index_slot};
    self_row_next <= 7'(({index_slot, 2'b00} + {2'b00, index_slot}) >> 3) + 7'd1;
  end

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      logic [3:0] low;
      low          = {1'b0, self_base[2:0]} + 4'(k);
      self_word[k] = {low[3] ? self_row_next : self_base[9:3], low[2:0]};
    end

    bad_link[0] = 1'b0;
    word[0]     = self_word[0];
    lane[0]     = 2'd0;
    for (int i = 1; i < READS; i++) begin
      logic       solid;
      logic [7:0] neighbor;
      logic [9:0] neighbor_word;
      solid         = index_fields[9*(i-1)+8];
      neighbor      = index_fields[9*(i-1) +: 8];
      neighbor_word = {neighbor, 2'b00} + {2'b00, neighbor} + 10'(i / 4);
      bad_link[i]   = ~solid & (neighbor >= 8'(SLOTS));
      if (solid | bad_link[i]) begin
        word[i] = self_word[opposite(i) / 4];
        lane[i] = 2'(opposite(i) % 4);
      end else begin
        word[i] = neighbor_word;
        lane[i] = 2'(i % 4);
      end
    end
  end

  // ==========================================================================
  // Bank and row
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < READS; i++) begin
      read_row[7*i +: 7]  = word[i][9:3];
      read_lane[2*i +: 2] = lane[i];
      for (int b = 0; b < 8; b++) begin
        read_bank[8*i+b] = word[i][2:0] == 3'(b);
      end
    end
  end

  // ==========================================================================
  // Error
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      nbr_error <= 1'b0;
    end else begin
      nbr_error <= index_take & |bad_link;
    end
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

  assert property (@(posedge clk) disable iff (rst || !checks_armed)
                   index_take |-> self_base == {index_slot, 2'b00} + {2'b00, index_slot});
`endif

endmodule
