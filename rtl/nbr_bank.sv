// ============================================================================
// nbr_bank.sv : neighbor list SRAM wrapper
// ============================================================================
module nbr_bank (
  input  logic         clk,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [7:0]   req_addr,
  input  logic [127:0] req_wdata,

  output logic [127:0] rd_data
);

  fakeram_256x128 u_sram (
    .rd_out  (rd_data),
    .addr_in (req_addr),
    .we_in   (req_write),
    .wd_in   (req_wdata),
    .clk     (clk),
    .ce_in   (req_valid)
  );

endmodule
