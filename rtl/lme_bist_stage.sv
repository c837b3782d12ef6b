// ============================================================================
// lme_bist_stage.sv  BIST command register near a macro group
// ============================================================================

module lme_bist_stage (
  input  logic       clk,
  input  logic       bist_sel_in,
  input  logic       bist_ce_in,
  input  logic       bist_we_in,
  input  logic [7:0] bist_addr_in,
  input  logic       bist_wbit_in,
  input  logic       bist_rd_in,
  input  logic       bist_exp_in,
  input  logic       bist_clear_in,
  output logic       bist_sel,
  output logic       bist_ce,
  output logic       bist_we,
  output logic [7:0] bist_addr,
  output logic       bist_wbit,
  output logic       bist_rd,
  output logic       bist_exp,
  output logic       bist_clear
);

  // Collar select copy, kept for the mode case analysis
  (* keep *) logic bist_sel_q;

  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_wbit_q;
  logic       bist_rd_q;
  logic       bist_exp_q;
  logic       bist_clear_q;

  // Kept so that synthesis does not merge the copies of different groups.
  // No reset because the controller holds the bus quiet through reset.
  (* keep *)
  always_ff @(posedge clk) begin
    bist_sel_q   <= bist_sel_in;
    bist_ce_q    <= bist_ce_in;
    bist_we_q    <= bist_we_in;
    bist_addr_q  <= bist_addr_in;
    bist_wbit_q  <= bist_wbit_in;
    bist_rd_q    <= bist_rd_in;
    bist_exp_q   <= bist_exp_in;
    bist_clear_q <= bist_clear_in;
  end

  assign bist_sel   = bist_sel_q;
  assign bist_ce    = bist_ce_q;
  assign bist_we    = bist_we_q;
  assign bist_addr  = bist_addr_q;
  assign bist_wbit  = bist_wbit_q;
  assign bist_rd    = bist_rd_q;
  assign bist_exp   = bist_exp_q;
  assign bist_clear = bist_clear_q;

endmodule
