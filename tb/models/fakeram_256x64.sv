// ============================================================================
// fakeram_256x64.sv  Behavioural model of the fakeram_256x64 macro
// ============================================================================

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [256];

  // ------------------------------------------------------------ stuck-at-0 fault
  // +fault_macro=N names a free-block buffer by its BIST result bit (16 or 17), found from
  // the g_fifo index in the instance path, as the directory macros find theirs. The bit of
  // +fault_bit is taken modulo 64, so the arguments of a directory fault also fit here.
  // +fault_from_ns=N holds the fault off until N ns.
  bit faulty;
  int fault_word;
  int fault_bit;
  int fault_from_ns;

  function automatic int number_after(string path, string text);
    for (int i = 0; i + text.len() < path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text)
        return int'(path[i + text.len()]) - 48;
    end
    return -1;
  endfunction

  initial begin
    string path;
    int    macro;
    int    index;
    path = $sformatf("%m");
    index = number_after(path, "g_fifo[");
    faulty = $value$plusargs("fault_macro=%d", macro) && index >= 0 && macro == 16 + index;
    fault_word = 0;
    fault_bit = 0;
    void'($value$plusargs("fault_word=%d", fault_word));
    void'($value$plusargs("fault_bit=%d", fault_bit));
    fault_from_ns = 0;
    void'($value$plusargs("fault_from_ns=%d", fault_from_ns));
  end

  // Read returns the old word on a write, as the macro does
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= mem[addr_in];
      if (faulty && $realtime >= fault_from_ns && int'(addr_in) == fault_word) begin
        rd_out[fault_bit % 64] <= 1'b0;
      end
    end
  end

endmodule
