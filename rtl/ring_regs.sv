// ============================================================================
// ring_regs.sv : ring register file and start handshake
// ============================================================================
module ring_regs (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        core_rst_ring,

  input  logic [3:0]  read_addr,
  output logic [39:0] read_value,
  input  logic        read_take,

  input  logic        commit,
  input  logic [3:0]  commit_addr,
  input  logic [15:0] commit_data,
  input  logic        frame_error,

  output logic        start_request,
  output logic [7:0]  hold_nodes,
  output logic [15:0] hold_omega,
  output logic [15:0] hold_force,

  input  logic        core_ack,
  input  logic        core_busy_level,
  input  logic        core_cur,
  input  logic        core_error_toggle,
  input  logic [39:0] core_momentum,
  input  logic [15:0] core_step_cycles,
  input  logic [15:0] core_step_replays
);

  localparam logic [3:0] ADDR_CTRL        = 4'd0;
  localparam logic [3:0] ADDR_STATUS      = 4'd1;
  localparam logic [3:0] ADDR_NODES       = 4'd2;
  localparam logic [3:0] ADDR_OMEGA       = 4'd3;
  localparam logic [3:0] ADDR_FORCE       = 4'd4;
  localparam logic [3:0] ADDR_MOMENTUM    = 4'd5;
  localparam logic [3:0] ADDR_STEP_CYCLES = 4'd6;

  localparam logic [7:0] MAX_NODES = 8'd192;

  // ==========================================================================
  // Synchronizers from the core
  // ==========================================================================

  // A core reset clears the ring end of the start crossing and of the error
  // toggle. The error toggle is not cleared by the ring reset, because the
  // core keeps its level and a cleared copy would show a false edge.
  logic crossing_clear;
  logic ack_sync;
  logic busy_sync;
  logic cur_sync;
  logic error_sync;
  logic error_seen;

  assign crossing_clear = ring_rst | core_rst_ring;

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_ack_sync (
    .clk (ring_clk),
    .rst (crossing_clear),
    .d   (core_ack),
    .q   (ack_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b1)) u_busy_sync (
    .clk (ring_clk),
    .rst (crossing_clear),
    .d   (core_busy_level),
    .q   (busy_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_cur_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (core_cur),
    .q   (cur_sync)
  );

  sync_2ff #(.WIDTH(1), .RESET_VALUE(1'b0)) u_error_sync (
    .clk (ring_clk),
    .rst (core_rst_ring),
    .d   (core_error_toggle),
    .q   (error_sync)
  );

  always_ff @(posedge ring_clk) begin
    if (core_rst_ring) begin
      error_seen <= 1'b0;
    end else begin
      error_seen <= error_sync;
    end
  end

  // ==========================================================================
  // Writes
  // ==========================================================================

  logic write_ctrl;
  logic write_nodes;
  logic write_omega;
  logic write_force;

  assign write_ctrl  = commit & (commit_addr == ADDR_CTRL);
  assign write_nodes = commit & (commit_addr == ADDR_NODES);
  assign write_omega = commit & (commit_addr == ADDR_OMEGA);
  assign write_force = commit & (commit_addr == ADDR_FORCE);

  logic [7:0]  nodes;
  logic [15:0] omega;
  logic [15:0] force_g;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      nodes   <= 8'd0;
      omega   <= 16'd0;
      force_g <= 16'd0;
    end else begin
      if (write_nodes) begin
        nodes <= commit_data[7:0];
      end
      if (write_omega) begin
        omega <= commit_data;
      end
      if (write_force) begin
        force_g <= commit_data;
      end
    end
  end

  // ==========================================================================
  // Start handshake, ring end
  // ==========================================================================

  logic busy;
  logic nodes_ok;
  logic start_write;
  logic start_accept;
  logic start_refuse;
  logic result_take;
  logic done_wait;
  logic start_drop;
  logic start_queued;
  logic queue_ok;
  logic start_issue;

  // A start written while the acknowledge of the last step is still falling
  // is held and issued once it has fallen, so done can be reported as soon
  // as the results are taken.
  assign busy         = start_request | start_queued | (ack_sync & ~done_wait) | busy_sync | core_rst_ring;
  assign queue_ok     = done_wait & ack_sync;
  assign nodes_ok     = (nodes != 8'd0) & (nodes <= MAX_NODES);
  assign start_write  = write_ctrl & commit_data[0];
  assign start_accept = start_write & nodes_ok & ~busy;
  assign start_refuse = start_write & ~start_accept;
  assign start_issue  = start_queued & ~ack_sync & ~core_rst_ring;
  assign result_take  = start_request & ack_sync & ~core_rst_ring;
  assign start_drop   = (start_request | start_queued) & core_rst_ring;

  always_ff @(posedge ring_clk) begin
    if (crossing_clear) begin
      start_request <= 1'b0;
      start_queued  <= 1'b0;
    end else begin
      if (start_accept && queue_ok) begin
        start_queued <= 1'b1;
      end else if (start_issue) begin
        start_queued <= 1'b0;
      end
      if ((start_accept && !queue_ok) || start_issue) begin
        start_request <= 1'b1;
      end else if (result_take) begin
        start_request <= 1'b0;
      end
    end
  end

  // Configuration hold, stable while the request is high
  always_ff @(posedge ring_clk) begin
    if (start_accept) begin
      hold_nodes <= nodes;
      hold_omega <= omega;
      hold_force <= force_g;
    end
  end

  // ==========================================================================
  // Results and status
  // ==========================================================================

  logic [39:0] momentum;
  logic [15:0] step_cycles;
  logic [15:0] step_replays;
  logic        status_done;
  logic        status_error;
  logic        error_set;
  logic        error_clear;
  logic        result_copy;

  // MOMENTUM and STEP_CYCLES are copied from the core's result registers by
  // each STATUS read that finds done set, at the byte that takes its copy,
  // and hold until the next such read. The host that has seen done so keeps
  // that step's results while the next one runs, however late it reads them
  // and however soon the next step is done. While done is set, no start has
  // been accepted since the results were taken, so the core's result
  // registers and its replay count are held.
  assign result_copy = read_take & (read_addr == ADDR_STATUS) & status_done;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      momentum    <= 40'd0;
      step_cycles <= 16'd0;
      step_replays <= 16'd0;
    end else if (result_copy) begin
      momentum    <= core_momentum;
      step_cycles <= core_step_cycles;
      step_replays <= core_step_replays;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      done_wait   <= 1'b0;
      status_done <= 1'b0;
    end else begin
      if (result_take) begin
        done_wait <= 1'b1;
      end else if (done_wait && !ack_sync) begin
        done_wait <= 1'b0;
      end
      if (start_accept) begin
        status_done <= 1'b0;
      end else if (result_take) begin
        status_done <= 1'b1;
      end
    end
  end

  // A clear acts before any error of the same cycle.
  assign error_clear = write_ctrl & commit_data[1];
  assign error_set   = frame_error
                     | start_refuse
                     | start_drop
                     | ((error_sync ^ error_seen) & ~core_rst_ring);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      status_error <= 1'b0;
    end else begin
      status_error <= (status_error & ~error_clear) | error_set;
    end
  end

  // ==========================================================================
  // Read port
  // ==========================================================================

  always_comb begin
    case (read_addr)
      ADDR_STATUS:      read_value = {36'd0, cur_sync & ~busy, status_error, status_done, busy};
      ADDR_NODES:       read_value = {32'd0, nodes};
      ADDR_OMEGA:       read_value = {24'd0, omega};
      ADDR_FORCE:       read_value = {24'd0, force_g};
      ADDR_MOMENTUM:    read_value = momentum;
      ADDR_STEP_CYCLES: read_value = {8'd0, step_replays, step_cycles};
      default:          read_value = 40'd0;
    endcase
  end

endmodule
