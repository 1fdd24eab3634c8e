// ============================================================================
// lbm_engine.sv : D3Q19 collide-and-stream engine, top level
// ============================================================================
module lbm_engine #(
  parameter int LANES = 5
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  output logic         s_axis_tready,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  input  logic         m_axis_tready,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame,

  input  logic         scan_en,
  // The scan chains are stitched after placement, which connects scan_in
  // and drives scan_out.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Four synchronizers: each reset in its own domain, and each reset in the
  // other domain, where it clears that end of the start handshake.
  logic rst;
  logic ring_rst;
  logic ring_rst_core;
  logic core_rst_ring;

  reset_sync u_core_reset_sync (
    .clk      (clk),
    .rst_n_in (rst_n),
    .rst_out  (rst)
  );

  reset_sync u_ring_reset_sync (
    .clk      (ring_clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_rst)
  );

  reset_sync u_ring_reset_core_sync (
    .clk      (clk),
    .rst_n_in (ring_rst_n),
    .rst_out  (ring_rst_core)
  );

  reset_sync u_core_reset_ring_sync (
    .clk      (ring_clk),
    .rst_n_in (rst_n),
    .rst_out  (core_rst_ring)
  );

  // ==========================================================================
  // Nets
  // ==========================================================================

  // start and step
  logic                core_start;
  logic                start_pending;
  logic [7:0]          start_nodes;
  logic [15:0]         start_omega;
  logic [15:0]         start_force;
  logic                step_active;
  logic                done;
  logic                cur;
  logic [15:0]         cfg_omega;
  logic [15:0]         cfg_force;
  logic [27:0]         force_face;
  logic [27:0]         force_edge;
  logic [15:0]         step_cycles;
  logic [15:0]         step_replays;
  logic                replay;
  logic [7:0]          bank_read;
  logic [7:0]          bank_slot;
  logic                clear_acc;
  logic                core_error;

  // stream port
  logic                packet_active;
  logic                stream_error;
  logic [7:0]          sp_req_valid;
  logic [7:0]          sp_req_write;
  logic [63:0]         sp_req_addr;
  logic [511:0]        sp_req_wdata;
  logic [87:0]         sp_req_tag;
  logic                nbr_wr_en;
  logic                nbr_wr_sel;
  logic [7:0]          nbr_wr_addr;
  logic [127:0]        nbr_wr_data;

  // walk and index
  logic                walk_valid;
  logic [7:0]          walk_slot;
  logic                walk_take;
  logic                index_valid;
  logic [7:0]          index_slot;
  logic [161:0]        index_fields;
  logic                index_take;
  logic [151:0]        read_bank;
  logic [132:0]        read_row;
  logic [37:0]         read_lane;
  logic                nbr_error;

  // arbiter and banks
  logic                alloc_ready;
  logic [2:0]          alloc_entry;
  logic [7:0]          arb_req_valid;
  logic [7:0]          arb_req_write;
  logic [63:0]         arb_req_addr;
  logic [511:0]        arb_req_wdata;
  logic [87:0]         arb_req_tag;
  logic [7:0]          bank_req_valid;
  logic [7:0]          bank_req_write;
  logic [63:0]         bank_req_addr;
  logic [511:0]        bank_req_wdata;
  logic [87:0]         bank_req_tag;
  logic [7:0]          rd_valid;
  logic [87:0]         rd_tag;
  logic [511:0]        rd_data;

  // collide buffer and datapath
  logic [94:0]         cb_write;
  logic [1519:0]       cb_data;
  logic                head_valid;
  logic [7:0]          head_slot;
  logic [303:0]        head_pops;
  logic                head_take;
  logic [LANES-1:0]    lane_valid;
  logic [LANES*2-1:0]  lane_phase;
  logic [LANES*16-1:0] lane_pop;
  logic [LANES*20-1:0] lane_ux;
  logic [LANES*20-1:0] lane_uy;
  logic [LANES*20-1:0] lane_uz;
  logic [LANES*22-1:0] lane_eq_base;
  logic                mom_valid;
  logic [19:0]         mom_ux;
  logic [39:0]         momentum;
  logic                res_valid;
  logic [1:0]          res_phase;
  logic [7:0]          res_slot;
  logic [LANES*16-1:0] res_pops;

  // write-back
  logic [7:0]          wq_full;
  logic [7:0]          wq_ready;
  logic [55:0]         wq_row;
  logic [511:0]        wq_data;
  logic [7:0]          wq_pop;
  logic                node_retired;
  logic                writes_idle;

  // ==========================================================================
  // Stream port
  // ==========================================================================

  stream_port u_stream_port (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .step_active   (step_active),
    .start_pending (start_pending),
    .packet_active (packet_active),
    .stream_error  (stream_error),
    .sp_req_valid  (sp_req_valid),
    .sp_req_write  (sp_req_write),
    .sp_req_addr   (sp_req_addr),
    .sp_req_wdata  (sp_req_wdata),
    .sp_req_tag    (sp_req_tag),
    .rd_valid      (rd_valid),
    .rd_tag        (rd_tag),
    .rd_data       (rd_data),
    .nbr_wr_en     (nbr_wr_en),
    .nbr_wr_sel    (nbr_wr_sel),
    .nbr_wr_addr   (nbr_wr_addr),
    .nbr_wr_data   (nbr_wr_data)
  );

  // ==========================================================================
  // Step control
  // ==========================================================================

  step_control u_step_control (
    .clk          (clk),
    .rst          (rst),
    .start        (core_start),
    .start_nodes  (start_nodes),
    .start_omega  (start_omega),
    .start_force  (start_force),
    .step_active  (step_active),
    .done         (done),
    .cur          (cur),
    .cfg_omega    (cfg_omega),
    .cfg_force    (cfg_force),
    .step_cycles  (step_cycles),
    .step_replays (step_replays),
    .clear_acc    (clear_acc),
    .walk_valid   (walk_valid),
    .walk_slot    (walk_slot),
    .walk_take    (walk_take),
    .replay       (replay),
    .node_retired (node_retired),
    .writes_idle  (writes_idle)
  );

  // ==========================================================================
  // Index fetch and bank addresses
  // ==========================================================================

  index_fetch u_index_fetch (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .walk_valid   (walk_valid),
    .walk_slot    (walk_slot),
    .walk_take    (walk_take),
    .nbr_wr_en    (nbr_wr_en),
    .nbr_wr_sel   (nbr_wr_sel),
    .nbr_wr_addr  (nbr_wr_addr),
    .nbr_wr_data  (nbr_wr_data),
    .index_valid  (index_valid),
    .index_slot   (index_slot),
    .index_fields (index_fields),
    .index_take   (index_take)
  );

  bank_addr u_bank_addr (
    .clk          (clk),
    .rst          (rst),
    .index_slot   (index_slot),
    .index_fields (index_fields),
    .index_take   (index_take),
    .read_bank    (read_bank),
    .read_row     (read_row),
    .read_lane    (read_lane),
    .nbr_error    (nbr_error)
  );

  // ==========================================================================
  // Arbiter and population banks
  // ==========================================================================

  bank_arbiter u_bank_arbiter (
    .clk           (clk),
    .rst           (rst),
    .test_enable   (scan_en),
    .cur           (cur),
    .index_valid   (index_valid),
    .index_take    (index_take),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .read_lane     (read_lane),
    .alloc_ready   (alloc_ready),
    .alloc_entry   (alloc_entry),
    .wq_full       (wq_full),
    .wq_ready      (wq_ready),
    .wq_row        (wq_row),
    .wq_data       (wq_data),
    .wq_pop        (wq_pop),
    .arb_req_valid (arb_req_valid),
    .arb_req_write (arb_req_write),
    .arb_req_addr  (arb_req_addr),
    .arb_req_wdata (arb_req_wdata),
    .arb_req_tag   (arb_req_tag),
    .bank_read     (bank_read),
    .bank_slot     (bank_slot),
    .replay        (replay)
  );

  // The arbiter owns the banks during a step and the stream port otherwise
  assign bank_req_valid = step_active ? arb_req_valid : sp_req_valid;
  assign bank_req_write = step_active ? arb_req_write : sp_req_write;
  assign bank_req_addr  = step_active ? arb_req_addr  : sp_req_addr;
  assign bank_req_wdata = step_active ? arb_req_wdata : sp_req_wdata;
  assign bank_req_tag   = step_active ? arb_req_tag   : sp_req_tag;

  for (genvar b = 0; b < 8; b++) begin : g_bank
    pop_bank u_pop_bank (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .req_valid   (bank_req_valid[b]),
      .req_write   (bank_req_write[b]),
      .req_addr    (bank_req_addr[8*b +: 8]),
      .req_wdata   (bank_req_wdata[64*b +: 64]),
      .req_tag     (bank_req_tag[11*b +: 11]),
      .grant_read  (bank_read[b]),
      .grant_slot  (bank_slot[b]),
      .rd_valid    (rd_valid[b]),
      .rd_tag      (rd_tag[11*b +: 11]),
      .rd_data     (rd_data[64*b +: 64])
    );
  end

  // ==========================================================================
  // Gather and collide buffer
  // ==========================================================================

  gather_xbar u_gather_xbar (
    .rd_valid (rd_valid),
    .rd_tag   (rd_tag),
    .rd_data  (rd_data),
    .cb_write (cb_write),
    .cb_data  (cb_data)
  );

  collide_buffer u_collide_buffer (
    .clk         (clk),
    .rst         (rst),
    .test_enable (scan_en),
    .index_take  (index_take),
    .index_slot  (index_slot),
    .alloc_ready (alloc_ready),
    .alloc_entry (alloc_entry),
    .cb_write    (cb_write),
    .cb_data     (cb_data),
    .head_valid  (head_valid),
    .head_slot   (head_slot),
    .head_pops   (head_pops),
    .head_take   (head_take)
  );

  // ==========================================================================
  // Moments, lanes and momentum
  // ==========================================================================

  moments #(.LANES(LANES)) u_moments (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .head_valid   (head_valid),
    .head_slot    (head_slot),
    .head_pops    (head_pops),
    .head_take    (head_take),
    .lane_valid   (lane_valid),
    .lane_phase   (lane_phase),
    .lane_pop     (lane_pop),
    .lane_ux      (lane_ux),
    .lane_uy      (lane_uy),
    .lane_uz      (lane_uz),
    .lane_eq_base (lane_eq_base),
    .mom_valid    (mom_valid),
    .mom_ux       (mom_ux),
    .res_valid    (res_valid),
    .res_phase    (res_phase),
    .res_slot     (res_slot)
  );

  force_constants u_force_constants (
    .clk        (clk),
    .cfg_force  (cfg_force),
    .force_face (force_face),
    .force_edge (force_edge)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    collide_lane #(.LANES(LANES), .LANE(l)) u_collide_lane (
      .clk         (clk),
      .rst         (rst),
      .test_enable (scan_en),
      .cfg_omega   (cfg_omega),
      .force_face  (force_face),
      .force_edge  (force_edge),
      .issue_valid (lane_valid[l]),
      .issue_phase (lane_phase[2*l +: 2]),
      .issue_pop   (lane_pop[16*l +: 16]),
      .ux          (lane_ux[20*l +: 20]),
      .uy          (lane_uy[20*l +: 20]),
      .uz          (lane_uz[20*l +: 20]),
      .eq_base     (lane_eq_base[22*l +: 22]),
      .result      (res_pops[16*l +: 16])
    );
  end

  momentum_acc u_momentum_acc (
    .clk       (clk),
    .rst       (rst),
    .clear     (clear_acc),
    .add_valid (mom_valid),
    .add_ux    (mom_ux),
    .momentum  (momentum)
  );

  // ==========================================================================
  // Write-back
  // ==========================================================================

  writeback_packer #(.LANES(LANES)) u_writeback_packer (
    .clk          (clk),
    .rst          (rst),
    .test_enable  (scan_en),
    .res_valid    (res_valid),
    .res_phase    (res_phase),
    .res_slot     (res_slot),
    .res_pops     (res_pops),
    .wq_full      (wq_full),
    .wq_ready     (wq_ready),
    .wq_row       (wq_row),
    .wq_data      (wq_data),
    .wq_pop       (wq_pop),
    .node_retired (node_retired),
    .writes_idle  (writes_idle)
  );

  // ==========================================================================
  // Register ring
  // ==========================================================================

  assign core_error = nbr_error | stream_error;

  ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .core_rst_ring    (core_rst_ring),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .clk              (clk),
    .rst              (rst),
    .ring_rst_core    (ring_rst_core),
    .test_enable      (scan_en),
    .packet_active    (packet_active),
    .core_start       (core_start),
    .start_pending    (start_pending),
    .core_nodes       (start_nodes),
    .core_omega       (start_omega),
    .core_force       (start_force),
    .core_busy        (step_active),
    .core_done        (done),
    .core_cur         (cur),
    .core_momentum    (momentum),
    .core_step_cycles (step_cycles),
    .core_step_replays (step_replays),
    .core_error       (core_error)
  );

endmodule
