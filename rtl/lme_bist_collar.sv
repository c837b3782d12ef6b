// ============================================================================
// lme_bist_collar.sv  SRAM input multiplexer and read compare
// ============================================================================

module lme_bist_collar #(
  parameter int WIDTH   = 128,
  parameter int DEPTH_W = 8
) (
  input  logic               clk,
  input  logic               func_ce,
  input  logic               func_we,
  input  logic [DEPTH_W-1:0] func_addr,
  input  logic [WIDTH-1:0]   func_wdata,
  input  logic               bist_sel,
  input  logic               bist_ce,
  input  logic               bist_we,
  input  logic [7:0]         bist_addr,
  input  logic               bist_wbit,
  input  logic               bist_rd,
  input  logic               bist_exp,
  input  logic               bist_clear,
  output logic               mem_ce,
  output logic               mem_we,
  output logic [DEPTH_W-1:0] mem_addr,
  output logic [WIDTH-1:0]   mem_wdata,
  input  logic [WIDTH-1:0]   mem_rdata,
  output logic               bist_fail
);

  // --------------------------------------------------------------------------
  // Address range
  // --------------------------------------------------------------------------

  // A shallow macro sees only the low part of every March element
  logic in_range;

  if (DEPTH_W < 8) begin : g_shallow
    assign in_range = (bist_addr[7:DEPTH_W] == '0);
  end else begin : g_full
    assign in_range = 1'b1;
  end

  // --------------------------------------------------------------------------
  // Input multiplexer
  // --------------------------------------------------------------------------

  assign mem_ce    = bist_sel ? (bist_ce & in_range) : func_ce;
  assign mem_we    = bist_sel ? bist_we : func_we;
  assign mem_addr  = bist_sel ? bist_addr[DEPTH_W-1:0] : func_addr;
  assign mem_wdata = bist_sel ? {WIDTH{bist_wbit}} : func_wdata;

  // --------------------------------------------------------------------------
  // Read compare
  // --------------------------------------------------------------------------

  logic compare_q;
  logic expect_q;
  logic fail_q;
  logic mismatch;

  // Captured on the edge at which the macro takes the read
  always_ff @(posedge clk) begin
    compare_q <= bist_sel & bist_ce & bist_rd & in_range;
    expect_q  <= bist_exp;
  end

  assign mismatch = (mem_rdata != {WIDTH{expect_q}});

  always_ff @(posedge clk) begin
    if (bist_clear) begin
      fail_q <= 1'b0;
    end else if (compare_q && mismatch) begin
      fail_q <= 1'b1;
    end
  end

  assign bist_fail = fail_q;

endmodule
