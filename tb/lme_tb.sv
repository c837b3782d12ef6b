// ============================================================================
// lme_tb.sv  Self-checking top-level testbench of lme_slice
// ============================================================================

`timescale 1ns / 1ps

module lme_tb;

  import lme_pkg::*;
  import lme_ref::*;

  // ============================================================== signals
  logic         clk;
  logic         rst_n;
  logic         ahb_hclk;
  logic         ahb_hresetn;

  logic         host_req_valid;
  logic         host_req_ready;
  logic [63:0]  host_req_addr;
  logic         host_req_write;
  logic [15:0]  host_req_tag;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [15:0]  host_rsp_tag;
  logic         host_rsp_tier;
  logic         host_rsp_error;

  logic         near_req_valid,   far_req_valid;
  logic         near_req_ready,   far_req_ready;
  logic [63:0]  near_req_addr,    far_req_addr;
  logic         near_req_write,   far_req_write;
  logic [15:0]  near_req_tag,     far_req_tag;

  logic         near_axi_awvalid, far_axi_awvalid;
  logic         near_axi_awready, far_axi_awready;
  logic [4:0]   near_axi_awid,    far_axi_awid;
  logic [63:0]  near_axi_awaddr,  far_axi_awaddr;
  logic [7:0]   near_axi_awlen,   far_axi_awlen;
  logic [2:0]   near_axi_awsize,  far_axi_awsize;
  logic [1:0]   near_axi_awburst, far_axi_awburst;
  logic         near_axi_wvalid,  far_axi_wvalid;
  logic         near_axi_wready,  far_axi_wready;
  logic [255:0] near_axi_wdata,   far_axi_wdata;
  logic [31:0]  near_axi_wstrb,   far_axi_wstrb;
  logic         near_axi_wlast,   far_axi_wlast;
  logic         near_axi_bvalid,  far_axi_bvalid;
  logic         near_axi_bready,  far_axi_bready;
  logic [4:0]   near_axi_bid,     far_axi_bid;
  logic [1:0]   near_axi_bresp,   far_axi_bresp;
  logic         near_axi_arvalid, far_axi_arvalid;
  logic         near_axi_arready, far_axi_arready;
  logic [4:0]   near_axi_arid,    far_axi_arid;
  logic [63:0]  near_axi_araddr,  far_axi_araddr;
  logic [7:0]   near_axi_arlen,   far_axi_arlen;
  logic [2:0]   near_axi_arsize,  far_axi_arsize;
  logic [1:0]   near_axi_arburst, far_axi_arburst;
  logic         near_axi_rvalid,  far_axi_rvalid;
  logic         near_axi_rready,  far_axi_rready;
  logic [4:0]   near_axi_rid,     far_axi_rid;
  logic [255:0] near_axi_rdata,   far_axi_rdata;
  logic [1:0]   near_axi_rresp,   far_axi_rresp;
  logic         near_axi_rlast,   far_axi_rlast;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [15:0]  scan_in;
  logic [15:0]  scan_out;
  logic         scan_en;
  logic         test_mode;
  logic         bist_done;
  logic         bist_fail;


  // ============================================================== clocks
  real period_ns;

  initial begin
    clk = 1'b0;
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    forever #(period_ns / 2.0) clk = ~clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    forever #2.5 ahb_hclk = ~ahb_hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ============================================================== design
  lme_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_req_valid   (host_req_valid),
    .host_req_ready   (host_req_ready),
    .host_req_addr    (host_req_addr),
    .host_req_write   (host_req_write),
    .host_req_tag     (host_req_tag),
    .host_rsp_valid   (host_rsp_valid),
    .host_rsp_ready   (host_rsp_ready),
    .host_rsp_tag     (host_rsp_tag),
    .host_rsp_tier    (host_rsp_tier),
    .host_rsp_error   (host_rsp_error),
    .near_req_valid   (near_req_valid),
    .near_req_ready   (near_req_ready),
    .near_req_addr    (near_req_addr),
    .near_req_write   (near_req_write),
    .near_req_tag     (near_req_tag),
    .far_req_valid    (far_req_valid),
    .far_req_ready    (far_req_ready),
    .far_req_addr     (far_req_addr),
    .far_req_write    (far_req_write),
    .far_req_tag      (far_req_tag),
    .near_axi_awvalid (near_axi_awvalid),
    .near_axi_awready (near_axi_awready),
    .near_axi_awid    (near_axi_awid),
    .near_axi_awaddr  (near_axi_awaddr),
    .near_axi_awlen   (near_axi_awlen),
    .near_axi_awsize  (near_axi_awsize),
    .near_axi_awburst (near_axi_awburst),
    .near_axi_wvalid  (near_axi_wvalid),
    .near_axi_wready  (near_axi_wready),
    .near_axi_wdata   (near_axi_wdata),
    .near_axi_wstrb   (near_axi_wstrb),
    .near_axi_wlast   (near_axi_wlast),
    .near_axi_bvalid  (near_axi_bvalid),
    .near_axi_bready  (near_axi_bready),
    .near_axi_bid     (near_axi_bid),
    .near_axi_bresp   (near_axi_bresp),
    .near_axi_arvalid (near_axi_arvalid),
    .near_axi_arready (near_axi_arready),
    .near_axi_arid    (near_axi_arid),
    .near_axi_araddr  (near_axi_araddr),
    .near_axi_arlen   (near_axi_arlen),
    .near_axi_arsize  (near_axi_arsize),
    .near_axi_arburst (near_axi_arburst),
    .near_axi_rvalid  (near_axi_rvalid),
    .near_axi_rready  (near_axi_rready),
    .near_axi_rid     (near_axi_rid),
    .near_axi_rdata   (near_axi_rdata),
    .near_axi_rresp   (near_axi_rresp),
    .near_axi_rlast   (near_axi_rlast),
    .far_axi_awvalid  (far_axi_awvalid),
    .far_axi_awready  (far_axi_awready),
    .far_axi_awid     (far_axi_awid),
    .far_axi_awaddr   (far_axi_awaddr),
    .far_axi_awlen    (far_axi_awlen),
    .far_axi_awsize   (far_axi_awsize),
    .far_axi_awburst  (far_axi_awburst),
    .far_axi_wvalid   (far_axi_wvalid),
    .far_axi_wready   (far_axi_wready),
    .far_axi_wdata    (far_axi_wdata),
    .far_axi_wstrb    (far_axi_wstrb),
    .far_axi_wlast    (far_axi_wlast),
    .far_axi_bvalid   (far_axi_bvalid),
    .far_axi_bready   (far_axi_bready),
    .far_axi_bid      (far_axi_bid),
    .far_axi_bresp    (far_axi_bresp),
    .far_axi_arvalid  (far_axi_arvalid),
    .far_axi_arready  (far_axi_arready),
    .far_axi_arid     (far_axi_arid),
    .far_axi_araddr   (far_axi_araddr),
    .far_axi_arlen    (far_axi_arlen),
    .far_axi_arsize   (far_axi_arsize),
    .far_axi_arburst  (far_axi_arburst),
    .far_axi_rvalid   (far_axi_rvalid),
    .far_axi_rready   (far_axi_rready),
    .far_axi_rid      (far_axi_rid),
    .far_axi_rdata    (far_axi_rdata),
    .far_axi_rresp    (far_axi_rresp),
    .far_axi_rlast    (far_axi_rlast),
    .ahb_hclk         (ahb_hclk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // ============================================================== bench models
  lme_host_driver u_host (
    .clk            (clk),
    .rst_n          (rst_n),
    .host_req_valid (host_req_valid),
    .host_req_ready (host_req_ready),
    .host_req_addr  (host_req_addr),
    .host_req_write (host_req_write),
    .host_req_tag   (host_req_tag),
    .host_rsp_valid (host_rsp_valid),
    .host_rsp_ready (host_rsp_ready),
    .host_rsp_tag   (host_rsp_tag),
    .host_rsp_tier  (host_rsp_tier),
    .host_rsp_error (host_rsp_error)
  );

  lme_tier_model #(.PORT(NEAR)) u_near (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (near_req_valid),
    .req_ready (near_req_ready),
    .req_addr  (near_req_addr),
    .req_write (near_req_write),
    .req_tag   (near_req_tag),
    .awvalid   (near_axi_awvalid),
    .awready   (near_axi_awready),
    .awid      (near_axi_awid),
    .awaddr    (near_axi_awaddr),
    .awlen     (near_axi_awlen),
    .awsize    (near_axi_awsize),
    .awburst   (near_axi_awburst),
    .wvalid    (near_axi_wvalid),
    .wready    (near_axi_wready),
    .wdata     (near_axi_wdata),
    .wstrb     (near_axi_wstrb),
    .wlast     (near_axi_wlast),
    .bvalid    (near_axi_bvalid),
    .bready    (near_axi_bready),
    .bid       (near_axi_bid),
    .bresp     (near_axi_bresp),
    .arvalid   (near_axi_arvalid),
    .arready   (near_axi_arready),
    .arid      (near_axi_arid),
    .araddr    (near_axi_araddr),
    .arlen     (near_axi_arlen),
    .arsize    (near_axi_arsize),
    .arburst   (near_axi_arburst),
    .rvalid    (near_axi_rvalid),
    .rready    (near_axi_rready),
    .rid       (near_axi_rid),
    .rdata     (near_axi_rdata),
    .rresp     (near_axi_rresp),
    .rlast     (near_axi_rlast)
  );

  lme_tier_model #(.PORT(FAR)) u_far (
    .clk       (clk),
    .rst_n     (rst_n),
    .req_valid (far_req_valid),
    .req_ready (far_req_ready),
    .req_addr  (far_req_addr),
    .req_write (far_req_write),
    .req_tag   (far_req_tag),
    .awvalid   (far_axi_awvalid),
    .awready   (far_axi_awready),
    .awid      (far_axi_awid),
    .awaddr    (far_axi_awaddr),
    .awlen     (far_axi_awlen),
    .awsize    (far_axi_awsize),
    .awburst   (far_axi_awburst),
    .wvalid    (far_axi_wvalid),
    .wready    (far_axi_wready),
    .wdata     (far_axi_wdata),
    .wstrb     (far_axi_wstrb),
    .wlast     (far_axi_wlast),
    .bvalid    (far_axi_bvalid),
    .bready    (far_axi_bready),
    .bid       (far_axi_bid),
    .bresp     (far_axi_bresp),
    .arvalid   (far_axi_arvalid),
    .arready   (far_axi_arready),
    .arid      (far_axi_arid),
    .araddr    (far_axi_araddr),
    .arlen     (far_axi_arlen),
    .arsize    (far_axi_arsize),
    .arburst   (far_axi_arburst),
    .rvalid    (far_axi_rvalid),
    .rready    (far_axi_rready),
    .rid       (far_axi_rid),
    .rdata     (far_axi_rdata),
    .rresp     (far_axi_rresp),
    .rlast     (far_axi_rlast)
  );

  logic         manager_hsel;
  logic [11:0]  manager_haddr;
  logic [1:0]   manager_htrans;
  logic         manager_hwrite;
  logic [2:0]   manager_hsize;
  logic [31:0]  manager_hwdata;

  lme_ahb_master u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (manager_hsel),
    .haddr     (manager_haddr),
    .htrans    (manager_htrans),
    .hwrite    (manager_hwrite),
    .hsize     (manager_hsize),
    .hwdata    (manager_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // The manager model starts a transfer only at an edge it sees out of reset, so a transfer
  // in the cycle of a fabric reset release is driven onto the bus by the test itself.
  bit           bus_direct;
  logic         direct_hsel;
  logic [11:0]  direct_haddr;
  logic [1:0]   direct_htrans;
  logic         direct_hwrite;
  logic [2:0]   direct_hsize;
  logic [31:0]  direct_hwdata;

  initial begin
    bus_direct = 1'b0;
    direct_hsel = 1'b0;
    direct_haddr = '0;
    direct_htrans = 2'b00;
    direct_hwrite = 1'b0;
    direct_hsize = 3'd2;
    direct_hwdata = '0;
  end

  assign ahb_hsel   = bus_direct ? direct_hsel   : manager_hsel;
  assign ahb_haddr  = bus_direct ? direct_haddr  : manager_haddr;
  assign ahb_htrans = bus_direct ? direct_htrans : manager_htrans;
  assign ahb_hwrite = bus_direct ? direct_hwrite : manager_hwrite;
  assign ahb_hsize  = bus_direct ? direct_hsize  : manager_hsize;
  assign ahb_hwdata = bus_direct ? direct_hwdata : manager_hwdata;

  // ============================================================== port rules
  logic   rst_n_q;
  longint cycle_limit;
  bit     idle_window;
  longint idle_activity;

  initial begin
    rst_n_q = 1'b1;
    cycle_limit = 60000;
    idle_window = 1'b0;
    idle_activity = 0;
  end

  bit reset_reported;

  // AHB transfer taken, at the edge that ends its address phase
  event ahb_taken;

  always @(posedge ahb_hclk) begin
    if (ahb_hsel && ahb_htrans[1] && ahb_hreadyout)
      -> ahb_taken;
  end

  // Outputs are judged from the second edge of a reset on, once the synchronous resets have acted.
  // Each reset reports its first offending cycle only.
  always @(posedge clk) begin
    rst_n_q <= rst_n;
    if (rst_n)
      reset_reported = 1'b0;
    if (checking && !rst_n && !rst_n_q && !reset_reported) begin
      if (host_req_ready || host_rsp_valid || near_req_valid || far_req_valid) begin
        fail($sformatf("host or tier port active during main reset (host_req_ready host_rsp_valid near_req_valid far_req_valid %b%b%b%b)",
                       host_req_ready, host_rsp_valid, near_req_valid, far_req_valid));
        reset_reported = 1'b1;
      end
      if (near_axi_awvalid || near_axi_wvalid || near_axi_arvalid || near_axi_bready || near_axi_rready) begin
        fail($sformatf("near_axi active during main reset (awvalid wvalid arvalid bready rready %b%b%b%b%b)",
                       near_axi_awvalid, near_axi_wvalid, near_axi_arvalid, near_axi_bready, near_axi_rready));
        reset_reported = 1'b1;
      end
      if (far_axi_awvalid || far_axi_wvalid || far_axi_arvalid || far_axi_bready || far_axi_rready) begin
        fail($sformatf("far_axi active during main reset (awvalid wvalid arvalid bready rready %b%b%b%b%b)",
                       far_axi_awvalid, far_axi_wvalid, far_axi_arvalid, far_axi_bready, far_axi_rready));
        reset_reported = 1'b1;
      end
      if (bist_done || bist_fail) begin
        fail("bist_done or bist_fail high during main reset");
        reset_reported = 1'b1;
      end
    end
    if (checking && rst_n && !enable_possible && host_req_ready)
      fail("host_req_ready high while CTRL.enable is 0");
    if (idle_window && (host_rsp_valid || near_req_valid || far_req_valid || near_axi_awvalid ||
                        near_axi_arvalid || far_axi_awvalid || far_axi_arvalid))
      idle_activity <= idle_activity + 1;
  end

  // Watchdogs stop the run if the design hangs.
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      $display("BENCH FAIL watchdog: cycle limit %0d reached", cycle_limit);
      $finish;
    end
    if (checking && outstanding.size() > 0 && cycle - last_progress > 20000) begin
      $display("BENCH FAIL watchdog: no host request completed for 20000 cycles");
      $finish;
    end
  end

  // ============================================================== migration activity
  bit     window_on;
  longint busy_sum;
  int     idle_run [IDS];
  bit     seen_busy [IDS];

  initial begin
    window_on = 1'b0;
    busy_sum = 0;
    for (int i = 0; i < IDS; i++) begin
      idle_run[i] = 0;
      seen_busy[i] = 1'b0;
    end
  end

  // A context counts as busy while it has AXI traffic open or a line in the buffer. Gaps of up
  // to 32 cycles between its blocks count as busy too.
  always @(posedge clk) begin
    if (window_on) begin
      for (int i = 0; i < IDS; i++) begin
        if (reads_open[i] > 0 || writes_open[i] > 0 || lines_held[i] > 0) begin
          if (seen_busy[i] && idle_run[i] > 0 && idle_run[i] <= 32)
            busy_sum += idle_run[i];
          busy_sum++;
          idle_run[i] = 0;
          seen_busy[i] = 1'b1;
        end else begin
          idle_run[i]++;
        end
      end
    end
  end

  // ============================================================== accept slots and watched lines
  bit          slot_logging;
  longint      accept_cycles [$];
  logic [63:0] watch_accept_addr;
  logic [63:0] watch_far_addr;
  longint      watch_accept_cycle;
  longint      watch_far_cycle;

  initial begin
    slot_logging = 1'b0;
    watch_accept_addr = '1;
    watch_far_addr = '1;
  end

  always @(posedge clk) begin
    if (slot_logging && host_req_valid && host_req_ready)
      accept_cycles.push_back(cycle);
    if (host_req_valid && host_req_ready && host_req_addr == watch_accept_addr)
      watch_accept_cycle <= cycle;
    if (far_req_valid && far_req_ready && far_req_addr == watch_far_addr)
      watch_far_cycle <= cycle;
  end

  // ============================================================== followed request and addresses
  logic [63:0] follow_addr;
  int          follow_skip;
  bit          follow_armed;
  bit          follow_valid;
  logic [15:0] follow_tag;
  longint      follow_accept_cycle;
  longint      follow_rsp_cycle;
  logic        follow_rsp_error;
  logic        follow_rsp_tier;
  longint      follow_redirect_cycle;

  logic [51:0] watch_read_page;
  longint      watch_read_cycle;

  int          watch_address;
  longint      shown_cycle;
  logic [4:0]  shown_id;

  initial begin
    follow_armed = 1'b0;
    follow_valid = 1'b0;
    watch_read_page = '1;
    watch_read_cycle = -1;
    watch_address = -1;
    shown_cycle = -1;
  end

  task automatic follow(input logic [63:0] addr, input int skip = 0);
    follow_addr = addr;
    follow_skip = skip;
    follow_valid = 1'b0;
    follow_rsp_cycle = -1;
    follow_redirect_cycle = -1;
    follow_armed = 1'b1;
  endtask

  always @(posedge clk) begin
    if (follow_armed && host_req_valid && host_req_ready && host_req_addr == follow_addr) begin
      if (follow_skip > 0) begin
        follow_skip--;
      end else begin
        follow_tag = host_req_tag;
        follow_accept_cycle = cycle;
        follow_valid = 1'b1;
        follow_armed = 1'b0;
      end
    end
    if (follow_valid && follow_rsp_cycle < 0 && host_rsp_valid && host_rsp_ready && host_rsp_tag == follow_tag) begin
      follow_rsp_cycle = cycle;
      follow_rsp_error = host_rsp_error;
      follow_rsp_tier = host_rsp_tier;
    end
    if (follow_valid && follow_redirect_cycle < 0 && ((near_req_valid && near_req_ready && near_req_tag == follow_tag) ||
                                                      (far_req_valid && far_req_ready && far_req_tag == follow_tag)))
      follow_redirect_cycle = cycle;

    // first far read of a page
    if (watch_read_cycle < 0 && far_axi_arvalid && far_axi_arready && far_axi_araddr[63:12] == watch_read_page)
      watch_read_cycle = cycle;

    // first cycle an address waits on one channel: near AW, near AR, far AW, far AR
    if (shown_cycle < 0) begin
      case (watch_address)
        0: if (near_axi_awvalid) begin shown_cycle = cycle; shown_id = near_axi_awid; end
        1: if (near_axi_arvalid) begin shown_cycle = cycle; shown_id = near_axi_arid; end
        2: if (far_axi_awvalid)  begin shown_cycle = cycle; shown_id = far_axi_awid;  end
        3: if (far_axi_arvalid)  begin shown_cycle = cycle; shown_id = far_axi_arid;  end
        default: ;
      endcase
    end
  end

  // ============================================================== moves of one line
  logic [63:0] moved_line;
  logic [63:0] moved_near;
  int          moved_reads;
  int          moved_writes;
  longint      moved_read_cycle;

  initial begin
    moved_line = '1;
    moved_near = '1;
  end

  always @(posedge clk) begin
    if (near_axi_arvalid && near_axi_arready && near_axi_araddr == moved_near) begin
      if (moved_reads == 0)
        moved_read_cycle = cycle;
      moved_reads++;
    end
    if (far_axi_awvalid && far_axi_awready && far_axi_awaddr == moved_line)
      moved_writes++;
  end

  // ============================================================== far redirects by line
  bit     redirect_logging;
  longint far_redirect_cycle [logic [57:0]];

  initial
    redirect_logging = 1'b0;

  always @(posedge clk) begin
    if (redirect_logging && far_req_valid && far_req_ready)
      far_redirect_cycle[key(far_req_addr)] = cycle;
  end

  // ============================================================== register access
  task automatic ahb_raw(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                         output logic [31:0] rdata, output logic error, output bit aborted,
                         input logic [2:0] size = 3'd2);
    ahb_cmd_t c;
    int       id;
    c.write = write;
    c.size = size;
    c.addr = addr;
    c.wdata = wdata;
    id = ahb_sent;
    ahb_queue.push_back(c);
    ahb_sent++;
    while (ahb_completed <= id)
      @(posedge ahb_hclk);
    rdata = ahb_rdata[id];
    error = ahb_error[id];
    aborted = ahb_aborted[id];
  endtask

  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    bit aborted;
    ahb_raw(write, addr, wdata, rdata, error, aborted);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("AHB read of %h got ERROR", addr));
  endtask

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    logic        error;
    ahb(1'b1, addr, data, unused, error);
    if (error)
      fail($sformatf("AHB write of %h to %h got ERROR", data, addr));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] value, input string what);
    logic [31:0] data;
    reg_read(addr, data);
    if (data !== value)
      fail($sformatf("%s: register %h reads %h, expected %h", what, addr, data, value));
  endtask

  task automatic expect_error(input bit write, input logic [11:0] addr, input logic [31:0] wdata, input string what);
    logic [31:0] data;
    logic        error;
    ahb(write, addr, wdata, data, error);
    if (!error)
      fail($sformatf("%s: transfer to %h was not refused with ERROR", what, addr));
  endtask

  // ============================================================== sequencing
  task automatic clocks(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic dump_outstanding();
    int shown;
    shown = 0;
    foreach (outstanding[t]) begin
      if (shown < 8)
        $display("  outstanding tag %h addr %h write %b accepted %0d rsp %b redirect %b",
                 t, outstanding[t].addr, outstanding[t].write, outstanding[t].accept_cycle,
                 outstanding[t].rsp_seen, outstanding[t].redirect_seen);
      shown++;
    end
  endtask

  task automatic drain(input int limit);
    longint start;
    start = cycle;
    while (host_queue.size() > 0 || host_req_valid || outstanding.size() > 0) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d requests still outstanding after %0d cycles", outstanding.size(), limit));
        dump_outstanding();
        $display("BENCH FAIL drain timeout");
        $finish;
      end
    end
  endtask

  task automatic wait_idle(input int limit, input string what = "");
    logic [31:0] status;
    longint      start;
    string       prefix;
    prefix = what == "" ? "" : {what, ": "};
    drain(limit);
    start = cycle;
    forever begin
      reg_read(REG_STATUS, status);
      if (status[0] && u_near.quiet() && u_far.quiet())
        break;
      if (cycle - start > limit) begin
        $display("BENCH FAIL %sSTATUS.idle not reached within %0d cycles (STATUS %h)", prefix, limit, status);
        $finish;
      end
      clocks(20);
    end
  endtask

  // Registers answer ERROR while the main domain is in reset, so poll until ID reads back.
  task automatic wait_out_of_reset();
    logic [31:0] data;
    logic [31:0] status;
    logic        error;
    int          tries;
    tries = 0;
    forever begin
      ahb(1'b0, REG_ID, '0, data, error);
      if (!error)
        break;
      tries++;
      if (tries > 100) begin
        $display("BENCH FAIL registers keep answering ERROR after reset");
        $finish;
      end
      clocks(16);
    end
    if (data != ID_VALUE)
      fail($sformatf("ID reads %h", data));
    tries = 0;
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[1])
        break;
      tries++;
      if (tries > 200) begin
        $display("BENCH FAIL init sweep never finished");
        $finish;
      end
      clocks(16);
    end
  endtask

  task automatic configure(input logic [2:0] slice_number, input logic [63:0] base, input int threshold);
    wait_out_of_reset();
    slice = slice_number;
    near_base = {base[63:19], 19'd0};
    reg_write(REG_SLICE, 32'(slice_number));
    reg_write(REG_NEAR_BASE_LO, base[31:0]);
    reg_write(REG_NEAR_BASE_HI, base[63:32]);
    reg_write(REG_THRESHOLD, 32'(threshold));
    set_enable(1'b1);
  endtask

  task automatic set_enable(input bit on);
    if (on) begin
      enable_possible = 1'b1;
      reg_write(REG_CTRL, 32'd1);
    end else begin
      reg_write(REG_CTRL, 32'd0);
      clocks(3);
      enable_possible = 1'b0;
    end
  endtask

  task automatic start_reset();
    checking = 1'b1;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    clocks(20);
    #(period_ns * 0.3);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
  endtask

  task automatic finish_test();
    drain(30000);
    $display("accepted %0d, near %0d, far %0d, error answers %0d, AXI errors %0d, lines moved %0d, cycles %0d",
             accepted, redirects_port[NEAR], redirects_port[FAR], error_answers, axi_errors_sent, lines_moved, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  endtask

  // ============================================================== addresses
  function automatic logic [39:0] page_tag(int t);
    return {8'(t * 37 + 11), 32'(t) ^ 32'hC0FF_EE00};
  endfunction

  function automatic logic [63:0] addr_of(int t, int set, int line);
    return host_addr(page_tag(t), 9'(set), 6'(line));
  endfunction

  task automatic send(input logic [63:0] addr, input bit write);
    request_t r;
    r.addr = addr;
    r.write = write;
    host_queue.push_back(r);
  endtask

  task automatic send_page(input int t, input int set, input int first, input int count, input bit write);
    for (int l = first; l < first + count; l++)
      send(addr_of(t, set, l), write);
  endtask

  task automatic expect_near_reads(input int t, input int set, input int first, input int count, input string what);
    longint near_before;
    near_before = redirects_port[NEAR];
    send_page(t, set, first, count, 1'b0);
    drain(20000);
    if (redirects_port[NEAR] - near_before != count)
      fail($sformatf("%s: %0d of %0d reads of page %0d set %0d went to the near tier",
                     what, redirects_port[NEAR] - near_before, count, t, set));
  endtask

  task automatic expect_far_reads(input int t, input int set, input int first, input int count, input string what);
    longint far_before;
    far_before = redirects_port[FAR];
    send_page(t, set, first, count, 1'b0);
    drain(20000);
    if (redirects_port[FAR] - far_before != count)
      fail($sformatf("%s: %0d of %0d reads of page %0d set %0d went to the far tier",
                     what, redirects_port[FAR] - far_before, count, t, set));
  endtask

  task automatic expect_count(input logic [11:0] addr, input longint value, input string what);
    expect_reg(addr, value[31:0], what);
  endtask

  // Random requests over a pool of pages.
  task automatic random_traffic(input int n, input int sets, input int tags, input int lines,
                                input int write_pct, input int set_base);
    for (int i = 0; i < n; i++) begin
      send(addr_of($urandom_range(tags - 1), set_base + 5 * $urandom_range(sets - 1),
                   $urandom_range(lines - 1)), $urandom_range(99) < write_pct);
    end
  endtask

  // Bursts to one page at a time, so a threshold of 4 promotes whole blocks.
  task automatic hot_bursts(input int n, input int sets, input int tags, input int lines,
                            input int write_pct, input int set_base);
    int sent, t, set, length;
    sent = 0;
    while (sent < n) begin
      t = $urandom_range(tags - 1);
      set = set_base + 5 * $urandom_range(sets - 1);
      length = $urandom_range(8, 4);
      for (int i = 0; i < length; i++)
        send(addr_of(t, set, $urandom_range(lines - 1)), $urandom_range(99) < write_pct);
      sent += length;
    end
  endtask

  // ============================================================== tests
  string test;
  int    seed;

  initial begin
    init();
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    scan_in = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    test = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test, seed, period_ns);

    start_reset();

    case (test)
      "workload": test_workload();
      "latency":  test_latency();
      "hazards":  test_hazards();
      "evict":    test_evict();
      "hold":     test_hold();
      "errors":   test_errors();
      "mbist":    test_mbist();
      "resets":   test_resets();
      "regs":     test_regs();
      "victims":  test_victims();
      "random":   test_random();
      default: fail($sformatf("unknown test %s", test));
    endcase

    finish_test();
  end

  // ------------------------------------------------------------ workload
  task automatic test_workload();
    longint start_cycle, start_accepted, start_moves;
    real    start_ns, end_ns, window, interval, move, in_flight;

    cycle_limit = 40000;
    configure(3'd5, 64'h0000_0042_0008_0000, 4);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 40;
      latency_max[p] = 120;
    end

    // bursts of 4 to 8 requests to one page, over more pages than the directory holds
    hot_bursts(10000, 64, 6, 8, 60, 3);

    while (accepted < 1500)
      @(posedge clk);
    start_cycle = cycle;
    start_accepted = accepted;
    start_moves = moves_in_window;
    start_ns = $realtime;
    window_on = 1'b1;
    while (accepted < start_accepted + 6000)
      @(posedge clk);
    window_on = 1'b0;
    end_ns = $realtime;
    window = real'(cycle - start_cycle);
    interval = window / real'(accepted - start_accepted);
    move = (moves_in_window == start_moves) ? window : window / real'(moves_in_window - start_moves);
    in_flight = real'(busy_sum) / window;

    wait_idle(20000);
    if (lines_moved == 0)
      fail("workload moved no line");

    // idle window, host quiet and no migrations
    clocks(50);
    idle_window = 1'b1;
    $display("FIGURE full_load_start_ns %0.1f", start_ns);
    $display("FIGURE full_load_end_ns %0.1f", end_ns);
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    clocks(2000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    idle_window = 1'b0;
    if (idle_activity != 0)
      fail($sformatf("ports active in %0d cycles of the idle window", idle_activity));

    $display("FIGURE lookup_interval_cycles %0.3f", interval);
    $display("FIGURE move_interval_cycles %0.3f", move);
    $display("FIGURE migrations_in_flight %0.3f", in_flight);
    expect_count(REG_CNT_LOOKUPS, accepted, "lookup counter");
    expect_count(REG_CNT_MOVED, lines_moved, "lines moved counter");
  endtask

  // ------------------------------------------------------------ latency
  task automatic isolated(input logic [63:0] addr, input bit write);
    send(addr, write);
    drain(2000);
    clocks($urandom_range(5));
  endtask

  task automatic test_latency();
    longint near_before;
    cycle_limit = 20000;
    configure(3'd2, 64'h0000_0000_0100_0000, 4);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 30;
    end
    measure_latency = 1'b1;

    // misses and far hits
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 3; l++)
        isolated(addr_of(t, 20 + t, l), l == 1);
    end

    // fourth line promotes lines 0 to 3
    for (int t = 0; t < 4; t++)
      isolated(addr_of(t, 20 + t, 3), 1'b0);
    measure_latency = 1'b0;
    wait_idle(5000);
    measure_latency = 1'b1;

    // near hits, reads and writes, then far hits again
    near_before = redirects_port[NEAR];
    for (int t = 0; t < 4; t++) begin
      for (int l = 0; l < 4; l++)
        isolated(addr_of(t, 20 + t, l), (l + t) % 2 == 1);
      isolated(addr_of(t, 20 + t, 9), 1'b0);
    end
    if (redirects_port[NEAR] - near_before != 16)
      fail($sformatf("%0d of 16 accesses to promoted lines went near", redirects_port[NEAR] - near_before));
    measure_latency = 1'b0;

    if (latency_samples != accepted)
      fail($sformatf("%0d latency samples for %0d requests", latency_samples, accepted));
    $display("FIGURE lookup_latency_cycles %0d", max_latency);
    if (max_latency > 6)
      fail($sformatf("lookup latency %0d cycles exceeds 6", max_latency));
    wait_idle(5000);
    expect_count(REG_CNT_PROMOTE, 4, "promotion counter");
    expect_count(REG_CNT_MOVED, 16, "lines moved counter");
    expect_count(REG_FREE_BLOCKS, 2044, "free blocks");

    clean_release_rounds();
    dirty_lines_across_clean_release();
  endtask

  // Set 210 holds four pages of four lines with the page in way 0 dirty, and set 212 four pages
  // of 16 clean lines. An install in set 210 evicts the dirty page, and 20 cycles later one in
  // set 212 evicts a clean page, whose walk over 16 slots ends while the first eviction's lines
  // are released. The far latency moves those releases across the end of the walk. A read of a
  // clean line of the second page parks and must leave within 32 cycles of the install.
  task automatic clean_release_rounds();
    logic [63:0] install;

    set_latency(4);
    reg_write(REG_THRESHOLD, 32'd4);
    for (int t = 0; t < 4; t++)
      send_page(t, 210, 0, 4, 1'b0);
    wait_idle(5000);
    send_page(0, 210, 0, 4, 1'b1);
    reg_write(REG_THRESHOLD, 32'd16);
    for (int t = 0; t < 4; t++)
      send_page(t, 212, 0, 16, 1'b0);
    wait_idle(5000);

    for (int r = 0; r < 8; r++) begin
      latency_min[FAR] = 3 + r;
      latency_max[FAR] = 3 + r;
      send(addr_of(500 + r, 210, 0), 1'b0);
      drain(200);
      clocks(20);
      install = addr_of(600 + r, 212, 0);
      watch_accept_addr = install;
      watch_far_addr = addr_of(r == 0 ? 0 : 599 + r, 212, 5);
      watch_far_cycle = 0;
      send(install, 1'b0);
      send(watch_far_addr, 1'b0);
      wait_idle(5000);
      if (watch_far_cycle == 0 || watch_far_cycle - watch_accept_cycle > 32)
        fail($sformatf("clean line of a page evicted beside another eviction left %0d cycles after the install, far latency %0d",
                       watch_far_cycle - watch_accept_cycle, 3 + r));

      // the new pages take the place of the evicted ones
      set_latency(4);
      reg_write(REG_THRESHOLD, 32'd4);
      send_page(500 + r, 210, 0, 4, 1'b0);
      wait_idle(5000);
      send_page(500 + r, 210, 0, 4, 1'b1);
      reg_write(REG_THRESHOLD, 32'd16);
      send_page(600 + r, 212, 0, 16, 1'b0);
      wait_idle(5000);
    end
    watch_accept_addr = '1;
    watch_far_addr = '1;
  endtask

  // Page 0 of set 215 has lines 0, 21, 29, 37, 42 and 58 near, all but line 0 dirty, and is
  // evicted by a fifth page. The walk releases line 0, and the dirty lines move as a batch of
  // four and a batch of line 58 alone. Reads of the dirty lines sent once the first near read
  // is out must stay parked until their own far write is done, line 58 across the whole first
  // batch.
  task automatic dirty_lines_across_clean_release();
    int     lines [6];
    longint start;
    string  what;

    lines = '{0, 21, 29, 37, 42, 58};
    set_latency(40);
    reg_write(REG_THRESHOLD, 32'd6);
    for (int t = 0; t < 4; t++) begin
      foreach (lines[i])
        send(addr_of(t, 215, lines[i]), 1'b0);
    end
    wait_idle(5000);
    for (int i = 1; i < 6; i++)
      send(addr_of(0, 215, lines[i]), 1'b1);
    wait_idle(5000);

    watch_address = 1;
    shown_cycle = -1;
    send(addr_of(4, 215, 0), 1'b0);
    start = cycle;
    while (shown_cycle < 0 && cycle - start < 2000)
      @(posedge clk);
    watch_address = -1;
    if (shown_cycle < 0) begin
      fail("eviction of a page with a clean line and five dirty lines issued no near read");
      return;
    end

    far_redirect_cycle.delete();
    redirect_logging = 1'b1;
    for (int i = 1; i < 6; i++)
      send(addr_of(0, 215, lines[i]), 1'b0);
    wait_idle(5000);
    redirect_logging = 1'b0;
    for (int i = 1; i < 6; i++) begin
      logic [57:0] line;
      line = key(addr_of(0, 215, lines[i]));
      what = $sformatf("read of dirty line %0d of an evicted page, sent after the clean line's release", lines[i]);
      if (!u_far.okay_cycle.exists(line) || !far_redirect_cycle.exists(line))
        fail($sformatf("%s: no far write or no far redirect of the line", what));
      else if (far_redirect_cycle[line] <= u_far.okay_cycle[line])
        fail($sformatf("%s: left far at cycle %0d, its write-back completed at %0d", what,
                       far_redirect_cycle[line], u_far.okay_cycle[line]));
    end
  endtask

  // ------------------------------------------------------------ hazards
  task automatic test_hazards();
    logic [31:0] parked;
    longint      near_before;

    cycle_limit = 60000;
    configure(3'd1, 64'h0000_1000_0000_0000, 4);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 30;
    end

    // back-to-back lookups to one page, promoted mid-stream
    for (int i = 0; i < 80; i++)
      send(addr_of(0, 40, $urandom_range(7)), $urandom_range(1));
    wait_idle(10000);

    // miss that displaces a promoted dirty page, victims accessed right behind it
    for (int t = 1; t <= 4; t++)
      send_page(t, 41, 0, 4, 1'b0);
    wait_idle(10000);
    for (int t = 1; t <= 4; t++)
      send_page(t, 41, 0, 4, 1'b1);
    wait_idle(10000);
    send(addr_of(5, 41, 0), 1'b0);
    for (int t = 1; t <= 4; t++) begin
      send(addr_of(t, 41, 1), 1'b1);
      send(addr_of(t, 41, 2), 1'b0);
    end
    wait_idle(10000);
    for (int t = 1; t <= 5; t++)
      send_page(t, 41, 0, 4, 1'b0);
    wait_idle(10000);

    // promotion trigger followed by writes to its hot lines
    for (int k = 0; k < 4; k++) begin
      send_page(10 + k, 42, 0, 3, 1'b0);
      wait_idle(5000);
      send(addr_of(10 + k, 42, 3), 1'b0);
      send(addr_of(10 + k, 42, k), 1'b1);
      send(addr_of(10 + k, 42, 3), 1'b1);
      send(addr_of(10 + k, 42, k), 1'b0);
      wait_idle(5000);
      send_page(10 + k, 42, 0, 4, 1'b0);
    end
    wait_idle(10000);

    // writes around a block commit, the stream shifted by one cycle per round
    for (int k = 0; k < 8; k++) begin
      latency_min[0] = 20;
      latency_max[0] = 20;
      latency_min[1] = 20;
      latency_max[1] = 20;
      send_page(20 + k, 43, 0, 4, 1'b0);
      drain(2000);
      clocks(40 + 7 * k);
      for (int i = 0; i < 30; i++)
        send(addr_of(20 + k, 43, i % 4), i % 3 != 2);
      wait_idle(10000);
      send_page(20 + k, 43, 0, 4, 1'b0);
      wait_idle(10000);
    end
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 30;
    end

    // host stream to a page while its blocks commit
    reg_write(REG_THRESHOLD, 32'd12);
    send_page(30, 44, 0, 12, 1'b1);
    for (int i = 0; i < 200; i++)
      send(addr_of(30, 44, $urandom_range(15)), $urandom_range(2) == 0);
    wait_idle(10000);
    expect_near_reads(30, 44, 0, 12, "page streamed during commit");
    reg_write(REG_THRESHOLD, 32'd4);

    // wait buffer filled with requests to in-flight lines
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 300;
      latency_max[p] = 400;
    end
    longest_stall = 0;
    send_page(31, 45, 0, 4, 1'b0);
    for (int i = 0; i < 40; i++)
      send(addr_of(31, 45, i % 4), i % 2 == 0);
    wait_idle(20000);
    if (longest_stall < 100)
      fail($sformatf("host port stalled at most %0d cycles while the wait buffer was full", longest_stall));
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 30;
    end

    // one-bank stride stream during a promotion, which must commit while the stream runs
    send_page(32, 46, 0, 4, 1'b0);
    near_before = redirects_port[NEAR];
    for (int i = 0; i < 1000; i++) begin
      send(addr_of(40 + i / 128, 2 * (i % 128), 0), i % 2 == 1);
      if (i >= 600 && i < 616)
        send(addr_of(32, 46, i % 4), 1'b0);
    end
    wait_idle(20000);
    if (redirects_port[NEAR] - near_before != 16)
      fail($sformatf("%0d of 16 reads of a page promoted under a one-bank stream went near 1,200 cycles in",
                     redirects_port[NEAR] - near_before));

    // one-bank stream that writes L[0][0] at every even edge while a commit waits for it
    commit_starvation();

    // writes parked behind reads on in-flight lines, written back by the eviction
    for (int r = 0; r < 13; r++) begin
      for (int p = 0; p < 2; p++) begin
        latency_min[p] = 100;
        latency_max[p] = 120;
      end
      send_page(50, 100 + r, 0, 4, 1'b0);
      drain(2000);
      clocks(10);
      for (int i = 0; i < r; i++)
        send(addr_of(50, 100 + r, i % 4), 1'b0);
      for (int l = 0; l < 4; l++)
        send(addr_of(50, 100 + r, (l + 2 * r) % 4), 1'b1);
      wait_idle(5000);
      for (int p = 0; p < 2; p++) begin
        latency_min[p] = 8;
        latency_max[p] = 30;
      end
      for (int t = 51; t < 54; t++)
        send_page(t, 100 + r, 0, 4, 1'b0);
      wait_idle(5000);
      send(addr_of(54, 100 + r, 0), 1'b0);
      wait_idle(5000);
      expect_far_reads(50, 100 + r, 0, 4, "page evicted after parked writes");
    end

    // promotion of a page whose write sits last in a full far queue
    send_page(7, 48, 0, 3, 1'b0);
    wait_idle(10000);
    req_hold[FAR] = 1'b1;
    for (int t = 60; t < 64; t++)
      send(addr_of(t, 49, 0), 1'b0);
    send(addr_of(7, 48, 3), 1'b1);
    clocks(300);
    req_hold[FAR] = 1'b0;
    wait_idle(10000);
    expect_near_reads(7, 48, 0, 4, "page promoted behind a full far queue");

    // age order of the wait buffer
    release_order_round(0, 3, 8, 11);
    release_order_round(1, 0, 5, 9);
    release_order_round(2, 6, 12, 14);
    release_order_round(3, 2, 9, 13);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 30;
    end

    stream_over_promotion();
    held_release_round(1'b1, 480);
    held_release_round(1'b0, 484);
    late_entry_rounds();
    retaken_entry_order();

    reg_read(REG_CNT_PARKED, parked);
    if (parked == 0)
      fail("no request was parked");
    expect_count(REG_CNT_LOOKUPS, accepted, "lookup counter");
    expect_count(REG_CNT_MOVED, lines_moved, "lines moved counter");
  endtask

  // ------------------------------------------------------------ promotion under a page stream
  // Reads of lines 0 and 1 open a promotion, and reads of lines 2 to 61 then fill every accept
  // slot, with one more read of line 0 parked on the block. A page check that fails for 16
  // cycles withholds accept slots until it passes. The bounds of 200 and 400 cycles are the
  // bench's margins over that rule with tiers answering in 4 cycles.
  task automatic stream_over_promotion();
    string       what;
    logic [63:0] page;

    what = "promotion under a stream of reads to its page";
    reg_write(REG_THRESHOLD, 32'd2);
    set_latency(4);
    wait_idle(5000);
    page = addr_of(90, 470, 0);
    watch_accept_addr = page + 64'd64;
    watch_accept_cycle = -1;
    watch_read_page = page[63:12];
    watch_read_cycle = -1;
    follow(page, 1);
    send(page, 1'b0);
    send(page + 64'd64, 1'b0);
    for (int i = 0; i < 400; i++) begin
      send(page + 64'(64 * (2 + i % 60)), 1'b0);
      if (i == 19)
        send(page, 1'b0);
    end
    drain(5000);
    watch_read_page = '1;
    watch_accept_addr = '1;

    if (watch_read_cycle < 0 || watch_read_cycle - watch_accept_cycle > 200)
      fail($sformatf("%s: first far read %0d cycles after the trigger, at most 200 expected", what,
                     watch_read_cycle < 0 ? -1 : watch_read_cycle - watch_accept_cycle));
    if (follow_rsp_cycle < 0 || follow_rsp_cycle - watch_accept_cycle > 400)
      fail($sformatf("%s: parked read of line 0 answered %0d cycles after the trigger, at most 400 expected", what,
                     follow_rsp_cycle - watch_accept_cycle));
    wait_idle(5000);
    expect_near_reads(90, 470, 0, 2, what);
    reg_write(REG_THRESHOLD, 32'd4);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 30;
    end
  endtask

  // ------------------------------------------------------------ page check behind a held release
  // Two eight-line promotions have the near write responses of their first blocks held. Fifteen
  // reads park on the first block of the first promotion, and a sixteenth read, which takes the
  // last wait-buffer entry, parks on line 0 of the second promotion or on the first again.
  // near_req is held low before both blocks commit, so the released reads stay in the wait
  // buffer. A read of the second promotion's page keeps its second block's far reads back until
  // the read has left near_req. Reads of another page must not, and the far reads then go out
  // while near_req is still held, within the bench's margin of 200 cycles.
  task automatic held_release_round(input bit same_page, input int set);
    string       what;
    logic [63:0] page;
    logic [63:0] parked;
    int          context_number;
    int          other_context;
    longint      released;
    longint      start;

    what = same_page ? "second block behind a held release of its own page" :
                       "second block beside held releases of another page";
    set_latency(4);
    reg_write(REG_THRESHOLD, 32'd8);

    // promotions with their first blocks written and the responses held
    resp_hold[NEAR] = 1'b1;
    send_page(112, set + 1, 0, 8, 1'b0);
    held_context(4, what, other_context);
    send_page(111, set, 0, 8, 1'b0);
    held_context(4, what, context_number, NEAR, other_context);

    // sixteen parked reads
    for (int i = 0; i < 15; i++)
      send(addr_of(112, set + 1, i % 4), 1'b0);
    page = addr_of(111, set, 0);
    parked = same_page ? page : addr_of(112, set + 1, 3);
    follow(parked, same_page ? 0 : 3);
    send(parked, 1'b0);
    start = cycle;
    while (!follow_valid && cycle - start < 2000)
      @(posedge clk);
    clocks(10);

    // commits with near_req held
    req_hold[NEAR] = 1'b1;
    release_writes(other_context, 4);
    clocks(60);
    watch_read_page = page[63:12];
    watch_read_cycle = -1;
    release_writes(context_number, 4);
    released = cycle;
    clocks(300);
    req_hold[NEAR] = 1'b0;
    resp_hold[NEAR] = 1'b0;
    drain(5000);
    start = cycle;
    while (watch_read_cycle < 0 && cycle - start < 2000)
      @(posedge clk);
    watch_read_page = '1;

    if (watch_read_cycle < 0)
      fail($sformatf("%s: no far read of the second block", what));
    else if (same_page && watch_read_cycle <= follow_redirect_cycle)
      fail($sformatf("%s: far read %0d cycles after the responses were let go, the parked read left near_req %0d cycles after them",
                     what, watch_read_cycle - released, follow_redirect_cycle - released));
    else if (!same_page && watch_read_cycle - released > 200)
      fail($sformatf("%s: far read %0d cycles after the responses were let go, at most 200 expected",
                     what, watch_read_cycle - released));
    if (follow_rsp_cycle < 0 || follow_rsp_error || follow_rsp_tier)
      fail($sformatf("%s: last parked read answered error=%b tier=%b, expected a near redirect", what,
                     follow_rsp_error, follow_rsp_tier));
    wait_idle(5000);
    expect_near_reads(111, set, 0, 8, what);
    expect_near_reads(112, set + 1, 0, 8, what);
    reg_write(REG_THRESHOLD, 32'd4);
  endtask

  // ------------------------------------------------------------ commit starvation
  task automatic held_context(input int count, input string what, output int context_number,
                              input int port = NEAR, input int skip = -1);
    longint start;
    int     held;
    start = cycle;
    context_number = -1;
    while (context_number < 0) begin
      @(posedge clk);
      for (int c = 0; c < contexts; c++) begin
        held = port == NEAR ? u_near.held_responses(5'(c)) : u_far.held_responses(5'(c));
        if (held == count && c != skip)
          context_number = c;
      end
      if (cycle - start > 2000) begin
        fail($sformatf("%s: no context has %0d %s write responses held", what, count, port == NEAR ? "near" : "far"));
        context_number = 0;
      end
    end
  endtask

  // Four pages of 16 clean near lines sit in way 0 of four sets of bank 0, and the stream writes
  // each line once, so every lookup writes L[0][0] at its E4. A commit to way 0 of bank 0 offered
  // during the stream meets one of these write-backs at every even edge. After 16 cycles one
  // accept slot is withheld for it, and one more for its pending write, which loses the odd
  // edges to the host reads of the bank.
  task automatic commit_starvation();
    int     context_number;
    int     withheld;
    longint released;
    longint first_accepted;
    longint slot;
    longint previous_slot;

    reg_write(REG_THRESHOLD, 32'd16);
    set_latency(10);
    for (int k = 0; k < 4; k++)
      send_page(80 + k, 400 + 2 * k, 0, 16, 1'b0);
    wait_idle(10000);

    // a one-block promotion of a page in way 0 of bank 0, its write responses held
    reg_write(REG_THRESHOLD, 32'd4);
    resp_hold[NEAR] = 1'b1;
    send_page(84, 408, 0, 4, 1'b0);
    held_context(4, "commit starvation", context_number);

    // 64 first writes to clean lines, the responses released once the stream runs
    accept_cycles.delete();
    slot_logging = 1'b1;
    first_accepted = accepted;
    for (int i = 0; i < 64; i++)
      send(addr_of(80 + i % 4, 400 + 2 * (i % 4), i / 4), 1'b1);
    while (accepted < first_accepted + 8)
      @(posedge clk);
    release_writes(context_number, 4);
    released = cycle;
    drain(5000);
    slot_logging = 1'b0;
    resp_hold[NEAR] = 1'b0;

    // accepts every two cycles apart from single withheld slots
    withheld = 0;
    previous_slot = released;
    for (int i = 1; i < accept_cycles.size(); i++) begin
      if (accept_cycles[i] - accept_cycles[i - 1] == 4) begin
        slot = accept_cycles[i - 1] + 2;
        withheld++;
        if (slot < previous_slot + 16)
          fail($sformatf("commit starvation: slot %0d withheld %0d cycles after %s", withheld, slot - previous_slot,
                         withheld == 1 ? "the last write response" : "the previous withheld slot"));
        previous_slot = slot;
      end else if (accept_cycles[i] - accept_cycles[i - 1] != 2) begin
        fail($sformatf("commit starvation: %0d cycles between two accepts of the stream, cycle %0d",
                       accept_cycles[i] - accept_cycles[i - 1], accept_cycles[i - 1]));
      end
    end
    if (accept_cycles.size() != 64)
      fail($sformatf("commit starvation: %0d of 64 stream accepts logged", accept_cycles.size()));
    if (withheld == 0 || withheld > 2)
      fail($sformatf("commit starvation: %0d accept slots withheld in a 128-cycle stream, expected one for the commit and at most one for its pending write",
                     withheld));
    wait_idle(10000);
    expect_near_reads(84, 408, 0, 4, "page committed under a one-bank write stream");
    expect_near_reads(80, 400, 0, 16, "page written by the one-bank stream");
  endtask

  // ------------------------------------------------------------ release order
  function automatic int pending_on(logic [63:0] page_addr);
    int n;
    n = 0;
    foreach (outstanding[t]) begin
      if (outstanding[t].addr[63:12] == page_addr[63:12])
        n++;
    end
    return n;
  endfunction

  task automatic wait_released(input logic [63:0] page_addr, input string what);
    longint start;
    start = cycle;
    while (pending_on(page_addr) > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: request to %h still parked after 2000 cycles", what, page_addr));
        return;
      end
    end
  endtask

  task automatic set_latency(input int cycles);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = cycles;
      latency_max[p] = cycles;
    end
  endtask

  // Requests parked on one promotion block and released by its commit leave in age order.
  // Two short promotions hold entries first and second in the middle of the batch, and the
  // entries they free are taken again before the commit, so ages and entry numbers differ.
  task automatic release_order_round(input int round, input int first, input int second, input int entries);
    logic [63:0] page_long, page_short, page_later;
    int          lines_long;
    order_t      expected [$];
    order_t      seen [$];
    bit          mismatch;

    page_long = addr_of(70 + 3 * round, 301 + 3 * round, 0);
    page_short = addr_of(71 + 3 * round, 302 + 3 * round, 0);
    page_later = addr_of(72 + 3 * round, 303 + 3 * round, 0);

    // three promotions with different far read latencies
    wait_idle(5000);
    set_latency(600);
    send_page(70 + 3 * round, 301 + 3 * round, 0, 4, 1'b0);
    while (reads_open.sum() < 4)
      @(posedge clk);
    set_latency(100);
    send_page(71 + 3 * round, 302 + 3 * round, 0, 4, 1'b0);
    while (reads_open.sum() < 8)
      @(posedge clk);
    set_latency(250);
    send_page(72 + 3 * round, 303 + 3 * round, 0, 4, 1'b0);
    while (reads_open.sum() < 12)
      @(posedge clk);
    set_latency(60);
    drain(200);
    clocks(8);

    // one batch of parked requests, entries 0 to entries - 1
    order_logging = 1'b1;
    accept_log.delete();
    near_log.delete();
    lines_long = 0;
    for (int e = 0; e < entries; e++) begin
      if (e == first) begin
        send(page_short + 64'(64 * (e % 4)), 1'b0);
      end else if (e == second) begin
        send(page_later + 64'(64 * (e % 4)), 1'b1);
      end else begin
        send(page_long + 64'(64 * (lines_long % 4)), lines_long % 3 == 1);
        lines_long++;
      end
    end

    // the freed entries are taken again by younger requests on other lines than the youngest
    while (host_queue.size() > 0 || host_req_valid)
      @(posedge clk);
    wait_released(page_short, "short promotion");
    if (pending_on(page_long) != lines_long)
      fail($sformatf("release order round %0d: the long promotion committed before the short one", round));
    send(page_long + 64'(64 * (lines_long % 4)), 1'b0);
    while (host_queue.size() > 0 || host_req_valid)
      @(posedge clk);
    wait_released(page_later, "later promotion");
    if (pending_on(page_long) != lines_long + 1)
      fail($sformatf("release order round %0d: the long promotion committed before the later one", round));
    send(page_long + 64'(64 * ((lines_long + 1) % 4)), 1'b1);
    wait_idle(5000);
    order_logging = 1'b0;

    foreach (accept_log[i]) begin
      if (accept_log[i].addr[63:12] == page_long[63:12])
        expected.push_back(accept_log[i]);
    end
    foreach (near_log[i]) begin
      if (near_log[i].addr[63:12] == page_long[63:12])
        seen.push_back(near_log[i]);
    end
    mismatch = seen.size() != expected.size();
    foreach (expected[i]) begin
      if (i < seen.size() && seen[i] != expected[i])
        mismatch = 1'b1;
    end
    if (mismatch) begin
      fail($sformatf("release order round %0d: %0d requests released by one commit left out of age order",
                     round, expected.size()));
      foreach (expected[i])
        $display("  accepted %h %h, near %h %h", expected[i].tag, expected[i].addr,
                 i < seen.size() ? seen[i].tag : 16'hxxxx, i < seen.size() ? seen[i].addr : 64'hx);
    end
  endtask

  // ------------------------------------------------------------ commit at a late entry
  // Three reads park on a held promotion block and take entries 0 to 2, and eleven requests on
  // a second held block take entries 3 to 13. near_req is held, and the second block's write
  // responses are let go one accept later in each round, so that in one round its commit meets
  // the request that enters entry 13. Once near_req shows the first release, a read of the first
  // block takes entry 3, while entry 11 still holds its near redirect because the released
  // entries have filled the near queue. Every request of a round must go near.
  task automatic late_entry_round(input int round, input int release_at);
    string  what;
    int     hold_tag;
    int     hold_set;
    int     block_tag;
    int     block_set;
    int     hold_context;
    int     block_context;
    longint first_accept;
    longint near_before;

    what = $sformatf("commit at a late wait-buffer entry, round %0d", round);
    hold_tag = 130 + 2 * round;
    hold_set = 500 + 2 * round;
    block_tag = 131 + 2 * round;
    block_set = 501 + 2 * round;
    set_latency(4);
    wait_idle(5000, what);

    // two promotions with their near write responses held
    resp_hold[NEAR] = 1'b1;
    send_page(hold_tag, hold_set, 0, 4, 1'b0);
    held_context(4, what, hold_context);
    send_page(block_tag, block_set, 0, 4, 1'b0);
    held_context(4, what, block_context, NEAR, hold_context);

    // parked requests, the second block committed from accept release_at on
    req_hold[NEAR] = 1'b1;
    near_before = redirects_port[NEAR];
    first_accept = accepted;
    for (int i = 0; i < 3; i++)
      send(addr_of(hold_tag, hold_set, i), 1'b0);
    for (int i = 0; i < 11; i++)
      send(addr_of(block_tag, block_set, i % 4), i % 3 != 2);
    while (accepted < first_accept + release_at)
      @(posedge clk);
    release_writes(block_context, 4);
    while (!near_req_valid)
      @(posedge clk);
    send(addr_of(hold_tag, hold_set, 3), 1'b0);
    clocks(60);

    req_hold[NEAR] = 1'b0;
    release_writes(hold_context, 4);
    resp_hold[NEAR] = 1'b0;
    wait_idle(5000, what);
    if (redirects_port[NEAR] - near_before != 15)
      fail($sformatf("%s: %0d of 15 requests on the two committed blocks went near", what,
                     redirects_port[NEAR] - near_before));
    expect_near_reads(block_tag, block_set, 0, 4, what);
  endtask

  // Responses let go at the ninth accept of a round bring the commit to S4 together with the
  // fourteenth request, which takes entry 13. The rounds start two accepts earlier.
  task automatic late_entry_rounds();
    for (int round = 0; round < 5; round++)
      late_entry_round(round, 7 + round);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 30;
    end
  endtask

  // ------------------------------------------------------------ age of a re-taken entry
  // Thirteen requests park on a held promotion block and one on a second held block, which
  // takes entry 8. The second block commits first, and one more request on the first block
  // then takes entry 8 again, younger than entries 9 to 13. At the first block's commit all
  // fourteen are ready together and must leave in the order of acceptance.
  task automatic retaken_entry_order();
    string       what;
    logic [63:0] page_long;
    logic [63:0] page_short;
    int          long_context;
    int          short_context;
    int          lines_long;
    order_t      expected [$];
    order_t      seen [$];
    bit          mismatch;

    what = "release order with entry 8 taken again";
    page_long = addr_of(150, 520, 0);
    page_short = addr_of(151, 521, 0);
    set_latency(4);
    wait_idle(5000, what);

    // two promotions with their near write responses held
    resp_hold[NEAR] = 1'b1;
    send_page(150, 520, 0, 4, 1'b0);
    held_context(4, what, long_context);
    send_page(151, 521, 0, 4, 1'b0);
    held_context(4, what, short_context, NEAR, long_context);

    // entries 0 to 13, entry 8 on the short block
    order_logging = 1'b1;
    accept_log.delete();
    near_log.delete();
    lines_long = 0;
    for (int e = 0; e < 14; e++) begin
      if (e == 8) begin
        send(page_short, 1'b0);
      end else begin
        send(page_long + 64'(64 * (lines_long % 4)), lines_long % 3 == 1);
        lines_long++;
      end
    end
    while (host_queue.size() > 0 || host_req_valid)
      @(posedge clk);
    clocks(10);

    // entry 8 freed by the short commit and taken again
    release_writes(short_context, 4);
    wait_released(page_short, what);
    send(page_long + 64'(64 * (lines_long % 4)), 1'b1);
    while (host_queue.size() > 0 || host_req_valid)
      @(posedge clk);
    clocks(10);

    release_writes(long_context, 4);
    resp_hold[NEAR] = 1'b0;
    wait_released(page_long, what);
    wait_idle(5000, what);
    order_logging = 1'b0;

    foreach (accept_log[i]) begin
      if (accept_log[i].addr[63:12] == page_long[63:12])
        expected.push_back(accept_log[i]);
    end
    foreach (near_log[i]) begin
      if (near_log[i].addr[63:12] == page_long[63:12])
        seen.push_back(near_log[i]);
    end
    mismatch = seen.size() != expected.size();
    foreach (expected[i]) begin
      if (i < seen.size() && seen[i] != expected[i])
        mismatch = 1'b1;
    end
    if (mismatch)
      fail($sformatf("%s: %0d near redirects of %0d requests on the long block, not in the order of acceptance",
                     what, seen.size(), expected.size()));
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 30;
    end
  endtask

  // ------------------------------------------------------------ evict
  task automatic test_evict();
    logic [31:0] free_blocks, promotions;

    cycle_limit = 100000;
    configure(3'd6, 64'h0000_0000_8000_0000, 16);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 8;
      latency_max[p] = 24;
    end

    // 128 sets of four pages with 16 hot lines use every block. The host is paced to one line
    // every five cycles, because a faster stream outruns the migrations and its triggers find
    // no free context.
    offer_pct = 40;
    for (int s = 0; s < 128; s++) begin
      for (int t = 0; t < 4; t++)
        send_page(t, 4 * s, 0, 16, 1'b0);
    end
    wait_idle(60000);
    offer_pct = 100;

    // a page that met no free context promotes on a later hit
    for (int pass = 0; pass < 6; pass++) begin
      reg_read(REG_FREE_BLOCKS, free_blocks);
      if (free_blocks == 0)
        break;
      for (int s = 0; s < 128; s++) begin
        for (int t = 0; t < 4; t++)
          send(addr_of(t, 4 * s, 0), 1'b0);
      end
      wait_idle(30000);
    end
    expect_count(REG_FREE_BLOCKS, 0, "free blocks with the near tier full");
    expect_count(REG_CNT_PROMOTE, 512, "promotions with the near tier full");

    // dirty lines in the pages about to be displaced
    for (int s = 0; s < 32; s++) begin
      for (int t = 0; t < 4; t++)
        send(addr_of(t, 4 * s, (s + t) % 16), 1'b1);
    end
    wait_idle(10000);

    // new hot pages evict, merge and still get promoted
    for (int s = 0; s < 32; s++)
      send_page(8, 4 * s, 0, 16, 1'b1);
    wait_idle(20000);
    for (int pass = 0; pass < 6; pass++) begin
      reg_read(REG_CNT_PROMOTE, promotions);
      if (promotions == 544)
        break;
      for (int s = 0; s < 32; s++)
        send_page(8, 4 * s, 0, 16, 1'b0);
      wait_idle(20000);
    end
    expect_count(REG_CNT_PROMOTE, 544, "promotions of the new hot pages");
    for (int s = 0; s < 32; s += 7)
      expect_near_reads(8, 4 * s, 0, 16, "new hot page after the near tier was used up");
    expect_count(REG_CNT_EVICT, 32, "evictions for 32 displaced pages");
    expect_count(REG_FREE_BLOCKS, 0, "free blocks after 32 evictions and 32 promotions");

    // every displaced line reads back its newest data
    for (int s = 0; s < 32; s++) begin
      for (int t = 0; t < 4; t++)
        send(addr_of(t, 4 * s, (s + t) % 16), 1'b0);
    end
    wait_idle(20000);
    expect_count(REG_CNT_LOOKUPS, accepted, "lookup counter");
    expect_count(REG_CNT_MOVED, lines_moved, "lines moved counter");
  endtask

  // ------------------------------------------------------------ hold
  bit holding_on;

  task automatic hold_pattern();
    while (holding_on) begin
      req_hold[NEAR] = $urandom_range(1);
      req_hold[FAR] = $urandom_range(1);
      rsp_ready_pct = $urandom_range(3) == 0 ? 0 : 80;
      clocks($urandom_range(400, 100));
    end
    req_hold[NEAR] = 1'b0;
    req_hold[FAR] = 1'b0;
    rsp_ready_pct = 100;
  endtask

  task automatic test_hold();
    cycle_limit = 60000;
    configure(3'd7, 64'h0000_0007_FFF8_0000, 3);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 20;
      latency_max[p] = 80;
      axi_ready_pct[p] = 70;
    end
    holding_on = 1'b1;
    fork
      hold_pattern();
    join_none
    random_traffic(3000, 6, 5, 10, 50, 7);
    drain(40000);
    holding_on = 1'b0;
    wait_idle(20000);
    random_traffic(300, 6, 5, 10, 0, 7);
    wait_idle(20000);
    expect_count(REG_CNT_LOOKUPS, accepted, "lookup counter");
    expect_count(REG_CNT_MOVED, lines_moved, "lines moved counter");

    write_data_held();
    expect_count(REG_CNT_LOOKUPS, accepted, "lookup counter after wready was held");
    expect_count(REG_CNT_MOVED, lines_moved, "lines moved counter after wready was held");
  endtask

  // ------------------------------------------------------------ write data held
  // wready is held low on one port, and awready too until every line of the moves has been
  // read, so that the issue never runs dry and no read takes its turn. The addresses then taken
  // ahead of their data must reach exactly WRITE_LEAD, and the tier model fails any beyond it.
  task automatic hold_write_data(input int port);
    aw_hold[port] = 1'b1;
    w_hold[port] = 1'b1;
  endtask

  function automatic int lines_waiting(input int port, input int lines_start, input int taken_start);
    if (port == NEAR)
      return u_far.lines_read - lines_start - (u_near.addresses_taken - taken_start);
    return u_near.lines_read - lines_start - (u_far.addresses_taken - taken_start);
  endfunction

  task automatic expect_write_lead(input int port, input string what);
    string  name;
    longint start, last_read;
    int     lead, most, lines_start, taken_start, lines_seen;

    name = port == NEAR ? "near_axi" : "far_axi";
    lines_start = port == NEAR ? u_far.lines_read : u_near.lines_read;
    taken_start = port == NEAR ? u_near.addresses_taken : u_far.addresses_taken;

    // reads settled
    start = cycle;
    last_read = cycle;
    lines_seen = u_near.lines_read + u_far.lines_read;
    while (cycle - last_read < 200 || reads_open.sum() != 0 ||
           lines_waiting(port, lines_start, taken_start) <= WRITE_LEAD) begin
      @(posedge clk);
      if (u_near.lines_read + u_far.lines_read != lines_seen) begin
        lines_seen = u_near.lines_read + u_far.lines_read;
        last_read = cycle;
      end
      if (cycle - start > 5000) begin
        fail($sformatf("%s: the %s left %0d lines waiting for a write after 5000 cycles, more than %0d are needed",
                       name, what, lines_waiting(port, lines_start, taken_start), WRITE_LEAD));
        break;
      end
    end

    aw_hold[port] = 1'b0;
    most = 0;
    repeat (500) begin
      @(posedge clk);
      lead = port == NEAR ? u_near.write_lead : u_far.write_lead;
      if (lead > most)
        most = lead;
    end
    $display("%s: %0d write addresses ahead of their data with wready held low, %0d lines waiting",
             name, most, lines_waiting(port, lines_start, taken_start));
    if (most != WRITE_LEAD)
      fail($sformatf("%s: %0d write addresses taken ahead of their data while wready was held low (%s), expected %0d",
                     name, most, what, WRITE_LEAD));
    w_hold[port] = 1'b0;
  endtask

  task automatic write_data_held();
    logic [31:0] evictions;

    axi_ready_pct[NEAR] = 100;
    axi_ready_pct[FAR] = 100;

    // near writes of four promotions of three lines
    hold_write_data(NEAR);
    for (int t = 0; t < 4; t++)
      send_page(20 + t, 101 + 5 * t, 0, 3, 1'b0);
    expect_write_lead(NEAR, "promotions");
    wait_idle(20000);
    for (int t = 0; t < 4; t++)
      expect_near_reads(20 + t, 101 + 5 * t, 0, 3, "promoted while near wready was held");

    // far write-backs of four evictions of dirty pages
    for (int s = 0; s < 4; s++)
      dirty_set(131 + 5 * s, 24);
    reg_read(REG_CNT_EVICT, evictions);
    hold_write_data(FAR);
    for (int s = 0; s < 4; s++)
      send_page(28, 131 + 5 * s, 0, 4, 1'b0);
    expect_write_lead(FAR, "evictions");
    wait_idle(20000);
    expect_count(REG_CNT_EVICT, evictions + 4, "evictions while far wready was held");
    for (int s = 0; s < 4; s++) begin
      for (int t = 24; t < 29; t++)
        send_page(t, 131 + 5 * s, 0, 4, 1'b0);
    end
    wait_idle(20000);
  endtask

  // ------------------------------------------------------------ errors
  task automatic check_log(input string what);
    logic [31:0] status;
    logic [31:0] fields;
    int          tries;
    tries = 0;
    forever begin
      reg_read(REG_ERR_STATUS, status);
      if (status[0])
        break;
      tries++;
      if (tries > 200) begin
        fail($sformatf("%s: no error logged", what));
        return;
      end
      clocks(20);
    end
    fields = {27'd0, log_resp, log_channel, log_port, 1'b1};
    if (!log_valid || status != fields)
      fail($sformatf("%s: ERR_STATUS %h, expected %h", what, status, fields));
    expect_reg(REG_ERR_ADDR_LO, log_addr[31:0], what);
    expect_reg(REG_ERR_ADDR_HI, log_addr[63:32], what);
    reg_read(REG_STATUS, status);
    if (!status[3])
      fail($sformatf("%s: STATUS.error clear with an error logged", what));
  endtask

  task automatic clear_log(input string what);
    logic [31:0] status;
    reg_write(REG_ERR_STATUS, 32'h0000_001E);
    reg_read(REG_ERR_STATUS, status);
    if (!status[0])
      fail($sformatf("%s: ERR_STATUS cleared by a write of 0 to bit 0", what));
    log_valid = 1'b0;
    reg_write(REG_ERR_STATUS, 32'd1);
    expect_reg(REG_ERR_STATUS, 32'd0, what);
    reg_read(REG_STATUS, status);
    if (status[3])
      fail($sformatf("%s: STATUS.error still set after clearing", what));
  endtask

  task automatic dirty_set(input int set, input int first_tag);
    for (int t = first_tag; t < first_tag + 4; t++)
      send_page(t, set, 0, 4, 1'b0);
    wait_idle(10000);
    for (int t = first_tag; t < first_tag + 4; t++)
      send_page(t, set, 0, 4, 1'b1);
    wait_idle(10000);
  endtask

  task automatic test_errors();
    logic [63:0] line;
    longint      answers_before;

    cycle_limit = 120000;
    configure(3'd4, 64'h0000_0000_0008_0000, 4);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 40;
    end

    // promotion read error aborts
    inject_rerr[FAR] = 1;
    send_page(0, 60, 0, 4, 1'b1);
    wait_idle(10000);
    check_log("far read error");
    expect_count(REG_FREE_BLOCKS, 2048, "blocks returned after an aborted promotion");
    send_page(0, 60, 0, 4, 1'b0);
    wait_idle(10000);
    clear_log("far read error");
    send_page(0, 60, 0, 4, 1'b0);
    wait_idle(10000);

    // promotion write error aborts
    inject_berr[NEAR] = 1;
    send_page(1, 61, 0, 4, 1'b0);
    wait_idle(10000);
    check_log("near write error");
    send_page(1, 61, 0, 4, 1'b1);
    wait_idle(10000);
    clear_log("near write error");

    // two errors, only the first is logged
    inject_rerr[FAR] = 2;
    send_page(2, 62, 0, 4, 1'b0);
    wait_idle(10000);
    inject_rerr[FAR] = 0;
    check_log("two read errors");
    clear_log("two read errors");

    // eviction write error answers the line with the error flag until cleared
    dirty_set(63, 3);
    inject_berr[FAR] = 1;
    answers_before = error_answers;
    send(addr_of(7, 63, 0), 1'b0);
    for (int t = 3; t < 7; t++)
      send_page(t, 63, 0, 4, 1'b0);
    check_log("far write error");
    drain(5000);
    if (error_answers - answers_before != 1)
      fail($sformatf("%0d requests to the lines of the displaced pages got the error flag, expected 1",
                     error_answers - answers_before));
    line = log_addr;
    answers_before = error_answers;
    send(line, 1'b0);
    send(line, 1'b1);
    drain(5000);
    if (error_answers - answers_before != 2)
      fail($sformatf("%0d of 2 requests to the errored line %h got the error flag", error_answers - answers_before, line));
    clear_log("far write error");
    wait_idle(10000);
    for (int t = 3; t < 8; t++)
      send_page(t, 63, 0, 4, 1'b0);
    wait_idle(10000);

    // eviction read error
    dirty_set(64, 10);
    inject_rerr[NEAR] = 1;
    send(addr_of(14, 64, 0), 1'b0);
    check_log("near read error");
    clear_log("near read error");
    wait_idle(20000);
    for (int t = 10; t < 15; t++)
      send_page(t, 64, 0, 4, 1'b0);
    wait_idle(10000);

    // read error on the first beat only, in each context in turn and on two lines of the block
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 300;
      latency_max[p] = 400;
    end
    rerr_first[FAR] = 1'b1;
    for (int k = 0; k < 2 * contexts; k++) begin
      int busy_pages;
      int bad_line;
      int page;
      busy_pages = k % contexts;
      bad_line = k < contexts ? 0 : (busy_pages + 1) % 4;
      page = 100 + contexts * k;
      for (int i = 0; i < busy_pages; i++)
        send_page(page + i, page + i, 0, 4, 1'b0);
      drain(5000);
      clocks(150);
      rerr_at[FAR] = addr_of(page + contexts - 1, page + contexts - 1, bad_line);
      send_page(page + contexts - 1, page + contexts - 1, 0, 4, 1'b0);
      wait_idle(20000);
      check_log($sformatf("far read error on the first beat of line %0d, context %0d", bad_line, busy_pages));
      clear_log("far read error on the first beat");
    end
    rerr_first[FAR] = 1'b0;

    slot_write_errors();
    eviction_errors();
    bus_faults();
    fault_behind_report();

    retry_after_clear();
    clear_against_release();
    clear_on_retry_start();
    refused_beside_release();
    error_release_elsewhere();
    strays_before_address();
    stray_between_beats();
  endtask

  // ------------------------------------------------------------ pages for one eviction
  // Four pages of a set get lines first and first + 1 promoted and line first written, so
  // that a miss to a fifth tag evicts one dirty line and one clean line.
  task automatic dirty_pair(input int set, input int first);
    reg_write(REG_THRESHOLD, 32'd2);
    set_latency(4);
    for (int t = 0; t < 4; t++) begin
      send(addr_of(t, set, first), 1'b0);
      send(addr_of(t, set, first + 1), 1'b0);
    end
    wait_idle(5000);
    for (int t = 0; t < 4; t++)
      send(addr_of(t, set, first), 1'b1);
    wait_idle(5000);
  endtask

  // ------------------------------------------------------------ strays ahead of an address
  // A context owns R and B beats on a port only from its address transfer there. With the
  // address ready held low, a stray beat with the context's ID is placed on the edges around
  // the first cycle of the address at the port. The beat must be dropped and logged as a bus
  // fault, and the migration must end as it would without it. The first round of each form
  // measures when the address shows.
  task automatic strays_before_address();
    string      forms [4];
    int         offsets [6];
    int         channels [4];
    string      what;
    string      resp_name;
    logic [1:0] resp;
    int         port;
    int         write;
    int         set;
    int         lag;
    int         failures_before;
    longint     arrival;
    longint     start;
    logic [63:0] trigger;

    forms = '{"near B ahead of a promotion's near AW", "far R ahead of a promotion's far AR",
              "far B ahead of an eviction's far AW", "near R ahead of an eviction's near AR"};
    channels = '{0, 3, 2, 1};
    offsets = '{-3, -2, -1, 0, 1, 3};
    set = 430;
    for (int form = 0; form < 4; form++) begin
      port = form == 0 || form == 3 ? NEAR : FAR;
      write = form == 0 || form == 2;
      lag = 0;
      for (int round = -1; round < 6; round++) begin
        failures_before = failures;
        resp = round % 2 == 0 ? 2'd0 : 2'd2;
        resp_name = resp == 2'd0 ? "OKAY" : "SLVERR";
        what = round < 0 ? {forms[form], ", timing round"} :
               $sformatf("%s, %0d cycles from the address, %s", forms[form], offsets[round], resp_name);
        if (form >= 2) begin
          dirty_pair(set, 0);
          trigger = addr_of(4, set, 0);
        end else begin
          reg_write(REG_THRESHOLD, 32'd2);
          set_latency(4);
          wait_idle(5000);
          send(addr_of(0, set, 0), 1'b0);
          trigger = addr_of(0, set, 1);
        end
        reg_write(REG_ERR_STATUS, 32'd1);

        // address ready held low from before the trigger
        if (channels[form] % 2 == 0)
          aw_hold[port] = 1'b1;
        else
          ar_hold[port] = 1'b1;
        watch_address = channels[form];
        shown_cycle = -1;
        watch_accept_addr = trigger;
        watch_accept_cycle = -1;
        send(trigger, 1'b0);
        start = cycle;
        while (watch_accept_cycle < 0 && cycle - start < 2000)
          @(posedge clk);

        // The model offers the beat at edge stray_at, and it is taken one edge later.
        if (round >= 0) begin
          stray_at[port] = watch_accept_cycle + lag + offsets[round] - 1;
          stray_id[port] = 5'd0;
          stray_resp[port] = resp;
          if (port == NEAR)
            u_near.stray_cycle = -1;
          else
            u_far.stray_cycle = -1;
          if (write)
            stray_b[port] = 1;
          else
            stray_r[port] = 1;
        end
        while ((shown_cycle < 0 || stray_b[port] > 0 || stray_r[port] > 0) && cycle - start < 2000)
          @(posedge clk);
        clocks(8);

        // A dropped stray is in the log while the address still waits at the port.
        if (shown_cycle < 0 || stray_b[port] > 0 || stray_r[port] > 0) begin
          fail($sformatf("%s: the address or the stray never reached the port", what));
          stray_b[port] = 0;
          stray_r[port] = 0;
        end else if (round < 0) begin
          lag = int'(shown_cycle - watch_accept_cycle);
        end else begin
          arrival = (port == NEAR ? u_near.stray_cycle : u_far.stray_cycle) - shown_cycle;
          if (shown_id != 5'd0)
            fail($sformatf("%s: the address carries ID %0d, the stray 0", what, shown_id));
          expect_fault(port, 1'(write), resp, $sformatf("%s (arrived %0d)", what, arrival));
        end
        stray_at[port] = 0;
        aw_hold[port] = 1'b0;
        ar_hold[port] = 1'b0;
        watch_address = -1;
        watch_accept_addr = '1;

        // the migration as without the stray
        wait_idle(5000, what);
        expect_reg(REG_ERR_STATUS, 32'd0, {what, ", log after the migration"});
        if (form >= 2) begin
          for (int t = 0; t < 5; t++) begin
            send(addr_of(t, set, 0), 1'b0);
            send(addr_of(t, set, 1), 1'b0);
          end
          drain(5000);
        end else begin
          expect_near_reads(0, set, 0, 2, what);
        end
        set++;
        if (failures > failures_before)
          break;
      end
    end
  endtask

  // ------------------------------------------------------------ stray between two beats
  // Slow promotions hold every context but the last, which then takes the promotion of page
  // 900 + last. Its first far read gets a stray R burst with SLVERR between its two beats. The
  // stray must be logged as a bus fault and leave the promotion to commit.
  task automatic stray_between_beats();
    string  what;
    int     last;
    longint start;

    what = "stray R burst between the two beats of the last context's far read";
    last = contexts - 1;
    reg_write(REG_THRESHOLD, 32'd4);
    set_latency(200);
    wait_idle(5000);
    for (int i = 0; i < last; i++)
      send_page(900 + i, 488 + i, 0, 4, 1'b0);
    drain(5000);
    clocks(20);

    stray_id[FAR] = 5'(contexts + 1);
    stray_resp[FAR] = 2'd2;
    split_id[FAR] = 5'(last);
    stray_split[FAR] = 1;
    send_page(900 + last, 488 + last, 0, 4, 1'b0);
    start = cycle;
    while (stray_split[FAR] > 0 && cycle - start < 2000)
      @(posedge clk);
    if (stray_split[FAR] > 0) begin
      fail($sformatf("%s: no far read with ID %0d reached the port", what, last));
      stray_split[FAR] = 0;
      return;
    end
    expect_fault(FAR, 1'b0, 2'd2, what);
    wait_idle(10000, what);
    expect_near_reads(900 + last, 488 + last, 0, 4, what);
  endtask

  // ------------------------------------------------------------ held responses and accepts
  // Lets the held write responses of a port go at an edge chosen so that the next request
  // offered is accepted exactly offset cycles after the first of them. Accepts fall on edges of
  // the parity of accept_edge.
  task automatic respond_then_offer(input int port, input longint accept_edge, input int offset);
    longint at;
    at = cycle + 20;
    if ((at + 1 + offset - accept_edge) % 2 != 0)
      at++;
    resp_at[port] = at;
    offer_at = at + offset;
  endtask

  task automatic end_held_responses(input int port);
    resp_hold[port] = 1'b0;
    resp_at[port] = 0;
    offer_at = 0;
  endtask

  // ------------------------------------------------------------ error release beside other pages
  // An eviction gets SLVERR for its far write of line 5, and four requests to line 5 of a page
  // that no context holds are accepted zero to three cycles after that response. They are
  // redirected far as usual, and none is answered with error.
  task automatic error_release_elsewhere();
    string       what;
    string       place;
    logic [63:0] target;
    longint      far_before;
    longint      answers_before;
    int          context_number;
    int          set;
    int          offset;

    for (int round = 0; round < 8; round++) begin
      set = 400 + 2 * round;
      offset = round % 4;
      place = round < 4 ? "the same set" : "another set";
      target = addr_of(9, round < 4 ? set : set + 1, 5);
      what = $sformatf("requests to line 5 of a page in %s, %0d cycles after an eviction write error", place, offset);
      dirty_pair(set, 5);

      // eviction whose far write response is held
      resp_hold[FAR] = 1'b1;
      bresp_plan[FAR] = '{2'd2};
      watch_accept_addr = addr_of(4, set, 0);
      send(watch_accept_addr, 1'b0);
      held_context(1, what, context_number, FAR);
      watch_accept_addr = '1;

      follow(target);
      far_before = redirects_port[FAR];
      answers_before = error_answers;
      respond_then_offer(FAR, watch_accept_cycle, offset);
      for (int i = 0; i < 4; i++)
        send(target, (i + round) % 2 == 1);
      drain(5000);
      end_held_responses(FAR);
      check_log(what);
      if (error_answers != answers_before || redirects_port[FAR] - far_before != 4) begin
        fail($sformatf("%s: first accepted %0d cycles after the response, %0d of 4 answered with error, %0d sent far",
                       what, follow_accept_cycle - u_far.response_cycle, error_answers - answers_before,
                       redirects_port[FAR] - far_before));
        break;
      end
      clear_log(what);
      wait_idle(5000);
    end
    reg_write(REG_ERR_STATUS, 32'd1);
    log_valid = 1'b0;
    wait_idle(5000);
  endtask

  // ------------------------------------------------------------ refused request beside a release
  // An eviction's far write of line 5 waits for its response with up to six requests to the
  // line parked behind it. A request with the same tag, set and line but another slice field
  // is accepted zero to five cycles after the response, and must still be refused.
  task automatic refused_beside_release();
    string       what;
    logic [63:0] line;
    logic [63:0] refused;
    int          context_number;
    int          offset;
    int          parked;

    for (int round = 0; round < 12; round++) begin
      offset = round % 6;
      parked = (3 * round) % 7;
      what = $sformatf("refused request %0d cycles after a far write response, %0d requests parked", offset, parked);
      dirty_pair(416 + round, 5);

      // eviction with its far write response held
      far_writes.delete();
      resp_hold[FAR] = 1'b1;
      watch_accept_addr = addr_of(4, 416 + round, 0);
      send(watch_accept_addr, 1'b0);
      held_context(1, what, context_number, FAR);
      watch_accept_addr = '1;
      line = far_writes[0];
      for (int i = 0; i < parked; i++)
        send(line, i % 2 == 1);
      while (host_queue.size() > 0 || host_req_valid)
        @(posedge clk);
      clocks(10);

      refused = line;
      refused[14:12] = slice + 3'(1 + round % 7);
      follow(refused);
      respond_then_offer(FAR, watch_accept_cycle, offset);
      send(refused, round % 2 == 1);
      drain(5000);
      end_held_responses(FAR);
      if (follow_rsp_cycle < 0 || !follow_rsp_error || !follow_rsp_tier || follow_redirect_cycle >= 0) begin
        fail($sformatf("%s: accepted %0d cycles after it, answered error=%b tier=%b, redirected %b", what,
                       follow_accept_cycle - u_far.response_cycle, follow_rsp_error, follow_rsp_tier,
                       follow_redirect_cycle >= 0));
        break;
      end
      wait_idle(5000);
    end
    wait_idle(5000);
  endtask

  // ------------------------------------------------------------ retry after a clear
  // Line 1 of an evicted page fails its near read while the far write responses of lines 0, 2
  // and 3 are held. Once ERR_STATUS is cleared, a read of line 1 must park and leave far after
  // the retried write instead of being answered with error.
  task automatic retry_after_clear();
    string       what;
    logic [63:0] page;
    logic [63:0] line;
    token_t      first;
    longint      far_before;
    longint      start;
    int          context_number;

    what = "read of a retried eviction line after the clear";
    reg_write(REG_THRESHOLD, 32'd4);
    set_latency(4);
    dirty_set(428, 0);

    // The near reads wait at the port until the page is known from the first of them.
    resp_hold[FAR] = 1'b1;
    ar_hold[NEAR] = 1'b1;
    send(addr_of(4, 428, 0), 1'b0);
    start = cycle;
    while (!near_axi_arvalid && cycle - start < 2000)
      @(posedge clk);
    first = memory_read(NEAR, near_axi_araddr);
    page = {first.line[63:12], 12'd0};
    line = page + 64'd64;
    rerr_at[NEAR] = line;
    rerr_resp[NEAR] = 2'd3;
    rerr_first[NEAR] = 1'b1;
    ar_hold[NEAR] = 1'b0;
    held_context(3, what, context_number, FAR);
    check_log(what);
    rerr_resp[NEAR] = 2'd2;
    rerr_first[NEAR] = 1'b0;

    // clear, then the read, then the held responses
    reg_write(REG_ERR_STATUS, 32'd1);
    log_valid = 1'b0;
    follow(line);
    send(line, 1'b0);
    clocks(300);
    release_id[FAR] = 5'(context_number);
    resp_release[FAR] = 3;
    while (resp_release[FAR] > 0)
      @(posedge clk);
    resp_hold[FAR] = 1'b0;
    drain(5000);

    if (follow_rsp_cycle < 0 || follow_rsp_error || !follow_rsp_tier)
      fail($sformatf("%s: answered error=%b tier=%b, expected a far redirect", what, follow_rsp_error, follow_rsp_tier));
    else if (!u_far.okay_cycle.exists(key(line)) || follow_redirect_cycle <= u_far.okay_cycle[key(line)])
      fail($sformatf("%s: sent far at cycle %0d, before the OKAY of the retried far write", what, follow_redirect_cycle));
    wait_idle(5000);
    expect_reg(REG_ERR_STATUS, 32'd0, what);
    far_before = redirects_port[FAR];
    for (int l = 0; l < 4; l++)
      send(page + 64'(64 * l), 1'b0);
    drain(5000);
    if (redirects_port[FAR] - far_before != 4)
      fail($sformatf("%s: %0d of 4 reads of the evicted page went far", what, redirects_port[FAR] - far_before));
  endtask

  // ------------------------------------------------------------ clear against an error release
  // Four pages of a set get lines 5 and 6 promoted and written, so that a miss to a fifth tag
  // evicts two dirty lines in one batch, and both far writes answer SLVERR. The first response
  // is let go and logged, and a read then parks on the second line. ERR_STATUS is cleared from
  // the same AHB clock edge in every round, and the second response is let go one cycle later
  // in each round, so that the clear falls before, at and after its report and error release.
  //
  // A clear taken after the second line's report moves the line again. The parked read is
  // answered with error only if the error release went out before the clear, and otherwise
  // goes far after the retried write. ERR_STATUS still names the line after the clear when the
  // report came in the clear's cycle or later, and the release came later still. If the line is
  // then moved again without a second clear, the read must not be answered with error. The
  // offsets at which the read goes far form one run.
  task automatic clear_against_release();
    string       what;
    logic [63:0] line;
    logic [31:0] status;
    logic [31:0] address_low;
    logic [31:0] address_high;
    int          context_number;
    int          set;
    int          offset;
    int          first_offset;
    int          rounds;
    int          first_far;
    int          last_far;
    longint      start;
    bit          logged;
    bit          moved;

    first_offset = 1;
    rounds = 11;
    first_far = -1;
    last_far = -1;
    for (int round = 0; round < rounds; round++) begin
      set = 460 + round;
      offset = first_offset + round;
      what = $sformatf("read parked on an evicted line whose SLVERR is let go %0d cycles after the clear write",
                       offset);
      reg_write(REG_THRESHOLD, 32'd2);
      set_latency(4);
      for (int t = 0; t < 4; t++) begin
        send(addr_of(t, set, 5), 1'b0);
        send(addr_of(t, set, 6), 1'b0);
      end
      wait_idle(5000);
      for (int t = 0; t < 4; t++) begin
        send(addr_of(t, set, 5), 1'b1);
        send(addr_of(t, set, 6), 1'b1);
      end
      wait_idle(5000);

      // eviction with both far write responses held, the first let go
      far_writes.delete();
      resp_hold[FAR] = 1'b1;
      bresp_plan[FAR] = '{2'd2, 2'd2};
      send(addr_of(4, set, 0), 1'b0);
      held_context(2, what, context_number, FAR);
      line = far_writes[1];
      release_id[FAR] = 5'(context_number);
      resp_release[FAR] = 1;
      while (resp_release[FAR] > 0)
        @(posedge clk);
      check_log(what);

      follow(line);
      send(line, 1'b0);
      start = cycle;
      while (!follow_valid && cycle - start < 2000)
        @(posedge clk);
      clocks(10);

      // clear and the second response
      @(posedge ahb_hclk);
      resp_at[FAR] = cycle + offset;
      log_valid = 1'b0;
      reg_write(REG_ERR_STATUS, 32'd1);
      start = cycle;
      while (follow_rsp_cycle < 0 && cycle - start < 2000)
        @(posedge clk);
      reg_read(REG_ERR_STATUS, status);
      reg_read(REG_ERR_ADDR_LO, address_low);
      reg_read(REG_ERR_ADDR_HI, address_high);
      logged = status[0] && {address_high, address_low} == line;
      start = cycle;
      while (!u_far.okay_cycle.exists(key(line)) && cycle - start < 400)
        @(posedge clk);
      moved = u_far.okay_cycle.exists(key(line));

      if (follow_rsp_cycle < 0) begin
        fail($sformatf("%s: no answer", what));
      end else if (logged && !moved) begin
        if (!follow_rsp_error)
          fail($sformatf("%s: line logged and not moved again, but the read was not answered with error", what));
        reg_write(REG_ERR_STATUS, 32'd1);
      end else if (!moved) begin
        fail($sformatf("%s: line not moved again within 400 cycles of the clear", what));
      end else if (logged && follow_rsp_error) begin
        fail($sformatf("%s: line logged after the clear and moved again, but the read was answered with error", what));
      end else if (!follow_rsp_error && follow_redirect_cycle <= u_far.okay_cycle[key(line)]) begin
        fail($sformatf("%s: sent far at cycle %0d, before the OKAY of the retried far write at %0d", what,
                       follow_redirect_cycle, u_far.okay_cycle[key(line)]));
      end

      // offsets at which the read went far form one run
      if (follow_rsp_cycle >= 0 && !follow_rsp_error) begin
        if (last_far >= 0 && last_far != round - 1)
          fail($sformatf("%s: the read went far at offsets %0d and %0d but not between", what,
                         first_offset + last_far, offset));
        if (first_far < 0)
          first_far = round;
        last_far = round;
      end

      resp_hold[FAR] = 1'b0;
      resp_at[FAR] = 0;
      wait_idle(5000, what);
      reg_write(REG_ERR_STATUS, 32'd1);
      log_valid = 1'b0;
      expect_reg(REG_ERR_STATUS, 32'd0, what);
    end
    if (first_far < 0)
      fail($sformatf("clear against an error release: the read went far at none of the offsets %0d to %0d",
                     first_offset, first_offset + rounds - 1));
    else
      $display("clear against an error release: the read went far at offsets %0d to %0d of %0d to %0d",
               first_offset + first_far, first_offset + last_far, first_offset, first_offset + rounds - 1);
  endtask

  // ------------------------------------------------------------ clear on a retry's start
  // Four pages of a set get lines 0 and 1 promoted and written, so that a miss to a fifth tag
  // evicts both in one batch. Line 1 fails its near read while the far write response of line
  // 0 is held, and the clear puts line 1 up for a retry that starts once line 0 is released. A
  // stray R beat then fills the log again, and its clear is swept against the release of the
  // held response, so that in one round it lands on the edge at which the retry marks line 1.
  // From the first clear on, line 1 must be read near and written far once, and a host write
  // sent after the retry must still be the far copy when the slice is idle. The first round
  // lets the response go well after the clear, and the retry's near read places the sweep.
  task automatic clear_on_retry_start();
    localparam int ROUNDS = 6;

    // A retry marked on the same edge as the clear shows its near AR 21 cycles after the edge
    // that queues the clear, 15 of them before the clear reaches the scheduler and 6 from the mark.
    localparam int CLEAR_TO_READ = 21;

    string       what;
    string       failed_offsets;
    logic [63:0] line;
    token_t      first;
    longint      start;
    longint      release_edge;
    longint      retry_okay;
    int          context_number;
    int          set;
    int          offset;
    int          first_offset;
    int          lag;
    int          failures_before;

    set_latency(4);
    failed_offsets = "";
    lag = 0;
    first_offset = 0;
    for (int round = -1; round < ROUNDS; round++) begin
      set = 481 + round;
      offset = round < 0 ? 48 : first_offset + round;
      what = round < 0 ? "clear_on_retry_start, timing round" :
             $sformatf("clear_on_retry_start, response let go %0d cycles after the clear", offset);
      failures_before = failures;

      // two dirty lines per page
      reg_write(REG_THRESHOLD, 32'd2);
      for (int t = 0; t < 4; t++) begin
        send(addr_of(t, set, 0), 1'b0);
        send(addr_of(t, set, 1), 1'b0);
      end
      wait_idle(5000, what);
      for (int t = 0; t < 4; t++) begin
        send(addr_of(t, set, 0), 1'b1);
        send(addr_of(t, set, 1), 1'b1);
      end
      wait_idle(5000, what);

      // eviction with a failing line
      resp_hold[FAR] = 1'b1;
      ar_hold[NEAR] = 1'b1;
      send(addr_of(4, set, 0), 1'b0);
      start = cycle;
      while (!near_axi_arvalid && cycle - start < 2000)
        @(posedge clk);
      first = memory_read(NEAR, near_axi_araddr);
      line = {first.line[63:12], 6'd1, 6'd0};
      rerr_at[NEAR] = line;
      rerr_resp[NEAR] = 2'd3;
      ar_hold[NEAR] = 1'b0;
      held_context(1, what, context_number, FAR);
      check_log(what);
      rerr_resp[NEAR] = 2'd2;

      // first clear and a second error
      moved_line = line;
      moved_near = log_addr;
      moved_reads = 0;
      moved_writes = 0;
      u_far.okay_cycle.delete(key(line));
      reg_write(REG_ERR_STATUS, 32'd1);
      log_valid = 1'b0;
      send_strays(FAR, 1, 0, 5'(contexts + 1), 2'd2);
      expect_reg(REG_ERR_STATUS, 32'h13, {what, ", log after a stray R beat"});

      // The clear is queued 1 ns after a fabric edge, so the AHB master takes it at the next
      // edge whatever the order of processes.
      @(posedge ahb_hclk);
      #1;
      release_edge = cycle + offset;
      resp_at[FAR] = release_edge;
      reg_write(REG_ERR_STATUS, 32'd1);

      // host write after the retry
      start = cycle;
      while (!u_far.okay_cycle.exists(key(line)) && cycle - start < 2000)
        @(posedge clk);
      if (!u_far.okay_cycle.exists(key(line))) begin
        fail($sformatf("%s: no OKAY for the retried far write of %h", what, line));
      end else begin
        retry_okay = u_far.okay_cycle[key(line)];
        follow(line);
        send(line, 1'b1);
        drain(5000);
        if (follow_rsp_cycle < 0 || follow_rsp_error || !follow_rsp_tier)
          fail($sformatf("%s: write to %h after the retry answered error=%b tier=%b, expected a far redirect",
                         what, line, follow_rsp_error, follow_rsp_tier));
        else if (follow_redirect_cycle <= retry_okay)
          fail($sformatf("%s: write sent far at cycle %0d, before the OKAY of the retried far write at %0d",
                         what, follow_redirect_cycle, retry_okay));
      end
      wait_idle(5000, what);
      resp_hold[FAR] = 1'b0;
      resp_at[FAR] = 0;

      // one move of the line
      if (moved_reads != 1 || moved_writes != 1)
        fail($sformatf("%s: line %h read near %0d times and written far %0d times after the first clear, expected once each",
                       what, line, moved_reads, moved_writes));
      if (memory_read(FAR, line) != expected_newest(line))
        fail($sformatf("%s: far copy of %h is %s, the host write after the retry was %s", what, line,
                       token_text(memory_read(FAR, line)), token_text(expected_newest(line))));
      send(line, 1'b0);
      drain(5000);
      expect_reg(REG_ERR_STATUS, 32'd0, what);
      moved_line = '1;
      moved_near = '1;

      // sweep placed around the clear meeting the mark
      if (round < 0 && moved_reads > 0) begin
        lag = int'(moved_read_cycle - release_edge);
        first_offset = CLEAR_TO_READ - lag - ROUNDS / 2;
      end else if (round >= 0 && failures > failures_before) begin
        failed_offsets = {failed_offsets, $sformatf(" %0d", offset)};
      end
    end
    $display("clear on a retry's start: retry read %0d cycles after its release, responses let go %0d to %0d cycles after the clear, failures at%s",
             lag, first_offset, first_offset + ROUNDS - 1, failed_offsets == "" ? " none" : failed_offsets);
  endtask

  // ------------------------------------------------------------ eviction errors by context
  // Contexts below the one under test are held by slow promotions, so each context in turn
  // evicts a page of four dirty lines. Every far write of the eviction answers SLVERR, so each
  // slot is errored in each context, and the lines answer with error until the log is cleared.
  task automatic eviction_errors();
    logic [63:0] page;
    longint      answers_before;
    int          set;

    for (int k = 0; k < contexts; k++) begin
      set = 320 + k;
      set_latency(10);
      dirty_set(set, 0);

      set_latency(300);
      for (int i = 0; i < k; i++)
        send_page(800 + 16 * k + i, 336 + 8 * k + i, 0, 4, 1'b0);
      drain(5000);
      clocks(100);
      bresp_plan[FAR] = '{2'd2, 2'd2, 2'd2, 2'd2};
      send(addr_of(9, set, 0), 1'b0);
      check_log($sformatf("eviction write errors in context %0d", k));
      page = {log_addr[63:12], 12'd0};
      while (reads_open[k] > 0 || writes_open[k] > 0)
        @(posedge clk);
      answers_before = error_answers;
      for (int l = 0; l < 4; l++) begin
        send(page + 64'(64 * l), 1'b0);
        send(page + 64'(64 * l), 1'b1);
      end
      drain(5000);
      if (error_answers - answers_before != 8)
        fail($sformatf("%0d of 8 requests to the four lines errored in context %0d got the error flag",
                       error_answers - answers_before, k));
      clear_log("eviction write errors by context");
      set_latency(10);
      wait_idle(20000);
      for (int t = 0; t < 4; t++)
        send_page(t, set, 0, 4, 1'b0);
      wait_idle(10000);
    end
  endtask

  // ------------------------------------------------------------ write errors by slot
  task automatic release_writes(input int context_number, input int count);
    release_id[NEAR] = 5'(context_number);
    resp_release[NEAR] = count;
    while (resp_release[NEAR] > 0)
      @(posedge clk);
  endtask

  task automatic open_held_promotion(input int context_number, input int page, input string what);
    longint start;
    send_page(page, 240 + page % 64, 0, 4, 1'b0);
    drain(2000);
    start = cycle;
    while (u_near.held_responses(5'(context_number)) < 4) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s: no four near writes with ID %0d", what, context_number));
        return;
      end
    end
  endtask

  // Near write responses are held, so each slot's error can be the first after a clear, with
  // or without another response of its context in the next cycle. Contexts below the one
  // under test stay busy with promotions whose responses are held to the end.
  task automatic slot_write_errors();
    string what;

    set_latency(10);
    resp_hold[NEAR] = 1'b1;
    for (int k = 0; k < contexts; k++) begin
      what = $sformatf("write errors of context %0d", k);

      // slots 0 and 2 with a response right behind
      bresp_plan[NEAR] = '{2'd2, 2'd3, 2'd2, 2'd3};
      open_held_promotion(k, 3 * k, what);
      release_writes(k, 2);
      check_log({what, ", slot 0"});
      clear_log(what);
      release_writes(k, 2);
      check_log({what, ", slot 2"});
      clear_log(what);

      // slots 0 and 3 alone, slot 1 with a response right behind
      bresp_plan[NEAR] = '{2'd2, 2'd2, 2'd3, 2'd2};
      open_held_promotion(k, 3 * k + 1, what);
      release_writes(k, 1);
      check_log({what, ", slot 0 alone"});
      clear_log(what);
      release_writes(k, 2);
      check_log({what, ", slot 1"});
      clear_log(what);
      release_writes(k, 1);
      check_log({what, ", slot 3 alone"});
      clear_log(what);

      // keeps context k busy for the next round
      open_held_promotion(k, 3 * k + 2, what);
    end
    resp_hold[NEAR] = 1'b0;
    wait_idle(10000);
    for (int k = 0; k < contexts; k++)
      expect_near_reads(3 * k + 2, 240 + 3 * k + 2, 0, 4, "promotion committed after its responses were held");
  endtask

  // ------------------------------------------------------------ bus faults
  task automatic send_strays(input int port, input int bursts, input int beats,
                             input logic [4:0] id, input logic [1:0] resp);
    longint start;
    stray_id[port] = id;
    stray_resp[port] = resp;
    stray_r[port] = bursts;
    stray_b[port] = beats;
    start = cycle;
    while (stray_r[port] > 0 || stray_b[port] > 0) begin
      @(posedge clk);
      if (cycle - start > 2000) begin
        fail($sformatf("%s port took no stray beat in 2000 cycles", port == NEAR ? "near" : "far"));
        stray_r[port] = 0;
        stray_b[port] = 0;
        return;
      end
    end
  endtask

  task automatic expect_fault(input int port, input bit channel, input logic [1:0] resp, input string what);
    logic [31:0] status;
    int          tries;
    tries = 0;
    forever begin
      reg_read(REG_ERR_STATUS, status);
      if (status[0] || tries > 20)
        break;
      tries++;
      clocks(20);
    end
    if (status != {27'd0, resp, channel, port[0], 1'b1})
      fail($sformatf("%s: ERR_STATUS %h, expected %h", what, status, {27'd0, resp, channel, port[0], 1'b1}));
    expect_reg(REG_ERR_ADDR_LO, 32'd0, what);
    expect_reg(REG_ERR_ADDR_HI, 32'd0, what);
    reg_write(REG_ERR_STATUS, 32'd1);
    expect_reg(REG_ERR_STATUS, 32'd0, {what, ", cleared"});
  endtask

  task automatic bus_faults();
    logic [31:0] status;
    bit          logged [2];

    // with the scheduler clock stopped, strays are taken and not logged
    set_latency(20);
    wait_idle(5000);
    expect_reg(REG_ERR_STATUS, 32'd0, "log before strays at idle");
    for (int p = 0; p < 2; p++) begin
      send_strays(p, 2, 2, 5'(3 + p), 2'd2);
      send_strays(p, 1, 1, 5'd17, 2'd3);
    end
    clocks(40);
    expect_reg(REG_ERR_STATUS, 32'd0, "strays while idle");
    expect_reg(REG_STATUS, 32'd1, "STATUS after strays while idle");

    // a slow promotion in context 0 keeps the clock running
    set_latency(3000);
    send_page(40, 270, 0, 4, 1'b0);
    drain(2000);
    while (reads_open[0] < 4)
      @(posedge clk);
    send_strays(FAR, 0, 1, 5'd0, 2'd0);
    expect_fault(FAR, 1'b1, 2'd0, "stray B on the far port");
    send_strays(NEAR, 1, 0, 5'd0, 2'd3);
    expect_fault(NEAR, 1'b0, 2'd3, "stray R on the near port");
    send_strays(NEAR, 0, 1, 5'd0, 2'd2);
    expect_fault(NEAR, 1'b1, 2'd2, "stray B on the near port");
    send_strays(FAR, 1, 0, 5'(contexts + 1), 2'd0);
    expect_fault(FAR, 1'b0, 2'd0, "stray R with an ID above the contexts");

    // Strays on both ports in every cycle, each log clear at another clk phase of the
    // fabric clock. The far fault waits one cycle behind the near one and must still reach
    // the log at some phase.
    logged = '{1'b0, 1'b0};
    for (int phase = 0; phase < 4; phase++) begin
      @(posedge ahb_hclk);
      clocks(phase);
      stray_id = '{5'd0, 5'(contexts + 3)};
      stray_resp = '{2'd0, 2'd0};
      stray_b = '{1000, 1000};
      repeat (3) @(posedge ahb_hclk);
      reg_write(REG_ERR_STATUS, 32'd1);
      reg_read(REG_ERR_STATUS, status);
      stray_b = '{0, 0};
      if (status[4:2] != 3'b001 || !status[0])
        fail($sformatf("ERR_STATUS %h with stray B beats on both ports", status));
      logged[status[1]] = 1'b1;
      clocks(10);
    end
    if (!logged[NEAR] || !logged[FAR])
      fail($sformatf("strays on both ports logged the near port %b and the far port %b", logged[NEAR], logged[FAR]));
    reg_write(REG_ERR_STATUS, 32'd1);
    expect_reg(REG_ERR_STATUS, 32'd0, "log cleared after the strays");
    set_latency(20);
    wait_idle(5000);
    expect_near_reads(40, 270, 0, 4, "promotion open during the strays");
  endtask

  // ------------------------------------------------------------ bus fault behind an error report
  // A near write error of a promotion and a stray B beat right behind it reach the error log
  // one cycle apart, the report first. The log holds an older fault, and its clear is swept
  // over 14 clk phases, so the clear lands before both, between them and after both.
  task automatic fault_behind_report();
    localparam logic [31:0] REPORT = 32'h15;
    localparam logic [31:0] FAULT  = 32'h05;
    logic [31:0] status;
    int          context_number;
    bit          report_seen;
    bit          fault_seen;

    set_latency(10);
    wait_idle(5000);
    resp_hold[NEAR] = 1'b1;
    report_seen = 1'b0;
    fault_seen = 1'b0;
    for (int phase = 0; phase < 14; phase++) begin
      bresp_plan[NEAR] = '{2'd2, 2'd0, 2'd0, 2'd0};
      send_page(700 + phase, 280 + phase, 0, 4, 1'b0);
      drain(2000);
      held_context(4, "fault behind a report", context_number);

      // the log holds a far fault
      send_strays(FAR, 1, 0, 5'(contexts + 1), 2'd0);
      expect_reg(REG_ERR_STATUS, 32'h03, "older fault in the log");

      fork
        begin
          @(posedge ahb_hclk);
          reg_write(REG_ERR_STATUS, 32'd1);
        end
        begin
          @(posedge ahb_hclk);
          clocks(phase);
          stray_id[NEAR] = 5'(contexts + 2);
          stray_resp[NEAR] = 2'd0;
          stray_b[NEAR] = 1;
          release_id[NEAR] = 5'(context_number);
          resp_release[NEAR] = 1;
        end
      join
      clocks(20);
      reg_read(REG_ERR_STATUS, status);
      if (status == REPORT)
        report_seen = 1'b1;
      else if (status == FAULT)
        fault_seen = 1'b1;
      else if (status != 32'd0)
        fail($sformatf("ERR_STATUS %h after a clear beside a write error and a stray B, clear phase %0d", status, phase));

      reg_write(REG_ERR_STATUS, 32'd1);
      release_writes(context_number, 3);
      wait_idle(5000);
      reg_write(REG_ERR_STATUS, 32'd1);
      log_valid = 1'b0;
    end
    resp_hold[NEAR] = 1'b0;
    if (!report_seen || !fault_seen)
      fail($sformatf("over 14 clear phases the log took the write error %0s and the stray B behind it %0s",
                     report_seen ? "at some phase" : "never", fault_seen ? "at some phase" : "never"));
  endtask

  // ------------------------------------------------------------ mbist
  task automatic bist_start(output longint measured);
    logic [31:0] data;
    longint      start_cycle;
    bit          busy_seen;

    forget_near();
    reg_write(REG_BIST_CTRL, 32'd1);
    start_cycle = cycle;
    expect_error(1'b1, REG_BIST_CTRL, 32'd1, "BIST start while BIST runs");
    reg_read(REG_STATUS, data);
    if (!data[2])
      fail($sformatf("STATUS %h during BIST, BIST busy not set", data));

    busy_seen = 1'b0;
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_BIST_STATUS, data);
      if (data[2])
        busy_seen = 1'b1;
      if (data[0])
        break;
      clocks(40);
    end
    measured = cycle - start_cycle;
    if (!busy_seen)
      fail("BIST_STATUS.busy never seen during the run");
  endtask

  task automatic bist_check(input logic [31:0] result, input longint measured, input bit figure,
                            output logic [31:0] bist_cycles);
    expect_reg(REG_BIST_STATUS, {30'd0, result != 0, 1'b1}, "BIST status after the run");
    expect_reg(REG_BIST_RESULT, result, "BIST result");
    if (!bist_done || bist_fail != (result != 0))
      fail($sformatf("bist_done=%b bist_fail=%b after a run with result %h", bist_done, bist_fail, result));
    reg_read(REG_BIST_CYCLES, bist_cycles);
    if (figure)
      $display("FIGURE mbist_cycles %0d", bist_cycles);
    if (bist_cycles == 0 || bist_cycles > 19999 || bist_cycles > measured + 50)
      fail($sformatf("BIST_CYCLES %0d, run measured within %0d cycles", bist_cycles, measured));
    wait_idle(2000);
    expect_count(REG_FREE_BLOCKS, 2048, "free blocks after BIST");
    expect_count(REG_CNT_LOOKUPS, accepted, "lookup counter kept across BIST");
  endtask

  task automatic test_mbist();
    logic [31:0] data, bist_cycles;
    logic [31:0] result;
    longint      measured;
    int          faulty_macro;
    int          fault_from_ns;
    real         done_ns;

    // a macro model given +fault_macro reads one bit stuck at 0
    result = 32'd0;
    if ($value$plusargs("fault_macro=%d", faulty_macro))
      result[faulty_macro] = 1'b1;

    cycle_limit = 40000;
    configure(3'd0, 64'h0000_0000_0400_0000, 4);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 30;
    end
    expect_reg(REG_BIST_STATUS, 32'd0, "BIST status after reset");
    if (bist_done || bist_fail)
      fail("bist_done or bist_fail set before any BIST run");

    // dirty near lines, discarded by the run
    dirty_set(100, 0);
    expect_error(1'b1, REG_BIST_CTRL, 32'd1, "BIST start with the host port enabled");

    // refused while migrations run
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 400;
      latency_max[p] = 500;
    end
    send_page(5, 101, 0, 4, 1'b0);
    drain(2000);
    set_enable(1'b0);
    reg_read(REG_STATUS, data);
    if (data[0])
      fail("STATUS.idle set while a promotion is in flight");
    expect_error(1'b1, REG_BIST_CTRL, 32'd1, "BIST start during a promotion");
    wait_idle(5000);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 30;
    end

    // clean run, then the fault run
    // The arm time is given in ns and does not follow the clk period. A clean run that ends at
    // or after it fails, because its result could then include the fault.
    if ($value$plusargs("fault_from_ns=%d", fault_from_ns)) begin
      bist_start(measured);
      done_ns = $realtime;
      if (done_ns >= fault_from_ns)
        fail($sformatf("BIST run without the fault ended at %0.1f ns, not before the fault arms at %0d ns",
                       done_ns, fault_from_ns));
      bist_check(32'd0, measured, 1'b1, bist_cycles);
      $display("BIST without the fault: %0d cycles, done by %0.1f ns, fault arms at %0d ns",
               bist_cycles, done_ns, fault_from_ns);
      while ($realtime <= fault_from_ns)
        @(posedge clk);

      bist_start(measured);
      bist_check(result, measured, 1'b0, bist_cycles);
      $display("BIST with the fault: %0d cycles", bist_cycles);
    end else begin
      bist_start(measured);
      bist_check(result, measured, 1'b1, bist_cycles);
    end

    // traffic after the run finds an empty directory
    set_enable(1'b1);
    for (int t = 0; t < 4; t++)
      send_page(t, 100, 0, 4, 1'b0);
    wait_idle(10000);
    for (int t = 0; t < 4; t++)
      expect_near_reads(t, 100, 0, 4, "promotion after BIST");
    random_traffic(500, 8, 5, 8, 50, 200);
    wait_idle(10000);
    if (!bist_done)
      fail("bist_done not sticky");
  endtask

  // ------------------------------------------------------------ resets
  task automatic main_reset_pulse(input int length);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    main_reset();
    fork
      begin
        logic [31:0] data;
        logic        error;
        clocks(40);
        ahb(1'b0, REG_ID, '0, data, error);
        if (!error)
          fail("AHB transfer during main reset was not refused");
      end
      clocks(length);
    join
    send(addr_of(1, 300, 1), 1'b0);
    #(period_ns * 0.4);
    rst_n = 1'b1;
  endtask

  task automatic fabric_reset_pulse(input real offset_ns);
    @(posedge ahb_hclk);
    #1.1;
    ahb_hresetn = 1'b0;
    repeat (4) @(posedge ahb_hclk);
    #(offset_ns);
    ahb_hresetn = 1'b1;
  endtask

  // The flag is a module variable because Verilator gives a forked loop its own copy of the
  // caller's automatic variables, and a local flag never stopped the loop.
  bit status_polling;

  task automatic poll_status(input string what);
    logic [31:0] status;
    logic        refused;
    bit          aborted;
    while (status_polling) begin
      ahb_raw(1'b0, REG_STATUS, '0, status, refused, aborted);
      if (refused && !aborted)
        fail($sformatf("STATUS read refused around a fabric reset%s", what));
      clocks(3);
    end
  endtask

  // A fabric reset alone leaves the main domain out of reset, so every transfer after it ends
  // in OKAY whatever the ratio of the clocks. Each slow main clock gets reads queued during the
  // reset at several release phases, then reads polled across two more resets.
  task automatic slow_clock_fabric_resets();
    real         periods [4];
    real         nominal;
    logic [31:0] data;
    logic        error;
    bit          aborted;

    periods = '{2.0, 2.5, 4.0, 8.0};
    nominal = period_ns;
    wait_idle(20000);
    foreach (periods[p]) begin
      period_ns = periods[p];
      clocks(4);
      for (int i = 0; i < 6; i++) begin
        fork
          fabric_reset_pulse(0.3 + 0.8 * i);
          begin
            repeat (2) @(posedge ahb_hclk);
            ahb_raw(1'b0, REG_STATUS, '0, data, error, aborted);
            if (error || data != 32'd1)
              fail($sformatf("STATUS read queued in a fabric reset with a %0.1f ns main clock ended %s with %h",
                             periods[p], error ? "in ERROR" : "in OKAY", data));
          end
        join
      end
      status_polling = 1'b1;
      fork
        poll_status($sformatf(" with a %0.1f ns main clock", periods[p]));
      join_none
      for (int i = 0; i < 2; i++) begin
        clocks(7 + 5 * i);
        fabric_reset_pulse(1.3 + 1.1 * i);
      end
      status_polling = 1'b0;
      expect_reg(REG_STATUS, 32'd1, $sformatf("STATUS after fabric resets with a %0.1f ns main clock", periods[p]));
    end
    period_ns = nominal;
    clocks(4);
  endtask

  // ------------------------------------------------------------ ready through a fabric reset
  // ahb_hreadyout must be high and ahb_hresp low from the first ahb_hclk edge of a fabric reset
  // asserted with the interface idle.
  // The manager model shares the reset, so it shows an IDLE with ahb_hsel high, or a read of ID
  // or STATUS, from the first edge after the release, and the address phase is sampled at the
  // second edge after it. The IDLE ends OKAY at once, and the read is taken and returns the
  // register's value.
  task automatic fabric_reset_ready();
    string       kinds [3];
    string       what;
    logic [11:0] addr;
    logic [31:0] expected;
    logic [31:0] data;
    logic        error;
    bit          aborted;
    bit          low_seen;
    int          low_edge;
    int          checked;
    int          failures_before;

    kinds = '{"IDLE with ahb_hsel", "ID read", "STATUS read"};
    wait_idle(20000);
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < 3; i++) begin
        what = $sformatf("%s in the first cycle after a fabric reset released %0.1f ns after the edge",
                         kinds[kind], 0.6 + 1.7 * i);
        addr = kind == 1 ? REG_ID : REG_STATUS;
        expected = kind == 1 ? ID_VALUE : 32'd1;

        // The IDLE is checked to the end of its data phase, a read to the end of its address phase.
        checked = kind == 0 ? 8 : 7;
        failures_before = failures;
        low_seen = 1'b0;
        ahb_select_idle = kind == 0;
        fork
          begin
            @(posedge ahb_hclk);
            #1.1;
            ahb_hresetn = 1'b0;
            repeat (6) @(posedge ahb_hclk);
            #(0.6 + 1.7 * i);
            ahb_hresetn = 1'b1;
          end
          begin
            repeat (2) @(posedge ahb_hclk);
            for (int edge_count = 1; edge_count <= checked; edge_count++) begin
              @(negedge ahb_hclk);
              if (!low_seen && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
                low_seen = 1'b1;
                low_edge = edge_count;
              end
            end
          end
          begin
            if (kind > 0) begin
              repeat (3) @(posedge ahb_hclk);
              ahb_raw(1'b0, addr, '0, data, error, aborted);
              if (error)
                fail($sformatf("%s: ended in ERROR", what));
              else if (data != expected)
                fail($sformatf("%s: ended OKAY with %h, expected %h", what, data, expected));
            end
          end
        join
        ahb_select_idle = 1'b0;
        if (low_seen)
          fail($sformatf("%s: ahb_hreadyout low or ahb_hresp high after hclk edge %0d of the reset (6 in reset)",
                         what, low_edge));
        clocks(20);
        if (failures > failures_before)
          break;
      end
    end
  endtask

  // ------------------------------------------------------------ transfer in the release cycle
  // ahb_hresetn is released a little after hclk edge N and a word transfer is shown in the same
  // cycle, so its address phase is sampled at edge N+1. It must be taken and end OKAY after
  // wait states, with the register read or written. THRESHOLD holds 5 apart from the write of 9.
  task automatic release_cycle_transfer();
    string       kinds [3];
    string       what;
    logic [11:0] addr;
    logic [31:0] expected;
    logic [31:0] data;
    logic        error;
    bit          ended;
    int          hold;
    int          waits;
    int          low_edge;
    real         assert_ns;
    real         release_ns;
    int          failures_before;

    kinds = '{"ID read", "THRESHOLD write of 9", "THRESHOLD read"};
    wait_idle(20000);
    set_enable(1'b0);
    reg_write(REG_THRESHOLD, 32'd5);
    for (int kind = 0; kind < 3; kind++) begin
      for (int i = 0; i < 3; i++) begin
        hold = 4 + (6 * kind + 2 * i) % 5;
        assert_ns = 1.1 + 0.9 * i;
        release_ns = 0.2 + 0.75 * i + 0.25 * kind;
        what = $sformatf("%s shown in the release cycle of a fabric reset held %0d cycles, released %0.2f ns after the edge",
                         kinds[kind], hold, release_ns);
        addr = kind == 0 ? REG_ID : REG_THRESHOLD;
        expected = kind == 0 ? ID_VALUE : 32'd5;
        failures_before = failures;
        low_edge = 0;

        // reset asserted between edges
        @(posedge ahb_hclk);
        direct_hsel = 1'b0;
        direct_htrans = 2'b00;
        bus_direct = 1'b1;
        #(assert_ns);
        ahb_hresetn = 1'b0;

        // ready from the first edge in reset to edge N
        for (int edge_count = 1; edge_count <= hold; edge_count++) begin
          @(posedge ahb_hclk);
          if (edge_count > 1 && low_edge == 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
            low_edge = edge_count - 1;
          #0.1;
          if (low_edge == 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
            low_edge = edge_count;
        end

        // release and address phase in the same cycle
        #(release_ns - 0.1);
        ahb_hresetn = 1'b1;
        direct_hsel = 1'b1;
        direct_haddr = addr;
        direct_htrans = 2'b10;
        direct_hwrite = kind == 1;
        direct_hsize = 3'd2;

        // edge N+1 takes the address phase
        @(posedge ahb_hclk);
        if (low_edge == 0 && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
          low_edge = hold;
        #0.2;
        direct_hsel = 1'b0;
        direct_htrans = 2'b00;
        direct_hwdata = kind == 1 ? 32'd9 : 32'd0;

        // data phase
        waits = 0;
        ended = 1'b0;
        while (!ended && waits < 200) begin
          @(posedge ahb_hclk);
          if (ahb_hreadyout) begin
            ended = 1'b1;
            error = ahb_hresp;
            data = ahb_hrdata;
          end else begin
            waits++;
          end
        end
        #0.2;
        bus_direct = 1'b0;

        if (low_edge > 0)
          fail($sformatf("%s: ahb_hreadyout low or ahb_hresp high after hclk edge %0d of the reset (%0d in reset)",
                         what, low_edge, hold));
        if (!ended)
          fail($sformatf("%s: no response within 200 cycles", what));
        else if (error)
          fail($sformatf("%s: ended in ERROR", what));
        else if (waits == 0)
          fail($sformatf("%s: ended OKAY without a wait state", what));
        else if (kind != 1 && data !== expected)
          fail($sformatf("%s: ended OKAY with %h, expected %h", what, data, expected));

        // the write must have reached THRESHOLD
        if (kind == 1) begin
          reg_read(REG_THRESHOLD, data);
          if (ended && !error && data !== 32'd9)
            fail($sformatf("%s: ended OKAY, then THRESHOLD reads %h", what, data));
          reg_write(REG_THRESHOLD, 32'd5);
        end
        clocks(8);
        if (failures > failures_before)
          break;
      end
    end
    reg_write(REG_THRESHOLD, 32'd3);
    set_enable(1'b1);
  endtask

  // ------------------------------------------------------------ register read across a main reset
  // rst_n is asserted 0 to 39 clk cycles after the address phase of a read of ID, or of
  // THRESHOLD after a write, and held 4 to 8 cycles. The read ends in ERROR or returns a value
  // that the register held before or after the reset.
  task automatic read_across_main_reset();
    logic [11:0] addr;
    logic [31:0] value_before;
    logic [31:0] value_after;
    logic [31:0] data;
    logic        error;
    bit          aborted;
    int          misses;
    string       first_miss;

    wait_idle(20000);
    misses = 0;
    for (int round = 0; round < 80; round++) begin
      int delay;
      int hold;
      delay = round % 40;
      hold = 4 + round % 5;
      addr = round < 40 ? REG_ID : REG_THRESHOLD;
      value_before = round < 40 ? ID_VALUE : 32'h35;
      value_after = round < 40 ? ID_VALUE : 32'(THRESHOLD_RESET);
      if (round >= 40)
        reg_write(REG_THRESHOLD, value_before);

      fork
        ahb_raw(1'b0, addr, '0, data, error, aborted);
        begin
          @(ahb_taken);
          repeat (delay) @(posedge clk);
          #(period_ns * 0.3);
          rst_n = 1'b0;
          main_reset();
          repeat (hold) @(posedge clk);
          #(period_ns * 0.4);
          rst_n = 1'b1;
        end
      join
      if (!error && data != value_before && data != value_after) begin
        if (misses == 0)
          first_miss = $sformatf("rst_n %0d cycles after the address phase, held %0d, read %h", delay, hold, data);
        misses++;
      end

      // registers answer again once the main domain is out of reset
      for (int tries = 0; tries < 100; tries++) begin
        ahb(1'b0, REG_ID, '0, data, error);
        if (!error)
          break;
        clocks(8);
      end
    end
    if (misses > 0)
      fail($sformatf("register read across a main reset: %0d of 80 ended OKAY with a value the register never held, first with %s",
                     misses, first_miss));
    configure(3'd3, 64'h0000_0000_0038_0000, 3);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic        error;

    cycle_limit = 50000;
    configure(3'd3, 64'h0000_0000_0038_0000, 3);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 30;
      latency_max[p] = 90;
    end

    // main reset in mid-traffic, models reset with it
    random_traffic(3000, 10, 6, 8, 50, 300);
    clocks(2500);
    if (lines_moved == 0 && reads_open.sum() == 0)
      fail("no migration ran before the main reset");
    main_reset_pulse(80);
    ahb(1'b0, REG_ID, '0, data, error);
    if (!error && data != ID_VALUE)
      fail($sformatf("first AHB read after main reset returned %h", data));
    wait_out_of_reset();
    expect_reg(REG_CTRL, 32'd0, "CTRL after main reset");
    expect_reg(REG_SLICE, 32'd0, "SLICE after main reset");
    expect_reg(REG_THRESHOLD, 32'(THRESHOLD_RESET), "THRESHOLD after main reset");
    expect_reg(REG_FREE_BLOCKS, 32'd2048, "free blocks after main reset");
    expect_reg(REG_CNT_LOOKUPS, 32'd0, "lookup counter after main reset");
    if (accepted != 0)
      fail("a request was accepted before the host port was enabled");
    configure(3'd3, 64'h0000_0000_0038_0000, 3);
    random_traffic(1000, 10, 6, 8, 50, 300);
    drain(20000);

    // fabric reset in mid-traffic and mid-transfer
    random_traffic(2000, 10, 6, 8, 50, 300);
    status_polling = 1'b1;
    fork
      poll_status("");
    join_none
    clocks(700);
    fabric_reset_pulse(1.7);
    status_polling = 1'b0;
    expect_reg(REG_CTRL, 32'd1, "CTRL in the first cycle after fabric reset");
    expect_reg(REG_SLICE, 32'd3, "SLICE after fabric reset");
    expect_reg(REG_THRESHOLD, 32'd3, "THRESHOLD after fabric reset");
    expect_reg(REG_NEAR_BASE_LO, 32'h0038_0000, "NEAR_BASE_LO after fabric reset");
    wait_idle(20000);

    // release at several phases of both clocks, register read queued for the first cycle
    for (int i = 0; i < 6; i++) begin
      fork
        fabric_reset_pulse(0.4 + 0.8 * i);
        begin
          clocks(8);
          expect_reg(REG_THRESHOLD, 32'd3, "THRESHOLD read right after fabric reset");
        end
      join
    end

    slow_clock_fabric_resets();
    fabric_reset_ready();
    release_cycle_transfer();
    read_across_main_reset();

    // fabric reset during a BIST run
    set_enable(1'b0);
    forget_near();
    reg_write(REG_BIST_CTRL, 32'd1);
    clocks(600);
    fabric_reset_pulse(1.7);
    reg_read(REG_BIST_STATUS, data);
    if (data[1:0] == 2'b01 || !data[2])
      fail($sformatf("BIST_STATUS %h right after fabric reset, expected the run still busy", data));
    for (int i = 0; i < 300 && !data[0]; i++) begin
      clocks(40);
      reg_read(REG_BIST_STATUS, data);
    end
    if (data != 32'd1)
      fail($sformatf("BIST run across a fabric reset ended with status %h", data));
    expect_reg(REG_BIST_RESULT, 32'd0, "BIST result across a fabric reset");
    set_enable(1'b1);
    random_traffic(500, 10, 6, 8, 50, 300);
    wait_idle(20000);

    // both resets with the synchronizers bypassed, as in scan test
    random_traffic(300, 10, 6, 8, 50, 300);
    clocks(200);
    test_mode = 1'b1;
    #(period_ns * 0.3);
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    main_reset();
    clocks(30);
    #(period_ns * 0.2);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    clocks(4);
    test_mode = 1'b0;
    configure(3'd3, 64'h0000_0000_0038_0000, 3);
    random_traffic(500, 10, 6, 8, 50, 300);
    wait_idle(20000);
  endtask

  // ------------------------------------------------------------ regs
  task automatic test_regs();
    logic [31:0] data;
    logic        error;
    int          spare [6];

    cycle_limit = 30000;

    // the init sweep runs for 256 cycles after reset
    for (int i = 0; i < 20; i++) begin
      ahb(1'b0, REG_ID, '0, data, error);
      if (!error)
        break;
      clocks(8);
    end
    reg_read(REG_STATUS, data);
    if (data != 32'h3)
      fail($sformatf("STATUS %h at cycle %0d after reset, expected 3 during the init sweep", data, cycle));
    wait_out_of_reset();

    // reset values
    expect_reg(REG_ID, ID_VALUE, "ID");
    expect_reg(REG_CTRL, 32'd0, "CTRL reset");
    expect_reg(REG_SLICE, 32'd0, "SLICE reset");
    expect_reg(REG_THRESHOLD, 32'(THRESHOLD_RESET), "THRESHOLD reset");
    expect_reg(REG_NEAR_BASE_LO, 32'd0, "NEAR_BASE_LO reset");
    expect_reg(REG_NEAR_BASE_HI, 32'd0, "NEAR_BASE_HI reset");
    expect_reg(REG_STATUS, 32'd1, "STATUS reset");
    expect_reg(REG_ERR_STATUS, 32'd0, "ERR_STATUS reset");
    expect_reg(REG_ERR_ADDR_LO, 32'd0, "ERR_ADDR_LO reset");
    expect_reg(REG_ERR_ADDR_HI, 32'd0, "ERR_ADDR_HI reset");
    expect_reg(REG_BIST_STATUS, 32'd0, "BIST_STATUS reset");
    expect_reg(REG_BIST_RESULT, 32'd0, "BIST_RESULT reset");
    expect_reg(REG_BIST_CYCLES, 32'd0, "BIST_CYCLES reset");
    expect_reg(REG_CNT_LOOKUPS, 32'd0, "CNT_LOOKUPS reset");
    expect_reg(REG_CNT_PROMOTE, 32'd0, "CNT_PROMOTIONS reset");
    expect_reg(REG_CNT_EVICT, 32'd0, "CNT_EVICTIONS reset");
    expect_reg(REG_CNT_MOVED, 32'd0, "CNT_LINES_MOVED reset");
    expect_reg(REG_CNT_PARKED, 32'd0, "CNT_PARKED reset");
    expect_reg(REG_FREE_BLOCKS, 32'd2048, "FREE_BLOCKS reset");

    // read and write, field widths
    reg_write(REG_SLICE, 32'hFFFF_FFFF);
    expect_reg(REG_SLICE, 32'd7, "SLICE field");
    reg_write(REG_THRESHOLD, 32'hFFFF_FFFF);
    expect_reg(REG_THRESHOLD, 32'h7F, "THRESHOLD field");
    reg_write(REG_NEAR_BASE_LO, 32'hFFFF_FFFF);
    expect_reg(REG_NEAR_BASE_LO, 32'hFFF8_0000, "NEAR_BASE_LO field");
    reg_write(REG_NEAR_BASE_HI, 32'hDEAD_BEEF);
    expect_reg(REG_NEAR_BASE_HI, 32'hDEAD_BEEF, "NEAR_BASE_HI field");
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 32'd0, "CTRL field");
    reg_write(REG_SLICE, 32'd2);
    expect_reg(REG_SLICE, 32'd2, "SLICE value");
    reg_write(REG_THRESHOLD, 32'h35);
    expect_reg(REG_THRESHOLD, 32'h35, "THRESHOLD value");
    reg_write(REG_NEAR_BASE_LO, 32'h1234_5678);
    expect_reg(REG_NEAR_BASE_LO, 32'h1230_0000, "NEAR_BASE_LO value");
    reg_write(REG_NEAR_BASE_HI, 32'h0000_0001);
    expect_reg(REG_NEAR_BASE_HI, 32'h0000_0001, "NEAR_BASE_HI value");

    // read-only registers ignore writes
    ahb(1'b1, REG_ID, 32'h0, data, error);
    expect_reg(REG_ID, ID_VALUE, "ID after a write");
    ahb(1'b1, REG_FREE_BLOCKS, 32'h0, data, error);
    expect_reg(REG_FREE_BLOCKS, 32'd2048, "FREE_BLOCKS after a write");
    ahb(1'b1, REG_CNT_LOOKUPS, 32'h55, data, error);
    expect_reg(REG_CNT_LOOKUPS, 32'd0, "CNT_LOOKUPS after a write");
    ahb(1'b1, REG_BIST_RESULT, 32'hFFFF_FFFF, data, error);
    expect_reg(REG_BIST_RESULT, 32'd0, "BIST_RESULT after a write");
    ahb(1'b1, REG_ERR_ADDR_LO, 32'hFFFF_FFFF, data, error);
    expect_reg(REG_ERR_ADDR_LO, 32'd0, "ERR_ADDR_LO after a write");
    reg_write(REG_ERR_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_ERR_STATUS, 32'd0, "ERR_STATUS after a write with nothing logged");

    // only aligned word transfers reach the registers
    for (int size = 0; size < 3; size++) begin
      bit aborted;
      ahb_raw(1'b1, REG_THRESHOLD + 12'(size == 2 ? 1 : 0), 32'h11, data, error, aborted, 3'(size));
      if (!error)
        fail($sformatf("write of size %0d to offset %h not refused", size, REG_THRESHOLD + 12'(size == 2 ? 1 : 0)));
      ahb_raw(1'b0, REG_ID, '0, data, error, aborted, 3'(size == 2 ? 0 : size));
      if (!error)
        fail("narrow read of ID not refused");
    end
    expect_reg(REG_THRESHOLD, 32'h35, "THRESHOLD after refused narrow writes");
    expect_reg(REG_BIST_CTRL, 32'd0, "BIST_CTRL read");

    // unmapped offsets read zero and ignore writes
    spare = '{12'h038, 12'h03C, 12'h058, 12'h100, 12'h800, 12'hFFC};
    foreach (spare[i]) begin
      reg_write(12'(spare[i]), 32'hFFFF_FFFF);
      expect_reg(12'(spare[i]), 32'd0, "unmapped offset");
    end
    expect_reg(REG_THRESHOLD, 32'h35, "THRESHOLD after writes elsewhere");

    // counters against known traffic
    configure(3'd2, 64'h0000_0000_0030_0000, 4);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 200;
      latency_max[p] = 200;
    end
    send_page(0, 10, 0, 4, 1'b0);
    drain(2000);
    reg_read(REG_STATUS, data);
    if (data[0])
      fail("STATUS.idle set during a promotion");
    wait_idle(5000);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 20;
    end
    for (int t = 1; t < 4; t++)
      send_page(t, 10, 0, 4, 1'b0);
    wait_idle(5000);
    expect_reg(REG_CNT_PROMOTE, 32'd4, "CNT_PROMOTIONS after four promotions");
    expect_reg(REG_FREE_BLOCKS, 32'd2044, "FREE_BLOCKS after four promotions");
    expect_reg(REG_CNT_MOVED, 32'd16, "CNT_LINES_MOVED after four promotions");
    for (int t = 0; t < 4; t++)
      send(addr_of(t, 10, 0), 1'b1);
    wait_idle(5000);
    send(addr_of(4, 10, 7), 1'b0);
    wait_idle(5000);
    expect_reg(REG_CNT_EVICT, 32'd1, "CNT_EVICTIONS after one displacement");
    expect_reg(REG_FREE_BLOCKS, 32'd2045, "FREE_BLOCKS after an eviction");
    expect_reg(REG_CNT_MOVED, 32'd17, "CNT_LINES_MOVED after a dirty eviction");
    expect_reg(REG_CNT_LOOKUPS, 32'd21, "CNT_LOOKUPS");
    expect_reg(REG_CNT_PARKED, 32'd0, "CNT_PARKED without conflicts");

    // disabled port accepts nothing, another slice gets the error flag
    set_enable(1'b0);
    send(addr_of(0, 11, 0), 1'b0);
    clocks(200);
    if (accepted != 21)
      fail("request accepted with the host port disabled");
    set_enable(1'b1);
    drain(2000);
    reg_write(REG_SLICE, 32'd6);
    slice = 3'd6;
    send(host_addr(page_tag(0), 9'd11, 6'd1) ^ 64'h0000_0000_0000_4000, 1'b0);
    send(host_addr(page_tag(0), 9'd11, 6'd2) ^ 64'h0000_0000_0000_4000, 1'b1);
    send(addr_of(0, 11, 3), 1'b0);
    drain(2000);
    expect_reg(REG_CNT_LOOKUPS, 32'd25, "CNT_LOOKUPS with requests to another slice");

    // counters past bit 13, with 8,200 one-line promotions
    promotion_count_run(8200);
  endtask

  // Threshold 1 promotes a page at its first hit. Each page is installed and hit once in
  // one of 64 sets, so installs evict promoted pages and the near tier never fills.
  task automatic promotion_count_run(input int target);
    logic [31:0] promotions_before;
    longint      moved_before;
    int          page;

    cycle_limit = cycle + 200000;
    reg_write(REG_THRESHOLD, 32'd1);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 2;
      latency_max[p] = 4;
    end
    reg_read(REG_CNT_PROMOTE, promotions_before);
    moved_before = lines_moved;
    far_read_lines.delete();

    // Install and hit pairs are offered at about the rate that eight contexts take,
    // because every install also opens an eviction.
    page = 0;
    offer_pct = 25;
    while (far_read_lines.size() < target) begin
      for (int i = 0; i < 256; i++) begin
        send(addr_of(1000 + page / 64, 12 + page % 64, page % 64), 1'b0);
        send(addr_of(1000 + page / 64, 12 + page % 64, page % 64), 1'b0);
        page++;
      end
      drain(20000);
    end
    offer_pct = 100;
    wait_idle(20000);

    if (lines_moved - moved_before != longint'(far_read_lines.size()))
      fail($sformatf("%0d lines moved by %0d one-line promotions", lines_moved - moved_before, far_read_lines.size()));
    expect_reg(REG_CNT_PROMOTE, promotions_before + 32'(far_read_lines.size()), "CNT_PROMOTIONS after one-line promotions");
    expect_count(REG_CNT_MOVED, lines_moved, "CNT_LINES_MOVED after one-line promotions");
    expect_count(REG_CNT_LOOKUPS, accepted, "CNT_LOOKUPS after one-line promotions");
  endtask

  // ------------------------------------------------------------ victims
  task automatic test_victims();
    int sparse [6];
    int upper [5];

    cycle_limit = 90000;
    configure(3'd1, 64'h0000_0000_0010_0000, 0);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 30;
    end

    // threshold 0 promotes nothing
    for (int l = 19; l >= 0; l--)
      send(addr_of(0, 50, l), l % 3 == 0);
    wait_idle(5000);
    expect_count(REG_CNT_PROMOTE, 0, "promotions with threshold 0");
    if (lines_moved != 0)
      fail("lines moved with threshold 0");

    // 20 accessed lines promote the first 16 in line order
    reg_write(REG_THRESHOLD, 32'd20);
    send(addr_of(0, 50, 19), 1'b0);
    wait_idle(5000);
    expect_near_reads(0, 50, 0, 16, "hot set of a page with 20 accessed lines");
    expect_far_reads(0, 50, 16, 4, "lines beyond the first 16");

    // sparse hot sets rank lines across the whole bitmap
    sparse = '{1, 9, 22, 35, 50, 63};
    reg_write(REG_THRESHOLD, 32'd6);
    foreach (sparse[i])
      send(addr_of(1, 51, sparse[i]), i % 2 == 0);
    upper = '{33, 34, 47, 48, 62};
    foreach (upper[i])
      send(addr_of(2, 51, upper[i]), 1'b1);
    send(addr_of(2, 51, 61), 1'b0);
    wait_idle(5000);
    foreach (sparse[i])
      expect_near_reads(1, 51, sparse[i], 1, "sparse hot set");
    foreach (upper[i])
      expect_near_reads(2, 51, upper[i], 1, "hot set in the upper half");
    foreach (sparse[i])
      send(addr_of(1, 51, sparse[i]), 1'b1);
    expect_far_reads(1, 51, 10, 2, "lines outside a sparse hot set");
    wait_idle(5000);

    // 17 accessed lines with the 16th at line 16 + j, so the cut falls inside lines 16 to 23
    reg_write(REG_THRESHOLD, 32'd17);
    for (int j = 1; j < 8; j++) begin
      for (int l = 0; l < 16; l++) begin
        if (l != j)
          send(addr_of(3, 55 + j, l), l % 3 == 0);
      end
      send(addr_of(3, 55 + j, 16 + j), 1'b1);
      send(addr_of(3, 55 + j, 40), 1'b0);
    end
    wait_idle(5000);
    for (int j = 1; j < 8; j++) begin
      expect_near_reads(3, 55 + j, 0, j, "hot set cut in the third byte");
      expect_near_reads(3, 55 + j, j + 1, 15 - j, "hot set cut in the third byte");
      expect_near_reads(3, 55 + j, 16 + j, 1, "16th accessed line");
      expect_far_reads(3, 55 + j, 40, 1, "17th accessed line");
      expect_far_reads(3, 55 + j, j, 1, "line never accessed before the promotion");
      if (j > 1)
        expect_far_reads(3, 55 + j, 17, 1, "line 17 never accessed before the promotion");
    end
    expect_count(REG_CNT_PROMOTE, 10, "promotions after the cut tests");

    // a way without present lines goes before an older way with them
    reg_write(REG_THRESHOLD, 32'd4);
    for (int t = 0; t < 3; t++)
      send_page(t, 52, 0, 4, 1'b1);
    send(addr_of(3, 52, 0), 1'b0);
    wait_idle(5000);
    for (int t = 0; t < 3; t++)
      send_page(t, 52, 0, 4, 1'b1);
    wait_idle(5000);
    expect_count(REG_CNT_EVICT, 0, "evictions before the miss");
    send(addr_of(4, 52, 0), 1'b0);
    wait_idle(5000);
    expect_count(REG_CNT_EVICT, 0, "evictions when a way has no present line");
    for (int t = 0; t < 3; t++)
      expect_near_reads(t, 52, 0, 4, "pages kept by victim choice");

    // ways with contexts are never victims, so the miss is not installed
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 400;
      latency_max[p] = 400;
    end
    for (int t = 0; t < 4; t++)
      send_page(t, 53, 0, 4, 1'b0);
    send(addr_of(4, 53, 0), 1'b1);
    send(addr_of(4, 53, 1), 1'b0);
    wait_idle(10000);
    for (int p = 0; p < 2; p++) begin
      latency_min[p] = 10;
      latency_max[p] = 30;
    end
    expect_count(REG_CNT_EVICT, 0, "evictions while every way has a context");
    for (int t = 0; t < 4; t++)
      expect_near_reads(t, 53, 0, 4, "pages under promotion at the miss");

    // the oldest way is the victim, tie or not
    for (int t = 0; t < 4; t++)
      send_page(t, 54, 0, 4, 1'b0);
    wait_idle(5000);
    for (int t = 0; t < 4; t++)
      send_page(t, 54, 0, 4, 1'b1);
    wait_idle(5000);
    bank1_ages_setup();
    while (cycle < 65636)
      @(posedge clk);
    for (int t = 0; t < 3; t++)
      send(addr_of(t, 54, 2), 1'b0);
    wait_idle(5000);
    far_writes.delete();
    send(addr_of(5, 54, 0), 1'b0);
    wait_idle(5000);
    expect_count(REG_CNT_EVICT, 1, "evictions after the aged miss");
    if (far_writes.size() != 4)
      fail($sformatf("%0d far writes for the eviction of a page with 4 dirty lines", far_writes.size()));
    foreach (far_writes[i]) begin
      if (far_writes[i][63:12] != addr_of(3, 54, 0) >> 12)
        fail($sformatf("eviction wrote back line %h, the oldest page is %h", far_writes[i], addr_of(3, 54, 0)));
    end
    for (int t = 0; t < 3; t++)
      expect_near_reads(t, 54, 0, 4, "pages touched in the newer epoch");
    bank1_ages_check();
    hot_set_past_empty_byte();
    expect_count(REG_CNT_LOOKUPS, accepted, "lookup counter");
    expect_count(REG_CNT_MOVED, lines_moved, "lines moved counter");
  endtask

  // ------------------------------------------------------------ ages in bank 1
  // Set 55 lies in bank 1. Its four pages are promoted and written in the first epoch. In the
  // next, pages 0 to 2 are hit on a line not accessed before, so that each hit writes its tag
  // entry with the new age. A miss must then evict page 3, the only way of the old epoch.
  task automatic bank1_ages_setup();
    reg_write(REG_THRESHOLD, 32'd4);
    for (int t = 0; t < 4; t++)
      send_page(t, 55, 0, 4, 1'b0);
    wait_idle(5000);
    for (int t = 0; t < 4; t++)
      send_page(t, 55, 0, 4, 1'b1);
    wait_idle(5000);
    if (cycle > 65500)
      fail($sformatf("pages of bank 1 written up to cycle %0d, too close to the epoch change", cycle));
  endtask

  task automatic bank1_ages_check();
    logic [31:0] evictions;

    for (int t = 0; t < 3; t++)
      send(addr_of(t, 55, 5), 1'b0);
    wait_idle(5000);
    reg_read(REG_CNT_EVICT, evictions);
    far_writes.delete();
    send(addr_of(5, 55, 0), 1'b0);
    wait_idle(5000);
    expect_count(REG_CNT_EVICT, evictions + 1, "evictions after the aged miss in bank 1");
    if (far_writes.size() != 4)
      fail($sformatf("%0d far writes for the eviction of a page of bank 1 with 4 dirty lines", far_writes.size()));
    foreach (far_writes[i]) begin
      if (far_writes[i][63:12] != addr_of(3, 55, 0) >> 12)
        fail($sformatf("eviction in bank 1 wrote back line %h, the oldest page is %h", far_writes[i], addr_of(3, 55, 0)));
    end
    for (int t = 0; t < 3; t++)
      expect_near_reads(t, 55, 0, 4, "pages of bank 1 touched in the newer epoch");
  endtask

  // ------------------------------------------------------------ hot set past an empty byte
  // Each way of a set gets a page with lines 0 to 13 and 24 read, and a lone read of line 25
  // then brings its count to the threshold of 16. Lines 16 to 23 have no access, so lines 24
  // and 25 rank 15th and 16th and belong to the hot set. The trigger is sent alone, so that its
  // lookup counts the accessed bits read from the directory rather than a forwarded entry.
  task automatic hot_set_past_empty_byte();
    string what;

    reg_write(REG_THRESHOLD, 32'd16);
    for (int t = 7; t < 11; t++) begin
      what = $sformatf("hot set of page %0d with no access to lines 16 to 23", t);
      send_page(t, 64, 0, 14, 1'b0);
      send(addr_of(t, 64, 24), 1'b0);
      wait_idle(5000, what);
      send(addr_of(t, 64, 25), 1'b0);
      wait_idle(5000, what);
      expect_near_reads(t, 64, 0, 14, what);
      expect_near_reads(t, 64, 24, 2, what);
    end
    reg_write(REG_THRESHOLD, 32'd4);
  endtask

  // ------------------------------------------------------------ random
  bit random_on;

  task automatic random_errors();
    logic [31:0] status;
    logic        error;
    while (random_on) begin
      clocks($urandom_range(3000, 800));
      case ($urandom_range(2))
        0: inject_rerr[FAR] = 1;
        1: inject_berr[NEAR] = 1;
        default: inject_berr[FAR] = 1;
      endcase
      clocks(400);
      ahb(1'b0, REG_ERR_STATUS, '0, status, error);
      if (!error && status[0]) begin
        log_valid = 1'b0;
        ahb(1'b1, REG_ERR_STATUS, 32'd1, status, error);
      end
    end
  endtask

  task automatic random_pressure();
    while (random_on) begin
      offer_pct = $urandom_range(100, 30);
      rsp_ready_pct = $urandom_range(100, 40);
      for (int p = 0; p < 2; p++) begin
        req_ready_pct[p] = $urandom_range(100, 40);
        axi_ready_pct[p] = $urandom_range(100, 40);
        latency_min[p] = $urandom_range(60, 2);
        latency_max[p] = latency_min[p] + $urandom_range(150);
        req_hold[p] = $urandom_range(7) == 0;
      end
      clocks($urandom_range(600, 100));
    end
    offer_pct = 100;
    rsp_ready_pct = 100;
    for (int p = 0; p < 2; p++) begin
      req_ready_pct[p] = 100;
      axi_ready_pct[p] = 100;
      req_hold[p] = 1'b0;
    end
  endtask

  task automatic test_random();
    logic [63:0] addr;
    int          sets, tags, lines, write_pct;
    logic [31:0] status;

    cycle_limit = 60000;
    configure(3'($urandom_range(7)), {20'($urandom), 25'($urandom), 19'd0}, $urandom_range(8, 2));
    sets = $urandom_range(24, 4);
    tags = $urandom_range(8, 3);
    lines = $urandom_range(16, 4);
    write_pct = $urandom_range(60, 20);
    $display("random: %0d sets, %0d pages each, %0d lines, %0d%% writes", sets, tags, lines, write_pct);
    random_on = 1'b1;
    fork
      random_pressure();
      random_errors();
    join_none
    for (int i = 0; i < 5000; i++) begin
      addr = addr_of($urandom_range(tags - 1), 9 * $urandom_range(sets - 1), $urandom_range(lines - 1));
      if ($urandom_range(30) == 0)
        addr[14:12] = addr[14:12] + 3'($urandom_range(7, 1));
      if ($urandom_range(9) == 0)
        addr[5:0] = 6'($urandom);
      send(addr, $urandom_range(99) < write_pct);
    end
    drain(50000);
    random_on = 1'b0;
    for (int p = 0; p < 2; p++) begin
      inject_rerr[p] = 0;
      inject_berr[p] = 0;
    end

    // an errored eviction line waits for software, so keep clearing until idle
    for (int i = 0; i < 400; i++) begin
      reg_read(REG_ERR_STATUS, status);
      if (status[0]) begin
        log_valid = 1'b0;
        reg_write(REG_ERR_STATUS, 32'd1);
      end
      reg_read(REG_STATUS, status);
      if (status[0] && u_near.quiet() && u_far.quiet())
        break;
      clocks(50);
    end
    wait_idle(20000);
  endtask

endmodule
