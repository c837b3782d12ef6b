// ============================================================================
// lme_ref.sv  Reference model and scoreboard of the testbench
// ============================================================================

`timescale 1ns / 1ps

package lme_ref;

  // ------------------------------------------------------------ types
  typedef struct packed {
    logic [63:0] line;
    logic [31:0] version;
  } token_t;

  typedef struct packed {
    logic [63:0] addr;
    logic        write;
    logic        slice_ok;
    token_t      token;
    token_t      previous;
    longint      accept_cycle;
    logic        rsp_seen;
    logic        rsp_error;
    logic        rsp_tier;
    logic        redirect_seen;
    logic        redirect_port;
  } record_t;

  typedef struct packed {
    logic [63:0] addr;
    logic        write;
  } request_t;

  typedef struct packed {
    logic [15:0] tag;
    logic [63:0] addr;
  } order_t;

  typedef struct packed {
    logic        write;
    logic [2:0]  size;
    logic [11:0] addr;
    logic [31:0] wdata;
  } ahb_cmd_t;

  localparam int NEAR = 0;
  localparam int FAR  = 1;
  localparam int IDS  = 32;

  localparam logic [31:0] UNWRITTEN = 32'hFFFF_FFFF;

  // Write addresses a port may have taken ahead of their first W beat (lme_slice interface,
  // section 6)
  localparam int WRITE_LEAD = 5;

  // ------------------------------------------------------------ run state
  longint      cycle;
  int          failures;
  bit          checking;
  logic [2:0]  slice;
  logic [63:0] near_base;
  bit          enable_possible;

  // NUM_MIGRATIONS of the design. The bench can neither read nor override the parameter, so
  // a build at another value must pass +num_migrations with it.
  int          contexts;

  // ------------------------------------------------------------ knobs
  int          offer_pct;
  longint      offer_at;
  int          rsp_ready_pct;
  int          req_ready_pct [2];
  int          axi_ready_pct [2];
  int          latency_min   [2];
  int          latency_max   [2];
  bit          req_hold      [2];
  bit          aw_hold       [2];
  bit          ar_hold       [2];
  bit          w_hold        [2];
  int          inject_rerr   [2];
  int          inject_berr   [2];
  logic [63:0] rerr_at       [2];
  logic [1:0]  rerr_resp     [2];
  bit          rerr_first    [2];
  bit          resp_hold     [2];
  int          resp_release  [2];
  logic [4:0]  release_id    [2];
  longint      resp_at       [2];
  logic [1:0]  bresp_plan    [2][$];
  int          stray_r       [2];
  int          stray_b       [2];
  logic [4:0]  stray_id      [2];
  logic [1:0]  stray_resp    [2];
  longint      stray_at      [2];
  int          stray_split   [2];
  logic [4:0]  split_id      [2];
  bit          measure_latency;
  bit          ahb_select_idle;

  // ------------------------------------------------------------ queues
  request_t    host_queue [$];
  ahb_cmd_t    ahb_queue  [$];
  int          ahb_sent;
  int          ahb_completed;
  logic [31:0] ahb_rdata [int];
  logic        ahb_error [int];
  bit          ahb_aborted [int];

  // ------------------------------------------------------------ scoreboard
  record_t     outstanding [logic [15:0]];
  token_t      newest      [logic [57:0]];
  token_t      memory_near [logic [57:0]];
  token_t      memory_far  [logic [57:0]];
  bit          error_allowed [logic [57:0]];
  int unsigned version_count;
  logic [15:0] next_tag;

  // ------------------------------------------------------------ statistics
  longint accepted;
  longint redirects_port [2];
  longint error_answers;
  longint lines_moved;
  longint moves_in_window;
  longint axi_errors_sent;
  int     max_latency;
  int     stall_run;
  int     longest_stall;
  longint latency_samples;
  longint last_progress;

  // per-ID traffic, both ports together
  int  reads_open   [IDS];
  int  writes_open  [IDS];
  int  lines_held   [IDS];

  // far write-backs, by host line
  logic [63:0] far_writes [$];

  // far reads, by line
  bit          far_read_lines [logic [57:0]];

  // acceptance and near redirect order while order_logging is set
  bit          order_logging;
  order_t      accept_log [$];
  order_t      near_log   [$];

  // first error response sent since the log was cleared
  bit          log_valid;
  logic        log_port;
  logic        log_channel;
  logic [1:0]  log_resp;
  logic [63:0] log_addr;

  // ============================================================== functions
  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (failures >= 20) begin
      $display("BENCH FAIL too many failures");
      $finish;
    end
  endfunction

  function automatic logic [57:0] key(logic [63:0] addr);
    return addr[63:6];
  endfunction

  function automatic logic [63:0] line_of(logic [63:0] addr);
    return {addr[63:6], 6'b0};
  endfunction

  function automatic token_t token_of(logic [63:0] line, logic [31:0] version);
    token_t t;
    t.line = line;
    t.version = version;
    return t;
  endfunction

  // A beat carries its line's token twice, once inverted, and its own index.
  function automatic logic [255:0] beat(token_t t, int index);
    return {~t.line, ~t.version, 32'(index), t.version, t.line, 32'h600D_0000 | 32'(index)};
  endfunction

  function automatic token_t beat_token(logic [255:0] data);
    return token_of(data[95:32], data[127:96]);
  endfunction

  function automatic string token_text(token_t t);
    return $sformatf("%h/v%0d", t.line, t.version);
  endfunction

  function automatic token_t expected_newest(logic [63:0] addr);
    if (newest.exists(key(addr)))
      return newest[key(addr)];
    return token_of(line_of(addr), 32'd0);
  endfunction

  function automatic token_t memory_read(int port, logic [63:0] addr);
    if (port == FAR) begin
      if (memory_far.exists(key(addr)))
        return memory_far[key(addr)];
      return token_of(line_of(addr), 32'd0);
    end
    if (memory_near.exists(key(addr)))
      return memory_near[key(addr)];
    return token_of(line_of(addr), UNWRITTEN);
  endfunction

  function automatic void memory_write(int port, logic [63:0] addr, token_t t);
    if (port == FAR)
      memory_far[key(addr)] = t;
    else
      memory_near[key(addr)] = t;
  endfunction

  function automatic bit in_near_window(logic [63:0] addr);
    return addr[63:19] == near_base[63:19];
  endfunction

  function automatic logic [63:0] host_addr(logic [39:0] tag, logic [8:0] set, logic [5:0] line);
    return {tag, set, slice, line, 6'b0};
  endfunction

  // ============================================================== host side
  function automatic logic [15:0] take_tag();
    logic [15:0] t;
    t = next_tag;
    while (outstanding.exists(t))
      t = t + 16'd1;
    next_tag = t + 16'd1;
    return t;
  endfunction

  function automatic void accept(logic [63:0] addr, logic write, logic [15:0] tag);
    record_t r;
    if (outstanding.exists(tag))
      fail($sformatf("tag %h offered while still outstanding", tag));
    r = '0;
    r.addr = addr;
    r.write = write;
    r.slice_ok = addr[14:12] == slice;
    r.accept_cycle = cycle;
    r.previous = expected_newest(addr);
    if (write && r.slice_ok) begin
      version_count++;
      r.token = token_of(line_of(addr), version_count);
      newest[key(addr)] = r.token;
    end else begin
      r.token = r.previous;
    end
    outstanding[tag] = r;
    if (order_logging)
      accept_log.push_back({tag, addr});
    accepted++;
    last_progress = cycle;
  endfunction

  // A dropped write gives the line back its previous content, also for reads that counted on it.
  function automatic void drop_write(record_t r);
    if (newest.exists(key(r.addr)) && newest[key(r.addr)] == r.token)
      newest[key(r.addr)] = r.previous;
    foreach (outstanding[t]) begin
      if (!outstanding[t].write && key(outstanding[t].addr) == key(r.addr) && outstanding[t].token == r.token)
        outstanding[t].token = r.previous;

      // A younger write to the line falls back past the dropped one
      if (outstanding[t].write && key(outstanding[t].addr) == key(r.addr) && outstanding[t].previous == r.token)
        outstanding[t].previous = r.previous;
    end
  endfunction

  function automatic void retire(logic [15:0] tag);
    record_t r;
    r = outstanding[tag];
    if (r.rsp_seen && (r.redirect_seen || r.rsp_error)) begin
      outstanding.delete(tag);
      last_progress = cycle;
    end
  endfunction

  function automatic void response(logic [15:0] tag, logic tier, logic error);
    record_t r;
    if (!outstanding.exists(tag)) begin
      fail($sformatf("host_rsp with tag %h that has no accepted request", tag));
      return;
    end
    r = outstanding[tag];
    if (r.rsp_seen) begin
      fail($sformatf("second host_rsp for tag %h", tag));
      return;
    end
    r.rsp_seen = 1'b1;
    r.rsp_error = error;
    r.rsp_tier = tier;
    if (!r.slice_ok) begin
      if (!error || !tier)
        fail($sformatf("tag %h to slice %0d (configured %0d) answered error=%b tier=%b, expected error=1 tier=1",
                       tag, r.addr[14:12], slice, error, tier));
    end else if (error) begin
      if (!error_allowed.exists(key(r.addr)))
        fail($sformatf("tag %h addr %h answered with error, no error was injected on that line", tag, r.addr));
      error_answers++;
      if (r.write)
        drop_write(r);
    end
    if (error && r.redirect_seen)
      fail($sformatf("tag %h answered with error but was redirected", tag));
    if (!error && r.redirect_seen && tier != r.redirect_port)
      fail($sformatf("tag %h answered tier=%0d but redirected to port %0d", tag, tier, r.redirect_port));
    outstanding[tag] = r;
    retire(tag);
  endfunction

  // ============================================================== tier ports
  function automatic void redirect(int port, logic [63:0] addr, logic write, logic [15:0] tag);
    record_t r;
    token_t  held;
    string   name;
    name = port == NEAR ? "near_req" : "far_req";
    if (!outstanding.exists(tag)) begin
      fail($sformatf("%s tag %h addr %h matches no outstanding host request", name, tag, addr));
      return;
    end
    r = outstanding[tag];
    if (r.redirect_seen) begin
      fail($sformatf("%s tag %h redirected twice", name, tag));
      return;
    end
    if (!r.slice_ok)
      fail($sformatf("%s tag %h: request to another slice was redirected", name, tag));
    if (r.rsp_seen && r.rsp_error)
      fail($sformatf("%s tag %h: error answer also redirected", name, tag));
    if (write != r.write)
      fail($sformatf("%s tag %h write=%b, host request had write=%b", name, tag, write, r.write));
    if (port == FAR && addr != r.addr)
      fail($sformatf("far_req tag %h addr %h differs from host addr %h", tag, addr, r.addr));
    if (port == NEAR && (!in_near_window(addr) || addr[5:0] != 6'd0))
      fail($sformatf("near_req tag %h addr %h outside the line-aligned near window at %h", tag, addr, near_base));
    r.redirect_seen = 1'b1;
    r.redirect_port = port[0];
    redirects_port[port]++;
    if (order_logging && port == NEAR)
      near_log.push_back({tag, r.addr});
    if (r.write) begin
      memory_write(port, addr, r.token);
    end else begin
      held = memory_read(port, addr);
      if (held != r.token)
        fail($sformatf("%s read tag %h host %h at %h holds %s, newest is %s", name, tag, r.addr, addr,
                       token_text(held), token_text(r.token)));
    end
    if (r.rsp_seen && !r.rsp_error && r.rsp_tier != port[0])
      fail($sformatf("%s tag %h: response said tier=%0d", name, tag, r.rsp_tier));
    outstanding[tag] = r;
    retire(tag);
  endfunction

  function automatic void latency_sample(logic [15:0] tag);
    int lat;
    if (!outstanding.exists(tag))
      return;
    lat = int'(cycle - 1 - outstanding[tag].accept_cycle);
    latency_samples++;
    if (lat > max_latency)
      max_latency = lat;
  endfunction

  // ============================================================== error log
  function automatic void error_sent(int port, int channel, logic [1:0] resp, logic [63:0] addr);
    axi_errors_sent++;
    if (!log_valid) begin
      log_valid = 1'b1;
      log_port = port[0];
      log_channel = channel[0];
      log_resp = resp;
      log_addr = addr;
    end
  endfunction

  // ============================================================== resets
  // Dirty near data is lost with the directory, so every line falls back to its far copy.
  function automatic void forget_near();
    foreach (newest[k]) begin
      if (memory_far.exists(k))
        newest[k] = memory_far[k];
      else
        newest[k] = token_of({k, 6'b0}, 32'd0);
    end
    memory_near.delete();
  endfunction

  function automatic void main_reset();
    accepted = 0;
    lines_moved = 0;
    outstanding.delete();
    host_queue.delete();
    forget_near();
    for (int i = 0; i < IDS; i++) begin
      reads_open[i] = 0;
      writes_open[i] = 0;
      lines_held[i] = 0;
    end
    log_valid = 1'b0;
    enable_possible = 1'b0;
  endfunction

  function automatic void init();
    cycle = 0;
    failures = 0;
    contexts = 8;
    void'($value$plusargs("num_migrations=%d", contexts));
    if (contexts < 8 || contexts > 24) begin
      fail($sformatf("+num_migrations=%0d outside the allowed 8 to 24", contexts));
      contexts = 8;
    end
    checking = 1'b0;
    slice = 3'd0;
    near_base = '0;
    enable_possible = 1'b0;
    offer_pct = 100;
    offer_at = 0;
    rsp_ready_pct = 100;
    for (int p = 0; p < 2; p++) begin
      req_ready_pct[p] = 100;
      axi_ready_pct[p] = 100;
      latency_min[p] = 40;
      latency_max[p] = 120;
      req_hold[p] = 1'b0;
      aw_hold[p] = 1'b0;
      ar_hold[p] = 1'b0;
      w_hold[p] = 1'b0;
      inject_rerr[p] = 0;
      inject_berr[p] = 0;
      rerr_first[p] = 1'b0;
      rerr_at[p] = '0;
      rerr_resp[p] = 2'd2;
      resp_hold[p] = 1'b0;
      resp_release[p] = 0;
      release_id[p] = '0;
      resp_at[p] = 0;
      bresp_plan[p].delete();
      stray_r[p] = 0;
      stray_b[p] = 0;
      stray_id[p] = '0;
      stray_resp[p] = '0;
      stray_at[p] = 0;
      stray_split[p] = 0;
      split_id[p] = '0;
    end
    measure_latency = 1'b0;
    ahb_select_idle = 1'b0;
    order_logging = 1'b0;
    ahb_sent = 0;
    ahb_completed = 0;
    version_count = 0;
    next_tag = 16'd1;
    accepted = 0;
    redirects_port[0] = 0;
    redirects_port[1] = 0;
    error_answers = 0;
    lines_moved = 0;
    moves_in_window = 0;
    axi_errors_sent = 0;
    max_latency = 0;
    stall_run = 0;
    longest_stall = 0;
    latency_samples = 0;
    last_progress = 0;
    main_reset();
  endfunction

endpackage
