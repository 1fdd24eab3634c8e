// ============================================================================
// gather_xbar.sv : lane select and collide buffer write steering
// ============================================================================
module gather_xbar (
  input  logic [7:0]    rd_valid,
  input  logic [87:0]   rd_tag,
  input  logic [511:0]  rd_data,

  output logic [94:0]   cb_write,
  output logic [1519:0] cb_data
);

  localparam int BANKS   = 8;
  localparam int ENTRIES = 5;
  localparam int POPS    = 19;

  // ==========================================================================
  // Per-bank lane select and tag decode
  // ==========================================================================

  // Tag layout: stream read flag, window slot, entry, population, bounce.
  // A bounced read sits in the lane of the opposite population, which is the
  // population's own lane with both bits inverted.
  logic [15:0]        lane_data [BANKS];
  logic [BANKS-1:0]   slot;
  logic [ENTRIES-1:0] entry_hit [BANKS];
  logic [POPS-1:0]    pop_hit   [BANKS];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      logic       hit;
      logic [4:0] pop;
      logic [1:0] lane;
      hit          = rd_valid[b] & ~rd_tag[11*b+10];
      slot[b]      = rd_tag[11*b+9];
      pop          = rd_tag[11*b+1 +: 5];
      lane         = pop[1:0] ^ {2{rd_tag[11*b]}};
      lane_data[b] = rd_data[64*b + 16*lane +: 16];
      for (int e = 0; e < ENTRIES; e++) begin
        entry_hit[b][e] = hit & (rd_tag[11*b+6 +: 3] == 3'(e));
      end
      for (int p = 0; p < POPS; p++) begin
        pop_hit[b][p] = hit & (pop == 5'(p));
      end
    end
  end

  // ==========================================================================
  // Slot ports
  // ==========================================================================

  // Reads granted in one cycle come from at most the two window slots, and
  // each slot returns a population at most once. Data is therefore gathered
  // per slot and population, and each entry takes the port of the slot that
  // feeds it, which costs far less than a full bank select per entry.
  logic [15:0]        port_data [2][POPS];
  logic [ENTRIES-1:0] upper;

  always_comb begin
    for (int p = 0; p < POPS; p++) begin
      port_data[0][p] = '0;
      port_data[1][p] = '0;
      for (int b = 0; b < BANKS; b++) begin
        port_data[0][p] = port_data[0][p] | ({16{pop_hit[b][p] & ~slot[b]}} & lane_data[b]);
        port_data[1][p] = port_data[1][p] | ({16{pop_hit[b][p] & slot[b]}} & lane_data[b]);
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      upper[e] = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        upper[e] = upper[e] | (entry_hit[b][e] & slot[b]);
      end
    end
  end

  // ==========================================================================
  // Entry writes
  // ==========================================================================

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int p = 0; p < POPS; p++) begin
        cb_write[POPS*e+p] = 1'b0;
        for (int b = 0; b < BANKS; b++) begin
          cb_write[POPS*e+p] = cb_write[POPS*e+p] | (entry_hit[b][e] & pop_hit[b][p]);
        end
        cb_data[16*(POPS*e+p) +: 16] = upper[e] ? port_data[1][p] : port_data[0][p];
      end
    end
  end

endmodule
