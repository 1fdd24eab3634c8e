// ============================================================================
// nbr_bank.sv : neighbor list SRAM wrapper
// ============================================================================
module nbr_bank (
  input  logic         clk,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         rst,            // checks only
  // verilator lint_on UNUSEDSIGNAL
  input  logic         test_enable,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [127:0] req_wdata,

  output logic [127:0] rd_data
);

  logic sram_clk;

  // The macro's clock runs only in the cycles in which the macro is enabled,
  // and in every cycle of scan shift (specification, sections 6.1 and 7)
  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram_256x128 u_sram (
    .rd_out  (rd_data),
    .addr_in (req_addr),
    .we_in   (req_write),
    .wd_in   (req_wdata),
    .clk     (sram_clk),
    .ce_in   (req_valid)
  );

`ifndef SYNTHESIS
  // The macro's clock rises in a cycle only if the macro is enabled in it
  // (or scan shifts), and in every such cycle. Each rise of the gated clock
  // flips one toggle and each such cycle of clk the other; at every falling
  // edge of clk the two must differ by what they differed by in reset.
  // Checks start after the first reset, because the synchronized reset is
  // still low in the first cycles of a simulation.
  // verilator lint_off PROCASSINIT
  logic checks_armed     = 1'b0;
  logic sram_clk_toggle  = 1'b0;
  logic enabled_toggle   = 1'b0;
  logic toggle_offset    = 1'b0;
  // verilator lint_on PROCASSINIT

  always_ff @(posedge sram_clk) begin
    sram_clk_toggle <= ~sram_clk_toggle;
  end

  always_ff @(posedge clk) begin
    if (req_valid | test_enable) begin
      enabled_toggle <= ~enabled_toggle;
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      checks_armed  <= 1'b1;
      toggle_offset <= sram_clk_toggle ^ enabled_toggle;
    end else if (checks_armed) begin
      assert ((sram_clk_toggle ^ enabled_toggle) == toggle_offset)
        else $error("nbr_bank: the SRAM clock rose in a cycle in which the macro was not enabled, or missed one in which it was");
    end
  end
`endif

endmodule
