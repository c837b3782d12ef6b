// ============================================================================
// lme_sync.sv  Two-flop synchronizer
// ============================================================================

module lme_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] sync_meta_q;
  logic [WIDTH-1:0] sync_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      sync_meta_q <= '0;
      sync_q      <= '0;
    end else begin
      sync_meta_q <= d;
      sync_q      <= sync_meta_q;
    end
  end

  assign q = sync_q;

endmodule
