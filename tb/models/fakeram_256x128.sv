// ============================================================================
// fakeram_256x128.sv  Behavioural model of the fakeram_256x128 macro
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [127:0] mem [256];

  // ------------------------------------------------------------ stuck-at-0 fault
  // +fault_macro=N names a directory macro by its BIST result bit (tag 0 to 7,
  // location 8 to 15), found from the instance path, which keeps its generate
  // names in RTL and in the flattened netlist alike. +fault_from_ns=N holds the
  // fault off until N ns, so that a clean run can come first.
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

  function automatic bit has(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  initial begin
    string path;
    int    macro;
    int    index;
    path = $sformatf("%m");
    index = 2 * number_after(path, "g_way[") + number_after(path, "g_bank[") + (has(path, "u_loc") ? 8 : 0);
    faulty = $value$plusargs("fault_macro=%d", macro) && macro == index;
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
        rd_out[fault_bit] <= 1'b0;
      end
    end
  end

endmodule
