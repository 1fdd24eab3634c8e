// ============================================================================
// ring_frame.sv : ring byte forwarding and frame decode
// ============================================================================
module ring_frame (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  output logic [3:0]  read_addr,
  input  logic [39:0] read_value,
  output logic        read_take,

  output logic        commit,
  output logic [3:0]  commit_addr,
  output logic [15:0] commit_data,
  output logic        frame_error
);

  // ==========================================================================
  // Frame tracking
  // ==========================================================================

  logic       mid_frame;
  logic       taken;
  logic [2:0] count;
  logic       first_byte;
  logic       frame_ok;
  logic       tail_drop;
  logic [2:0] position;
  logic       frame_end;

  // The frame bit is followed through the reset as well, so a frame is taken
  // only when its first byte comes after a low cycle.
  always_ff @(posedge ring_clk) begin
    mid_frame <= ring_in_frame;
  end

  assign first_byte = ring_in_frame & ~mid_frame;
  assign frame_ok   = ring_in_frame & (first_byte | taken) & ~ring_rst;
  assign tail_drop  = ring_in_frame & ~frame_ok;
  assign position   = first_byte ? 3'd0 : count;
  assign frame_end  = mid_frame & ~ring_in_frame & taken & ~ring_rst;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      taken <= 1'b0;
      count <= 3'd0;
    end else begin
      taken <= frame_ok;
      if (!frame_ok) begin
        count <= 3'd0;
      end else if (position != 3'd7) begin
        count <= position + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Header bytes
  // ==========================================================================

  logic       addressed;
  logic       write_access;
  logic [3:0] address;
  logic       hop_zero;

  assign hop_zero = (ring_in_data == 8'd0);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      addressed    <= 1'b0;
      write_access <= 1'b0;
      address      <= 4'd0;
    end else if (frame_ok && position == 3'd0) begin
      addressed <= hop_zero;
    end else if (frame_ok && position == 3'd1) begin
      write_access <= ring_in_data[7];
      address      <= ring_in_data[3:0];
    end
  end

  // ==========================================================================
  // Register widths
  // ==========================================================================

  logic       known;
  logic [3:0] width;
  logic [3:0] least;
  logic [3:0] frame_length;
  logic [3:0] least_length;

  // STEP_CYCLES grew to four bytes with the replay count and is still
  // complete with the two bytes of the cycle count.
  always_comb begin
    known = 1'b1;
    least = 4'd0;
    case (address)
      4'd0:    width = 4'd1;
      4'd1:    width = 4'd1;
      4'd2:    width = 4'd1;
      4'd3:    width = 4'd2;
      4'd4:    width = 4'd2;
      4'd5:    width = 4'd5;
      4'd6:    begin
        width = 4'd4;
        least = 4'd2;
      end
      default: begin
        width = 4'd0;
        known = 1'b0;
      end
    endcase
    if (least == 4'd0) begin
      least = width;
    end
  end

  assign frame_length = width + 4'd2;
  assign least_length = least + 4'd2;

  // ==========================================================================
  // Read snapshot
  // ==========================================================================

  // The whole register is copied at byte 1, so a wide register is never
  // torn by a change between its data bytes.
  logic [39:0] snapshot;
  logic        replace;

  assign read_addr = ring_in_data[3:0];

  // A read frame addressed to this engine takes its copy now.
  assign read_take = frame_ok & (position == 3'd1) & addressed & ~ring_in_data[7];

  always_ff @(posedge ring_clk) begin
    if (frame_ok && position == 3'd1) begin
      snapshot <= read_value;
    end else if (frame_ok && position >= 3'd2) begin
      snapshot <= {8'd0, snapshot[39:8]};
    end
  end

  assign replace = addressed & ~write_access & (~known | ({1'b0, position} < frame_length));

  // ==========================================================================
  // Write data
  // ==========================================================================

  logic [15:0] write_data;

  always_ff @(posedge ring_clk) begin
    if (frame_ok && position == 3'd2) begin
      write_data[7:0] <= ring_in_data;
    end
    if (frame_ok && position == 3'd3) begin
      write_data[15:8] <= ring_in_data;
    end
  end

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  logic [7:0] forward_byte;

  always_comb begin
    forward_byte = ring_in_data;
    if (frame_ok) begin
      if (position == 3'd0) begin
        forward_byte = hop_zero ? 8'hff : ring_in_data - 8'd1;
      end else if (position >= 3'd2 && replace) begin
        forward_byte = snapshot[7:0];
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst || tail_drop) begin
      ring_out_frame <= 1'b0;
      ring_out_data  <= 8'd0;
    end else begin
      ring_out_frame <= frame_ok;
      ring_out_data  <= forward_byte;
    end
  end

  // ==========================================================================
  // Commit and errors
  // ==========================================================================

  logic complete;

  // A frame without its address byte counts as cut for every register.
  assign complete = ({1'b0, count} >= least_length) & (count >= 3'd2);

  assign commit      = frame_end & addressed & write_access & known & complete;
  assign commit_addr = address;
  assign commit_data = write_data;
  assign frame_error = frame_end & addressed & (~complete | ~known);

endmodule
