// ============================================================================
// lbm_bench_pkg.sv : testbench reference model and shared checks
// ============================================================================
package lbm_bench_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // --------------------------------------------------------------------------
  // Sizes and lattice constants
  // --------------------------------------------------------------------------
  localparam int SLOTS      = 204;
  localparam int POP_WORDS  = 1020;
  localparam int NBR_WORDS  = 512;
  localparam int MAX_NODES  = 192;

  localparam int CX  [19] = '{0, 1, -1, 0, 0, 0, 0, 1, -1, 1, -1, 1, -1, 1, -1, 0, 0, 0, 0};
  localparam int CY  [19] = '{0, 0, 0, 1, -1, 0, 0, 1, -1, -1, 1, 0, 0, 0, 0, 1, -1, 1, -1};
  localparam int CZ  [19] = '{0, 0, 0, 0, 0, 1, -1, 0, 0, 0, 0, 1, -1, -1, 1, 1, -1, -1, 1};
  localparam int OPP [19] = '{0, 2, 1, 4, 3, 6, 5, 8, 7, 10, 9, 12, 11, 14, 13, 16, 15, 18, 17};

  localparam longint WEIGHT [19] = '{87381, 14564, 14564, 14564, 14564, 14564, 14564,
                                     7282, 7282, 7282, 7282, 7282, 7282,
                                     7282, 7282, 7282, 7282, 7282, 7282};
  localparam longint FORCE_K [19] = '{0, 2731, 2731, 2731, 2731, 2731, 2731,
                                      1365, 1365, 1365, 1365, 1365, 1365,
                                      1365, 1365, 1365, 1365, 1365, 1365};

  // Register map
  localparam int REG_CTRL        = 0;
  localparam int REG_STATUS      = 1;
  localparam int REG_NODES       = 2;
  localparam int REG_OMEGA       = 3;
  localparam int REG_FORCE       = 4;
  localparam int REG_MOMENTUM    = 5;
  localparam int REG_STEP_CYCLES = 6;

  localparam int ST_BUSY  = 1;
  localparam int ST_DONE  = 2;
  localparam int ST_ERROR = 4;
  localparam int ST_CUR   = 8;

  localparam logic [127:0] RESET_MARKER = 128'h0f;

  // Expected output beat, compared where mask bits are set
  typedef struct {
    bit           last;
    logic [127:0] data;
    logic [127:0] mask;
    int           epoch;
    int           line;
  } beat_t;

  // Outcome of one ring frame as seen at ring_out
  typedef struct {
    int          id;
    bit          forwarded;
    logic [39:0] value;
    int          captured;
    realtime     commit_time;
  } ring_result_t;

  // --------------------------------------------------------------------------
  // Run bookkeeping
  // --------------------------------------------------------------------------
  int fail_count = 0;
  int note_count = 0;

  function automatic void fail(string message);
    fail_count++;
    $display("BENCH ERROR at %0t ps: %s", $time, message);
    if (fail_count >= 25) begin
      $display("BENCH FAIL (%0d errors, stopped early)", fail_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    note_count++;
    if (note_count <= 40) $display("NOTE at %0t ps: %s", $time, message);
  endfunction

  // xorshift32, so that a seed repeats a run on every simulator
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed ^ 32'h9e37_79b9;
    if (random_state == 0) random_state = 1;
  endfunction

  function automatic int unsigned random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % unsigned'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return (random32() % 100) < unsigned'(percent);
  endfunction

  function automatic int register_width(int address);
    case (address)
      REG_CTRL, REG_STATUS, REG_NODES: return 1;
      REG_OMEGA, REG_FORCE: return 2;
      REG_STEP_CYCLES: return 4;
      REG_MOMENTUM: return 5;
      default: return 0;
    endcase
  endfunction

  // Data bytes that make a frame complete. A STEP_CYCLES read needs only
  // the two bytes of the cycle count.
  function automatic int register_least_width(int address);
    return (address == REG_STEP_CYCLES) ? 2 : register_width(address);
  endfunction

  // Filler in the data bytes of a STEP_CYCLES read, so that a byte the
  // engine fails to replace cannot pass for a replay count of zero
  localparam logic [39:0] READ_FILLER = 40'h00_c3_5a_a5_3c;

  function automatic logic [127:0] header(int opcode, int copy, int first, int count);
    logic [127:0] h;
    h = '0;
    h[3:0]   = opcode[3:0];
    h[4]     = copy[0];
    h[25:16] = first[9:0];
    h[42:32] = count[10:0];
    return h;
  endfunction

  // --------------------------------------------------------------------------
  // Fixed-point arithmetic
  // --------------------------------------------------------------------------
  function automatic longint rne(longint value, int bits);
    longint quotient;
    longint remainder;
    longint half;
    if (bits == 0) return value;
    quotient  = value >>> bits;
    remainder = value - (quotient <<< bits);
    half      = 64'sd1 <<< (bits - 1);
    if (remainder > half || (remainder == half && quotient[0])) quotient = quotient + 1;
    return quotient;
  endfunction

  function automatic longint sat(longint value, int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) return high;
    if (value < low) return low;
    return value;
  endfunction

  // Collision of one node. Populations are packed 16 bits each, population 0
  // in bits 15:0, so the result is the node's five words in order.
  function automatic logic [319:0] collide(logic [319:0] pops, longint omega, longint force_g,
                                           output longint ux_out);
    longint d [19];
    longint sum_rho, sum_x, sum_y, sum_z;
    longint rho, ux, uy, uz, usq;
    longint cu, t2, t3, a, eq, diff, v;
    logic [319:0] result;

    sum_rho = 0;
    sum_x   = 0;
    sum_y   = 0;
    sum_z   = 0;
    for (int i = 0; i < 19; i++) begin
      d[i]    = longint'($signed(pops[16*i +: 16]));
      sum_rho = sum_rho + d[i];
      sum_x   = sum_x + CX[i] * d[i];
      sum_y   = sum_y + CY[i] * d[i];
      sum_z   = sum_z + CZ[i] * d[i];
    end
    // Q.14 to Q.18 is a shift by 4 bits
    rho = sat(sum_rho <<< 4, 20);
    ux  = sat(sum_x <<< 4, 20);
    uy  = sat(sum_y <<< 4, 20);
    uz  = sat(sum_z <<< 4, 20);
    usq = sat(rne(ux * ux + uy * uy + uz * uz, 18), 20);

    result = '0;
    for (int i = 0; i < 19; i++) begin
      cu   = CX[i] * ux + CY[i] * uy + CZ[i] * uz;
      t2   = rne(9 * cu * cu, 19);
      t3   = rne(3 * usq, 1);
      a    = rho + 3 * cu + t2 - t3;
      eq   = sat(rne(a * WEIGHT[i], 18), 20);
      diff = eq - 16 * d[i];
      v    = (d[i] <<< 18) + omega * diff + CX[i] * force_g * FORCE_K[i];
      result[16*i +: 16] = 16'(sat(rne(v, 18), 16));
    end
    ux_out = ux;
    return result;
  endfunction

  // --------------------------------------------------------------------------
  // Engine model: memories, packet decode and steps
  // --------------------------------------------------------------------------
  class engine_model;
    logic [63:0]  pop       [2][POP_WORDS];
    bit           pop_known [2][POP_WORDS];
    logic [127:0] nbr       [NBR_WORDS];
    bit           nbr_known [NBR_WORDS];
    int           cur;
    int           error_events;

    // decoder state
    int           state;        // 0 header, 1 payload, 2 drop through tlast
    int           opcode;
    int           copy;
    int           first;
    int           count;
    int           beat_index;
    int           beat_total;
    int           epoch;
    int           line;
    beat_t        responses [$];

    function new();
      for (int c = 0; c < 2; c++)
        for (int w = 0; w < POP_WORDS; w++) begin
          pop[c][w]       = '0;
          pop_known[c][w] = 0;
        end
      for (int w = 0; w < NBR_WORDS; w++) begin
        nbr[w]       = '0;
        nbr_known[w] = 0;
      end
      cur          = 0;
      error_events = 0;
      state        = 0;
      opcode       = 0;
      copy         = 0;
      first        = 0;
      count        = 0;
      beat_index   = 0;
      beat_total   = 0;
      epoch        = 0;
      line         = 0;
    endfunction

    function void push_response(bit last, logic [127:0] data, logic [127:0] mask);
      beat_t b;
      b.last  = last;
      b.data  = data;
      b.mask  = mask;
      b.epoch = epoch;
      b.line  = line;
      responses.push_back(b);
    endfunction

    function void malformed(bit last);
      error_events++;
      state = last ? 0 : 2;
    endfunction

    // One beat as taken by the engine
    function void take_beat(bit last, logic [127:0] data);
      int limit;
      int word;
      logic [127:0] beat_data;
      logic [127:0] beat_mask;

      case (state)
        0: begin
          opcode = int'(data[3:0]);
          copy   = int'(data[4]);
          first  = int'(data[25:16]);
          count  = int'(data[42:32]);
          case (opcode)
            0: if (!last) malformed(last);
            3: begin
              if (!last || count == 0 || first + count > POP_WORDS) malformed(last);
              else begin
                push_response(0, data, '1);
                for (int j = 0; j < (count + 1) / 2; j++) begin
                  word      = first + 2 * j;
                  beat_data = '0;
                  beat_mask = '0;
                  beat_data[63:0] = pop[copy][word];
                  if (pop_known[copy][word]) beat_mask[63:0] = '1;
                  if (2 * j + 1 < count) begin
                    beat_data[127:64] = pop[copy][word + 1];
                    if (pop_known[copy][word + 1]) beat_mask[127:64] = '1;
                  end
                  push_response(j == (count + 1) / 2 - 1, beat_data, beat_mask);
                end
              end
            end
            1, 2: begin
              limit = (opcode == 1) ? POP_WORDS : NBR_WORDS;
              if (count == 0 || first + count > limit) malformed(last);
              else if (last) error_events++;
              else begin
                state      = 1;
                beat_index = 0;
                beat_total = (opcode == 1) ? (count + 1) / 2 : count;
              end
            end
            default: malformed(last);
          endcase
        end

        1: begin
          if (opcode == 1) begin
            word = first + 2 * beat_index;
            pop[copy][word]       = data[63:0];
            pop_known[copy][word] = 1;
            if (2 * beat_index + 1 < count) begin
              pop[copy][word + 1]       = data[127:64];
              pop_known[copy][word + 1] = 1;
            end
          end else begin
            nbr[first + beat_index]       = data;
            nbr_known[first + beat_index] = 1;
          end
          if (last) begin
            if (beat_index < beat_total - 1) error_events++;
            state = 0;
          end else if (beat_index == beat_total - 1) begin
            error_events++;
            state = 2;
          end else begin
            beat_index++;
          end
        end

        default: if (last) state = 0;
      endcase
    endfunction

    // Words that a load in progress may or may not have written
    function void forget_packet();
      if (state == 1) begin
        if (opcode == 1)
          for (int w = first; w < first + count; w++) pop_known[copy][w] = 0;
        else
          for (int w = first; w < first + count; w++) nbr_known[w] = 0;
      end
    endfunction

    // Core reset: the cut packet's tail is dropped through the first tlast
    function void core_reset();
      forget_packet();
      state = 2;
      cur   = 0;
      epoch++;
    endfunction

    function void forget_step_results(int copy_written, int nodes);
      for (int w = 0; w < 5 * nodes && w < POP_WORDS; w++) pop_known[copy_written][w] = 0;
    endfunction

    function void forget_all();
      for (int c = 0; c < 2; c++)
        for (int w = 0; w < POP_WORDS; w++) pop_known[c][w] = 0;
    endfunction

    function logic [15:0] population(int copy_read, int slot, int index);
      return pop[copy_read][5 * slot + index / 4][16 * (index % 4) +: 16];
    endfunction

    function bit population_known(int copy_read, int slot, int index);
      return pop_known[copy_read][5 * slot + index / 4];
    endfunction

    // One step over slots 0 to nodes-1. The gather and the sums are written
    // without method calls inside their loops, because one simulator lost
    // method locals across such calls.
    logic [39:0]  step_sum;
    bit           step_known;
    bit           step_bad_link;
    bit           node_known [MAX_NODES];
    logic [319:0] gathered [MAX_NODES];
    logic [319:0] updated [MAX_NODES];

    function void gather(int slot);
      logic [8:0] field;
      int         source_slot;
      int         source_pop;
      int         word;
      node_known[slot] = nbr_known[2 * slot] && nbr_known[2 * slot + 1];
      gathered[slot]   = '0;
      for (int i = 0; i < 19; i++) begin
        source_slot = slot;
        source_pop  = 0;
        if (i > 0) begin
          field = (i <= 9) ? nbr[2 * slot][9 * (i - 1) +: 9] : nbr[2 * slot + 1][9 * (i - 10) +: 9];
          if (field[8] || field[7:0] >= SLOTS) source_pop = OPP[i];
          else begin
            source_slot = int'(field[7:0]);
            source_pop  = i;
          end
        end
        word = 5 * source_slot + source_pop / 4;
        gathered[slot][16*i +: 16] = pop[cur][word][16 * (source_pop % 4) +: 16];
        if (!pop_known[cur][word]) node_known[slot] = 0;
      end
    endfunction

    function bit has_bad_link(int nodes);
      logic [8:0] field;
      for (int s = 0; s < nodes; s++)
        for (int i = 1; i < 19; i++) begin
          field = (i <= 9) ? nbr[2 * s][9 * (i - 1) +: 9] : nbr[2 * s + 1][9 * (i - 10) +: 9];
          if (!field[8] && field[7:0] >= SLOTS) return 1;
        end
      return 0;
    endfunction

    function void step(int nodes, int omega, int force_g, output logic [39:0] momentum,
                       output bit momentum_known, output bit neighbor_error);
      longint ux;

      step_sum      = '0;
      step_known    = 1;
      step_bad_link = has_bad_link(nodes);
      for (int s = 0; s < nodes; s++) gather(s);
      for (int s = 0; s < nodes; s++) begin
        updated[s] = collide(gathered[s], longint'(unsigned'(16'(omega))), longint'(signed'(16'(force_g))), ux);
        step_sum   = step_sum + 40'(ux);
        if (!node_known[s]) step_known = 0;
      end

      for (int s = 0; s < nodes; s++)
        for (int k = 0; k < 5; k++) begin
          pop[1 - cur][5 * s + k]       = updated[s][64*k +: 64];
          pop_known[1 - cur][5 * s + k] = node_known[s];
        end
      if (step_bad_link) error_events++;
      cur            = 1 - cur;
      momentum       = step_sum;
      momentum_known = step_known;
      neighbor_error = step_bad_link;
    endfunction
  endclass

endpackage
