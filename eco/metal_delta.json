{
  "module": "metal_delta",
  "inputs": {
    "ring_in_frame":       ["port", "ring_in_frame"],
    "ring_in_data[{i}]":   ["port", "ring_in_data[{i}]", 4],
    "mid_frame_n":         ["qn", "u_ring_node.u_ring_frame.mid_frame$_DFF_P_"],
    "taken_n":             ["qn", "u_ring_node.u_ring_frame.taken$_SDFF_PP0_"],
    "ring_rst_n":          ["qn", "u_ring_reset_sync.stage2$_DFF_P_"],
    "addressed_n":         ["qn", "u_ring_node.u_ring_frame.addressed$_DFFE_PP_"],
    "write_access_n":      ["qn", "u_ring_node.u_ring_frame.write_access$_DFFE_PP_"],
    "count_n[{i}]":        ["qn", "u_ring_node.u_ring_frame.count[{i}]$_DFFE_PP_", 3],
    "address_n[{i}]":      ["qn", "u_ring_node.u_ring_frame.address[{i}]$_DFFE_PP_", 4],
    "snapshot_n[{i}]":     ["qn", "u_ring_node.u_ring_frame.snapshot[{i}]$_DFFE_PP_", 8],
    "replays_n[{i}]":      ["qn", "u_ring_node.u_ring_regs.step_replays[{i}]$_DFFE_PP_", 16],
    "snapshot_d[{i}]":     ["d", "u_ring_node.u_ring_frame.snapshot[{i+16}]$_DFFE_PP_", 16],
    "out_d[{i}]":          ["d", "u_ring_node.u_ring_frame.ring_out_data[{i}]$_DFF_P_", 8]
  },
  "outputs": {
    "snapshot_d_new[{i}]": ["u_ring_node.u_ring_frame.snapshot[{i+16}]$_DFFE_PP_", 16],
    "out_d_new[{i}]":      ["u_ring_node.u_ring_frame.ring_out_data[{i}]$_DFF_P_", 8]
  }
}
