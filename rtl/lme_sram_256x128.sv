// ============================================================================
// lme_sram_256x128.sv  256x128 SRAM with BIST collar
// ============================================================================

module lme_sram_256x128 (
  input  logic         clk,
  input  logic         ce,
  input  logic         we,
  input  logic [7:0]   addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_rd,
  input  logic         bist_exp,
  input  logic         bist_clear,
  output logic         bist_fail
);

  logic         mem_ce;
  logic         mem_we;
  logic [7:0]   mem_addr;
  logic [127:0] mem_wdata;

  lme_bist_collar #(
    .WIDTH   (128),
    .DEPTH_W (8)
  ) u_collar (
    .clk        (clk),
    .func_ce    (ce),
    .func_we    (we),
    .func_addr  (addr),
    .func_wdata (wdata),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_rd    (bist_rd),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .mem_ce     (mem_ce),
    .mem_we     (mem_we),
    .mem_addr   (mem_addr),
    .mem_wdata  (mem_wdata),
    .mem_rdata  (rdata),
    .bist_fail  (bist_fail)
  );

  fakeram_256x128 u_macro (
    .rd_out  (rdata),
    .addr_in (mem_addr),
    .we_in   (mem_we),
    .wd_in   (mem_wdata),
    .clk     (clk),
    .ce_in   (mem_ce)
  );

endmodule
