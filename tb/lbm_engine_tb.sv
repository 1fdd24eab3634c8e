// ============================================================================
// lbm_engine_tb.sv : self-checking top-level testbench of lbm_engine
// ============================================================================
module lbm_engine_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import lbm_bench_pkg::*;

  // ==========================================================================
  // Clocks, resets and the design
  // ==========================================================================
  real          period_ns    = 0.8333;
  localparam real RING_PERIOD_NS = 5.0;
  localparam real RESET_NS       = 40.0;
  // The no-operation packet is offered once a core reset holds the port, and
  // waits there until the reset ends.
  localparam real NOOP_DELAY_NS  = 8.0;

  logic         clk          = 0;
  logic         ring_clk     = 0;
  logic         rst_n        = 0;
  logic         ring_rst_n   = 0;

  logic [127:0] s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic         m_axis_tready;
  logic [7:0]   ring_in_data;
  logic         ring_in_frame;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;

  longint       core_cycles  = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The ring clock starts off the core clock's edges and drifts against it
  initial begin
    #1.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge clk) core_cycles++;

  lbm_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  axis_source u_source (
    .clk    (clk),
    .tdata  (s_axis_tdata),
    .tvalid (s_axis_tvalid),
    .tlast  (s_axis_tlast),
    .tready (s_axis_tready)
  );

  axis_sink u_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .tdata  (m_axis_tdata),
    .tvalid (m_axis_tvalid),
    .tlast  (m_axis_tlast),
    .tready (m_axis_tready)
  );

  ring_master u_ring (
    .ring_clk   (ring_clk),
    .ring_rst_n (ring_rst_n),
    .in_data    (ring_in_data),
    .in_frame   (ring_in_frame),
    .out_data   (ring_out_data),
    .out_frame  (ring_out_frame)
  );

  // ==========================================================================
  // Bench state
  // ==========================================================================
  engine_model  model        = new();
  string        test_name    = "workload";
  int           seed         = 1;
  bit           auto_expect  = 1;
  bit           checks_on    = 0;
  bit           trace        = 0;
  longint       watchdog_cycles = 3_000_000;

  // ring-side shadow
  int           nodes_reg    = 0;
  int           omega_reg    = 0;
  int           force_reg    = 0;
  logic [39:0]  momentum_reg = '0;
  int           cycles_reg   = 0;
  int           replays_reg  = 0;
  bit           step_running = 0;
  int           step_nodes   = 0;
  logic [39:0]  predicted_momentum = '0;
  bit           predicted_known    = 0;
  logic [39:0]  completed_momentum = '0;
  bit           completed_known    = 0;
  int           error_mark   = 0;
  bit           step_nodes_error = 0;

  // figures
  realtime      start_commit [$];
  realtime      done_seen [$];
  int           figure_nodes [$];
  int           figure_cycles [$];
  int           figure_replays [$];
  int           figure_given [$];

  // --------------------------------------------------------------------------
  // Model feed: beats as the design takes them
  // --------------------------------------------------------------------------
  always @(negedge clk) begin
    beat_t response;
    while (u_source.taken.size() > 0) begin
      model.take_beat(u_source.taken[0].last, u_source.taken[0].data);
      void'(u_source.taken.pop_front());
    end
    while (model.responses.size() > 0) begin
      response = model.responses.pop_front();
      if (auto_expect) u_sink.expected.push_back(response);
      else u_sink.advisory.push_back(response);
    end
  end

  // --------------------------------------------------------------------------
  // Port rules while the core is in reset
  // --------------------------------------------------------------------------
  int   core_reset_age = 1000;
  logic rst_n_before   = 1;

  always @(negedge clk) begin
    core_reset_age = (rst_n_before && !rst_n) ? 0 : core_reset_age + 1;
    rst_n_before   = rst_n;
    if (checks_on && !rst_n && core_reset_age > 4 && s_axis_tready !== 1'b0)
      fail("s_axis_tready not low while the core is in reset");
    if (checks_on && rst_n && (s_axis_tready === 1'bx || m_axis_tvalid === 1'bx))
      fail("stream handshake output unknown out of reset");
  end

  always @(posedge clk) begin
    if (core_cycles > watchdog_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d core cycles", watchdog_cycles));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ==========================================================================
  // Ring access
  // ==========================================================================
  task automatic reg_write(int address, logic [39:0] value);
    ring_result_t result;
    u_ring.write_register(address, value, result);
    if (!result.forwarded) fail($sformatf("ring write of register %0d was not forwarded", address));
    case (address)
      REG_CTRL: if (value[1]) error_mark = model.error_events;
      REG_NODES: nodes_reg = int'(value[7:0]);
      REG_OMEGA: omega_reg = int'(value[15:0]);
      REG_FORCE: force_reg = int'(value[15:0]);
      default: ;
    endcase
  endtask

  task automatic reg_read(int address, output logic [39:0] value);
    ring_result_t result;
    u_ring.read_register(address, value, result);
    if (!result.forwarded) fail($sformatf("ring read of register %0d was not forwarded", address));
    if (address == REG_STEP_CYCLES) check_replay_bound(value, "STEP_CYCLES read");
  endtask

  // The replay cycles of a step lie inside its counted cycles
  function automatic void check_replay_bound(logic [39:0] value, string what);
    if (value[31:16] > value[15:0])
      fail($sformatf("%s: replay count %0d above the cycle count %0d", what, value[31:16], value[15:0]));
  endfunction

  function automatic logic [39:0] step_cycles_value();
    return {8'h00, 16'(replays_reg), 16'(cycles_reg)};
  endfunction

  task automatic reg_expect(int address, logic [39:0] expected, string what);
    logic [39:0] value;
    reg_read(address, value);
    if (value !== expected)
      fail($sformatf("%s: register %0d read %h, expected %h", what, address, value, expected));
  endtask

  task automatic status_read(output int status);
    logic [39:0] value;
    reg_read(REG_STATUS, value);
    status = int'(value[7:0]);
  endtask

  task automatic status_expect(int mask, int expected, string what);
    int status;
    status_read(status);
    if ((status & mask) != expected)
      fail($sformatf("%s: STATUS %02h, expected %02h under mask %02h", what, status, expected, mask));
  endtask

  task automatic clear_error();
    reg_write(REG_CTRL, 2);
    error_mark = model.error_events;
  endtask

  // Writes CTRL and returns the commit time of the write
  task automatic ctrl_write(int value, output realtime commit);
    ring_result_t result;
    u_ring.write_register(REG_CTRL, value, result);
    if (!result.forwarded) fail("CTRL write was not forwarded");
    if ((value & 2) != 0) error_mark = model.error_events;
    commit = result.commit_time;
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  task automatic wait_core_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Polls STATUS until busy is low and returns the last value
  task automatic wait_not_busy(output int status, input int limit_cycles, input string what);
    longint deadline;
    deadline = core_cycles + limit_cycles;
    status_read(status);
    while ((status & ST_BUSY) != 0) begin
      if (core_cycles > deadline) begin
        fail($sformatf("%s: STATUS still busy after %0d core cycles", what, limit_cycles));
        return;
      end
      status_read(status);
    end
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  task automatic drain(int limit_cycles, string what);
    longint deadline;
    deadline = core_cycles + limit_cycles;
    while (!(u_source.idle() && u_source.taken.size() == 0 && model.responses.size() == 0 && u_sink.idle())) begin
      if (core_cycles > deadline) begin
        fail($sformatf("%s: streams not drained after %0d cycles (%0d beats to send, %0d expected beats, marker due %0d)",
                       what, limit_cycles, u_source.pending.size(), u_sink.expected.size(), u_sink.marker_due));
        return;
      end
      @(negedge clk);
    end
  endtask

  function automatic void send_noop();
    u_source.push(1, header(0, 0, 0, 0));
  endfunction

  function automatic void send_unload(int copy, int first, int count);
    u_source.push(1, header(3, copy, first, count));
  endfunction

  function automatic void send_pop_load(int copy, int first, logic [63:0] words [$]);
    logic [127:0] beat;
    int           beats;
    beats = (words.size() + 1) / 2;
    u_source.push(0, header(1, copy, first, words.size()));
    for (int j = 0; j < beats; j++) begin
      beat[63:0]   = words[2 * j];
      beat[127:64] = (2 * j + 1 < words.size()) ? words[2 * j + 1] : {random32(), random32()};
      u_source.push(j == beats - 1, beat);
    end
  endfunction

  function automatic void send_nbr_load(int first, logic [127:0] words [$]);
    u_source.push(0, header(2, 0, first, words.size()));
    for (int j = 0; j < words.size(); j++) u_source.push(j == words.size() - 1, words[j]);
  endfunction

  // Unloads in packets of at most 64 words
  function automatic void send_unload_range(int copy, int first, int count);
    int chunk;
    while (count > 0) begin
      chunk = (count > 64) ? 64 : count;
    send_unload(copy, first, chunk);
    first = first + chunk;
      count = count - chunk;
    end
  endfunction

  // ==========================================================================
  // Bench-generated windows
  // ==========================================================================
  logic [63:0]  window_pop [POP_WORDS];
  logic [127:0] window_nbr [NBR_WORDS];
  int           window_nodes = 0;
  int           window_slots = 0;

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  function automatic void make_window(int nodes, int halo, int solid_percent, int magnitude);
    logic [319:0] node;
    logic [8:0]   field;
    window_nodes = nodes;
    window_slots = nodes + halo;
    for (int s = 0; s < window_slots; s++) begin
      node = '0;
      for (int i = 0; i < 19; i++) node[16*i +: 16] = 16'(random_range(-magnitude, magnitude));
      for (int k = 0; k < 5; k++) window_pop[5 * s + k] = node[64*k +: 64];
    end
    for (int s = 0; s < nodes; s++) begin
      window_nbr[2 * s]     = random128();
      window_nbr[2 * s + 1] = random128();
      for (int i = 1; i < 19; i++) begin
        field = chance(solid_percent) ? {1'b1, 8'(random32())} : {1'b0, 8'(random_range(0, window_slots - 1))};
        if (i <= 9) window_nbr[2 * s][9 * (i - 1) +: 9] = field;
        else window_nbr[2 * s + 1][9 * (i - 10) +: 9] = field;
      end
    end
  endfunction

  function automatic void load_pops(int copy, int first, int count);
    logic [63:0] words [$];
    int          chunk;
    while (count > 0) begin
      chunk = (count > 64) ? 64 : count;
    words.delete();
      for (int w = first; w < first + chunk; w++) words.push_back(window_pop[w]);
      send_pop_load(copy, first, words);
      first = first + chunk;
      count = count - chunk;
    end
  endfunction

  function automatic void load_window(bit copy0, bit copy1);
    logic [127:0] words [$];
    if (copy0) load_pops(0, 0, 5 * window_slots);
    if (copy1) load_pops(1, 0, 5 * window_slots);
    for (int first = 0; first < 2 * window_nodes; first += 32) begin
      words.delete();
      for (int w = first; w < first + 32 && w < 2 * window_nodes; w++) words.push_back(window_nbr[w]);
      send_nbr_load(first, words);
    end
  endfunction

  // ==========================================================================
  // Steps
  // ==========================================================================
  task automatic set_config(int nodes, int omega, int force_g);
    if (nodes_reg != nodes) reg_write(REG_NODES, nodes);
    if (omega_reg != omega) reg_write(REG_OMEGA, omega);
    if (force_reg != (force_g & 16'hffff)) reg_write(REG_FORCE, force_g & 16'hffff);
  endtask

  // Writes CTRL and predicts the step if the start is to be accepted. The
  // streams must be drained first, so that the step sees every packet.
  task automatic start_step(int ctrl_value, output realtime commit);
    ctrl_write(ctrl_value, commit);
    if (ctrl_value % 2 == 1 && nodes_reg >= 1 && nodes_reg <= MAX_NODES && !step_running) begin
      model.step(nodes_reg, omega_reg, force_reg, predicted_momentum, predicted_known, step_nodes_error);
    if (trace) $display("  model step of %0d nodes: momentum %h known %0d, neighbor error %0d, events %0d mark %0d", nodes_reg,
                          predicted_momentum, predicted_known, step_nodes_error, model.error_events, error_mark);
      step_nodes   = nodes_reg;
      step_running = 1;
      start_commit.push_back(commit);
    end
  endtask

  task automatic wait_done(int limit_cycles, string what);
    int           status;
    longint       deadline;
    ring_result_t result;
    logic [39:0]  value;
    deadline = core_cycles + limit_cycles;
    forever begin
      u_ring.read_register(REG_STATUS, value, result);
      status = int'(value[7:0]);
      if ((status & ST_DONE) != 0) break;
      if (core_cycles > deadline) begin
        fail($sformatf("%s: no done within %0d core cycles (STATUS %02h)", what, limit_cycles, status));
        return;
      end
    end
    if ((status & ST_BUSY) != 0) fail($sformatf("%s: STATUS %02h has done and busy together", what, status));
    completed_momentum = predicted_momentum;
    completed_known    = predicted_known;
    done_seen.push_back(result.commit_time);
    step_running = 0;
  endtask

  task automatic read_results(output logic [39:0] momentum, output int cycles);
    logic [39:0] value;
    reg_read(REG_MOMENTUM, momentum);
    reg_read(REG_STEP_CYCLES, value);
    cycles       = int'(value[15:0]);
    momentum_reg = momentum;
    cycles_reg   = cycles;
    replays_reg  = int'(value[31:16]);
  endtask

  task automatic check_momentum(logic [39:0] momentum, string what);
    if (predicted_known && momentum !== predicted_momentum)
      fail($sformatf("%s: MOMENTUM %h, model %h", what, momentum, predicted_momentum));
  endtask

  // One checked step over the current window
  task automatic run_step(int nodes, string what, output int cycles);
    realtime     commit;
    logic [39:0] momentum;
    set_config(nodes, omega_reg, force_reg);
    drain(50000, what);
    start_step(1, commit);
    wait_done(20000, what);
    read_results(momentum, cycles);
    check_momentum(momentum, what);
  endtask

  task automatic check_window_results(string what);
    send_unload_range(model.cur, 0, 5 * window_nodes);
    drain(50000, what);
  endtask

  // ==========================================================================
  // Case files
  // ==========================================================================
  typedef struct {
    string        word;
    int           line;
    int           a;
    int           b;
    logic [127:0] data;
  } command_t;

  command_t commands [$];

  task automatic read_case(string path);
    int       handle;
    int       line_number;
    string    text;
    command_t command;
    int       fields;
    commands.delete();
    handle = $fopen(path, "r");
    if (handle == 0) begin
      fail($sformatf("cannot open %s", path));
      return;
    end
    line_number = 0;
    while ($fgets(text, handle) > 0) begin
      line_number++;
      if (text.len() == 0 || text[0] == "#" || text[0] == "\n") continue;
      command.word = "";
      command.line = line_number;
      command.a    = 0;
      command.b    = 0;
      command.data = '0;
      fields = $sscanf(text, "%s", command.word);
      case (command.word)
        "send", "expect": fields = $sscanf(text, "%s %d %h", command.word, command.a, command.data);
        "rwrite", "rread": fields = $sscanf(text, "%s %d %h", command.word, command.a, command.data);
        "rread_any": fields = $sscanf(text, "%s %d", command.word, command.a);
        "status_mask": fields = $sscanf(text, "%s %h %h", command.word, command.a, command.b);
        "step_figure", "replays": fields = $sscanf(text, "%s %d", command.word, command.a);
        "momentum": fields = $sscanf(text, "%s %h", command.word, command.data);
        "drain", "start", "wait_done", "end": ;
        default: fail($sformatf("%s line %0d: unknown command '%s'", path, line_number, command.word));
      endcase
      commands.push_back(command);
    end
    $fclose(handle);
  endtask

  // Packet boundaries inside runs of send lines, for reordering. A
  // no-operation packet counts, with an empty range.
  function automatic bit is_plain_load(int index, int beats);
    int opcode;
    int first;
    int count;
    opcode = int'(commands[index].data[3:0]);
    first  = int'(commands[index].data[25:16]);
    count  = int'(commands[index].data[42:32]);
    if (opcode == 0) return commands[index].a != 0 && beats == 1;
    if (commands[index].a != 0) return 0;
    if (opcode == 1) return count > 0 && first + count <= POP_WORDS && beats == (count + 1) / 2 + 1;
    if (opcode == 2) return count > 0 && first + count <= NBR_WORDS && beats == count + 1;
    return 0;
  endfunction

  function automatic command_t send_command(bit last, logic [127:0] data, int line);
    command_t c;
    c.word = "send";
    c.line = line;
    c.a    = last;
    c.b    = 0;
    c.data = data;
    return c;
  endfunction

  // Splits runs of disjoint load packets into packets of random sizes, in a
  // random order, with no-operation packets between them. The words written
  // are the same, so the case's expectations still hold.
  task automatic shuffle_loads();
    command_t     reordered [$];
    command_t     pieces [$];
    int           piece_start [$];
    int           piece_length [$];
    int           packet_start [$];
    int           packet_length [$];
    int           low [$];
    int           high [$];
    int           space [$];
    logic [127:0] words [$];
    int           order [$];
    int           i;
    int           j;
    int           opcode;
    int           copy;
    int           first;
    int           count;
    int           chunk;
    int           swap;
    int           q;
    bit           plain;
    logic [127:0] beat;
    int           groups;

    groups = 0;
    i = 0;
    while (i < commands.size()) begin
      if (commands[i].word != "send") begin
        reordered.push_back(commands[i]);
        i++;
        continue;
      end

      // the run of sends, split into packets
      packet_start.delete();
      packet_length.delete();
      j = i;
      while (j < commands.size() && commands[j].word == "send") begin
        packet_start.push_back(j);
        while (j < commands.size() && commands[j].word == "send" && commands[j].a == 0) j++;
        if (j < commands.size() && commands[j].word == "send") j++;
        packet_length.push_back(j - packet_start[packet_start.size() - 1]);
      end

      plain = packet_start.size() > 1;
      low.delete();
      high.delete();
      space.delete();
      foreach (packet_start[p]) begin
        if (!is_plain_load(packet_start[p], packet_length[p])) plain = 0;
        low.push_back(int'(commands[packet_start[p]].data[25:16]));
        high.push_back(low[p] + ((commands[packet_start[p]].data[3:0] == 0) ? 0 : int'(commands[packet_start[p]].data[42:32])));
        space.push_back(int'(commands[packet_start[p]].data[3:0]) * 2 + int'(commands[packet_start[p]].data[4]));
      end
      if (plain)
        foreach (low[p])
          for (int r = 0; r < p; r++)
            if (space[p] == space[r] && low[p] < high[r] && low[r] < high[p]) plain = 0;

      if (!plain) begin
        for (int k = i; k < j; k++) reordered.push_back(commands[k]);
        i = j;
        continue;
      end

      // cut every load into pieces of 1 to 64 words
      pieces.delete();
      piece_start.delete();
      piece_length.delete();
      foreach (packet_start[p]) begin
        opcode = int'(commands[packet_start[p]].data[3:0]);
        if (opcode == 0) continue;
        copy  = int'(commands[packet_start[p]].data[4]);
        first = low[p];
        count = high[p] - low[p];
        words.delete();
        for (int w = 0; w < count; w++)
          if (opcode == 1) words.push_back(commands[packet_start[p] + 1 + w / 2].data[64 * (w % 2) +: 64]);
          else words.push_back(commands[packet_start[p] + 1 + w].data);
        while (words.size() > 0) begin
          chunk = random_range(1, (words.size() < 64) ? words.size() : 64);
          piece_start.push_back(pieces.size());
          pieces.push_back(send_command(0, header(opcode, copy, first, chunk), commands[packet_start[p]].line));
          if (opcode == 1)
            for (int w = 0; w < chunk; w += 2) begin
              beat[63:0]   = words[w];
              beat[127:64] = (w + 1 < chunk) ? words[w + 1][63:0] : random128();
              pieces.push_back(send_command(w + 2 >= chunk, beat, commands[packet_start[p]].line));
            end
          else
            for (int w = 0; w < chunk; w++)
              pieces.push_back(send_command(w == chunk - 1, words[w], commands[packet_start[p]].line));
          piece_length.push_back(pieces.size() - piece_start[piece_start.size() - 1]);
          for (int w = 0; w < chunk; w++) void'(words.pop_front());
          first = first + chunk;
        end
      end

      order.delete();
      foreach (piece_start[p]) order.push_back(p);
      for (int p = order.size() - 1; p > 0; p--) begin
        q        = random_range(0, p);
        swap     = order[p];
        order[p] = order[q];
        order[q] = swap;
      end
      reordered.push_back(send_command(1, header(0, 0, 0, 0), commands[i].line));
      foreach (order[p]) begin
        for (int k = 0; k < piece_length[order[p]]; k++) reordered.push_back(pieces[piece_start[order[p]] + k]);
        if (chance(20))
          reordered.push_back(send_command(1, header(0, 0, 0, 0) | (random128() & ~128'h7ff_03ff_ffff), 0));
      end
      groups++;
      i = j;
    end
    commands = reordered;
    $display("random: %0d groups of load packets cut and reordered", groups);
  endtask

  // Random ring traffic between case commands
  bit random_ring = 0;

  task automatic random_ring_access();
    int          choice;
    int          status;
    choice = random_range(0, 5);
    if (trace) $display("%0t: random ring access %0d", $time, choice);
    case (choice)
      0: reg_expect(REG_NODES, nodes_reg, "random read of NODES");
      1: reg_expect(REG_OMEGA, omega_reg, "random read of OMEGA");
      2: reg_expect(REG_FORCE, force_reg, "random read of FORCE");
      3: status_read(status);
      4: reg_expect(REG_MOMENTUM, momentum_reg, step_running ? "MOMENTUM read while busy" : "random read of MOMENTUM");
      default: reg_expect(REG_STEP_CYCLES, step_cycles_value(), "random read of STEP_CYCLES");
    endcase
  endtask

  task automatic run_case(string path, bit randomize);
    logic [39:0] value;
    string       override;
    int          status;
    int          cycles;
    realtime     commit;
    logic [39:0] momentum;
    bit          seen_end;
    int          figures_read;
    int          replays_given;
    bit          replays_due;

    if ($value$plusargs("case=%s", override)) path = override;
    read_case(path);
    if (commands.size() == 0) begin
      fail($sformatf("%s holds no commands", path));
      return;
    end
    if (randomize) shuffle_loads();
    auto_expect   = 0;
    seen_end      = 0;
    figures_read  = 0;
    replays_given = 0;
    replays_due   = 0;
    $display("case %s: %0d commands", path, commands.size());

    foreach (commands[index]) begin
      command_t c;
      c = commands[index];
      if (randomize && random_ring && c.word != "send" && c.word != "expect" && chance(20)) begin
        if (trace) $display("%0t: random ring access before line %0d", $time, c.line);
        random_ring_access();
      end
      if (trace && c.word != "send" && c.word != "expect") $display("%0t: line %0d %s", $time, c.line, c.word);
      case (c.word)
        "send": u_source.push(c.a != 0, c.data);
        "expect": u_sink.expect_beat(c.a != 0, c.data, '1, c.line);
        "drain": drain(200000, $sformatf("%s line %0d", path, c.line));
        "rwrite": begin
          if (c.a == REG_CTRL) start_step(int'(c.data[7:0]), commit);
          else reg_write(c.a, c.data[39:0]);
        end
        "rread": reg_expect(c.a, c.data[39:0], $sformatf("%s line %0d", path, c.line));
        "rread_any": reg_read(c.a, value);
        "start": start_step(1, commit);
        "wait_done": begin
          wait_done(20000, $sformatf("%s line %0d", path, c.line));
          if (randomize && random_ring) read_results(value, cycles);
        end
        "status_mask": begin
          status_read(status);
          if ((status & c.a) != c.b)
            fail($sformatf("%s line %0d: STATUS %02h, expected %02h under mask %02h", path, c.line, status, c.b, c.a));
        end
        "step_figure": begin
          reg_read(REG_STEP_CYCLES, value);
          cycles_reg  = int'(value[15:0]);
          replays_reg = int'(value[31:16]);
          figure_cycles.push_back(cycles_reg);
          figure_replays.push_back(replays_reg);
          figure_nodes.push_back(c.a);
          figures_read++;
          replays_due = 1;
          if (c.a != step_nodes) note($sformatf("line %0d: step_figure %0d, NODES was %0d", c.line, c.a, step_nodes));
        end
        // the replay count of the same STEP_CYCLES read as the figure before it
        "replays": begin
          if (!replays_due) fail($sformatf("%s line %0d: replays without a step_figure before it", path, c.line));
          else if (replays_reg != c.a)
            fail($sformatf("%s line %0d: STEP_CYCLES replay count %0d, expected %0d", path, c.line, replays_reg, c.a));
          figure_given.push_back(c.a);
          replays_given++;
          replays_due = 0;
        end
        "momentum": begin
          reg_read(REG_MOMENTUM, momentum);
          momentum_reg = momentum;
          if (momentum !== c.data[39:0])
            fail($sformatf("%s line %0d: MOMENTUM %h, expected %h", path, c.line, momentum, c.data[39:0]));
          // a read during a step returns the last completed step's sum
          if (completed_known && completed_momentum != c.data[39:0])
            note($sformatf("%s line %0d: bench model momentum %h differs from the case", path, c.line,
                           completed_momentum));
        end
        "end": begin
          seen_end = 1;
          break;
        end
        default: ;
      endcase
    end
    if (!seen_end) fail($sformatf("%s has no end command", path));
    if (figures_read > 0)
      $display("case %s: %0d of %0d step figures carry a replay count", path, replays_given, figures_read);
    if (replays_given > 0 && replays_given != figures_read)
      fail($sformatf("%s: %0d step figures but %0d replay counts", path, figures_read, replays_given));
    drain(200000, $sformatf("%s end", path));
    auto_expect = 1;
    if (u_sink.advisory_misses > 0)
      note($sformatf("%s: %0d beats differ from the bench model", path, u_sink.advisory_misses));
    u_sink.advisory.delete();
  endtask

  // ==========================================================================
  // Figures and the end of a run
  // ==========================================================================
  typedef struct {
    real node_interval;
    real between;
    real start_to_start;
    bit  has_between;
    bit  has_start_to_start;
  } figures_t;

  // Figures of the steps recorded since the last clear
  task automatic step_figures(string label, output figures_t figures);
    longint sum_cycles;
    longint sum_nodes;
    int     count;
    longint interval_nodes;
    figures = '{0.0, 0.0, 0.0, 0, 0};
    sum_cycles = 0;
    sum_nodes  = 0;
    foreach (figure_nodes[k]) begin
      sum_cycles += figure_cycles[k];
      sum_nodes  += figure_nodes[k];
      $display("%sstep %0d: %0d nodes, STEP_CYCLES %0d, replays %0d", label, k, figure_nodes[k], figure_cycles[k],
               figure_replays[k]);
    end
    if (sum_nodes > 0) figures.node_interval = real'(sum_cycles) / real'(sum_nodes);

    count = 0;
    for (int k = 1; k < figure_nodes.size() && k < start_commit.size() && k <= done_seen.size(); k++) begin
      figures.between += (start_commit[k] - done_seen[k - 1]) / period_ns;
      count++;
    end
    figures.has_between = count > 0;
    if (count > 0) figures.between = figures.between / count;

    interval_nodes = 0;
    for (int k = 1; k < figure_nodes.size() && k < start_commit.size(); k++) begin
      figures.start_to_start += (start_commit[k] - start_commit[k - 1]) / period_ns;
      interval_nodes += figure_nodes[k - 1];
    end
    figures.has_start_to_start = interval_nodes > 0;
    if (interval_nodes > 0) figures.start_to_start = figures.start_to_start / interval_nodes;
  endtask

  function automatic void clear_figures();
    figure_nodes.delete();
    figure_cycles.delete();
    figure_replays.delete();
    figure_given.delete();
    start_commit.delete();
    done_seen.delete();
  endfunction

  task automatic print_figures();
    figures_t figures;
    if (figure_nodes.size() == 0) return;
    step_figures("", figures);
    $display("FIGURE node_interval %0.2f", figures.node_interval);
    if (figures.has_between) $display("FIGURE between_step_cycles %0.1f", figures.between);
    if (figures.has_start_to_start) $display("FIGURE start_to_start_interval %0.2f", figures.start_to_start);
  endtask

  task automatic finish_run();
    drain(100000, "end of run");
    print_figures();
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", fail_count);
    $finish;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  function automatic void ring_shadow_reset();
    nodes_reg    = 0;
    omega_reg    = 0;
    force_reg    = 0;
    momentum_reg = '0;
    cycles_reg   = 0;
    replays_reg  = 0;
  endfunction

  // What the fabric and the model do when the core reset pin falls. The
  // model has already applied a running step, so its cur is the copy written.
  function automatic void core_reset_begin();
    if (step_running) model.forget_step_results(model.cur, step_nodes);
    model.core_reset();
    u_sink.core_reset();
    u_source.flush();
    step_running = 0;
  endfunction

  task automatic pulse_core_reset(real length_ns);
    rst_n = 0;
    core_reset_begin();
    // the no-operation packet waits at the port through the reset
    send_noop();
    #(length_ns);
    rst_n = 1;
  endtask

  task automatic pulse_ring_reset(real length_ns);
    ring_rst_n = 0;
    #(length_ns);
    ring_rst_n = 1;
    ring_shadow_reset();
  endtask

  task automatic pulse_both_resets(real length_ns);
    fork
      pulse_core_reset(length_ns);
    pulse_ring_reset(length_ns);
    join
  endtask

  task automatic power_on();
    rst_n      = 0;
    ring_rst_n = 0;
    model.core_reset();
    u_sink.core_reset();
    #(RESET_NS + 5.0);
    checks_on       = 1;
    u_sink.enabled  = 1;
    u_ring.enabled  = 1;
    rst_n      = 1;
    ring_rst_n = 1;
    send_noop();
    wait_ring_cycles(8);
    begin
      int status;
      wait_not_busy(status, 5000, "power-on");
      if (status != 0) fail($sformatf("STATUS %02h after power-on, expected 00", status));
    end
    drain(2000, "power-on marker");
  endtask

  // ==========================================================================
  // Throughput runs
  // ==========================================================================
  task automatic check_growth(string name);
    int pairs;
    int delta;
    pairs = 0;
    for (int k = 1; k < figure_nodes.size(); k++) begin
      if (figure_nodes[k] == figure_nodes[k - 1]) continue;
      pairs++;
      delta = figure_cycles[k] - figure_cycles[k - 1];
      $display("%s: %0d to %0d nodes, STEP_CYCLES %0d to %0d, %0.2f cycles per added node", name,
               figure_nodes[k - 1], figure_nodes[k], figure_cycles[k - 1], figure_cycles[k],
               real'(delta) / real'(figure_nodes[k] - figure_nodes[k - 1]));
      if (delta != 4 * (figure_nodes[k] - figure_nodes[k - 1]))
        fail($sformatf("%s: STEP_CYCLES grew by %0d over %0d nodes, expected exactly 4 per node", name,
                       delta, figure_nodes[k] - figure_nodes[k - 1]));
    end
    if (pairs == 0) fail($sformatf("%s: the case has no two steps with different node counts", name));
  endtask

  // Each step must carry the cycle model's count, which run_case compares
  function automatic void check_counts_given(string name);
    if (figure_given.size() != figure_nodes.size() || figure_nodes.size() == 0)
      fail($sformatf("%s: %0d steps but %0d replay counts in the case", name, figure_nodes.size(),
                     figure_given.size()));
  endfunction

  task automatic check_conflict_free();
    check_growth("conflict_free");
    check_counts_given("conflict_free");

    // nodes past the fill of the window lose no read
    for (int k = 1; k < figure_nodes.size(); k++)
      if (figure_nodes[k] != figure_nodes[k - 1] && figure_replays[k] != figure_replays[k - 1])
        fail($sformatf("conflict_free: %0d replay cycles in %0d nodes and %0d in %0d, expected no growth",
                       figure_replays[k - 1], figure_nodes[k - 1], figure_replays[k], figure_nodes[k]));
  endtask

  // No read of this window loses its bank, by the cycle model and by the design
  task automatic check_no_replay();
    check_growth("no_replay");
    check_counts_given("no_replay");
    foreach (figure_given[k])
      if (figure_given[k] != 0)
        fail($sformatf("no_replay: the case gives %0d replay cycles for step %0d, expected 0", figure_given[k], k));
    foreach (figure_replays[k]) begin
      $display("no_replay: step of %0d nodes, %0d cycles, %0d replay cycles", figure_nodes[k], figure_cycles[k],
               figure_replays[k]);
      if (figure_replays[k] != 0)
        fail($sformatf("no_replay: step of %0d nodes read %0d replay cycles, expected 0", figure_nodes[k],
                       figure_replays[k]));
    end
  endtask

  // The no-replay window, then the conflict-free window, whose steps give the
  // figures of the run. Each case starts from copy 0, so the core is reset
  // between them.
  task automatic run_conflict_free_windows();
    int status;

    run_case("tests/cases/no_replay.case", 0);
    check_no_replay();
    clear_figures();

    pulse_core_reset(RESET_NS);
    drain(2000, "core reset between windows");
    wait_not_busy(status, 5000, "core reset between windows");
    run_case("tests/cases/conflict_free.case", 0);
    check_conflict_free();
  endtask

  // The open sample (89% fluid) and the tight one (26%). Each case starts from
  // copy 0, so the core is reset between them. The figures of the run are the
  // worse of the two samples.
  task automatic run_workload_samples();
    string    names [2] = '{"open", "tight"};
    string    paths [2] = '{"tests/cases/workload.case", "tests/cases/workload_tight.case"};
    figures_t figures;
    figures_t worst;
    int       status;

    worst = '{0.0, 0.0, 0.0, 1, 1};
    foreach (paths[k]) begin
      if (k > 0) begin
        pulse_core_reset(RESET_NS);
        drain(2000, "core reset between samples");
        wait_not_busy(status, 5000, "core reset between samples");
      end
      clear_figures();
      run_case(paths[k], 0);
      step_figures({names[k], " sample "}, figures);
      if (!figures.has_between || !figures.has_start_to_start) begin
        fail($sformatf("%s sample: fewer than two steps recorded", names[k]));
        continue;
      end
      $display("%s sample: node_interval %0.2f, between_step_cycles %0.1f, start_to_start_interval %0.2f",
               names[k], figures.node_interval, figures.between, figures.start_to_start);
      $display("%s sample: %0d replay cycles in %0d steps", names[k], figure_replays.sum(), figure_replays.size());
      if (figures.node_interval > worst.node_interval) worst.node_interval = figures.node_interval;
      if (figures.between > worst.between) worst.between = figures.between;
      if (figures.start_to_start > worst.start_to_start) worst.start_to_start = figures.start_to_start;
    end
    clear_figures();

    $display("FIGURE node_interval %0.2f", worst.node_interval);
    $display("FIGURE between_step_cycles %0.1f", worst.between);
    $display("FIGURE start_to_start_interval %0.2f", worst.start_to_start);
  endtask

  // ==========================================================================
  // Errors
  // ==========================================================================
  localparam int OMEGA_TYPICAL = 19661;   // 1.2 in u16 Q.14
  localparam int FORCE_TYPICAL = 24;      // about 9e-5 in s16 Q.18

  task automatic test_errors();
    int          cycles;
    int          bad [3];
    realtime     commit;
    logic [8:0]  field;

    make_window(8, 4, 25, 1500);
    load_window(1, 1);
    set_config(8, OMEGA_TYPICAL, FORCE_TYPICAL);
    run_step(8, "errors warm-up", cycles);
    check_window_results("errors warm-up");

    // a refused start changes nothing but the error bit
    bad = '{0, 193, 255};
    foreach (bad[k]) begin
      reg_write(REG_NODES, bad[k]);
      clear_error();
      status_expect(ST_ERROR, 0, "error clear");
      ctrl_write(1, commit);
      status_expect(8'h0f, ST_DONE | ST_ERROR | (model.cur ? ST_CUR : 0),
                    $sformatf("start with NODES %0d", bad[k]));
      wait_core_cycles(200);
      status_expect(8'h0f, ST_DONE | ST_ERROR | (model.cur ? ST_CUR : 0),
                    $sformatf("200 cycles after a start with NODES %0d", bad[k]));
      reg_expect(REG_MOMENTUM, momentum_reg, "MOMENTUM after a refused start");
      reg_expect(REG_STEP_CYCLES, step_cycles_value(), "STEP_CYCLES after a refused start");
      reg_expect(REG_NODES, bad[k], "NODES keeps a refused value");
    end

    // a later start with a good count runs
    clear_error();
    run_step(8, "start after refused starts", cycles);
    status_expect(8'h07, ST_DONE, "step after refused starts");
    check_window_results("step after refused starts");
    run_step(1, "one fluid node", cycles);
    check_window_results("one fluid node");

    // neighbor numbers 204 and 255 on fluid links are taken as solid
    field = {1'b0, 8'd204};
    window_nbr[0][9 * 0 +: 9] = field;
    field = {1'b0, 8'd255};
    window_nbr[3][9 * 2 +: 9] = field;
    load_window(1, 1);
    clear_error();
    run_step(8, "neighbor numbers 204 and 255", cycles);
    if (!step_nodes_error) fail("bench window holds no bad neighbor number");
    status_expect(8'h07, ST_DONE | ST_ERROR, "step with neighbor numbers 204 and 255");
    check_window_results("neighbor numbers 204 and 255");
    clear_error();
  endtask

  // ==========================================================================
  // Register ring
  // ==========================================================================
  // A second start written k ring cycles after the first one commits, for k
  // across the end of the first step. It is refused while busy and accepted
  // once done is set, so the outcome can change from refused to accepted
  // only once. STATUS.cur tells whether the second step ran.
  task automatic start_after_done_sweep();
    realtime     commit;
    logic [39:0] momentum;
    int          cycles;
    int          status;
    int          accepted_from;
    bit          accepted;
    string       what;

    make_window(3, 5, 20, 1500);
    load_window(1, 1);
    set_config(3, OMEGA_TYPICAL, FORCE_TYPICAL);
    drain(5000, "start after done setup");
    clear_error();
    accepted_from = -1;
    for (int delay = 0; delay < 40; delay++) begin
      what = $sformatf("start written %0d ring cycles after the last start", delay);
      start_step(1, commit);
      wait_ring_cycles(delay);
      ctrl_write(1, commit);
      wait_not_busy(status, 20000, what);
      accepted = (status & ST_ERROR) == 0;
      if ((status & ST_DONE) == 0) fail($sformatf("%s: STATUS %02h without done", what, status));
      if (accepted) begin
        model.step(3, omega_reg, force_reg, predicted_momentum, predicted_known, step_nodes_error);
        if (accepted_from < 0) accepted_from = delay;
      end else if (accepted_from >= 0) begin
        fail($sformatf("%s: refused after an earlier delay was accepted", what));
      end
      step_running = 0;
      read_results(momentum, cycles);
      check_momentum(momentum, what);
      if (((status & ST_CUR) != 0) != (model.cur != 0))
        fail($sformatf("%s: STATUS %02h, cur differs from the steps run", what, status));
      clear_error();
    end
    if (accepted_from < 0) fail("start after done: no second start was accepted");
    if (accepted_from == 0) fail("start after done: the sweep did not begin while the step was busy");
    $display("ring: a start written %0d or more ring cycles after the last one was accepted", accepted_from);
    check_window_results("start after done");
  endtask

  // STEP_CYCLES read with 2, 3, 4 and 6 data bytes. The long step leaves a
  // replay count above 255, so every byte of the register is seen.
  task automatic step_cycles_frames();
    ring_result_t result;
    logic [39:0]  full;
    logic [39:0]  mask;
    int           lengths [4] = '{2, 3, 4, 6};
    int           status;

    full = step_cycles_value();
    if (replays_reg < 256)
      fail($sformatf("bench: the long ring step had %0d replay cycles, too few to fill bits 31:24", replays_reg));
    foreach (lengths[k]) begin
      u_ring.access(0, 0, REG_STEP_CYCLES, READ_FILLER, lengths[k], -1, 1, result);
      if (!result.forwarded) fail($sformatf("STEP_CYCLES read of %0d data bytes not forwarded", lengths[k]));
      if (result.captured != ((lengths[k] < 4) ? lengths[k] : 4))
        fail($sformatf("STEP_CYCLES read of %0d data bytes replaced %0d", lengths[k], result.captured));
      mask = (40'h1 << (8 * result.captured)) - 40'h1;
      if ((result.value & mask) !== (full & mask))
        fail($sformatf("STEP_CYCLES read of %0d data bytes: %h, expected %h in its %0d bytes", lengths[k],
                       result.value, full, result.captured));
      if (result.captured == 4) check_replay_bound(result.value, "STEP_CYCLES read of four or more bytes");
      status_read(status);
      if ((status & ST_ERROR) != 0)
        fail($sformatf("STEP_CYCLES read of %0d data bytes: STATUS %02h, error set", lengths[k], status));
    end
  endtask

  task automatic test_ring();
    ring_result_t result;
    logic [39:0]  value;
    logic [39:0]  momentum_before;
    int           cycles_before;
    int           replays_before;
    int           status;
    int           cycles;
    int           width;
    int           complete;
    int           hops [5];
    int           results [$];
    realtime      commit;
    logic [15:0]  patterns [6];

    // reset values
    status_expect(8'h0f, 0, "STATUS after reset");
    reg_expect(REG_CTRL, 0, "CTRL reads zero");
    reg_expect(REG_NODES, 0, "NODES reset value");
    reg_expect(REG_OMEGA, 0, "OMEGA reset value");
    reg_expect(REG_FORCE, 0, "FORCE reset value");
    reg_expect(REG_MOMENTUM, 0, "MOMENTUM reset value");
    reg_expect(REG_STEP_CYCLES, 0, "STEP_CYCLES reset value");

    // every writable register, written and read back
    patterns = '{16'h0000, 16'hffff, 16'ha55a, 16'h5aa5, 16'h8001, 16'h7ffe};
    foreach (patterns[p]) begin
      reg_write(REG_NODES, patterns[p][7:0]);
      reg_write(REG_OMEGA, patterns[p]);
      reg_write(REG_FORCE, ~patterns[p] & 16'hffff);
      reg_expect(REG_NODES, patterns[p][7:0], "NODES read back");
      reg_expect(REG_OMEGA, patterns[p], "OMEGA read back");
      reg_expect(REG_FORCE, ~patterns[p] & 16'hffff, "FORCE read back");
    end
    reg_write(REG_CTRL, 0);
    reg_expect(REG_CTRL, 0, "CTRL after a write of zero");
    status_expect(8'h0f, 0, "STATUS after register writes");

    // bytes past the width are forwarded and ignored
    u_ring.access(0, 1, REG_NODES, 40'h77_66_55_44_2a, 5, -1, 1, result);
    reg_expect(REG_NODES, 8'h2a, "NODES written with extra bytes");
    nodes_reg = 8'h2a;
    u_ring.access(0, 0, REG_OMEGA, 40'h99_88_77_00_00, 5, -1, 1, result);
    if (result.value[15:0] != omega_reg) fail("OMEGA read with extra bytes");
    u_ring.access(0, 1, REG_FORCE, 40'h00_00_00_81_7e, 12, -1, 1, result);
    reg_expect(REG_FORCE, 16'h817e, "FORCE written in a frame of 14 bytes");
    force_reg = 16'h817e;
    u_ring.access(0, 0, REG_FORCE, '0, 12, -1, 1, result);
    if (result.value[15:0] != force_reg) fail("FORCE read in a frame of 14 bytes");
    u_ring.access(3, 1, REG_NODES, 40'h00_00_00_00_66, 10, -1, 1, result);
    status_expect(ST_ERROR, 0, "extra bytes set no error");

    // unknown register addresses
    for (int address = 7; address < 16; address++) begin
      u_ring.access(0, 0, address, '0, 2, -1, 1, result);
      status_expect(ST_ERROR, ST_ERROR, $sformatf("read of unknown register %0d", address));
      clear_error();
      u_ring.access(0, 1, address, 40'h00_00_00_3c_c3, 2, -1, 1, result);
      status_expect(ST_ERROR, ST_ERROR, $sformatf("write of unknown register %0d", address));
      clear_error();
    end
    reg_expect(REG_NODES, nodes_reg, "NODES after unknown writes");
    reg_expect(REG_OMEGA, omega_reg, "OMEGA after unknown writes");
    reg_expect(REG_FORCE, force_reg, "FORCE after unknown writes");

    // frames cut after each byte are dropped and set the error, except a
    // STEP_CYCLES read that still holds the two bytes of the cycle count
    reg_write(REG_NODES, 4);
    for (int address = 0; address < 7; address++) begin
      width    = register_width(address);
      complete = 2 + register_least_width(address);
      for (int cut = 1; cut < 2 + width; cut++) begin
        if (address == REG_NODES || address == REG_OMEGA || address == REG_FORCE || address == REG_CTRL) begin
          u_ring.access(0, 1, address, 40'hff_ff_ff_e1_e1, width, cut, 1, result);
          status_expect(8'h07, ST_ERROR, $sformatf("write of register %0d cut after %0d bytes", address, cut));
          clear_error();
        end
        u_ring.access(0, 0, address, '0, width, cut, 1, result);
        status_expect(8'h07, (cut < complete) ? ST_ERROR : 0,
                      $sformatf("read of register %0d cut after %0d bytes", address, cut));
        clear_error();
      end
    end
    reg_expect(REG_NODES, 4, "NODES after cut frames");
    reg_expect(REG_OMEGA, omega_reg, "OMEGA after cut frames");
    reg_expect(REG_FORCE, force_reg, "FORCE after cut frames");

    // hop counts other than zero pass by
    hops = '{1, 2, 100, 254, 255};
    foreach (hops[h]) begin
      u_ring.access(hops[h], 1, REG_NODES, 40'h0000000055, 1, -1, 1, result);
      u_ring.access(hops[h], 0, REG_OMEGA, 40'h000000c3a5, 2, -1, 1, result);
      u_ring.access(hops[h], 1, REG_CTRL, 40'h0000000001, 1, -1, 1, result);
    end
    reg_expect(REG_NODES, 4, "NODES after frames for other engines");
    status_expect(8'h0f, 0, "STATUS after frames for other engines");

    // frames back to back with one idle cycle, random data bytes
    for (int k = 0; k < 8; k++) begin
      u_ring.access(random_range(1, 255), random32() % 2, random_range(0, 15), {random32(), random32()}, random_range(0, 5), -1, 1, result);
    end
    status_expect(8'h0f, 0, "STATUS after frames for other engines");

    // results while busy, start and configuration during a step
    make_window(180, 12, 20, 1200);
    load_window(1, 1);
    set_config(8, OMEGA_TYPICAL, FORCE_TYPICAL);
    run_step(8, "ring first step", cycles);
    momentum_before = momentum_reg;
    cycles_before   = cycles_reg;
    replays_before  = replays_reg;
    if (replays_before == 0) fail("bench: the first ring step had no replay cycles, so the busy reads prove nothing for them");
    set_config(180, 16384, -200);
    drain(50000, "ring long step");
    start_step(1, commit);
    status_expect(8'h07, ST_BUSY, "STATUS after an accepted start");
    reg_expect(REG_MOMENTUM, momentum_before, "MOMENTUM read while busy");
    reg_expect(REG_STEP_CYCLES, {8'h00, 16'(replays_before), 16'(cycles_before)}, "STEP_CYCLES read while busy");
    ctrl_write(1, commit);
    status_expect(8'h07, ST_BUSY | ST_ERROR, "start written while busy");
    reg_write(REG_NODES, 5);
    reg_write(REG_OMEGA, 24576);
    reg_write(REG_FORCE, 600);
    reg_expect(REG_NODES, 5, "NODES written during a step");
    reg_expect(REG_OMEGA, 24576, "OMEGA written during a step");
    reg_expect(REG_FORCE, 600, "FORCE written during a step");
    ctrl_write(3, commit);
    status_expect(8'h07, ST_BUSY | ST_ERROR, "start and error clear in one write while busy");
    reg_expect(REG_MOMENTUM, momentum_before, "MOMENTUM read late in the step");
    reg_expect(REG_STEP_CYCLES, {8'h00, 16'(replays_before), 16'(cycles_before)}, "STEP_CYCLES read late in the step");
    status_read(status);
    if ((status & ST_BUSY) == 0) fail("the long step ended before the busy checks, so they prove nothing");
    wait_done(20000, "ring long step");
    read_results(value, cycles);
    check_momentum(value, "step with start and configuration written during it");
    status_expect(8'h07, ST_DONE | ST_ERROR, "STATUS after the long step");
    check_window_results("step with configuration written during it");

    // the configuration written during the step is used by the next one
    clear_error();
    status_expect(8'h07, ST_DONE, "error clear");
    step_cycles_frames();
    run_step(5, "step with the configuration written during the last", cycles);
    check_window_results("step with the configuration written during the last");

    // start and error clear in one write
    reg_write(REG_NODES, 0);
    ctrl_write(1, commit);
    status_expect(ST_ERROR | ST_BUSY, ST_ERROR, "start with NODES 0");
    ctrl_write(3, commit);
    status_expect(ST_ERROR | ST_BUSY, ST_ERROR, "error clear and a refused start in one write");
    reg_write(REG_NODES, 6);
    drain(1000, "clear and start");
    start_step(3, commit);
    status_expect(8'h07, ST_BUSY, "error clear and an accepted start in one write");
    wait_done(20000, "clear and start");
    read_results(value, cycles);
    check_momentum(value, "clear and start");
    status_expect(8'h07, ST_DONE, "after clear and start");

    start_after_done_sweep();

    // an error event against a clear: never lost once the clear has passed
    results.delete();
    for (int offset = 0; offset < 48; offset += 2) begin
      u_source.push(1, header(9, 0, 0, 0));
      drain(1000, "error event");
      wait_ring_cycles(4);
      status_expect(ST_ERROR, ST_ERROR, "malformed packet");
      @(negedge ring_clk);
      #1;
      fork
        begin
          #(offset * period_ns);
          u_source.push(1, header(9, 0, 0, 0));
        end
        reg_write(REG_CTRL, 2);
      join
      wait_core_cycles(40);
      status_read(status);
      results.push_back((status & ST_ERROR) != 0);
    end
    foreach (results[k])
      if (k > 0 && results[k - 1] && !results[k])
        fail($sformatf("error event %0d core cycles into a clear was lost", 2 * k));
    if (!results[results.size() - 1]) fail("an error event after the clear was lost");
    clear_error();
    status_expect(ST_ERROR, 0, "final error clear");
  endtask

  // ==========================================================================
  // Streams
  // ==========================================================================
  function automatic logic [63:0] random64();
    return {random32(), random32()};
  endfunction

  // Sends a malformed packet whose later beats look like real packets
  function automatic void send_malformed(int kind);
    logic [63:0]  words [$];
    logic [127:0] decoy_load;
    logic [127:0] decoy_unload;
    decoy_load   = header(1, 0, 1000, 2);
    decoy_unload = header(3, 0, 1000, 2);
    case (kind)
      // opcodes 4 to 15
      0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 11: begin
        if (kind % 2 == 0) u_source.push(1, header(4 + kind, 0, 0, 4));
        else begin
          u_source.push(0, header(4 + kind, 1, 10, 4));
          u_source.push(0, decoy_load);
          u_source.push(0, random128());
          u_source.push(1, decoy_unload);
        end
      end
      // count of zero
      12: begin
        u_source.push(0, header(1, 0, 1000, 0));
        u_source.push(1, decoy_unload);
      end
      13: begin
        u_source.push(0, header(2, 0, 20, 0));
        u_source.push(0, decoy_load);
        u_source.push(1, random128());
      end
      14: u_source.push(1, header(3, 0, 1000, 0));
      // range exceeded
      15: begin
        u_source.push(0, header(1, 1, 1019, 2));
        u_source.push(1, random128());
      end
      16: begin
        u_source.push(0, header(1, 0, 1021, 1));
        u_source.push(1, random128());
      end
      17: begin
        u_source.push(0, header(2, 0, 511, 2));
        u_source.push(0, random128());
        u_source.push(1, random128());
      end
      18: u_source.push(1, header(3, 1, 1000, 21));
      19: u_source.push(1, header(3, 0, 0, 2047));
      // tlast missing on a header that needs it
      20: begin
        u_source.push(0, header(0, 0, 0, 0));
        u_source.push(0, decoy_load);
        u_source.push(1, decoy_unload);
      end
      21: begin
        u_source.push(0, header(3, 0, 1000, 2));
        u_source.push(1, decoy_unload);
      end
      // tlast before the last payload beat
      22: begin
        u_source.push(0, header(1, 0, 1000, 6));
        u_source.push(0, {random64(), random64()});
        u_source.push(1, {random64(), random64()});
      end
      23: begin
        u_source.push(0, header(2, 0, 500, 3));
        u_source.push(1, random128());
      end
      24: u_source.push(1, header(1, 1, 1002, 3));
      27: u_source.push(1, header(2, 0, 20, 4));
      // no tlast on the last payload beat
      25: begin
        u_source.push(0, header(1, 0, 1003, 3));
        u_source.push(0, random128());
        u_source.push(0, random128());
        u_source.push(0, decoy_load);
        u_source.push(1, decoy_unload);
      end
      default: begin
        u_source.push(0, header(2, 0, 510, 2));
        u_source.push(0, random128());
        u_source.push(0, random128());
        u_source.push(1, decoy_unload);
      end
    endcase
  endfunction

  task automatic test_streams();
    int          status;
    int          cycles;
    int          errors_before;
    realtime     commit;
    logic [63:0] words [$];
    logic [127:0] neighbor_words [$];
    longint      taken_before;
    longint      received_before;
    logic [39:0] value;

    // known data around the words that malformed packets aim at
    for (int w = 990; w < POP_WORDS; w++) words.push_back(random64());
    send_pop_load(0, 990, words);
    send_pop_load(1, 990, words);
    neighbor_words.delete();
    for (int w = 490; w < NBR_WORDS; w++) neighbor_words.push_back(random128());
    send_nbr_load(490, neighbor_words);
    drain(5000, "streams setup");
    clear_error();

    // each malformed kind, then a packet that must decode from its header
    for (int kind = 0; kind < 28; kind++) begin
      errors_before = model.error_events;
      send_malformed(kind);
      send_unload(0, 996, 24);
      send_unload(1, 1000, 5);
      drain(5000, $sformatf("malformed packet %0d", kind));
      if (model.error_events == errors_before) fail($sformatf("bench: malformed packet %0d raised no error", kind));
      status_expect(ST_ERROR, ST_ERROR, $sformatf("malformed packet %0d", kind));
      clear_error();
    end

    // error events in consecutive cycles, in even and odd numbers
    for (int count = 1; count <= 4; count++) begin
      u_source.gap_percent = 0;
      for (int k = 0; k < count; k++) u_source.push(1, header(5 + k, 0, 0, 0));
      drain(1000, "error events back to back");
      wait_ring_cycles(4);
      status_expect(ST_ERROR, ST_ERROR, $sformatf("%0d malformed packets back to back", count));
      clear_error();
    end
    u_source.gap_percent = 25;

    // reserved header bits are ignored, and the response header is a copy
    u_source.push(1, header(3, 0, 1001, 3) | 128'hffff_0000_0000_0000_0000_f800_fc00_ffe0);
    u_source.push(1, header(0, 0, 0, 0) | 128'h1234_0000_0000_0000_0000_0700_0000_0000);
    words.delete();
    for (int w = 0; w < 7; w++) words.push_back(random64());
    u_source.push(0, header(1, 1, 1013, 7) | 128'h8000_0000_0000_0000_0000_0000_0000_0100);
    for (int j = 0; j < 4; j++) u_source.push(j == 3, {words[(2 * j + 1) % 7], words[2 * j]});
    send_unload(1, 1012, 8);
    drain(5000, "reserved bits");
    status_expect(ST_ERROR, 0, "well-formed packets with reserved bits");

    // a start during a packet waits for the packet's end
    make_window(120, 12, 20, 1500);
    load_window(1, 1);
    set_config(120, OMEGA_TYPICAL, FORCE_TYPICAL);
    drain(20000, "start during a packet setup");
    words.delete();
    for (int w = 0; w < 20; w++) words.push_back(random64());
    u_source.gap_percent = 0;
    u_source.push(0, header(1, model.cur, 0, 20));
    wait (u_source.beats_taken == u_source.beats_pushed);
    ctrl_write(1, commit);
    step_running = 1;
    wait_core_cycles(30);
    status_expect(ST_BUSY, ST_BUSY, "start during a packet");
    taken_before = u_source.beats_taken;
    for (int j = 0; j < 10; j++) u_source.push(j == 9, {words[2 * j + 1], words[2 * j]});
    drain(100, "rest of the packet after a start");
    model.step(120, omega_reg, force_reg, predicted_momentum, predicted_known, step_nodes_error);
    start_commit.push_back(commit);
    wait_done(20000, "start during a packet");
    read_results(value, cycles);
    check_momentum(value, "start during a packet");
    check_window_results("start during a packet");

    // an unload whose reads are not all issued holds the start back
    u_sink.ready_percent = 0;
    send_unload(1 - model.cur, 0, 64);
    wait (u_source.beats_taken == u_source.beats_pushed);
    wait_core_cycles(4);
    start_step(1, commit);
    wait_core_cycles(150);
    u_sink.ready_percent = 70;
    wait_done(20000, "start during an unload");
    read_results(value, cycles);
    check_momentum(value, "start during an unload");
    drain(20000, "unload before a step");
    check_window_results("start during an unload");

    // a packet during a step waits for the step
    u_source.gap_percent = 25;
    drain(20000, "packet during a step setup");
    start_step(1, commit);
    wait_core_cycles(30);
    status_expect(ST_BUSY, ST_BUSY, "packet during a step");
    taken_before = u_source.beats_taken;
    words.delete();
    for (int w = 0; w < 6; w++) words.push_back(random64());
    send_pop_load(model.cur, 2, words);
    send_unload(model.cur, 0, 12);
    wait_core_cycles(100);
    status_read(status);
    if ((status & ST_BUSY) != 0 && u_source.beats_taken > taken_before)
      fail($sformatf("%0d beats taken during a step", u_source.beats_taken - taken_before));
    wait_done(20000, "packet during a step");
    read_results(value, cycles);
    check_momentum(value, "packet during a step");
    drain(20000, "packet during a step");

    // an unload cut by a core reset ends with the marker
    u_sink.ready_percent = 40;
    received_before = u_sink.beats_received;
    send_unload_range(model.cur, 0, 150);
    wait (u_sink.beats_received >= received_before + 20);
    pulse_core_reset(RESET_NS);
    send_unload(model.cur, 0, 10);
    drain(20000, "unload cut by a reset");
    wait_not_busy(status, 5000, "core reset during an unload");
    if ((status & (ST_CUR | ST_DONE)) != ST_DONE)
      fail($sformatf("STATUS %02h after a core reset while idle, expected done kept and cur 0", status));
    u_sink.ready_percent = 100;
    u_source.gap_percent = 0;
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================
  int          reset_nodes [2] = '{2, 3};
  int          outcome_done [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  int          outcome_total [3][2] = '{'{0, 0}, '{0, 0}, '{0, 0}};
  int          first_frames_taken = 0;
  int          first_frames = 0;
  logic [39:0] reset_momentum [2];
  int          reset_step_cycles [2];
  int          reset_step_replays [2];

  function automatic string reset_name(int kind);
    return (kind == 0) ? "core" : (kind == 1) ? "ring" : "both";
  endfunction

  function automatic string window_name(int window);
    return window ? "done" : "start";
  endfunction

  task automatic pulse_reset(int kind);
    case (kind)
      0: pulse_core_reset(RESET_NS);
    1: pulse_ring_reset(RESET_NS);
    default: pulse_both_resets(RESET_NS);
    endcase
  endtask

  // Fluid words of the small window in both copies, so cur does not matter
  task automatic reset_prepare(int nodes);
    load_pops(0, 0, 15);
    load_pops(1, 0, 15);
    set_config(nodes, OMEGA_TYPICAL, FORCE_TYPICAL);
    drain(5000, "reset iteration setup");
  endtask

  // One reset at a given core cycle of the start or the done crossing
  task automatic reset_iteration(int kind, int window, int offset, int index);
    int           nodes;
    int           before_status;
    int           status;
    int           later_status;
    logic [39:0]  before_momentum;
    int           before_cycles;
    int           before_replays;
    logic [39:0]  momentum;
    int           cycles;
    realtime      commit_predicted;
    realtime      reset_time;
    ring_result_t result;
    bit           reset_done;
    bit           first_taken;
    int           cur_before;
    string        what;

    nodes = reset_nodes[index];
    what  = $sformatf("%s reset %0d core cycles into the %s crossing", reset_name(kind), offset,
                      window ? "done" : "start");
    reset_prepare(nodes);
    status_read(before_status);
    before_momentum = momentum_reg;
    before_cycles   = cycles_reg;
    before_replays  = replays_reg;
    cur_before      = (before_status & ST_CUR) ? 1 : 0;

    // the CTRL frame starts at the next ring cycle and commits 4.5 cycles later
    @(negedge ring_clk);
    #1;
    commit_predicted = $realtime - 1.0 + 4.5 * RING_PERIOD_NS;
    reset_time       = commit_predicted + offset * period_ns;
    if (window) reset_time = reset_time + (reset_step_cycles[index] + 4) * period_ns;
    reset_done = 0;
    fork
      begin
        #(reset_time - $realtime);
        pulse_reset(kind);
        reset_done = 1;
      end
    join_none
    u_ring.access(0, 1, REG_CTRL, 3, 1, -1, 1, result);
    if (result.forwarded && result.commit_time != commit_predicted)
      fail($sformatf("bench: CTRL commit at %0t, predicted %0t", result.commit_time, commit_predicted));
    wait (reset_done);

    // an access in the first cycle after the reset ends, or a few cycles on
    first_taken = 0;
    if (kind != 0) begin
      wait_ring_cycles(first_frames % 4);
      u_ring.access(0, 1, REG_OMEGA, 40'h1357, 2, -1, 1, result);
      first_taken = result.forwarded;
    end
    if (kind != 1) send_unload(1, 15, 6);

    wait_ring_cycles(2);
    wait_not_busy(status, 20000, what);
    wait_core_cycles(150);
    status_read(later_status);
    if (later_status != status)
      fail($sformatf("%s: STATUS went from %02h to %02h with no start", what, status, later_status));
    read_results(momentum, cycles);
    drain(5000, what);

    case (kind)
      0: begin
        if ((status & ST_CUR) != 0) fail($sformatf("%s: STATUS %02h, cur not 0", what, status));
        if (window == 0 || (status & ST_DONE) == 0) begin
          if ((status & ST_ERROR) == 0) fail($sformatf("%s: STATUS %02h, dropped start without error", what, status));
          if ((status & ST_DONE) != 0 && (before_status & ST_DONE) == 0)
            fail($sformatf("%s: STATUS %02h, done with no step", what, status));
          if (momentum != before_momentum || cycles != before_cycles || replays_reg != before_replays)
            fail($sformatf("%s: results %h/%0d/%0d changed from %h/%0d/%0d without done", what, momentum, cycles,
                           replays_reg, before_momentum, before_cycles, before_replays));
        end else begin
          if ((status & ST_ERROR) != 0) fail($sformatf("%s: STATUS %02h, error with done", what, status));
          if (momentum != reset_momentum[index] || cycles != reset_step_cycles[index] ||
              replays_reg != reset_step_replays[index])
            fail($sformatf("%s: done with results %h/%0d/%0d, its step gives %h/%0d/%0d", what, momentum, cycles,
                           replays_reg, reset_momentum[index], reset_step_cycles[index], reset_step_replays[index]));
        end
      end
      1: begin
        if ((status & (ST_DONE | ST_ERROR)) != 0) fail($sformatf("%s: STATUS %02h after a ring reset", what, status));
        if (momentum != 0 || cycles != 0 || replays_reg != 0)
          fail($sformatf("%s: results %h/%0d/%0d after a ring reset", what, momentum, cycles, replays_reg));
        if (window == 1 && ((status & ST_CUR) != 0) == cur_before)
          fail($sformatf("%s: STATUS %02h, the accepted step did not run to its end", what, status));
      end
      default: begin
        if (status != 0) fail($sformatf("%s: STATUS %02h after both resets", what, status));
        if (momentum != 0 || cycles != 0 || replays_reg != 0)
          fail($sformatf("%s: results %h/%0d/%0d after both resets", what, momentum, cycles, replays_reg));
      end
    endcase

    outcome_total[kind][window]++;
    if ((status & ST_DONE) != 0 || ((status & ST_CUR) != 0) != cur_before) outcome_done[kind][window]++;
    if (kind != 0) begin
      first_frames++;
      if (first_taken) first_frames_taken++;
      reg_expect(REG_OMEGA, first_taken ? 40'h1357 : 40'h0, $sformatf("%s: first frame after the reset", what));
      omega_reg = first_taken ? 16'h1357 : 0;
      reg_expect(REG_NODES, 0, $sformatf("%s: NODES", what));
    end
    model.cur = (status & ST_CUR) ? 1 : 0;
    step_running = 0;
  endtask

  task automatic reset_sweeps();
    int          index;
    int          cycles;
    logic [39:0] momentum;
    realtime     commit;

    make_window(3, 5, 20, 1500);
    load_window(1, 1);
    foreach (reset_nodes[k]) begin
      reset_prepare(reset_nodes[k]);
      start_step(3, commit);
      wait_done(20000, "reset calibration");
      read_results(momentum, cycles);
      check_momentum(momentum, "reset calibration");
      reset_momentum[k]     = momentum;
      reset_step_cycles[k]  = cycles;
      reset_step_replays[k] = replays_reg;
    end
    if (reset_momentum[0] == reset_momentum[1] || reset_step_cycles[0] == reset_step_cycles[1])
      fail("bench: the two reset steps cannot be told apart");
    $display("resets: steps of %0d and %0d nodes take %0d and %0d cycles, %0d and %0d of them replays",
             reset_nodes[0], reset_nodes[1], reset_step_cycles[0], reset_step_cycles[1], reset_step_replays[0],
             reset_step_replays[1]);

    index = 0;
    for (int kind = 0; kind < 3; kind++)
      for (int window = 0; window < 2; window++)
        for (int offset = -8; offset <= (window ? 40 : 16); offset += (kind == 1) ? 2 : 1) begin
          reset_iteration(kind, window, offset, index % 2);
          index++;
        end
    $display("resets: %0d crossing iterations", index);
    for (int kind = 0; kind < 3; kind++)
      for (int window = 0; window < 2; window++)
        $display("resets: %s reset in the %s crossing: the step ran or reported done in %0d of %0d", reset_name(kind),
                 window_name(window), outcome_done[kind][window], outcome_total[kind][window]);
    $display("resets: first frame after a ring reset taken in %0d of %0d", first_frames_taken, first_frames);

    model.forget_step_results(0, 3);
    model.forget_step_results(1, 3);
    load_window(1, 1);
    set_config(3, OMEGA_TYPICAL, FORCE_TYPICAL);
    run_step(3, "step after the crossing sweeps", cycles);
  endtask

  // A reset in the middle of a long step
  task automatic reset_mid_step(int kind);
    int          status;
    int          cur_before;
    int          refusals;
    bit          idle_seen;
    int          cycles;
    realtime     commit;
    logic [39:0] momentum;
    string       what;

    what = $sformatf("%s reset in mid-step", reset_name(kind));
    make_window(180, 12, 20, 1500);
    load_window(1, 1);
    set_config(180, OMEGA_TYPICAL, FORCE_TYPICAL);
    drain(20000, what);
    reg_write(REG_CTRL, 2);
    cur_before = model.cur;
    start_step(1, commit);
    wait_core_cycles(200);
    pulse_reset(kind);
    wait_ring_cycles(6);

    if (kind == 1) begin
      // the old step's done must not complete the next start
      set_config(3, OMEGA_TYPICAL, FORCE_TYPICAL);
      refusals = 0;
      idle_seen = 0;
      forever begin
        ctrl_write(3, commit);
        status_read(status);
        if ((status & ST_ERROR) == 0) break;
        // busy can fall between the refused write and this read, so only a
        // refusal after an idle STATUS is an error
        if (idle_seen) fail($sformatf("%s: STATUS %02h, start refused while idle", what, status));
        idle_seen = (status & ST_BUSY) == 0;
        refusals++;
        if (refusals > 100) begin
          fail($sformatf("%s: every start refused", what));
          return;
        end
      end
      if (refusals == 0) fail($sformatf("%s: a start was accepted while the old step ran", what));
      if (model.cur == cur_before) fail("bench: model did not step");
      model.step(3, omega_reg, force_reg, predicted_momentum, predicted_known, step_nodes_error);
      start_commit.push_back(commit);
      step_running = 1;
      wait_done(20000, what);
      read_results(momentum, cycles);
      check_momentum(momentum, $sformatf("%s, next start", what));
      if (cycles > 100) fail($sformatf("%s: next start reports %0d cycles, the old step's", what, cycles));
      send_unload_range(1 - model.cur, 0, 900);
    end else begin
      wait_not_busy(status, 20000, what);
      if (kind == 0 && status != (ST_ERROR))
        fail($sformatf("%s: STATUS %02h, expected error set and cur 0", what, status));
      if (kind == 2 && status != 0)
        fail($sformatf("%s: STATUS %02h, expected 00", what, status));
      // the source copy stays intact
      send_unload_range(cur_before, 0, 960);
    end
    drain(20000, what);
  endtask

  // A reset while an input packet is half taken
  task automatic reset_mid_packet(int kind, bit tail);
    int           status;
    longint       taken_before;
    logic [63:0]  words [$];
    string        what;

    what = $sformatf("%s reset in mid-packet%s", reset_name(kind), tail ? " with the tail sent on" : "");
    words.delete();
    for (int w = 0; w < 10; w++) words.push_back(random64());
    send_pop_load(0, 900, words);
    drain(5000, what);
    words.delete();
    for (int w = 0; w < 120; w++) words.push_back(random64());
    u_source.gap_percent = 50;
    taken_before = u_source.beats_taken;
    send_pop_load(1, 100, words);
    wait (u_source.beats_taken >= taken_before + 20);

    if (kind == 1) pulse_ring_reset(RESET_NS);
    else begin
      if (kind == 2) ring_rst_n = 0;
      rst_n = 0;
      core_reset_begin();
      #(NOOP_DELAY_NS);
      // the rest of the cut packet, made of beats that look like headers
      if (tail) begin
        u_source.push(0, header(1, 0, 900, 2));
        u_source.push(0, random128());
        u_source.push(0, header(3, 0, 900, 2));
        u_source.push(1, header(3, 0, 904, 2));
      end
      send_noop();
      #(RESET_NS - NOOP_DELAY_NS);
      rst_n = 1;
      if (kind == 2) begin
        ring_rst_n = 1;
        ring_shadow_reset();
      end
    end
    u_source.gap_percent = 0;
    send_unload(0, 900, 10);
    send_unload_range(1, 100, 120);
    drain(20000, what);
    wait_not_busy(status, 20000, what);
    if (kind != 1 && (status & ST_CUR) != 0) fail($sformatf("%s: STATUS %02h, cur not 0", what, status));
  endtask

  // A reset while an unload response is leaving
  task automatic reset_mid_unload(int kind);
    longint received_before;
    int     status;
    string  what;
    what = $sformatf("%s reset in mid-unload", reset_name(kind));
    u_sink.ready_percent = 40;
    received_before = u_sink.beats_received;
    send_unload_range(0, 0, 150);
    wait (u_sink.beats_received >= received_before + 20);
    pulse_reset(kind);
    send_unload(0, 900, 10);
    drain(20000, what);
    u_sink.ready_percent = 100;
    wait_not_busy(status, 20000, what);
    if (kind != 1 && (status & ST_CUR) != 0) fail($sformatf("%s: STATUS %02h, cur not 0", what, status));
    if (kind != 0 && (status & (ST_DONE | ST_ERROR)) != 0) fail($sformatf("%s: STATUS %02h after a ring reset", what, status));
  endtask

  // A core reset in each cycle of an unload whose reads are in flight. After
  // the marker only the response to the next unload may appear.
  task automatic reset_unload_reads();
    logic [63:0] words [$];
    longint      taken_before;
    longint      markers_before;
    int          status;
    string       what;

    words.delete();
    for (int w = 0; w < 48; w++) words.push_back(random64());
    send_pop_load(0, 600, words);
    drain(5000, "unload sweep setup");
    u_source.gap_percent = 0;
    for (int round = 0; round < 2; round++)
      for (int offset = 0; offset < 16; offset++) begin
        what = $sformatf("core reset %0d cycles after an unload header%s", offset,
                         round ? " under backpressure" : "");
        u_sink.ready_percent = round ? 50 : 100;
        markers_before = u_sink.markers_seen;
        taken_before = u_source.beats_taken;
        send_unload(0, 600, 40);
        // the model must see the header before the reset begins
        wait (u_source.beats_taken > taken_before && u_source.taken.size() == 0);
        wait_core_cycles(offset);
        pulse_core_reset(RESET_NS);
        send_unload(0, 600 + offset, 7);
        drain(5000, what);
        if (u_sink.markers_seen != markers_before + 1)
          fail($sformatf("%s: %0d reset markers", what, u_sink.markers_seen - markers_before));
      end
    u_sink.ready_percent = 100;
    wait_not_busy(status, 20000, "unload sweep");
  endtask

  // A ring reset that cuts a frame, and a frame whose head arrives in reset
  task automatic ring_reset_frames();
    ring_result_t result;
    int           status;
    reg_write(REG_OMEGA, 16'h1234);
    fork
      u_ring.access(0, 1, REG_OMEGA, 40'hbeef, 20, -1, 1, result);
      begin
        wait_ring_cycles(3);
        pulse_ring_reset(RESET_NS);
      end
    join
    wait_ring_cycles(4);
    wait_not_busy(status, 20000, "ring reset in mid-frame");
    if ((status & 8'h07) != 0) fail($sformatf("ring reset in mid-frame: STATUS %02h", status));
    reg_expect(REG_OMEGA, 0, "OMEGA after a ring reset cut its write");

    fork
      pulse_ring_reset(RESET_NS);
      begin
        wait_ring_cycles(3);
        u_ring.access(0, 1, REG_NODES, 40'h21, 16, -1, 1, result);
      end
    join
    wait_ring_cycles(4);
    reg_expect(REG_NODES, 0, "NODES after a frame whose head arrived in reset");
    status_read(status);
  endtask

  // Both resets at a random moment of random traffic
  task automatic reset_random_state(int rounds);
    int          status;
    int          cycles;
    logic [63:0] words [$];
    model.forget_all();
    for (int round = 0; round < rounds; round++) begin
      words.delete();
      for (int w = 0; w < random_range(1, 60); w++) words.push_back(random64());
      send_pop_load(random_range(0, 1), random_range(100, 900), words);
      send_unload(random_range(0, 1), random_range(0, 1000), random_range(1, 20));
      u_sink.ready_percent = random_range(20, 100);
      if (chance(50)) begin
        reg_write(REG_NODES, random_range(1, 3));
        reg_write(REG_CTRL, 1);
      end
      wait_core_cycles(random_range(0, 300));
      pulse_both_resets(RESET_NS);
      send_unload(1, 15, 6);
      drain(20000, "both resets from a random state");
      u_sink.ready_percent = 100;
      wait_not_busy(status, 20000, "both resets from a random state");
      if (status != 0) fail($sformatf("both resets from a random state: STATUS %02h", status));
      reg_expect(REG_NODES, 0, "NODES after both resets");
      reg_expect(REG_MOMENTUM, 0, "MOMENTUM after both resets");
      reg_expect(REG_STEP_CYCLES, 0, "STEP_CYCLES after both resets");
      step_running = 0;
    end
    load_window(1, 1);
    set_config(3, OMEGA_TYPICAL, FORCE_TYPICAL);
    run_step(3, "step after random resets", cycles);
    check_window_results("step after random resets");
  endtask

  task automatic test_resets();
    reset_sweeps();
    for (int kind = 0; kind < 3; kind++) reset_mid_step(kind);
    for (int kind = 0; kind < 3; kind++) reset_mid_packet(kind, 0);
    reset_mid_packet(0, 1);
    reset_mid_packet(2, 1);
    for (int kind = 0; kind < 3; kind++) reset_mid_unload(kind);
    reset_unload_reads();
    ring_reset_frames();
    make_window(3, 5, 20, 1500);
    reset_random_state(6);
  endtask

  // ==========================================================================
  // Random traffic
  // ==========================================================================
  task automatic check_error_bit(string what);
    int status;
    drain(50000, what);
    wait_core_cycles(40);
    status_read(status);
    if (((status & ST_ERROR) != 0) != (model.error_events != error_mark))
      fail($sformatf("%s: STATUS %02h, the model has %0d error events since the last clear", what, status,
                     model.error_events - error_mark));
  endtask

  function automatic int random_omega();
    case (random_range(0, 5))
      0: return 0;
    1: return 16'hffff;
    2: return 16384;
    default: return random_range(8192, 32767);
    endcase
  endfunction

  function automatic int random_force();
    case (random_range(0, 5))
      0: return -32768;
    1: return 32767;
    2: return 0;
    default: return random_range(-2000, 2000);
    endcase
  endfunction

  task automatic random_traffic(int operations);
    logic [63:0]  words [$];
    logic [127:0] neighbor_words [$];
    logic [8:0]   field;
    logic [39:0]  momentum;
    realtime      commit;
    int           first;
    int           count;
    int           nodes;
    int           cycles;
    int           choice;

    make_window(random_range(20, 60), random_range(4, 20), random_range(5, 40), chance(30) ? 32767 : 3000);
    load_window(1, 1);
    set_config(window_nodes, OMEGA_TYPICAL, FORCE_TYPICAL);
    clear_error();
    for (int operation = 0; operation < operations; operation++) begin
      choice = random_range(0, 11);
      if (trace) $display("random operation %0d: %0d, model error events %0d", operation, choice, model.error_events - error_mark);
      case (choice)
        0, 1: begin
          count = random_range(1, 30);
          first = random_range(0, 5 * window_slots - count);
          words.delete();
          for (int w = 0; w < count; w++)
            words.push_back(chance(10) ? {4{16'h8000}} : {4{16'(random_range(-3000, 3000))}} ^ random64() & 64'h0fff_0fff_0fff_0fff);
          send_pop_load(random_range(0, 1), first, words);
        end
        2: begin
          count = random_range(1, 6);
          first = 2 * random_range(0, window_nodes - 1);
          if (first + count > 2 * window_nodes) count = 2 * window_nodes - first;
          neighbor_words.delete();
          for (int w = 0; w < count; w++) begin
            neighbor_words.push_back(random128());
            for (int j = 0; j < 9; j++) begin
              field = chance(25) ? {1'b1, 8'(random32())} : {1'b0, 8'(random_range(0, window_slots - 1))};
              if (chance(2)) field = {1'b0, 8'(random_range(SLOTS, 255))};
              neighbor_words[w][9 * j +: 9] = field;
            end
          end
          send_nbr_load(first, neighbor_words);
        end
        3, 4: begin
          count = random_range(1, 40);
          send_unload(random_range(0, 1), random_range(0, POP_WORDS - count), count);
        end
        5: begin
          choice = random_range(0, 26);
          if (trace) $display("  malformed kind %0d", choice);
          send_malformed(choice);
        end
        6: random_ring_access();
        7: begin
          check_error_bit("random traffic");
          clear_error();
        end
        8: begin
          u_source.gap_percent = random_range(0, 60);
          u_sink.ready_percent = random_range(20, 100);
        end
        default: begin
          nodes = random_range(1, window_nodes);
          set_config(nodes, random_omega(), random_force());
          if (trace) $display("  step of %0d nodes, omega %0d, force %0d", nodes, omega_reg, force_reg);
          drain(50000, "random step");
          start_step(chance(30) ? 3 : 1, commit);
          wait_core_cycles(30);
          if (chance(50)) random_ring_access();
          if (chance(50)) send_unload(model.cur, random_range(0, 5 * nodes - 1), 1);
          wait_done(20000, "random step");
          read_results(momentum, cycles);
          check_momentum(momentum, $sformatf("random step of %0d nodes", nodes));
        end
      endcase
    end
    check_error_bit("end of random traffic");
    send_unload_range(0, 0, 5 * window_slots);
    send_unload_range(1, 0, 5 * window_slots);
    drain(50000, "random traffic final unload");
  endtask

  task automatic test_random();
    u_source.gap_percent = random_range(0, 40);
    u_sink.ready_percent = random_range(40, 100);
    random_ring = 1;
    run_case("tests/cases/random.case", 1);
    random_ring = 0;
    random_traffic(150);
  endtask


  // ==========================================================================
  // Arbitration scenarios from the protocol check
  // ==========================================================================
  // Neighbor slot n feeds population i from word 5n + i/4, so a bank b is
  // reached with n = 5 (b - i/4) mod 8, 5 being the inverse of 5 mod 8.
  function automatic int slot_for_bank(int bank, int population);
    int residue;
    residue = ((5 * (bank - population / 4)) % 8 + 8) % 8;
    return residue + 8 * random_range(0, (window_slots - 1 - residue) / 8);
  endfunction

  function automatic void route_node(int slot, int banks [19]);
    logic [8:0] field;
    for (int i = 1; i < 19; i++) begin
      field = {1'b0, 8'(slot_for_bank(banks[i], i))};
    if (i <= 9) window_nbr[2 * slot][9 * (i - 1) +: 9] = field;
    else window_nbr[2 * slot + 1][9 * (i - 10) +: 9] = field;
    end
  endfunction

  task automatic arbitration_step(string what);
    int cycles;
    load_window(1, 1);
    set_config(window_nodes, OMEGA_TYPICAL, FORCE_TYPICAL);
    run_step(window_nodes, what, cycles);
    check_window_results(what);
    $display("arbitration: %s, %0d nodes in %0d cycles", what, window_nodes, cycles);
  endtask

  task automatic test_arbitration();
    int banks [19];

    // every read of node 0 in bank 0, so the index stage must hold node 2
    make_window(8, 24, 0, 2000);
    foreach (banks[i]) banks[i] = 0;
    route_node(0, banks);
    arbitration_step("index read held while the window is full");

    // node 0 holds bank 0 while node 1 finishes, then node 2 enters as its
    // last read is granted and must become the older slot
    make_window(8, 24, 0, 2000);
    banks = '{0, 0, 0, 0, 0, 0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6, 6, 7};
    route_node(0, banks);
    banks = '{5, 1, 1, 1, 2, 2, 2, 3, 3, 3, 4, 4, 4, 5, 5, 6, 6, 6, 7};
    route_node(1, banks);
    arbitration_step("node entering as the older slot finishes");

    // one hot bank for every node, so its write queue fills behind reads
    for (int bank = 0; bank < 8; bank++) begin
      make_window(24, 16, 0, 2000);
      foreach (banks[i]) banks[i] = bank;
      for (int s = 0; s < window_nodes; s++) route_node(s, banks);
      arbitration_step($sformatf("all reads in bank %0d", bank));
    end

    // each node in its own bank
    make_window(16, 16, 0, 2000);
    for (int s = 0; s < window_nodes; s++) begin
      foreach (banks[i]) banks[i] = s % 8;
      route_node(s, banks);
    end
    arbitration_step("each node in one bank");
  endtask

  // ==========================================================================
  // Results held for the host
  // ==========================================================================
  // At an idle port s_axis_tready is low for the counted cycles of a step
  // and two more.
  localparam int READY_EXTRA   = 2;
  localparam int RESULTS_OMEGA = 15000;
  localparam int RESULTS_FORCE = 300;
  localparam int SMALL_ROUNDS  = 8;
  localparam int LARGE_ROUNDS  = 8;

  typedef struct {
    logic [39:0] momentum;
    bit          known;
    int          cycles;
    int          replays;
  } step_record_t;

  step_record_t held_record;
  step_record_t started_record;
  step_record_t previous_record;
  bit           cycles_alternate = 0;
  int           results_checked  = 0;
  int           late_polls       = 0;

  // s_axis_tready low run of each step
  int           ready_runs [$];
  int           ready_low      = 0;
  bit           ready_armed    = 0;
  realtime      ready_end_time = 0;

  always @(negedge clk) begin
    if (ready_armed && s_axis_tready === 1'b0) begin
      ready_low++;
    end else if (ready_armed && ready_low > 0) begin
      ready_runs.push_back(ready_low);
      ready_end_time = $realtime;
      ready_low      = 0;
      ready_armed    = 0;
    end
  end

  task automatic results_start(int replays, string what);
    realtime commit;
    if (s_axis_tready !== 1'b1) fail($sformatf("%s: s_axis_tready low before the start", what));
    ready_armed = 1;
    start_step(1, commit);
    previous_record = started_record;
    started_record  = '{momentum: predicted_momentum, known: predicted_known, cycles: -1, replays: replays};
    if (predicted_known && previous_record.known && predicted_momentum === previous_record.momentum)
      fail($sformatf("bench: %s has the MOMENTUM of the step before it", what));
  endtask

  // A STATUS read that finds done makes the last step's results the held
  // ones. Returns the time at which the frame's address byte was taken.
  task automatic results_status(string what, output int status, output realtime taken);
    ring_result_t result;
    logic [39:0]  value;
    u_ring.read_register(REG_STATUS, value, result);
    if (!result.forwarded) fail("ring read of STATUS was not forwarded");
    status = int'(value[7:0]);
    taken  = result.commit_time - (register_width(REG_STATUS) + 1) * RING_PERIOD_NS;
    if ((status & ST_ERROR) != 0) fail($sformatf("%s: STATUS %02h, error set", what, status));
    if ((status & ST_DONE) == 0) return;
    if ((status & ST_BUSY) != 0) fail($sformatf("%s: STATUS %02h has done and busy together", what, status));
    if (step_running) begin
      step_running = 0;
      if (ready_runs.size() != 1) begin
        fail($sformatf("%s: %0d s_axis_tready low runs for one step", what, ready_runs.size()));
        ready_runs.delete();
      end else begin
        started_record.cycles = ready_runs.pop_front() - READY_EXTRA;
      end
      if (cycles_alternate && started_record.cycles == previous_record.cycles)
        fail($sformatf("bench: %s takes %0d cycles as the step before it", what, started_record.cycles));
    end
    held_record = started_record;
  endtask

  task automatic results_wait_done(string what);
    int      status;
    realtime taken;
    longint  deadline;
    deadline = core_cycles + 20000;
    forever begin
      results_status(what, status, taken);
      if ((status & ST_DONE) != 0) break;
      if (core_cycles > deadline) begin
        fail($sformatf("%s: no done within 20000 core cycles (STATUS %02h)", what, status));
        return;
      end
    end
  endtask

  // STEP_CYCLES and MOMENTUM back to back, both of the step last seen done.
  // Returns the time at which the MOMENTUM frame's address byte was taken.
  task automatic results_reads(string what, output realtime momentum_taken);
    ring_result_t result;
    logic [39:0]  value;
    string        later;

    reg_read(REG_STEP_CYCLES, value);
    later = "";
    if (step_running && ready_runs.size() > 0 && int'(value[15:0]) == ready_runs[0] - READY_EXTRA)
      later = ", as the step started since";
    if (int'(value[15:0]) != held_record.cycles)
      fail($sformatf("%s: STEP_CYCLES[15:0] %0d, the step seen done took %0d at the ports%s", what, value[15:0],
                     held_record.cycles, later));
    if (held_record.replays >= 0 && int'(value[31:16]) != held_record.replays)
      fail($sformatf("%s: STEP_CYCLES[31:16] %0d, the step seen done replays %0d", what, value[31:16],
                     held_record.replays));
    cycles_reg  = int'(value[15:0]);
    replays_reg = int'(value[31:16]);

    u_ring.read_register(REG_MOMENTUM, value, result);
    if (!result.forwarded) fail("ring read of MOMENTUM was not forwarded");
    momentum_taken = result.commit_time - (register_width(REG_MOMENTUM) + 1) * RING_PERIOD_NS;
    later = (step_running && started_record.known && value === started_record.momentum) ?
            ", that of the step started since" : "";
    if (!held_record.known) fail($sformatf("bench: %s, the model does not know the step seen done", what));
    else if (value !== held_record.momentum)
      fail($sformatf("%s: MOMENTUM %h, the step seen done gives %h%s", what, value, held_record.momentum, later));
    momentum_reg = value;
    results_checked++;
  endtask

  // New halo populations in the copy that the next step reads
  function automatic void halo_exchange();
    for (int w = 5 * window_nodes; w < 5 * window_slots; w++)
      for (int p = 0; p < 4; p++) window_pop[w][16*p +: 16] = 16'(random_range(-1500, 1500));
    load_pops(model.cur, 5 * window_nodes, 5 * (window_slots - window_nodes));
  endfunction

  // One fluid node, so the next step is done before the reads that follow
  // its start. The halo is loaded again before every step, which changes the
  // momentum from step to step.
  task automatic results_small_window();
    int      banks [19] = '{0, 1, 2, 3, 4, 5, 6, 7, 1, 2, 3, 4, 5, 6, 7, 1, 2, 3, 4};
    realtime taken;
    real     margin;
    real     margin_least;
    real     margin_most;
    string   what;

    // A lone node loses no read, since its writes follow its last read.
    make_window(1, 11, 0, 1500);
    route_node(0, banks);
    load_window(1, 1);
    set_config(1, RESULTS_OMEGA, RESULTS_FORCE);
    drain(50000, "one-node window");
    results_start(0, "one-node first step");
    results_wait_done("one-node first step");
    results_reads("one-node first step", taken);

    // start, STEP_CYCLES and MOMENTUM back to back, then STATUS until done
    margin_least = 1.0e9;
    margin_most  = 0.0;
    for (int round = 0; round < SMALL_ROUNDS; round++) begin
      what = $sformatf("one-node round %0d", round);
      halo_exchange();
      drain(50000, what);
      results_start(0, what);
      results_reads(what, taken);
      margin = (ready_runs.size() > 0) ? (taken - ready_end_time) / RING_PERIOD_NS : 0.0;
      if (margin < margin_least) margin_least = margin;
      if (margin > margin_most) margin_most = margin;
      results_wait_done(what);
    end
    results_reads("one-node last step", taken);
    $display("results: one-node steps of %0d cycles ended at the ports %0.1f to %0.1f ring cycles before the MOMENTUM read",
             held_record.cycles, margin_least, margin_most);
  endtask

  // STATUS polled back to back, with the results read after the first poll
  // and after every poll without done once the port has seen the step's end.
  // The lead differs from round to round, so that some poll takes its
  // address byte between the core's result load and STATUS.done.
  task automatic results_polls(string what, int lead);
    int      status;
    realtime taken;
    bit      first;
    first = 1;
    wait_ring_cycles(lead);
    forever begin
      results_status(what, status, taken);
      if ((status & ST_DONE) != 0) break;
      if (ready_runs.size() > 0 && taken > ready_end_time) late_polls++;
      if (first || ready_runs.size() > 0) results_reads($sformatf("%s, read after a poll without done", what), taken);
      first = 0;
    end
  endtask

  // Reads delayed past the step's end, after a STATUS read for the next
  // engine and a STATUS write, neither of which may take the results
  task automatic results_late(string what, int gap);
    ring_result_t result;
    realtime      taken;
    wait (ready_runs.size() > 0);
    wait_ring_cycles(gap);
    u_ring.access(1, 0, REG_STATUS, '0, 1, -1, 1, result);
    u_ring.access(0, 1, REG_STATUS, 40'hff, 1, -1, 1, result);
    results_reads($sformatf("%s, read after its end", what), taken);
  endtask

  // 192 fluid nodes, stepped over 192 and 96 in turn, with the reads late
  // in two rounds of four and after polls in the other two
  task automatic results_large_window();
    int      counts [2] = '{192, 96};
    int      replays [2];
    int      cycles [2];
    realtime taken;
    string   what;

    make_window(192, 12, 20, 1200);
    load_window(1, 1);

    // replay counts from steps read before the next start
    foreach (counts[k]) begin
      what = $sformatf("first step of %0d nodes", counts[k]);
      set_config(counts[k], RESULTS_OMEGA, RESULTS_FORCE);
      drain(50000, what);
      results_start(-1, what);
      results_wait_done(what);
      results_reads(what, taken);
      replays[k]             = replays_reg;
      cycles[k]              = cycles_reg;
      held_record.replays    = replays_reg;
      started_record.replays = replays_reg;
    end
    $display("results: steps of %0d and %0d nodes take %0d and %0d cycles, %0d and %0d of them replays", counts[0],
             counts[1], cycles[0], cycles[1], replays[0], replays[1]);

    cycles_alternate = 1;
    reg_write(REG_NODES, counts[0]);
    for (int round = 0; round < LARGE_ROUNDS; round++) begin
      what = $sformatf("round %0d of %0d nodes", round, counts[round % 2]);
      drain(50000, what);
      results_start(replays[round % 2], what);
      reg_write(REG_NODES, counts[(round + 1) % 2]);
      if ((round / 2) % 2 == 1) results_polls(what, round / 2);
      else results_late(what, 4 + round % 4);
      results_wait_done(what);
    end
    results_reads("last step of the window", taken);
    cycles_alternate = 0;
    $display("results: %0d polls found done clear after the step had ended at the ports", late_polls);
    if (late_polls == 0) fail("bench: no poll fell between the end of a step and its done, so the polls prove little");
  endtask

  task automatic test_results();
    results_small_window();
    results_large_window();
    $display("results: %0d reads of both results checked", results_checked);
  endtask

  // ==========================================================================
  // Replay count saturation
  // ==========================================================================
  // No real step reaches 65,535 replay cycles, so every bank is held by a
  // write for longer than that. The write queues are forced full at the
  // arbiter and kept from popping, which makes each pending read lose its
  // bank in every cycle. The hierarchy exists only in the RTL, so the case
  // is built with LBM_BENCH_RTL alone and reports itself as not run otherwise.
`ifdef LBM_BENCH_RTL
  localparam int SATURATION_NODES = 16;
  localparam int SATURATION_HOLD  = 65_800;

  task automatic hold_banks(bit hold);
    if (hold) begin
      force dut.wq_full = 8'hff;
      force dut.wq_pop  = 8'h00;
    end else begin
      release dut.wq_full;
      release dut.wq_pop;
    end
  endtask

  task automatic test_replay_saturation();
    int          cycles;
    int          reference_cycles;
    int          reference_replays;
    int          status;
    realtime     commit;
    logic [39:0] momentum;

    // A window of 80 words fills rows 0 to 9 of every bank. The stale queue
    // heads that the held banks write again lie in those rows of the copy
    // being written, so the step overwrites them after the release.
    make_window(SATURATION_NODES, 8, 20, 1500);
    load_window(1, 1);
    set_config(SATURATION_NODES, OMEGA_TYPICAL, FORCE_TYPICAL);
    run_step(SATURATION_NODES, "replay saturation reference", cycles);
    check_window_results("replay saturation reference");
    reference_cycles  = cycles_reg;
    reference_replays = replays_reg;
    $display("replay_saturation: reference step of %0d nodes, %0d cycles, %0d replays", SATURATION_NODES,
             reference_cycles, reference_replays);

    // held step
    // The forced queues grant writes that never retire, so the RTL's bounds
    // on step length and replays do not hold for this step.
    drain(5000, "replay saturation");
    $assertoff(0, dut.u_step_control.step_length, dut.u_step_control.step_replays_bound);
    @(negedge clk);
    hold_banks(1);
    start_step(1, commit);
    wait_core_cycles(SATURATION_HOLD / 2);
    status_expect(8'h03, ST_BUSY, "halfway through the held step");
    reg_expect(REG_STEP_CYCLES, step_cycles_value(), "STEP_CYCLES read during the held step");
    wait_core_cycles(SATURATION_HOLD / 2);
    status_expect(8'h03, ST_BUSY, "end of the held step");
    @(negedge clk);
    hold_banks(0);
    wait_done(20000, "released step");
    read_results(momentum, cycles);
    check_momentum(momentum, "released step");
    if (cycles != 65535 || replays_reg != 65535)
      fail($sformatf("released step: STEP_CYCLES %0d cycles, %0d replays, expected both saturated at 65535", cycles,
                     replays_reg));
    check_window_results("released step");
    $display("replay_saturation: held step read %0d cycles, %0d replays", cycles, replays_reg);
    $asserton(0, dut.u_step_control.step_length, dut.u_step_control.step_replays_bound);

    // the next start clears both counts
    run_step(SATURATION_NODES, "step after the saturation", cycles);
    check_window_results("step after the saturation");
    if (cycles != reference_cycles || replays_reg != reference_replays)
      fail($sformatf("step after the saturation: %0d cycles, %0d replays, the same window took %0d and %0d",
                     cycles, replays_reg, reference_cycles, reference_replays));
    wait_not_busy(status, 1000, "end of the saturation case");
  endtask
`endif

  // ==========================================================================
  // Run selection
  // ==========================================================================
  // Each run has its own process, so that no single process holds the code
  // of every test.
  bit ready = 0;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    u_source.trace = trace;
    u_sink.trace   = trace;
    random_seed(seed);
    $display("lbm_engine_tb: test %s, seed %0d", test_name, seed);
`ifndef LBM_BENCH_RTL
    // a netlist has no hierarchy to force
    if (test_name == "replay_saturation") begin
      $display("replay_saturation: NOT RUN, it forces nets inside the RTL and this build lacks LBM_BENCH_RTL");
      $display("BENCH NOT RUN");
      $finish;
    end
`endif
    power_on();
    ready = 1;
    case (test_name)
      "workload", "conflict_free", "bounce_back", "streams", "ring", "results", "resets", "errors", "random",
      "arbitration", "replay_saturation": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

  initial begin : run_workload
    wait (ready);
    if (test_name == "workload") begin
      run_workload_samples();
      finish_run();
    end
  end

  initial begin : run_conflict_free
    wait (ready);
    if (test_name == "conflict_free") begin
      run_conflict_free_windows();
      finish_run();
    end
  end

  initial begin : run_bounce_back
    wait (ready);
    if (test_name == "bounce_back") begin
      run_case("tests/cases/bounce_back.case", 0);
      finish_run();
    end
  end

  initial begin : run_streams
    wait (ready);
    if (test_name == "streams") begin
      u_source.gap_percent = 25;
      u_sink.ready_percent = 70;
      run_case("tests/cases/streams.case", 0);
      test_streams();
      finish_run();
    end
  end

  initial begin : run_ring
    wait (ready);
    if (test_name == "ring") begin
      test_ring();
      finish_run();
    end
  end

  initial begin : run_results
    wait (ready);
    if (test_name == "results") begin
      test_results();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (ready);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (ready);
    if (test_name == "errors") begin
      test_errors();
      run_case("tests/cases/errors.case", 0);
      finish_run();
    end
  end

  initial begin : run_arbitration
    wait (ready);
    if (test_name == "arbitration") begin
      test_arbitration();
      finish_run();
    end
  end

  initial begin : run_random
    wait (ready);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

`ifdef LBM_BENCH_RTL
  initial begin : run_replay_saturation
    wait (ready);
    if (test_name == "replay_saturation") begin
      test_replay_saturation();
      finish_run();
    end
  end
`endif

endmodule
