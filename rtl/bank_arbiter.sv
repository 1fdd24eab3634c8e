// ============================================================================
// bank_arbiter.sv : read window, bank grants and write drain
// ============================================================================
module bank_arbiter (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic         cur,

  input  logic         index_valid,
  output logic         index_take,
  input  logic [151:0] read_bank,
  input  logic [132:0] read_row,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [37:0]  read_lane,
  // verilator lint_on UNUSEDSIGNAL

  input  logic         alloc_ready,
  input  logic [2:0]   alloc_entry,

  input  logic [7:0]   wq_full,
  input  logic [7:0]   wq_ready,
  input  logic [55:0]  wq_row,
  input  logic [511:0] wq_data,
  output logic [7:0]   wq_pop,

  output logic [7:0]   arb_req_valid,
  output logic [7:0]   arb_req_write,
  output logic [63:0]  arb_req_addr,
  output logic [511:0] arb_req_wdata,
  output logic [87:0]  arb_req_tag,

  input  logic [7:0]   bank_read,
  input  logic [7:0]   bank_slot,
  output logic         replay
);

  localparam int READS = 19;
  localparam int BANKS = 8;

  // ==========================================================================
  // Window slots
  // ==========================================================================

  // Each slot keeps its pending reads split by bank, together with the
  // lowest pending read of every bank and a flag that one is there. The next
  // lowest is found while the current one is arbitrated, so the find-first
  // sits beside the grant loop instead of inside it, and the bank request
  // fields come straight from registers.
  function automatic logic [READS-1:0] lowest(input logic [READS-1:0] requests);
    logic [READS-1:0] below;
    below = {requests[READS-2:0], 1'b0};
    for (int span = 1; span < READS; span = 2 * span) begin
      below = below | (below << span);
    end
    lowest = requests & ~below;
  endfunction

  logic [READS-1:0] pending     [2][BANKS];
  logic [READS-1:0] head        [2][BANKS];
  logic [BANKS-1:0] any_read    [2];
  logic [BANKS-1:0] live_read   [2];
  logic [READS-1:0] next_head   [2][BANKS];
  logic [BANKS-1:0] more_read   [2];
  logic [READS-1:0] new_pending [BANKS];
  logic [READS-1:0] new_head    [BANKS];
  logic [BANKS-1:0] new_any;
  logic [READS-1:0] new_bounce;

  logic [132:0]     slot_row    [2];
  logic [READS-1:0] slot_bounce [2];
  logic [2:0]       slot_entry  [2];

  logic [1:0]       busy;
  logic [1:0]       finish;
  logic             older;
  logic             older_now;
  logic [1:0]       enter;
  logic [1:0]       slot_clk;
  logic [BANKS-1:0] read_win [2];

  // Entering node, split by bank
  // A bounced read takes the lane of the opposite population, which differs
  // from its own lane in both bits, so one bit per read is kept and the upper
  // lane bit is not read.
  always_comb begin
    for (int i = 0; i < READS; i++) begin
      new_bounce[i] = read_lane[2*i] ^ 1'(i % 2);
    end
    for (int b = 0; b < BANKS; b++) begin
      for (int i = 0; i < READS; i++) begin
        new_pending[b][i] = read_bank[8*i+b];
      end
      new_head[b] = lowest(new_pending[b]);
      new_any[b]  = |new_pending[b];
    end
  end

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      live_read[w] = any_read[w] & {BANKS{busy[w]}};
      for (int b = 0; b < BANKS; b++) begin
        next_head[w][b] = lowest(pending[w][b] & ~head[w][b]);
        more_read[w][b] = |(pending[w][b] & ~head[w][b]);
      end
    end
  end

  // Age
  // The age bit follows in the cycle after the older slot empties, which
  // keeps the age out of the grant loop.
  assign older_now = older ^ ~busy[older];

  always_ff @(posedge clk) begin
    if (rst) begin
      older <= 1'b0;
    end else begin
      older <= older_now;
    end
  end

  // Node entry
  // With both slots free the node takes the older one, so a lone busy slot
  // is always the older.
  assign index_take = index_valid & alloc_ready & ~(busy[0] & busy[1]);
  assign enter[0]   = index_take & ~busy[0] & (busy[1] | ~older_now);
  assign enter[1]   = index_take & ~busy[1] & (busy[0] | older_now);

  for (genvar w = 0; w < 2; w++) begin : g_slot
    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (enter[w]),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[w])
    );

    logic [132:0]     row;
    logic [READS-1:0] bounce;
    logic [2:0]       entry;

    always_ff @(posedge slot_clk[w]) begin
      row    <= read_row;
      bounce <= new_bounce;
      entry  <= alloc_entry;
    end

    assign slot_row[w]    = row;
    assign slot_bounce[w] = bounce;
    assign slot_entry[w]  = entry;

    // The slot is free from the cycle after its last grant
    assign finish[w] = busy[w] & ~|((read_win[w] & more_read[w]) | (~read_win[w] & live_read[w]));

    always_ff @(posedge clk) begin
      if (rst) begin
        busy[w] <= 1'b0;
      end else if (enter[w]) begin
        busy[w] <= 1'b1;
      end else if (finish[w]) begin
        busy[w] <= 1'b0;
      end
    end

    // A free slot follows the index register, so entry needs no wide load
    // enable. A grant takes its read off the bank in the same cycle.
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      always_ff @(posedge clk) begin
        if (~busy[w]) begin
          pending[w][b]  <= new_pending[b];
          head[w][b]     <= new_head[b];
          any_read[w][b] <= new_any[b];
        end else if (read_win[w][b]) begin
          pending[w][b]  <= pending[w][b] & ~head[w][b];
          head[w][b]     <= next_head[w][b];
          any_read[w][b] <= more_read[w][b];
        end
      end
    end
  end

  // ==========================================================================
  // Grants
  // ==========================================================================

  // Priority per bank: full write queue, older reads, waiting write, newer reads
  logic [BANKS-1:0] write_win;
  logic [BANKS-1:0] older_any;

  always_comb begin
    older_any = older_now ? live_read[1] : live_read[0];
    write_win = wq_full | (wq_ready & ~older_any);
    for (int w = 0; w < 2; w++) begin
      if (older_now == 1'(w)) begin
        read_win[w] = live_read[w] & ~wq_full;
      end else begin
        read_win[w] = live_read[w] & ~wq_full & ~wq_ready & ~live_read[1-w];
      end
    end
  end

  assign wq_pop = write_win;

  // Replay flag
  // A head read that lost its bank in a cycle leaves its slot busy and its
  // bank pending in the next, while the bank's request register shows a
  // grant to another requester. The loss is found there a cycle later, from
  // registers only, registered by bank and then joined, so the flag rises
  // three cycles after the cycle of the loss and stays off the grant path.
  logic [1:0]       busy_before;
  logic [BANKS-1:0] lost_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_before <= '0;
      lost_bank   <= '0;
      replay      <= 1'b0;
    end else begin
      busy_before <= busy;
      for (int b = 0; b < BANKS; b++) begin
        lost_bank[b] <= (busy_before[0] & busy[0] & any_read[0][b] & ~(bank_read[b] & ~bank_slot[b]))
                      | (busy_before[1] & busy[1] & any_read[1][b] & ~(bank_read[b] & bank_slot[b]));
      end
      replay <= |lost_bank;
    end
  end

  // Winner fields
  logic [6:0] pick_row    [2][BANKS];
  logic       pick_bounce [2][BANKS];
  logic [4:0] pick_pop    [2][BANKS];

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      for (int b = 0; b < BANKS; b++) begin
        pick_row[w][b]    = '0;
        pick_bounce[w][b] = 1'b0;
        pick_pop[w][b]    = '0;
        for (int i = 0; i < READS; i++) begin
          pick_row[w][b]    = pick_row[w][b]    | ({7{head[w][b][i]}} & slot_row[w][7*i +: 7]);
          pick_bounce[w][b] = pick_bounce[w][b] | (head[w][b][i] & slot_bounce[w][i]);
          pick_pop[w][b]    = pick_pop[w][b]    | ({5{head[w][b][i]}} & 5'(i));
        end
      end
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  // Read tag: stream flag, window slot, entry, population, bounce
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      arb_req_valid[b] = write_win[b] | read_win[0][b] | read_win[1][b];
      arb_req_write[b] = write_win[b];
      if (write_win[b]) begin
        arb_req_addr[8*b +: 8] = {~cur, wq_row[7*b +: 7]};
        arb_req_tag[11*b +: 11] = '0;
      end else if (read_win[1][b]) begin
        arb_req_addr[8*b +: 8] = {cur, pick_row[1][b]};
        arb_req_tag[11*b +: 11] = {2'b01, slot_entry[1], pick_pop[1][b], pick_bounce[1][b]};
      end else begin
        arb_req_addr[8*b +: 8] = {cur, pick_row[0][b]};
        arb_req_tag[11*b +: 11] = {2'b00, slot_entry[0], pick_pop[0][b], pick_bounce[0][b]};
      end
    end
  end

  // Write data goes straight from the queue heads, since the bank loads it
  // only with a write.
  assign arb_req_wdata = wq_data;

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

  assert property (@(posedge clk) disable iff (rst || !checks_armed) ~(busy[~older_now] & ~busy[older_now]));

  for (genvar w = 0; w < 2; w++) begin : g_head
    assert property (@(posedge clk) disable iff (rst || !checks_armed) busy[w] |-> |any_read[w]);
    for (genvar b = 0; b < BANKS; b++) begin : g_bank
      assert property (@(posedge clk) disable iff (rst || !checks_armed)
                       busy[w] |-> (head[w][b] == lowest(pending[w][b])) && (any_read[w][b] == |pending[w][b]));
    end
  end

  // The replay flag is the direct loss of three cycles before
  logic [2:0] lost_direct;

  always_ff @(posedge clk) begin
    if (rst) begin
      lost_direct <= '0;
    end else begin
      lost_direct <= {lost_direct[1:0], |((live_read[0] & ~read_win[0]) | (live_read[1] & ~read_win[1]))};
    end
  end

  assert property (@(posedge clk) disable iff (rst || !checks_armed) replay == lost_direct[2]);

  for (genvar i = 0; i < READS; i++) begin : g_onehot
    assert property (@(posedge clk) disable iff (rst || !checks_armed) index_take |-> $onehot(read_bank[8*i +: 8]));
  end

  // Latency of clean nodes
  // A node is slow when one of its reads lost a bank to another node or a
  // write, or when a bank holds more than four of its reads. A node that
  // waited in the index register while a slow node was near is excused. The
  // rest must have their last population in the buffer 12 cycles after the
  // index read. The index register loads two cycles after the read address,
  // and read data lands in the buffer three cycles after the grant.
  function automatic logic spread(input logic [151:0] banks);
    int count;
    spread = 1'b1;
    for (int b = 0; b < BANKS; b++) begin
      count = 0;
      for (int i = 0; i < READS; i++) begin
        count = count + int'(banks[8*i+b]);
      end
      if (count > 4) begin
        spread = 1'b0;
      end
    end
  endfunction

  logic [7:0] cycle_count;
  logic       index_seen;
  logic       index_arrive;
  logic [7:0] index_stamp;
  logic       index_excused;
  logic [4:0] taint;
  logic [7:0] slot_stamp [2];
  logic [1:0] slot_slow;
  logic [1:0] slot_excused;
  logic [1:0] lost;
  logic [1:0] clean_finish;
  logic [7:0] latency [2];

  assign index_arrive = index_valid & ~index_seen;

  always_comb begin
    for (int w = 0; w < 2; w++) begin
      lost[w]         = |(live_read[w] & ~read_win[w]);
      clean_finish[w] = finish[w] & ~slot_slow[w] & ~lost[w] & ~slot_excused[w];
      latency[w]      = cycle_count + 8'd3 - slot_stamp[w];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cycle_count   <= '0;
      index_seen    <= 1'b0;
      index_stamp   <= '0;
      index_excused <= 1'b0;
      taint         <= '0;
      slot_slow     <= '0;
      slot_excused  <= '0;
    end else begin
      cycle_count <= cycle_count + 8'd1;
      index_seen  <= index_valid & ~index_take;

      if (index_arrive) begin
        index_stamp   <= cycle_count - 8'd2;
        index_excused <= ~index_take & (taint != '0);
      end else if (index_valid & ~index_take & (taint != '0)) begin
        index_excused <= 1'b1;
      end

      if ((busy[0] & slot_slow[0]) | (busy[1] & slot_slow[1])) begin
        taint <= '1;
      end else if (taint != '0) begin
        taint <= taint - 5'd1;
      end

      for (int w = 0; w < 2; w++) begin
        if (enter[w]) begin
          slot_slow[w]    <= ~spread(read_bank);
          slot_excused[w] <= ~index_arrive & index_excused;
        end else if (lost[w]) begin
          slot_slow[w] <= 1'b1;
        end
      end
    end
  end

  for (genvar w = 0; w < 2; w++) begin : g_latency
    always_ff @(posedge clk) begin
      if (enter[w]) begin
        slot_stamp[w] <= index_arrive ? cycle_count - 8'd2 : index_stamp;
      end
    end

    assert property (@(posedge clk) disable iff (rst || !checks_armed) clean_finish[w] |-> latency[w] <= 8'd12);
    cover property (@(posedge clk) disable iff (rst || !checks_armed) clean_finish[w]);
  end
`endif

endmodule
