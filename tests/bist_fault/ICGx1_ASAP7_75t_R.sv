// ============================================================================
// ICGx1_ASAP7_75t_R.sv  Clock gate cell model for simulation
// ============================================================================

`timescale 1ns / 1ps

module ICGx1_ASAP7_75t_R (
  output logic GCLK,
  input  logic ENA,
  input  logic SE,
  input  logic CLK
);

  logic enable_latch;

  // the kit's own model leaves its delayed inputs undriven in Verilator
  always_latch begin
    if (!CLK)
      enable_latch = ENA | SE;
  end

  assign GCLK = CLK & enable_latch;

endmodule
