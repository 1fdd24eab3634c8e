// ============================================================================
// axis_sink.sv : stream output checker with backpressure
// ============================================================================
module axis_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [127:0] tdata,
  input  logic         tvalid,
  input  logic         tlast,
  output logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  import lbm_bench_pkg::*;

  beat_t        expected [$];
  beat_t        advisory [$];
  int           ready_percent   = 100;
  bit           enabled         = 0;
  bit           marker_due      = 0;
  int           epoch           = 0;
  longint       beats_received  = 0;
  longint       markers_seen    = 0;
  int           advisory_misses = 0;
  int           since_reset     = 1000;
  logic         rst_n_before    = 1;
  bit           fire            = 0;
  bit           waiting         = 0;
  logic [127:0] held_data       = '0;
  logic         held_last       = 0;
  bit           trace           = 0;

  initial tready = 0;

  function automatic void expect_beat(bit last, logic [127:0] data, logic [127:0] mask, int line);
    beat_t b;
    b.last  = last;
    b.data  = data;
    b.mask  = mask;
    b.epoch = epoch;
    b.line  = line;
    expected.push_back(b);
  endfunction

  function automatic void expect_advisory(beat_t b);
    advisory.push_back(b);
  endfunction

  // A core reset cuts every response in flight and owes one marker
  function automatic void core_reset();
    epoch++;
    marker_due = 1;
  endfunction

  function automatic bit idle();
    return expected.size() == 0 && !marker_due;
  endfunction

  function automatic void check(bit last, logic [127:0] data);
    beat_t head;

    beats_received++;
    if (trace) $display("%0t: m_axis gave %0d %h", $time, last, data);
    if (marker_due && last && data == RESET_MARKER) begin
      markers_seen++;
      marker_due = 0;
      while (expected.size() > 0 && expected[0].epoch < epoch) void'(expected.pop_front());
      while (advisory.size() > 0 && advisory[0].epoch < epoch) void'(advisory.pop_front());
      return;
    end

    // Beats may still leave in the cycles before the reset reaches the port
    if (marker_due && since_reset > 4) begin
      fail($sformatf("m_axis beat %h (tlast %0d) before the reset marker", data, last));
      return;
    end

    if (advisory.size() > 0) begin
      head = advisory.pop_front();
      if (head.last !== last || ((data ^ head.data) & head.mask) !== '0) begin
        advisory_misses++;
        note($sformatf("m_axis beat differs from the bench model: got %0d %h, model %0d %h mask %h",
                       last, data, head.last, head.data, head.mask));
      end
    end

    if (expected.size() == 0) begin
      fail($sformatf("unexpected m_axis beat %0d %h", last, data));
      return;
    end
    head = expected.pop_front();
    if (head.last !== last || ((data ^ head.data) & head.mask) !== '0)
      fail($sformatf("m_axis beat (case line %0d): got tlast %0d data %h, expected tlast %0d data %h mask %h",
                     head.line, last, data, head.last, head.data, head.mask));
  endfunction

  always @(negedge clk) begin
    since_reset  = (rst_n_before && !rst_n) ? 0 : since_reset + 1;
    rst_n_before = rst_n;

    if (enabled) begin
      if (fire) check(held_last, held_data);

      // AXI hold rule, except where a core reset is on its way in
      if (waiting && rst_n && since_reset > 4 && (tvalid !== 1'b1 || tdata !== held_data || tlast !== held_last))
        fail("m_axis_tvalid dropped or m_axis_tdata changed while a beat waited");
      if (!rst_n && since_reset > 4 && tvalid !== 1'b0)
        fail("m_axis_tvalid not low while the core is in reset");
    end

    tready    = (ready_percent >= 100) || chance(ready_percent);
    fire      = enabled && tvalid === 1'b1 && tready;
    waiting   = enabled && tvalid === 1'b1 && !tready;
    held_data = tdata;
    held_last = tlast;
  end

endmodule
