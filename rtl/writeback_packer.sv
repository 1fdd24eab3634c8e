// ============================================================================
// writeback_packer.sv : result words and per-bank write queues
// ============================================================================
module writeback_packer #(
  parameter int LANES = 5
) (
  input  logic                clk,
  input  logic                rst,
  input  logic                test_enable,

  input  logic                res_valid,
  input  logic [1:0]          res_phase,
  input  logic [7:0]          res_slot,
  input  logic [LANES*16-1:0] res_pops,

  output logic [7:0]          wq_full,
  output logic [7:0]          wq_ready,
  output logic [55:0]         wq_row,
  output logic [511:0]        wq_data,
  input  logic [7:0]          wq_pop,

  output logic                node_retired,
  output logic                writes_idle
);

  localparam int POPS   = 19;
  localparam int WORDS  = 5;
  localparam int BANKS  = 8;
  localparam int PHASES = (20 + LANES - 1) / LANES;

  // ==========================================================================
  // Word schedule
  // ==========================================================================

  // A word is queued in the phase of its last population. Populations that
  // arrive in an earlier phase wait in a staging register.
  function automatic int last_phase(input int word);
    last_phase = ((word == WORDS - 1) ? POPS - 1 : 4 * word + 3) / LANES;
  endfunction

  function automatic bit staged(input int pop);
    staged = (pop < POPS) && (pop / LANES < last_phase(pop / 4));
  endfunction

  function automatic bit phase_staged(input int phase);
    phase_staged = 1'b0;
    for (int p = 0; p < POPS; p++) begin
      if (staged(p) && (p / LANES == phase)) begin
        phase_staged = 1'b1;
      end
    end
  endfunction

  // ==========================================================================
  // Input register
  // ==========================================================================

  // Results cross from the lanes to the centre of the block, so they are
  // registered here, with the node's first word address, before the bank
  // decode.
  logic                in_valid;
  logic [1:0]          in_phase;
  logic [9:0]          in_base;
  logic [LANES*16-1:0] in_pops;
  logic                in_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= res_valid;
    end
  end

  clock_gate u_in_gate (
    .clk         (clk),
    .enable      (res_valid),
    .test_enable (test_enable),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_phase <= res_phase;
    in_base  <= {res_slot, 2'b00} + {2'b00, res_slot};
    in_pops  <= res_pops;
  end

  // ==========================================================================
  // Staging
  // ==========================================================================

  logic [PHASES-1:0] phase_clk;
  logic [15:0]       stage_value [POPS];

  for (genvar k = 0; k < PHASES; k++) begin : g_phase
    if (phase_staged(k)) begin : g_gate
      clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (in_valid & (in_phase == 2'(k))),
        .test_enable (test_enable),
        .gated_clk   (phase_clk[k])
      );
    end else begin : g_none
      assign phase_clk[k] = 1'b0;
    end
  end

  for (genvar p = 0; p < POPS; p++) begin : g_stage
    if (staged(p)) begin : g_reg
      logic [15:0] value;

      always_ff @(posedge phase_clk[p / LANES]) begin
        value <= in_pops[16*(p % LANES) +: 16];
      end

      assign stage_value[p] = value;
    end else begin : g_none
      assign stage_value[p] = '0;
    end
  end

  // ==========================================================================
  // Words
  // ==========================================================================

  logic [WORDS-1:0] word_push;
  logic [63:0]      word_data [WORDS];

  always_comb begin
    for (int j = 0; j < WORDS; j++) begin
      word_push[j] = in_valid & (in_phase == 2'(last_phase(j)));
      for (int q = 0; q < 4; q++) begin
        if (4 * j + q >= POPS) begin
          word_data[j][16*q +: 16] = '0;
        end else if (staged(4 * j + q)) begin
          word_data[j][16*q +: 16] = stage_value[4*j+q];
        end else begin
          word_data[j][16*q +: 16] = in_pops[16*((4*j+q) % LANES) +: 16];
        end
      end
    end
  end

  // Bank b takes word (b - base) mod 8 of the node, which lies in the next
  // row when b is below the bank of word 0.
  logic [BANKS-1:0] push;
  logic [6:0]       next_row;
  logic [6:0]       push_row  [BANKS];
  logic [63:0]      push_data [BANKS];

  assign next_row = in_base[9:3] + 7'd1;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic [2:0] offset;
      offset       = 3'(b) - in_base[2:0];
      push[b]      = 1'b0;
      push_data[b] = '0;
      for (int j = 0; j < WORDS; j++) begin
        if (offset == 3'(j)) begin
          push[b]      = word_push[j];
          push_data[b] = word_data[j];
        end
      end
      push_row[b] = (3'(b) < in_base[2:0]) ? next_row : in_base[9:3];
    end
  end

  // ==========================================================================
  // Write queues
  // ==========================================================================

  for (genvar b = 0; b < BANKS; b++) begin : g_queue
    logic [1:0]  count;
    logic        write_pointer;
    logic        read_pointer;
    logic [1:0]  entry_clk;
    logic [6:0]  entry_row  [2];
    logic [63:0] entry_data [2];

    always_ff @(posedge clk) begin
      if (rst) begin
        count         <= '0;
        write_pointer <= 1'b0;
        read_pointer  <= 1'b0;
      end else begin
        count         <= count + 2'(push[b]) - 2'(wq_pop[b]);
        write_pointer <= write_pointer ^ push[b];
        read_pointer  <= read_pointer ^ wq_pop[b];
      end
    end

    for (genvar e = 0; e < 2; e++) begin : g_entry
      clock_gate u_entry_gate (
        .clk         (clk),
        .enable      (push[b] & (write_pointer == 1'(e))),
        .test_enable (test_enable),
        .gated_clk   (entry_clk[e])
      );

      logic [6:0]  row;
      logic [63:0] data;

      always_ff @(posedge entry_clk[e]) begin
        row  <= push_row[b];
        data <= push_data[b];
      end

      assign entry_row[e]  = row;
      assign entry_data[e] = data;
    end

    assign wq_full[b]          = count[1];
    assign wq_ready[b]         = count[1] | count[0];
    assign wq_row[7*b +: 7]    = entry_row[read_pointer];
    assign wq_data[64*b +: 64] = entry_data[read_pointer];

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

    assert property (@(posedge clk) disable iff (rst || !checks_armed) push[b] |-> ~wq_full[b]);
    assert property (@(posedge clk) disable iff (rst || !checks_armed) wq_pop[b] |-> wq_ready[b]);
    cover property (@(posedge clk) disable iff (rst || !checks_armed) wq_full[b]);
`endif
  end

  // ==========================================================================
  // Retire and idle
  // ==========================================================================

  logic write_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      node_retired <= 1'b0;
      write_flight <= 1'b0;
    end else begin
      node_retired <= word_push[WORDS-1];
      write_flight <= |wq_pop;
    end
  end

  assign writes_idle = ~|wq_ready & ~write_flight;

endmodule
