// ============================================================================
// lme_directory.sv  Tag and location arrays and their bank ports
// ============================================================================

module lme_directory (
  input  logic         clk,

  // host read, all eight macros of one bank
  input  logic         rd_valid,
  input  logic         rd_bank,
  input  logic [7:0]   rd_word,

  // scheduler read, one location macro
  input  logic         srd_valid,
  input  logic         srd_bank,
  input  logic [1:0]   srd_way,
  input  logic [7:0]   srd_word,

  // write-back from S4
  input  logic         wr_tag_en,
  input  logic         wr_loc_en,
  input  logic         wr_bank,
  input  logic [1:0]   wr_way,
  input  logic [7:0]   wr_word,
  input  logic [127:0] wr_tag_data,
  input  logic [127:0] wr_loc_data,

  // pending scheduler write
  input  logic         pw_en,
  input  logic         pw_bank,
  input  logic [1:0]   pw_way,
  input  logic [7:0]   pw_word,
  input  logic [127:0] pw_data,

  // read data of the bank captured at the last edge
  output logic [511:0] tag_rdata,
  output logic [511:0] loc_rdata,

  // BIST broadcast
  input  logic         bist_sel,
  input  logic         bist_ce,
  input  logic         bist_we,
  input  logic [7:0]   bist_addr,
  input  logic         bist_wbit,
  input  logic         bist_rd,
  input  logic         bist_exp,
  input  logic         bist_clear,
  output logic [15:0]  bist_fail
);

  // ------------------------------------------------------------ BIST group stages
  logic       tag_sel;
  logic       tag_ce;
  logic       tag_we;
  logic [7:0] tag_addr;
  logic       tag_wbit;
  logic       tag_rd;
  logic       tag_exp;
  logic       tag_clear;

  logic       loc_sel;
  logic       loc_ce;
  logic       loc_we;
  logic [7:0] loc_addr;
  logic       loc_wbit;
  logic       loc_rd;
  logic       loc_exp;
  logic       loc_clear;

  lme_bist_stage u_bist_tag (
    .clk           (clk),
    .bist_sel_in   (bist_sel),
    .bist_ce_in    (bist_ce),
    .bist_we_in    (bist_we),
    .bist_addr_in  (bist_addr),
    .bist_wbit_in  (bist_wbit),
    .bist_rd_in    (bist_rd),
    .bist_exp_in   (bist_exp),
    .bist_clear_in (bist_clear),
    .bist_sel      (tag_sel),
    .bist_ce       (tag_ce),
    .bist_we       (tag_we),
    .bist_addr     (tag_addr),
    .bist_wbit     (tag_wbit),
    .bist_rd       (tag_rd),
    .bist_exp      (tag_exp),
    .bist_clear    (tag_clear)
  );

  lme_bist_stage u_bist_loc (
    .clk           (clk),
    .bist_sel_in   (bist_sel),
    .bist_ce_in    (bist_ce),
    .bist_we_in    (bist_we),
    .bist_addr_in  (bist_addr),
    .bist_wbit_in  (bist_wbit),
    .bist_rd_in    (bist_rd),
    .bist_exp_in   (bist_exp),
    .bist_clear_in (bist_clear),
    .bist_sel      (loc_sel),
    .bist_ce       (loc_ce),
    .bist_we       (loc_we),
    .bist_addr     (loc_addr),
    .bist_wbit     (loc_wbit),
    .bist_rd       (loc_rd),
    .bist_exp      (loc_exp),
    .bist_clear    (loc_clear)
  );

  // ------------------------------------------------------------ macros
  for (genvar w = 0; w < 4; w++) begin : g_way
    logic [127:0] tag_out [2];
    logic [127:0] loc_out [2];

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic       host_rd;
      logic       tag_wr;
      logic       tag_ce_f;
      logic [7:0] tag_addr_f;

      logic         sched_rd;
      logic         loc_wr;
      logic         pw_wr;
      logic         loc_ce_f;
      logic [7:0]   loc_addr_f;
      logic [127:0] loc_wdata_f;

      // The lookup never issues two accesses to one macro at one edge
      assign host_rd    = rd_valid && rd_bank == 1'(b);
      assign tag_wr     = wr_tag_en && wr_bank == 1'(b) && wr_way == 2'(w);
      assign tag_ce_f   = host_rd | tag_wr;
      assign tag_addr_f = tag_wr ? wr_word : rd_word;

      assign sched_rd    = srd_valid && srd_bank == 1'(b) && srd_way == 2'(w);
      assign loc_wr      = wr_loc_en && wr_bank == 1'(b) && wr_way == 2'(w);
      assign pw_wr       = pw_en && pw_bank == 1'(b) && pw_way == 2'(w);
      assign loc_ce_f    = host_rd | sched_rd | loc_wr | pw_wr;
      assign loc_wdata_f = loc_wr ? wr_loc_data : pw_data;

      always_comb begin
        if (loc_wr) begin
          loc_addr_f = wr_word;
        end else if (pw_wr) begin
          loc_addr_f = pw_word;
        end else if (sched_rd) begin
          loc_addr_f = srd_word;
        end else begin
          loc_addr_f = rd_word;
        end
      end

      lme_sram_256x128 u_tag (
        .clk        (clk),
        .ce         (tag_ce_f),
        .we         (tag_wr),
        .addr       (tag_addr_f),
        .wdata      (wr_tag_data),
        .rdata      (tag_out[b]),
        .bist_sel   (tag_sel),
        .bist_ce    (tag_ce),
        .bist_we    (tag_we),
        .bist_addr  (tag_addr),
        .bist_wbit  (tag_wbit),
        .bist_rd    (tag_rd),
        .bist_exp   (tag_exp),
        .bist_clear (tag_clear),
        .bist_fail  (bist_fail[2*w+b])
      );

      lme_sram_256x128 u_loc (
        .clk        (clk),
        .ce         (loc_ce_f),
        .we         (loc_wr | pw_wr),
        .addr       (loc_addr_f),
        .wdata      (loc_wdata_f),
        .rdata      (loc_out[b]),
        .bist_sel   (loc_sel),
        .bist_ce    (loc_ce),
        .bist_we    (loc_we),
        .bist_addr  (loc_addr),
        .bist_wbit  (loc_wbit),
        .bist_rd    (loc_rd),
        .bist_exp   (loc_exp),
        .bist_clear (loc_clear),
        .bist_fail  (bist_fail[8+2*w+b])
      );
    end

    // ---------------------------------------------------------- bank select
    // Every half word of each way and array has its own copy of the bank
    // register, which synthesis keeps, so no select drives more than 64
    // multiplexers. Host and scheduler reads never meet at one edge.
    for (genvar h = 0; h < 2; h++) begin : g_half
      logic tag_bank_q;
      logic loc_bank_q;

      always_ff @(posedge clk) begin
        if (rd_valid || srd_valid) begin
          tag_bank_q <= rd_valid ? rd_bank : srd_bank;
        end
      end

      always_ff @(posedge clk) begin
        if (rd_valid || srd_valid) begin
          loc_bank_q <= rd_valid ? rd_bank : srd_bank;
        end
      end

      assign tag_rdata[w*128 + 64*h +: 64] = tag_bank_q ? tag_out[1][64*h +: 64] : tag_out[0][64*h +: 64];
      assign loc_rdata[w*128 + 64*h +: 64] = loc_bank_q ? loc_out[1][64*h +: 64] : loc_out[0][64*h +: 64];
    end
  end

endmodule
