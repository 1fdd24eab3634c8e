// ============================================================================
// collide_buffer.sv : five node entries of nineteen populations
// ============================================================================
module collide_buffer (
  input  logic          clk,
  input  logic          rst,
  input  logic          test_enable,

  input  logic          index_take,
  input  logic [7:0]    index_slot,
  output logic          alloc_ready,
  output logic [2:0]    alloc_entry,

  input  logic [94:0]   cb_write,
  input  logic [1519:0] cb_data,

  output logic          head_valid,
  output logic [7:0]    head_slot,
  output logic [303:0]  head_pops,
  input  logic          head_take
);

  localparam int ENTRIES = 5;
  localparam int POPS    = 19;

  // ==========================================================================
  // Entry ring
  // ==========================================================================

  // Entries are freed in allocation order, so the tail entry is free exactly
  // when it is not allocated. That test is kept in a register, because the
  // window entry that waits for it drives a wide load.
  logic [2:0]         tail;
  logic [ENTRIES-1:0] tail_onehot;
  logic [ENTRIES-1:0] head_onehot;
  logic [ENTRIES-1:0] allocated;
  logic [POPS-1:0]    valid     [ENTRIES];
  logic [7:0]         node_slot [ENTRIES];
  logic [ENTRIES-1:0] complete;
  logic [15:0]        pop_value [ENTRIES][POPS];

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      tail_onehot[e] = tail == 3'(e);
      complete[e]    = &valid[e];
    end
  end

  logic [ENTRIES-1:0] kept;
  logic [ENTRIES-1:0] next_onehot;

  assign alloc_entry = tail;
  assign kept        = allocated & ~({ENTRIES{head_take}} & head_onehot);
  assign next_onehot = {tail_onehot[ENTRIES-2:0], tail_onehot[ENTRIES-1]};

  always_ff @(posedge clk) begin
    if (rst) begin
      alloc_ready <= 1'b1;
    end else if (index_take) begin
      alloc_ready <= ~|(next_onehot & kept);
    end else begin
      alloc_ready <= ~|(tail_onehot & kept);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail        <= '0;
      head_onehot <= 5'b00001;
    end else begin
      if (index_take) begin
        tail <= (tail == 3'd4) ? 3'd0 : tail + 3'd1;
      end
      if (head_take) begin
        head_onehot <= {head_onehot[ENTRIES-2:0], head_onehot[ENTRIES-1]};
      end
    end
  end

  // ==========================================================================
  // Entries
  // ==========================================================================

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic alloc;
    logic release_entry;

    assign alloc         = index_take & tail_onehot[e];
    assign release_entry = head_take & head_onehot[e];

    always_ff @(posedge clk) begin
      if (rst) begin
        allocated[e] <= 1'b0;
        valid[e]     <= '0;
      end else if (alloc) begin
        allocated[e] <= 1'b1;
        valid[e]     <= '0;
      end else begin
        allocated[e] <= allocated[e] & ~release_entry;
        valid[e]     <= valid[e] | cb_write[POPS*e +: POPS];
      end
    end

    always_ff @(posedge clk) begin
      if (alloc) begin
        node_slot[e] <= index_slot;
      end
    end

    // Populations, one gate each
    for (genvar p = 0; p < POPS; p++) begin : g_pop
      logic        pop_clk;
      logic [15:0] value;

      clock_gate u_pop_gate (
        .clk         (clk),
        .enable      (cb_write[POPS*e+p]),
        .test_enable (test_enable),
        .gated_clk   (pop_clk)
      );

      always_ff @(posedge pop_clk) begin
        value <= cb_data[16*(POPS*e+p) +: 16];
      end

      assign pop_value[e][p] = value;
    end
  end

  // ==========================================================================
  // Head
  // ==========================================================================

  assign head_valid = |(head_onehot & allocated & complete);

  always_comb begin
    head_slot = '0;
    head_pops = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      head_slot = head_slot | ({8{head_onehot[e]}} & node_slot[e]);
      for (int p = 0; p < POPS; p++) begin
        head_pops[16*p +: 16] = head_pops[16*p +: 16] | ({16{head_onehot[e]}} & pop_value[e][p]);
      end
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

  // ==========================================================================
  // Checks
  // ==========================================================================

  assert property (@(posedge clk) disable iff (rst || !checks_armed) index_take |-> alloc_ready);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) alloc_ready == ~|(tail_onehot & allocated));
  assert property (@(posedge clk) disable iff (rst || !checks_armed) head_take |-> head_valid);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) $onehot(head_onehot));

  for (genvar e = 0; e < ENTRIES; e++) begin : g_check
    for (genvar p = 0; p < POPS; p++) begin : g_pop
      assert property (@(posedge clk) disable iff (rst || !checks_armed)
                       cb_write[POPS*e+p] |-> allocated[e] & ~valid[e][p]);
    end
  end
`endif

endmodule
