// ============================================================================
// lme_fault.sv  Fault selection for the faulty SRAM models
// ============================================================================

`timescale 1ns / 1ps

package lme_fault;

  typedef enum int {
    NONE,
    STUCK0,
    STUCK1,
    COUPLING
  } kind_t;

  int    sites;

  // ------------------------------------------------------------ plusargs
  function automatic kind_t kind();
    string text;
    if (!$value$plusargs("fault_kind=%s", text))
      return NONE;
    case (text)
      "stuck0":   return STUCK0;
      "stuck1":   return STUCK1;
      "coupling": return COUPLING;
      default:    return NONE;
    endcase
  endfunction

  function automatic int plusarg(string name, int fallback);
    int value;
    if ($value$plusargs({name, "=%d"}, value))
      return value;
    return fallback;
  endfunction

  // ------------------------------------------------------------ macro index from the instance path
  function automatic int find(string path, string text);
    for (int i = 0; i + text.len() <= path.len(); i++) begin
      if (path.substr(i, i + text.len() - 1) == text)
        return i;
    end
    return -1;
  endfunction

  function automatic int number_after(string path, string text);
    int at;
    at = find(path, text);
    if (at < 0)
      return -1;
    return path.getc(at + text.len()) - "0";
  endfunction

  function automatic int macro_index(string path);
    int way, bank, index;
    way = number_after(path, "g_way[");
    bank = number_after(path, "g_bank[");
    if (find(path, "u_tag") >= 0 && way >= 0 && bank >= 0)
      return 2 * way + bank;
    if (find(path, "u_loc") >= 0 && way >= 0 && bank >= 0)
      return 8 + 2 * way + bank;
    index = number_after(path, "g_fifo[");
    if (find(path, "u_allocator") >= 0 && index >= 0)
      return 16 + index;
    index = number_after(path, "g_buf[");
    if (find(path, "u_line_buffer") >= 0 && index >= 0)
      return 18 + index;
    return -1;
  endfunction

  // Returns the fault kind for the calling instance and counts it as a fault site.
  function automatic kind_t claim(string path);
    kind_t k;
    k = kind();
    if (k == NONE || macro_index(path) != plusarg("fault_macro", -1))
      return NONE;
    sites++;
    $display("fault %s in macro %0d at %s", k.name(), macro_index(path), path);
    return k;
  endfunction

endpackage
