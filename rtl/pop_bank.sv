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

  fakeram_256x64 u_sram (
    .rd_out  (sram_rdata),
    .addr_in (sram_addr),
    .we_in   (sram_write),
    .wd_in   (sram_wdata),
    .clk     (clk),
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

endmodule
