// ============================================================================
// pop_bank.sv : population SRAM wrapper with request and read registers
// ============================================================================
module pop_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_enable,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [63:0] req_wdata,
  input  logic [10:0] req_tag,

  output logic        grant_read,
  output logic        grant_slot,
  output logic        rd_valid,
  output logic [10:0] rd_tag,
  output logic [63:0] rd_data
);

  // ==========================================================================
  // Request registers
  // ==========================================================================

  logic        sram_valid;
  logic        sram_write;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [10:0] sram_tag;
  logic        addr_clk;
  logic        wdata_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_valid <= 1'b0;
      sram_write <= 1'b0;
    end else begin
      sram_valid <= req_valid;
      sram_write <= req_valid & req_write;
    end
  end

  clock_gate u_addr_gate (
    .clk         (clk),
    .enable      (req_valid),
    .test_enable (test_enable),
    .gated_clk   (addr_clk)
  );

  always_ff @(posedge addr_clk) begin
    sram_addr <= req_addr;
    sram_tag  <= req_tag;
  end

  clock_gate u_wdata_gate (
    .clk         (clk),
    .enable      (req_valid & req_write),
    .test_enable (test_enable),
    .gated_clk   (wdata_clk)
  );

  always_ff @(posedge wdata_clk) begin
    sram_wdata <= req_wdata;
  end

  // ==========================================================================
  // Macro
  // ==========================================================================

  // The read granted in the last cycle, and its window slot
  assign grant_read = sram_valid & ~sram_write;
  assign grant_slot = sram_tag[9];

  logic [63:0] sram_rdata;
  logic        sram_clk;

  // The macro's clock runs only in the cycles in which the macro is enabled,
  // and in every cycle of scan shift (specification, sections 6.1 and 7)
  clock_gate u_sram_gate (
    .clk         (clk),
    .enable      (sram_valid),
    .test_enable (test_enable),
    .gated_clk   (sram_clk)
  );

  fakeram_256x64 u_sram (
    .rd_out  (sram_rdata),
    .addr_in (sram_addr),
    .we_in   (sram_write),
    .wd_in   (sram_wdata),
    .clk     (sram_clk),
    .ce_in   (sram_valid)
  );

  // ==========================================================================
  // Read return
  // ==========================================================================

  logic        out_valid;
  logic [10:0] out_tag;
  logic        read_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      rd_valid  <= 1'b0;
    end else begin
      out_valid <= sram_valid & ~sram_write;
      rd_valid  <= out_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_tag <= sram_tag;
    rd_tag  <= out_tag;
  end

  // The macro output goes straight into this register
  clock_gate u_read_gate (
    .clk         (clk),
    .enable      (out_valid),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    rd_data <= sram_rdata;
  end

`ifndef SYNTHESIS
  // ==========================================================================
  // Gated SRAM clock check
  // ==========================================================================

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
    if (sram_valid | test_enable) begin
      enabled_toggle <= ~enabled_toggle;
    end
  end

  always @(negedge clk) begin
    if (rst) begin
      checks_armed  <= 1'b1;
      toggle_offset <= sram_clk_toggle ^ enabled_toggle;
    end else if (checks_armed) begin
      assert ((sram_clk_toggle ^ enabled_toggle) == toggle_offset)
        else $error("pop_bank: the SRAM clock rose in a cycle in which the macro was not enabled, or missed one in which it was");
    end
  end
`endif

endmodule
