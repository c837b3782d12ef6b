// ============================================================================
// fakeram_256x128.sv  fakeram_256x128 model with an injectable fault
// ============================================================================

`timescale 1ns / 1ps

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import lme_fault::*;

  logic [127:0] mem [256];
  kind_t        fault;
  int           victim;
  int           aggressor;
  int           bit_index;

  initial begin
    fault = claim($sformatf("%m"));
    victim = plusarg("fault_word", 0);
    aggressor = plusarg("fault_aggressor", 1);
    bit_index = plusarg("fault_bit", 0);
  end

  // Stuck bits act on the read, the coupling fault on the aggressor's rising bit.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
        if (fault == COUPLING && int'(addr_in) == aggressor && wd_in[bit_index] && !mem[addr_in][bit_index])
          mem[victim][bit_index] <= 1'b1;
      end
      rd_out <= mem[addr_in];
      if (fault == STUCK0 && int'(addr_in) == victim)
        rd_out[bit_index] <= 1'b0;
      if (fault == STUCK1 && int'(addr_in) == victim)
        rd_out[bit_index] <= 1'b1;
    end
  end

endmodule
