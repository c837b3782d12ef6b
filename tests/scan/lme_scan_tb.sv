// ============================================================================
// lme_scan_tb.sv  Scan shift through all sixteen chains
// ============================================================================

`timescale 1ns/1ps

module lme_scan_tb;

  logic        clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  int          cycles;
  int          seed = 1;

  // Both clocks come from the tester in shift, so one source drives them
  lme_slice dut (
    .clk         (clk),
    .ahb_hclk    (clk),
    .rst_n       (1'b1),
    .ahb_hresetn (1'b1),
    .scan_en     (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #5 clk = ~clk;

  // Each line gives the bits driven from this falling edge and the bits
  // seen just before it
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $display("SCAN no +cycles given");
      $finish;
    end
    void'($value$plusargs("seed=%d", seed));
    scan_in = $urandom(seed);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      scan_in = $urandom;
      $display("SCAN %0d %b %b", cycle, scan_in, scan_out);
    end
    $display("SCAN done");
    $finish;
  end

endmodule
