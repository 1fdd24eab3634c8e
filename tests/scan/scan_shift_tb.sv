// ============================================================================
// scan_shift_tb.sv : shift test of the stitched scan chains
// ============================================================================
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int  CHAINS    = 8;
  localparam int  HISTORY   = 16384;
  localparam real PERIOD_NS = 10.0;

  logic               clk        = 0;
  logic               ring_clk   = 0;
  logic [CHAINS-1:0]  scan_in    = '0;
  logic [CHAINS-1:0]  scan_out;
  logic [127:0]       m_axis_tdata;
  logic               m_axis_tvalid;
  logic               m_axis_tlast;
  logic               s_axis_tready;
  logic [7:0]         ring_out_data;
  logic               ring_out_frame;

  // Both clocks in phase, as in the shift mode's constraints
  initial forever #(PERIOD_NS / 2.0) clk = ~clk;
  initial forever #(PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  lbm_engine dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tlast   (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (1'b1),
    .ring_in_data   (8'd0),
    .ring_in_frame  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Chain lengths and pattern
  // ==========================================================================
  int            length [CHAINS];
  int            flops;
  int            longest = 0;
  bit            history [CHAINS][HISTORY];
  int            errors [CHAINS];
  int            checked [CHAINS];
  int            shifts = 0;
  int            total_errors = 0;
  int unsigned   lfsr = 32'h1ace_b00c;

  // Galois LFSR, so that the pattern repeats on every simulator
  function automatic bit next_bit();
    lfsr = lfsr[0] ? (lfsr >> 1) ^ 32'h8020_0003 : (lfsr >> 1);
    return lfsr[0];
  endfunction

  // ==========================================================================
  // Shift and compare
  // ==========================================================================
  // Inputs change and outputs are sampled at the falling edge. After p rising
  // edges a chain of L flops shows the bit driven before edge p - L + 1.
  initial begin
    for (int c = 0; c < CHAINS; c++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", c), flops) || flops < 1) begin
        $display("SCAN FAIL: no length for chain %0d (+length%0d=N)", c, c);
        $finish;
      end
      length[c] = flops;
      if (length[c] > longest) longest = length[c];
      if (2 * length[c] + 16 > HISTORY) begin
        $display("SCAN FAIL: chain %0d of %0d flops is longer than the bench holds", c, length[c]);
        $finish;
      end
      errors[c]  = 0;
      checked[c] = 0;
    end

    // A leading run of ones and zeros, then pseudo-random bits
    for (int t = 0; t < 2 * longest + 16; t++) begin
      @(negedge clk);
      for (int c = 0; c < CHAINS; c++) begin
        if (shifts >= length[c]) begin
          checked[c]++;
          if (scan_out[c] !== history[c][shifts - length[c]]) begin
            errors[c]++;
            if (errors[c] <= 3)
              $display("chain %0d: after %0d shifts scan_out is %b, expected %b", c, shifts, scan_out[c],
                       history[c][shifts - length[c]]);
          end
        end
        scan_in[c]    = (t < 8) ? 1'b1 : (t < 16) ? 1'b0 : next_bit();
        history[c][t] = scan_in[c];
      end
      @(posedge clk);
      shifts++;
    end

    for (int c = 0; c < CHAINS; c++) begin
      $display("chain %0d: %0d flops, %0d bits compared, %0d wrong", c, length[c], checked[c], errors[c]);
      total_errors += errors[c];
    end
    if (total_errors == 0) $display("SCAN PASS");
    else $display("SCAN FAIL");
    $finish;
  end

endmodule
