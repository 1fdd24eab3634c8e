// ============================================================================
// stream_port.sv : AXI4-Stream packet port to the banks
// ============================================================================
module stream_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_enable,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic         step_active,
  input  logic         start_pending,
  output logic         packet_active,
  output logic         stream_error,

  output logic [7:0]   sp_req_valid,
  output logic [7:0]   sp_req_write,
  output logic [63:0]  sp_req_addr,
  output logic [511:0] sp_req_wdata,
  output logic [87:0]  sp_req_tag,

  input  logic [7:0]   rd_valid,
  // Only the stream flag and the word half of each tag are used here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [87:0]  rd_tag,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [511:0] rd_data,

  output logic         nbr_wr_en,
  output logic         nbr_wr_sel,
  output logic [7:0]   nbr_wr_addr,
  output logic [127:0] nbr_wr_data
);

  localparam logic [3:0]  OP_NOP        = 4'd0;
  localparam logic [3:0]  OP_LOAD_POP   = 4'd1;
  localparam logic [3:0]  OP_LOAD_NBR   = 4'd2;
  localparam logic [3:0]  OP_UNLOAD     = 4'd3;
  localparam logic [3:0]  OP_MARKER     = 4'd15;
  localparam logic [11:0] POP_WORDS     = 12'd1020;
  localparam logic [11:0] NBR_WORDS     = 12'd512;

  // Output buffer entries behind the output register. A read holds its
  // credit for six cycles from issue to leaving m_axis, so five entries and
  // the output register keep an unload at one beat per cycle.
  localparam int          OUT_DEPTH     = 5;
  localparam logic [2:0]  OUT_CREDITS   = 3'd6;

  localparam logic [2:0]  ST_FLUSH      = 3'd0;
  localparam logic [2:0]  ST_IDLE       = 3'd1;
  localparam logic [2:0]  ST_DROP       = 3'd2;
  localparam logic [2:0]  ST_LOAD_POP   = 3'd3;
  localparam logic [2:0]  ST_LOAD_NBR   = 3'd4;
  localparam logic [2:0]  ST_UNLOAD     = 3'd5;

  // ==========================================================================
  // Input skid buffer
  // ==========================================================================

  logic         in_take;
  logic         in_pop;
  logic [1:0]   in_count;
  logic [1:0]   in_count_next;
  logic         in_write_ptr;
  logic         in_read_ptr;
  logic [128:0] in_entry0;
  logic [128:0] in_entry1;
  logic         in_clk0;
  logic         in_clk1;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         in_packet;
  logic         in_packet_next;

  assign in_take       = s_axis_tvalid & s_axis_tready;
  assign in_count_next = in_count + {1'b0, in_take} - {1'b0, in_pop};

  clock_gate u_in_gate0 (
    .clk         (clk),
    .enable      (in_take & ~in_write_ptr),
    .test_enable (test_enable),
    .gated_clk   (in_clk0)
  );

  clock_gate u_in_gate1 (
    .clk         (clk),
    .enable      (in_take & in_write_ptr),
    .test_enable (test_enable),
    .gated_clk   (in_clk1)
  );

  always_ff @(posedge in_clk0) begin
    in_entry0 <= {s_axis_tlast, s_axis_tdata};
  end

  always_ff @(posedge in_clk1) begin
    in_entry1 <= {s_axis_tlast, s_axis_tdata};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_count     <= 2'd0;
      in_write_ptr <= 1'b0;
      in_read_ptr  <= 1'b0;
    end else begin
      in_count <= in_count_next;
      if (in_take) begin
        in_write_ptr <= ~in_write_ptr;
      end
      if (in_pop) begin
        in_read_ptr <= ~in_read_ptr;
      end
    end
  end

  assign head_valid = (in_count != 2'd0);
  assign head_data  = in_read_ptr ? in_entry1[127:0] : in_entry0[127:0];
  assign head_last  = in_read_ptr ? in_entry1[128] : in_entry0[128];

  // Packet seen at the port, from a beat without tlast to the beat with it
  always_comb begin
    in_packet_next = in_packet;
    if (in_take) begin
      in_packet_next = ~s_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      in_packet <= 1'b0;
    end else begin
      in_packet <= in_packet_next;
    end
  end

  // ==========================================================================
  // Beats taken as the reset arrives
  // ==========================================================================

  // The reset acts two or three cycles after rst_n falls, and the fabric
  // counts beats taken in that time as sent after the reset. A beat with
  // tlast among them has ended the cut packet, so the drop through the next
  // tlast is skipped.
  logic [2:0] recent_last;
  logic [1:0] reset_age;
  logic       flush_closed;

  always_ff @(posedge clk) begin
    recent_last <= {recent_last[1:0], in_take & s_axis_tlast};
    reset_age   <= rst ? {reset_age[0], 1'b1} : 2'b00;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      if (reset_age == 2'b01) begin
        flush_closed <= |recent_last;
      end
    end else begin
      flush_closed <= 1'b0;
    end
  end

  // ==========================================================================
  // Header fields
  // ==========================================================================

  logic [3:0]  head_opcode;
  logic        head_copy;
  logic [9:0]  head_first;
  logic [10:0] head_count;
  logic [11:0] head_end;
  logic        head_count_ok;
  logic        pop_range_ok;
  logic        nbr_range_ok;

  assign head_opcode   = head_data[3:0];
  assign head_copy     = head_data[4];
  assign head_first    = head_data[25:16];
  assign head_count    = head_data[42:32];
  assign head_end      = {2'd0, head_first} + {1'b0, head_count};
  assign head_count_ok = (head_count != 11'd0);
  assign pop_range_ok  = head_count_ok & (head_end <= POP_WORDS);
  assign nbr_range_ok  = head_count_ok & (head_end <= NBR_WORDS);

  // ==========================================================================
  // Output credits
  // ==========================================================================

  logic [3:0] return_valid;
  logic [3:0] return_last;
  logic [3:0] return_high;
  logic [2:0] out_count;
  logic       out_valid;
  logic       out_leave;
  logic [2:0] returns_in_flight;
  logic [3:0] credits_used;
  logic       credit_ok;
  logic       returns_idle;

  assign out_leave         = out_valid & m_axis_tready;
  assign returns_in_flight = {2'd0, return_valid[0]} + {2'd0, return_valid[1]}
                           + {2'd0, return_valid[2]} + {2'd0, return_valid[3]};
  assign credits_used      = {1'b0, out_count} + {3'd0, out_valid}
                           + {1'b0, returns_in_flight} - {3'd0, out_leave};
  assign credit_ok         = (credits_used < {1'b0, OUT_CREDITS});
  assign returns_idle      = (return_valid == 4'd0);

  // ==========================================================================
  // Packet decode
  // ==========================================================================

  logic [2:0]  state;
  logic [2:0]  state_next;
  logic        marker_pending;
  logic        copy;
  logic        copy_next;
  logic [9:0]  word;
  logic [9:0]  word_next;
  logic [10:0] words_left;
  logic [10:0] words_left_next;
  logic        error_pulse;
  logic        issue_write;
  logic        issue_read;
  logic        issue_nbr;
  logic        issue_high;
  logic        issue_last;
  logic        echo_push;
  logic        two_left;
  logic        last_pop_beat;
  logic        last_nbr_beat;

  assign two_left      = (words_left >= 11'd2);
  assign last_pop_beat = (words_left <= 11'd2);
  assign last_nbr_beat = (words_left == 11'd1);

  always_comb begin
    state_next      = state;
    copy_next       = copy;
    word_next       = word;
    words_left_next = words_left;
    in_pop          = 1'b0;
    error_pulse     = 1'b0;
    issue_write     = 1'b0;
    issue_read      = 1'b0;
    issue_nbr       = 1'b0;
    issue_high      = 1'b0;
    issue_last      = 1'b0;
    echo_push       = 1'b0;

    case (state)

      // Tail of a packet cut by the core reset
      ST_FLUSH: begin
        if (flush_closed) begin
          state_next = ST_IDLE;
        end else if (head_valid) begin
          in_pop = 1'b1;
          if (head_last) begin
            state_next = ST_IDLE;
          end
        end
      end

      // Tail of a malformed packet
      ST_DROP: begin
        if (head_valid) begin
          in_pop = 1'b1;
          if (head_last) begin
            state_next = ST_IDLE;
          end
        end
      end

      ST_IDLE: begin
        copy_next       = head_copy;
        word_next       = head_first;
        words_left_next = head_count;
        if (head_valid) begin
          case (head_opcode)
            OP_NOP: begin
              in_pop = 1'b1;
              if (!head_last) begin
                error_pulse = 1'b1;
                state_next  = ST_DROP;
              end
            end
            OP_LOAD_POP: begin
              in_pop = 1'b1;
              if (!pop_range_ok || head_last) begin
                error_pulse = 1'b1;
                state_next  = head_last ? ST_IDLE : ST_DROP;
              end else begin
                state_next = ST_LOAD_POP;
              end
            end
            OP_LOAD_NBR: begin
              in_pop = 1'b1;
              if (!nbr_range_ok || head_last) begin
                error_pulse = 1'b1;
                state_next  = head_last ? ST_IDLE : ST_DROP;
              end else begin
                state_next = ST_LOAD_NBR;
              end
            end
            OP_UNLOAD: begin
              if (!pop_range_ok || !head_last) begin
                in_pop      = 1'b1;
                error_pulse = 1'b1;
                state_next  = head_last ? ST_IDLE : ST_DROP;
              end else if (!marker_pending && returns_idle && credit_ok) begin
                // The header copy goes out only after the reads of an earlier
                // unload have returned, so the responses stay in order.
                in_pop     = 1'b1;
                echo_push  = 1'b1;
                state_next = ST_UNLOAD;
              end
            end
            default: begin
              in_pop      = 1'b1;
              error_pulse = 1'b1;
              state_next  = head_last ? ST_IDLE : ST_DROP;
            end
          endcase
        end
      end

      ST_LOAD_POP: begin
        if (head_valid) begin
          in_pop          = 1'b1;
          issue_write     = 1'b1;
          issue_high      = two_left;
          word_next       = word + (two_left ? 10'd2 : 10'd1);
          words_left_next = words_left - (two_left ? 11'd2 : 11'd1);
          if (last_pop_beat) begin
            error_pulse = ~head_last;
            state_next  = head_last ? ST_IDLE : ST_DROP;
          end else if (head_last) begin
            error_pulse = 1'b1;
            state_next  = ST_IDLE;
          end
        end
      end

      ST_LOAD_NBR: begin
        if (head_valid) begin
          in_pop          = 1'b1;
          issue_nbr       = 1'b1;
          word_next       = word + 10'd1;
          words_left_next = words_left - 11'd1;
          if (last_nbr_beat) begin
            error_pulse = ~head_last;
            state_next  = head_last ? ST_IDLE : ST_DROP;
          end else if (head_last) begin
            error_pulse = 1'b1;
            state_next  = ST_IDLE;
          end
        end
      end

      ST_UNLOAD: begin
        if (credit_ok) begin
          issue_read      = 1'b1;
          issue_high      = two_left;
          issue_last      = last_pop_beat;
          word_next       = word + (two_left ? 10'd2 : 10'd1);
          words_left_next = words_left - (two_left ? 11'd2 : 11'd1);
          if (last_pop_beat) begin
            state_next = ST_IDLE;
          end
        end
      end

      // State codes outside the six above
      default: state_next = ST_IDLE;

    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= ST_FLUSH;
    end else begin
      state <= state_next;
    end
  end

  // Counters are qualified by the state
  always_ff @(posedge clk) begin
    copy       <= copy_next;
    word       <= word_next;
    words_left <= words_left_next;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_error <= 1'b0;
    end else begin
      stream_error <= error_pulse;
    end
  end

  // ==========================================================================
  // Ready and packet activity
  // ==========================================================================

  logic issue_any;
  logic packet_active_next;

  assign issue_any = issue_write | issue_read | issue_nbr;

  // Activity lasts one cycle past the last issue, so the last request has
  // left the request register before a step can take the banks. A pending
  // start closes the input at the end of the packet in progress, so a
  // stream of packets cannot hold it off.
  assign packet_active_next = in_packet_next
                            | (in_count_next != 2'd0)
                            | (state_next == ST_UNLOAD)
                            | issue_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      packet_active <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      packet_active <= packet_active_next;
      s_axis_tready <= ~step_active
                     & ~(start_pending & ~in_packet_next)
                     & (in_count_next != 2'd2);
    end
  end

  // ==========================================================================
  // Request register
  // ==========================================================================

  logic         request_clk;
  logic         request_pop;
  logic         request_write;
  logic         request_high;
  logic         request_nbr;
  logic         request_copy;
  logic [9:0]   request_word_low;
  logic [9:0]   request_word_high;
  logic [127:0] request_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      request_pop   <= 1'b0;
      request_write <= 1'b0;
      request_nbr   <= 1'b0;
    end else begin
      request_pop   <= issue_write | issue_read;
      request_write <= issue_write;
      request_nbr   <= issue_nbr;
    end
  end

  // Addresses load on every issue, data only on writes
  logic request_data_clk;

  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (issue_any),
    .test_enable (test_enable),
    .gated_clk   (request_clk)
  );

  clock_gate u_request_data_gate (
    .clk         (clk),
    .enable      (issue_write | issue_nbr),
    .test_enable (test_enable),
    .gated_clk   (request_data_clk)
  );

  always_ff @(posedge request_clk) begin
    request_high      <= issue_high;
    request_copy      <= copy;
    request_word_low  <= word;
    request_word_high <= word + 10'd1;
  end

  always_ff @(posedge request_data_clk) begin
    request_data <= head_data;
  end

  // Per-bank requests. The two words of a beat are consecutive, so they
  // always fall in different banks.
  for (genvar b = 0; b < 8; b++) begin : g_request
    logic low_hit;
    logic high_hit;

    assign low_hit  = request_pop & (request_word_low[2:0] == 3'(b));
    assign high_hit = request_pop & request_high & (request_word_high[2:0] == 3'(b));

    assign sp_req_valid[b]          = low_hit | high_hit;
    assign sp_req_write[b]          = request_write & (low_hit | high_hit);
    assign sp_req_addr[8*b +: 8]    = {request_copy, high_hit ? request_word_high[9:3] : request_word_low[9:3]};
    assign sp_req_wdata[64*b +: 64] = high_hit ? request_data[127:64] : request_data[63:0];
    assign sp_req_tag[11*b +: 11]   = {1'b1, 9'd0, high_hit};
  end

  assign nbr_wr_en   = request_nbr;
  assign nbr_wr_sel  = request_word_low[0];
  assign nbr_wr_addr = request_word_low[8:1];
  assign nbr_wr_data = request_data;

  // ==========================================================================
  // Read returns
  // ==========================================================================

  // The bank answers a request three cycles after it is presented, and the
  // request register adds one, so a read returns four cycles after issue.
  logic [63:0] return_low;
  logic [63:0] return_high_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= {return_valid[2:0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    return_last <= {return_last[2:0], issue_last};
    return_high <= {return_high[2:0], issue_high};
  end

  logic [7:0] rd_tag_stream;
  logic [7:0] rd_tag_high;

  for (genvar b = 0; b < 8; b++) begin : g_return_tag
    assign rd_tag_stream[b] = rd_tag[11*b + 10];
    assign rd_tag_high[b]   = rd_tag[11*b];
  end

  always_comb begin
    return_low       = 64'd0;
    return_high_word = 64'd0;
    for (int b = 0; b < 8; b++) begin
      if (rd_valid[b] && rd_tag_stream[b]) begin
        if (rd_tag_high[b]) begin
          return_high_word = return_high_word | rd_data[64*b +: 64];
        end else begin
          return_low = return_low | rd_data[64*b +: 64];
        end
      end
    end
    if (!return_high[3]) begin
      return_high_word = 64'd0;
    end
  end

  // ==========================================================================
  // Output buffer
  // ==========================================================================

  logic         out_push;
  logic [128:0] out_push_beat;
  logic         out_pop;
  logic [2:0]   out_write_ptr;
  logic [2:0]   out_read_ptr;
  logic [OUT_DEPTH-1:0][128:0] out_entries;
  logic [128:0] out_head;
  logic         marker_push;
  logic         out_clk;
  logic [127:0] out_data;
  logic         out_last;

  assign marker_push = marker_pending;

  always_comb begin
    out_push      = 1'b0;
    out_push_beat = {1'b0, return_high_word, return_low};
    if (marker_push) begin
      out_push      = 1'b1;
      out_push_beat = {1'b1, 124'd0, OP_MARKER};
    end else if (echo_push) begin
      out_push      = 1'b1;
      out_push_beat = {1'b0, head_data};
    end else if (return_valid[3]) begin
      out_push      = 1'b1;
      out_push_beat = {return_last[3], return_high_word, return_low};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marker_pending <= 1'b1;
    end else begin
      marker_pending <= 1'b0;
    end
  end

  for (genvar e = 0; e < OUT_DEPTH; e++) begin : g_out_entry
    logic         entry_clk;
    logic [128:0] entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (out_push && out_write_ptr == 3'(e)),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= out_push_beat;
    end

    assign out_entries[e] = entry;
  end

  // The pointer never passes OUT_DEPTH - 1. The loop keeps the unused codes
  // on entry 0 rather than reading past the array.
  always_comb begin
    out_head = out_entries[0];
    for (int e = 1; e < OUT_DEPTH; e++) begin
      if (out_read_ptr == 3'(e)) begin
        out_head = out_entries[e];
      end
    end
  end
  assign out_pop  = (out_count != 3'd0) & (~out_valid | m_axis_tready);

  always_ff @(posedge clk) begin
    if (rst) begin
      out_count     <= 3'd0;
      out_write_ptr <= 3'd0;
      out_read_ptr  <= 3'd0;
      out_valid     <= 1'b0;
    end else begin
      out_count <= out_count + {2'd0, out_push} - {2'd0, out_pop};
      if (out_push) begin
        out_write_ptr <= (out_write_ptr == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_write_ptr + 3'd1;
      end
      if (out_pop) begin
        out_read_ptr <= (out_read_ptr == 3'(OUT_DEPTH - 1)) ? 3'd0 : out_read_ptr + 3'd1;
      end
      if (out_pop) begin
        out_valid <= 1'b1;
      end else if (m_axis_tready) begin
        out_valid <= 1'b0;
      end
    end
  end

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_pop),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_head[127:0];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      out_last <= 1'b0;
    end else if (out_pop) begin
      out_last <= out_head[128];
    end
  end

  assign m_axis_tdata  = out_data;
  assign m_axis_tlast  = out_last;
  assign m_axis_tvalid = out_valid;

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

  assert property (@(posedge clk) disable iff (rst || !checks_armed) out_push |-> (out_count != 3'(OUT_DEPTH)) || out_pop);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) return_valid[3] |-> (rd_valid & rd_tag_stream & ~rd_tag_high) != 8'd0);
  assert property (@(posedge clk) disable iff (rst || !checks_armed) step_active |-> (sp_req_valid == 8'd0) && !nbr_wr_en);
`endif

endmodule
