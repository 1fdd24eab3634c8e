// ============================================================================
// axis_source.sv : stream input driver with idle gaps
// ============================================================================
module axis_source (
  input  logic         clk,
  output logic [127:0] tdata,
  output logic         tvalid,
  output logic         tlast,
  input  logic         tready
);

  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit           last;
    logic [127:0] data;
  } beat_t;

  beat_t       pending [$];
  beat_t       taken [$];
  int          gap_percent  = 0;
  longint      beats_pushed = 0;
  longint      beats_taken  = 0;
  bit          trace        = 0;
  bit          fire         = 0;

  initial begin
    tdata  = '0;
    tvalid = 0;
    tlast  = 0;
  end

  function automatic void push(bit last, logic [127:0] data);
    beat_t b;
    b.last = last;
    b.data = data;
    pending.push_back(b);
    beats_pushed++;
  endfunction

  // Drops every beat not yet taken, as the fabric does at a core reset
  function automatic void flush();
    beats_pushed = beats_pushed - pending.size();
    pending.delete();
    tvalid = 0;
    fire   = 0;
  endfunction

  function automatic bit idle();
    return pending.size() == 0 && !tvalid;
  endfunction

  // Inputs change at the falling edge, so both sides see settled values at
  // the rising edge in RTL and in zero-delay netlists alike.
  always @(negedge clk) begin
    if (fire) begin
      if (trace) $display("%0t: s_axis took %0d %h", $time, pending[0].last, pending[0].data);
      taken.push_back(pending.pop_front());
      beats_taken++;
      tvalid = 0;
    end
    if (!tvalid && pending.size() > 0) begin
      if (gap_percent == 0 || !lbm_bench_pkg::chance(gap_percent)) begin
        tvalid = 1;
        tdata  = pending[0].data;
        tlast  = pending[0].last;
      end
    end
    fire = tvalid && tready;
  end

endmodule
