// ============================================================================
// metal_delta.sv : next state of the registers that the replay count changes
// ============================================================================
// The read snapshot and the ring output bytes keep their release 1.2 logic;
// only the cases that the replay count adds are laid over it. Inputs ending
// in _n are flop outputs, which the kit's scan flops give inverted, and
// inputs ending in _d are the nets that drive the registers' D pins in the
// base. eco/metal_delta.json binds every port to the base layout.
module metal_delta (
  input  logic        ring_in_frame,
  input  logic [3:0]  ring_in_data,
  input  logic        mid_frame_n,
  input  logic        taken_n,
  input  logic        ring_rst_n,
  input  logic        addressed_n,
  input  logic        write_access_n,
  input  logic [2:0]  count_n,
  input  logic [3:0]  address_n,
  input  logic [7:0]  snapshot_n,
  input  logic [15:0] replays_n,
  input  logic [15:0] snapshot_d,
  input  logic [7:0]  out_d,
  output logic [15:0] snapshot_d_new,
  output logic [7:0]  out_d_new
);

  // A taken frame beyond its first byte
  logic frame_on;
  logic load_cycles;
  logic replace_high;

  assign frame_on = ring_in_frame & ~mid_frame_n & ~taken_n & ring_rst_n;

  // STEP_CYCLES read at byte 1: bits 31:16 take the replay count
  assign load_cycles = frame_on & (~count_n == 3'd1) & (ring_in_data == 4'd6);
  assign snapshot_d_new = snapshot_d | ({16{load_cycles}} & ~replays_n);

  // STEP_CYCLES read, bytes 4 and 5: the snapshot replaces the ring byte
  assign replace_high = frame_on & ~addressed_n & write_access_n & (~address_n == 4'd6)
                      & ~count_n[2] & count_n[1];
  assign out_d_new = replace_high ? ~snapshot_n : out_d;

endmodule
