// ============================================================================
// lme_reset_sync.sv  Reset synchronizer with scan bypass
// ============================================================================

module lme_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic rst_n_meta_q;
  logic rst_n_q;

  // Asynchronous assert, synchronous release
  always_ff @(posedge clk or negedge rst_n_pin) begin
    if (!rst_n_pin) begin
      rst_n_meta_q <= 1'b0;
      rst_n_q      <= 1'b0;
    end else begin
      rst_n_meta_q <= 1'b1;
      rst_n_q      <= rst_n_meta_q;
    end
  end

  // Scan drives the reset straight from the pin
  assign rst = test_mode ? ~rst_n_pin : ~rst_n_q;

endmodule
