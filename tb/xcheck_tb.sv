// ============================================================================
// xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
module xcheck_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic         clk            = 0;
  logic         ring_clk       = 0;
  logic         rst_n          = 0;
  logic         ring_rst_n     = 0;
  logic [127:0] s_axis_tdata   = '0;
  logic         s_axis_tvalid  = 0;
  logic         s_axis_tlast   = 0;
  logic         m_axis_tready  = 1;
  logic [7:0]   ring_in_data   = '0;
  logic         ring_in_frame  = 0;

  logic         s_axis_tready;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [7:0]   scan_out;

  bit           checking       = 0;
  int           unknowns       = 0;

  always #0.4167 clk = ~clk;

  initial begin
    #1.3;
    forever #2.5 ring_clk = ~ring_clk;
  end

  lbm_engine dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tready  (m_axis_tready),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (1'b0),
    .scan_in        (8'h00),
    .scan_out       (scan_out)
  );

  // Control outputs sampled between edges once the resets have acted
  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({s_axis_tready, m_axis_tvalid, ring_out_frame, ring_out_data})
          || (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tlast))) begin
        unknowns++;
        if (unknowns <= 10)
          $display("unknown control output at %0t: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b ring_out %b/%h",
                   $time, s_axis_tready, m_axis_tvalid, m_axis_tlast, ring_out_frame, ring_out_data);
      end
    end
  end

  // Stream beat and ring frame, driven at falling edges
  task automatic beat(logic last, logic [127:0] data);
    @(negedge clk);
    s_axis_tvalid = 1;
    s_axis_tlast  = last;
    s_axis_tdata  = data;
    while (s_axis_tready !== 1'b1) @(negedge clk);
    @(negedge clk);
    s_axis_tvalid = 0;
  endtask

  task automatic ring_read(int address, int data_bytes);
    @(negedge ring_clk);
    ring_in_frame = 1;
    ring_in_data  = 8'h00;
    @(negedge ring_clk);
    ring_in_data  = 8'(address);
    repeat (data_bytes) begin
      @(negedge ring_clk);
      ring_in_data = 8'h00;
    end
    @(negedge ring_clk);
    ring_in_frame = 0;
    ring_in_data  = 8'h00;
  endtask

  initial begin
    #50;
    rst_n      = 1;
    ring_rst_n = 1;
    #20;
    checking = 1;

    // a bad input for the check's own test: an unknown frame bit
    if ($test$plusargs("bad_input")) ring_in_frame = 1'bx;

    beat(1, 128'h0);
    beat(1, {85'h0, 11'd2, 6'h0, 10'd0, 16'h0003});
    ring_read(1, 1);
    ring_read(5, 5);
    repeat (200) @(negedge clk);

    if (unknowns == 0) $display("XCHECK PASS");
    else $error("XCHECK FAIL: %0d samples with an unknown control output", unknowns);
    $finish;
  end

endmodule
