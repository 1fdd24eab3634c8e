// ============================================================================
// ring_node.sv : register ring node and clock crossings
// ============================================================================
module ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         core_rst_ring,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         clk,
  input  logic         rst,
  input  logic         ring_rst_core,
  input  logic         test_enable,

  input  logic         packet_active,
  output logic         core_start,
  output logic         start_pending,
  output logic [7:0]   core_nodes,
  output logic [15:0]  core_omega,
  output logic [15:0]  core_force,

  input  logic         core_busy,
  input  logic         core_done,
  input  logic         core_cur,
  input  logic [39:0]  core_momentum,
  input  logic [15:0]  core_step_cycles,
  input  logic [15:0]  core_step_replays,
  input  logic         core_error
);

  // ==========================================================================
  // Ring side
  // ==========================================================================

  logic [3:0]  read_addr;
  logic [39:0] read_value;
  logic        read_take;
  logic        commit;
  logic [3:0]  commit_addr;
  logic [15:0] commit_data;
  logic        frame_error;
  logic        start_request;
  logic        ack;
  logic        busy_level;
  logic        error_toggle;
  logic [39:0] result_momentum;
  logic [15:0] result_cycles;

  ring_frame u_ring_frame (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .read_addr      (read_addr),
    .read_value     (read_value),
    .read_take      (read_take),
    .commit         (commit),
    .commit_addr    (commit_addr),
    .commit_data    (commit_data),
    .frame_error    (frame_error)
  );

  ring_regs u_ring_regs (
    .ring_clk          (ring_clk),
    .ring_rst          (ring_rst),
    .core_rst_ring     (core_rst_ring),
    .read_addr         (read_addr),
    .read_value        (read_value),
    .read_take         (read_take),
    .commit            (commit),
    .commit_addr       (commit_addr),
    .commit_data       (commit_data),
    .frame_error       (frame_error),
    .start_request     (start_request),
    .hold_nodes        (core_nodes),
    .hold_omega        (core_omega),
    .hold_force        (core_force),
    .core_ack          (ack),
    .core_busy_level   (busy_level),
    .core_cur          (core_cur),
    .core_error_toggle (error_toggle),
    .core_momentum     (result_momentum),
    .core_step_cycles  (result_cycles),
    .core_step_replays (core_step_replays)
  );

  // ==========================================================================
  // Core side of the start handshake
  // ==========================================================================

  // Either reset clears the core end of the start crossing. A step that is
  // already running is not stopped by the ring reset, but it returns no
  // acknowledge because the synchronized request is then low.
  logic start_clear;
  logic request_sync;
  logic taken;
  logic pending_before;

  assign start_clear = rst | ring_rst_core;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_request_sync (
    .clk (clk),
    .rst (start_clear),
    .d   (start_request),
    .q   (request_sync)
  );

  assign start_pending = request_sync & ~taken;

  // The start is taken one cycle after it is first seen pending, because the
  // stream port computes s_axis_tready a cycle ahead from start_pending.
  assign core_start = start_pending & pending_before & ~packet_active & ~core_busy;

  // The step's results are complete one cycle after done, when the step
  // cycle count has been loaded.
  logic finish;
  logic result_load;

  assign result_load = finish & request_sync & taken;

  always_ff @(posedge clk) begin
    if (start_clear) begin
      pending_before <= 1'b0;
      taken          <= 1'b0;
      finish         <= 1'b0;
      ack            <= 1'b0;
    end else begin
      pending_before <= start_pending;
      finish         <= core_done;
      if (core_start) begin
        taken <= 1'b1;
      end else if (!request_sync) begin
        taken <= 1'b0;
      end
      if (result_load) begin
        ack <= 1'b1;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // Result registers
  // They are kept through a core reset, because the ring side can still
  // take them on an acknowledge that it saw before the reset reached it.
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (result_load),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_momentum <= core_momentum;
    result_cycles   <= core_step_cycles;
  end

  // ==========================================================================
  // Core busy and error events
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_level <= 1'b1;
    end else begin
      busy_level <= core_busy;
    end
  end

  // The toggle is held for 16 core cycles, longer than two ring cycles, so
  // the ring side sees every change. Events that come closer together are
  // merged, which is enough for a sticky error bit.
  logic       error_pending;
  logic [3:0] error_hold;
  logic       error_fire;

  assign error_fire = (error_pending | core_error) & (error_hold == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_toggle  <= 1'b0;
      error_pending <= 1'b0;
      error_hold    <= 4'd0;
    end else if (error_fire) begin
      error_toggle  <= ~error_toggle;
      error_pending <= 1'b0;
      error_hold    <= 4'd15;
    end else begin
      if (core_error) begin
        error_pending <= 1'b1;
      end
      if (error_hold != 4'd0) begin
        error_hold <= error_hold - 4'd1;
      end
    end
  end

endmodule
