// ============================================================================
// lme_slice.sv  Migration engine slice, top level
// ============================================================================

module lme_slice #(
  parameter int NUM_MIGRATIONS = 8
) (
  // main clock and reset
  input  logic          clk,
  input  logic          rst_n,

  // host request
  input  logic          host_req_valid,
  output logic          host_req_ready,
  input  logic [63:0]   host_req_addr,
  input  logic          host_req_write,
  input  logic [15:0]   host_req_tag,

  // host response
  output logic          host_rsp_valid,
  input  logic          host_rsp_ready,
  output logic [15:0]   host_rsp_tag,
  output logic          host_rsp_tier,
  output logic          host_rsp_error,

  // near-tier request
  output logic          near_req_valid,
  input  logic          near_req_ready,
  output logic [63:0]   near_req_addr,
  output logic          near_req_write,
  output logic [15:0]   near_req_tag,

  // far-tier request
  output logic          far_req_valid,
  input  logic          far_req_ready,
  output logic [63:0]   far_req_addr,
  output logic          far_req_write,
  output logic [15:0]   far_req_tag,

  // near AXI4 manager
  output logic          near_axi_awvalid,
  input  logic          near_axi_awready,
  output logic [4:0]    near_axi_awid,
  output logic [63:0]   near_axi_awaddr,
  output logic [7:0]    near_axi_awlen,
  output logic [2:0]    near_axi_awsize,
  output logic [1:0]    near_axi_awburst,
  output logic          near_axi_wvalid,
  input  logic          near_axi_wready,
  output logic [255:0]  near_axi_wdata,
  output logic [31:0]   near_axi_wstrb,
  output logic          near_axi_wlast,
  input  logic          near_axi_bvalid,
  output logic          near_axi_bready,
  input  logic [4:0]    near_axi_bid,
  input  logic [1:0]    near_axi_bresp,
  output logic          near_axi_arvalid,
  input  logic          near_axi_arready,
  output logic [4:0]    near_axi_arid,
  output logic [63:0]   near_axi_araddr,
  output logic [7:0]    near_axi_arlen,
  output logic [2:0]    near_axi_arsize,
  output logic [1:0]    near_axi_arburst,
  input  logic          near_axi_rvalid,
  output logic          near_axi_rready,
  input  logic [4:0]    near_axi_rid,
  input  logic [255:0]  near_axi_rdata,
  input  logic [1:0]    near_axi_rresp,
  input  logic          near_axi_rlast,

  // far AXI4 manager
  output logic          far_axi_awvalid,
  input  logic          far_axi_awready,
  output logic [4:0]    far_axi_awid,
  output logic [63:0]   far_axi_awaddr,
  output logic [7:0]    far_axi_awlen,
  output logic [2:0]    far_axi_awsize,
  output logic [1:0]    far_axi_awburst,
  output logic          far_axi_wvalid,
  input  logic          far_axi_wready,
  output logic [255:0]  far_axi_wdata,
  output logic [31:0]   far_axi_wstrb,
  output logic          far_axi_wlast,
  input  logic          far_axi_bvalid,
  output logic          far_axi_bready,
  input  logic [4:0]    far_axi_bid,
  input  logic [1:0]    far_axi_bresp,
  output logic          far_axi_arvalid,
  input  logic          far_axi_arready,
  output logic [4:0]    far_axi_arid,
  output logic [63:0]   far_axi_araddr,
  output logic [7:0]    far_axi_arlen,
  output logic [2:0]    far_axi_arsize,
  output logic [1:0]    far_axi_arburst,
  input  logic          far_axi_rvalid,
  output logic          far_axi_rready,
  input  logic [4:0]    far_axi_rid,
  input  logic [255:0]  far_axi_rdata,
  input  logic [1:0]    far_axi_rresp,
  input  logic          far_axi_rlast,

  // AHB-Lite subordinate, fabric clock
  input  logic          ahb_hclk,
  input  logic          ahb_hresetn,
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic          ahb_hreadyout,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hresp,

  // scan and test
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]   scan_out,
  input  logic          scan_en,
  input  logic          test_mode,

  // BIST status
  output logic          bist_done,
  output logic          bist_fail
);

  localparam int NM = NUM_MIGRATIONS;

  // Five places cover the port head, two host ops in the pipeline, one new
  // accept and one wait-buffer release in the same cycle. With four, each
  // release in a free output cycle cost the next host accept slot.
  localparam int QUEUE_DEPTH = 5;

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  logic rst;
  logic hrst;
  logic unit_reset;

  lme_reset_sync u_rst_main (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  lme_reset_sync u_rst_fabric (
    .clk       (ahb_hclk),
    .rst_n_pin (ahb_hresetn),
    .test_mode (test_mode),
    .rst       (hrst)
  );

  // --------------------------------------------------------------------------
  // Unit clock gates
  // --------------------------------------------------------------------------

  logic lookup_busy;
  logic lookup_idle;
  logic inflight_empty;
  logic sched_idle;
  logic bist_busy;
  logic init_busy;
  logic bist_start;
  logic bist_sel;
  logic bist_active_q;

  logic lookup_en;
  logic directory_en;
  logic inflight_en;
  logic sched_en;
  logic mbist_en;

  logic lookup_clk;
  logic directory_clk;
  logic inflight_clk;
  logic sched_clk;
  logic mbist_clk;

  // Held one cycle past the end of a BIST run so the group stages see the
  // collar select fall
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_active_q <= 1'b1;
    end else begin
      bist_active_q <= bist_busy | init_busy | bist_sel | bist_start;
    end
  end

  // The enables reach the gates near the clock root from registers alone,
  // because the gates' clock pins arrive about 600 ps ahead of the flops that
  // launch their enables. Reset and the unit reset after BIST come in through
  // bist_active_q, which reset sets and the following sweep holds, so every
  // gate opens from the second reset cycle. The unit reset pulse always
  // follows a sweep cycle, which sets bist_active_q on the same edge. The
  // collar select itself stays
  // out of them: mbist timing holds it by case analysis, and a gate enable
  // held at 1 passes no clock edge in the timer.
  assign lookup_en    = bist_active_q | lookup_busy;
  assign directory_en = bist_active_q | lookup_busy | bist_busy | init_busy;
  assign inflight_en  = bist_active_q | lookup_busy | ~inflight_empty;
  assign sched_en     = bist_active_q | lookup_busy | ~sched_idle | bist_busy | init_busy;
  assign mbist_en     = bist_active_q | bist_busy | init_busy | bist_start;

  lme_clock_gate u_cg_lookup (
    .clk     (clk),
    .en      (lookup_en),
    .test_en (scan_en),
    .gclk    (lookup_clk)
  );

  lme_clock_gate u_cg_directory (
    .clk     (clk),
    .en      (directory_en),
    .test_en (scan_en),
    .gclk    (directory_clk)
  );

  lme_clock_gate u_cg_inflight (
    .clk     (clk),
    .en      (inflight_en),
    .test_en (scan_en),
    .gclk    (inflight_clk)
  );

  lme_clock_gate u_cg_scheduler (
    .clk     (clk),
    .en      (sched_en),
    .test_en (scan_en),
    .gclk    (sched_clk)
  );

  lme_clock_gate u_cg_mbist (
    .clk     (clk),
    .en      (mbist_en),
    .test_en (scan_en),
    .gclk    (mbist_clk)
  );

  // --------------------------------------------------------------------------
  // Registers and AHB-Lite
  // --------------------------------------------------------------------------

  logic         xreq;
  logic         xwrite;
  logic [11:2]  xaddr;
  logic [31:0]  xwdata;
  logic         xack;
  logic [31:0]  xrdata;
  logic         xerror;
  logic         main_ready;

  logic         enable;
  logic [2:0]   slice;
  logic [6:0]   threshold;
  logic [63:19] near_base;
  logic         slice_idle;

  logic         bist_done_raw;
  logic         bist_fail_raw;
  logic [21:0]  bist_result;
  logic [15:0]  bist_cycles;
  logic [21:0]  macro_fail;

  logic         err_event;
  logic         err_port;
  logic         err_channel;
  logic [1:0]   err_resp;
  logic [63:0]  err_addr;
  logic         err_clear;
  /* verilator lint_off UNUSEDSIGNAL */
  logic         err_logged;
  logic [QUEUE_DEPTH*18-1:0] rsp_held_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         ev_lookup;
  logic         ev_promotion;
  logic         ev_eviction;
  logic         ev_line_moved;
  logic         ev_parked;
  logic [11:0]  free_blocks;

  lme_ahb_if u_ahb_if (
    .ahb_hclk      (ahb_hclk),
    .hrst          (hrst),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .xreq          (xreq),
    .xwrite        (xwrite),
    .xaddr         (xaddr),
    .xwdata        (xwdata),
    .xack          (xack),
    .xrdata        (xrdata),
    .xerror        (xerror),
    .main_ready    (main_ready)
  );

  // The register file stays on the free-running clock because its request
  // synchronizer must sample at every edge
  lme_regs u_regs (
    .clk           (clk),
    .rst           (rst),
    .xreq          (xreq),
    .xwrite        (xwrite),
    .xaddr         (xaddr),
    .xwdata        (xwdata),
    .xack          (xack),
    .xrdata        (xrdata),
    .xerror        (xerror),
    .main_ready    (main_ready),
    .enable        (enable),
    .slice         (slice),
    .threshold     (threshold),
    .near_base     (near_base),
    .idle          (slice_idle),
    .init_busy     (init_busy),
    .bist_busy     (bist_busy),
    .bist_done     (bist_done_raw),
    .bist_fail     (bist_fail_raw),
    .bist_result   (bist_result),
    .bist_cycles   (bist_cycles),
    .bist_start    (bist_start),
    .err_event     (err_event),
    .err_port      (err_port),
    .err_channel   (err_channel),
    .err_resp      (err_resp),
    .err_addr      (err_addr),
    .err_logged    (err_logged),
    .err_clear     (err_clear),
    .ev_lookup     (ev_lookup),
    .ev_promotion  (ev_promotion),
    .ev_eviction   (ev_eviction),
    .ev_line_moved (ev_line_moved),
    .ev_parked     (ev_parked),
    .free_blocks   (free_blocks)
  );

  // --------------------------------------------------------------------------
  // Memory BIST
  // --------------------------------------------------------------------------

  logic       bist_ce;
  logic       bist_we;
  logic [7:0] bist_addr;
  logic       bist_wbit;
  logic       bist_rd;
  logic       bist_exp;
  logic       bist_clear;
  logic [15:0] directory_fail;
  logic [5:0]  sched_fail;

  assign macro_fail = {sched_fail, directory_fail};

  lme_mbist u_mbist (
    .clk        (mbist_clk),
    .rst        (rst),
    .start      (bist_start),
    .bist_sel   (bist_sel),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wbit  (bist_wbit),
    .bist_rd    (bist_rd),
    .bist_exp   (bist_exp),
    .bist_clear (bist_clear),
    .macro_fail (macro_fail),
    .busy       (bist_busy),
    .done       (bist_done_raw),
    .fail       (bist_fail_raw),
    .result     (bist_result),
    .cycles     (bist_cycles),
    .init_busy  (init_busy),
    .unit_reset (unit_reset)
  );

  logic bist_done_q;
  logic bist_fail_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done_q <= 1'b0;
      bist_fail_q <= 1'b0;
    end else begin
      bist_done_q <= bist_done_raw;
      bist_fail_q <= bist_done_raw & bist_fail_raw;
    end
  end

  assign bist_done = bist_done_q;
  assign bist_fail = bist_fail_q;

  // --------------------------------------------------------------------------
  // Host lookup
  // --------------------------------------------------------------------------

  logic [3:0]   free_index;
  logic         accept_room;
  logic         accept_withhold;
  logic         reserve;
  logic [3:0]   reserve_index;
  logic [2:0]   host_in_pipe;

  logic         op_valid;
  logic [4:0]   op_ctx;
  logic [8:0]   op_set;
  logic [1:0]   op_way;
  logic [1:0]   op_block;
  logic [10:0]  op_ptr;
  logic [63:0]  op_lines;
  logic         op_ready;
  logic         commit_fire;
  logic [4:0]   commit_ctx;
  logic [10:0]  commit_ptr;
  logic [23:0]  commit_line;
  logic [3:0]   commit_line_en;
  logic [3:0]   commit_fold;

  logic [NM-1:0] ctx_free;
  logic [11:0]   free_unreserved;
  logic          open_valid;
  logic          open_evict;
  logic [4:0]    open_ctx;
  logic [48:0]   open_page;
  logic [1:0]    open_way;
  logic [63:0]   open_lines;
  logic [2:0]    open_blocks;
  logic [127:0]  open_loc;

  logic         probe_host;
  logic         probe_valid;
  logic [48:0]  probe_page;
  logic [5:0]   probe_line;
  logic [63:0]  probe_line_onehot;
  logic         probe_write;
  logic [3:0]   probe_index;
  logic         next_probe_valid;
  logic [48:0]  next_probe_page;
  logic [5:0]   next_probe_line;
  logic [48:0]  s3_page;
  logic [5:0]   s3_line;
  logic [3:0]   way_has_ctx;
  logic         page_has_ctx;
  logic         s3_wait;
  logic         install_valid;
  logic [1:0]   install_way;

  logic         s4_valid;
  logic         s4_error;
  logic [63:0]  s4_addr;
  logic         s4_write;
  logic [15:0]  s4_tag;
  logic         s4_far;
  logic [10:0]  s4_ptr;
  logic [1:0]   s4_offset;

  logic [48:0]  chk_page;
  logic         chk_valid;
  logic         chk_busy;
  logic         pipe_busy;

  logic         rd_valid;
  logic         rd_bank;
  logic [7:0]   rd_word;
  logic         srd_valid;
  logic         srd_bank;
  logic [1:0]   srd_way;
  logic [7:0]   srd_word;
  logic         wr_tag_en;
  logic         wr_loc_en;
  logic         wr_bank;
  logic [1:0]   wr_way;
  logic [7:0]   wr_word;
  logic [127:0] wr_tag_data;
  logic [127:0] wr_loc_data;
  logic         pw_en;
  logic         pw_bank;
  logic [1:0]   pw_way;
  logic [7:0]   pw_word;
  logic [127:0] pw_data;
  logic [511:0] tag_rdata;
  logic [511:0] loc_rdata;

  lme_lookup #(
    .NM (NM)
  ) u_lookup (
    .clk             (clk),
    .gclk            (lookup_clk),
    .rst             (rst),
    .unit_reset      (unit_reset),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_addr   (host_req_addr),
    .host_req_write  (host_req_write),
    .host_req_tag    (host_req_tag),
    .enable          (enable),
    .slice           (slice),
    .threshold       (threshold),
    .init_busy       (init_busy),
    .bist_busy       (bist_busy),
    .busy            (lookup_busy),
    .idle            (lookup_idle),
    .ev_lookup       (ev_lookup),
    .free_index      (free_index),
    .accept_room     (accept_room),
    .accept_withhold (accept_withhold),
    .reserve         (reserve),
    .reserve_index   (reserve_index),
    .host_in_pipe    (host_in_pipe),
    .op_valid        (op_valid),
    .op_ctx          (op_ctx),
    .op_set          (op_set),
    .op_way          (op_way),
    .op_block        (op_block),
    .op_ptr          (op_ptr),
    .op_lines        (op_lines),
    .op_ready        (op_ready),
    .commit_fire     (commit_fire),
    .commit_ctx      (commit_ctx),
    .commit_ptr      (commit_ptr),
    .commit_line     (commit_line),
    .commit_line_en  (commit_line_en),
    .commit_fold     (commit_fold),
    .ctx_free        (ctx_free),
    .free_unreserved (free_unreserved),
    .open_valid      (open_valid),
    .open_evict      (open_evict),
    .open_ctx        (open_ctx),
    .open_page       (open_page),
    .open_way        (open_way),
    .open_lines      (open_lines),
    .open_blocks     (open_blocks),
    .open_loc        (open_loc),
    .probe_host      (probe_host),
    .probe_valid     (probe_valid),
    .probe_page      (probe_page),
    .probe_line      (probe_line),
    .probe_line_onehot (probe_line_onehot),
    .probe_write     (probe_write),
    .probe_index     (probe_index),
    .next_probe_valid (next_probe_valid),
    .next_probe_page (next_probe_page),
    .next_probe_line (next_probe_line),
    .s3_page         (s3_page),
    .s3_line         (s3_line),
    .way_has_ctx     (way_has_ctx),
    .page_has_ctx    (page_has_ctx),
    .s3_wait         (s3_wait),
    .install_valid   (install_valid),
    .install_way     (install_way),
    .s4_valid        (s4_valid),
    .s4_error        (s4_error),
    .s4_addr         (s4_addr),
    .s4_write        (s4_write),
    .s4_tag          (s4_tag),
    .s4_far          (s4_far),
    .s4_ptr          (s4_ptr),
    .s4_offset       (s4_offset),
    .chk_page        (chk_page),
    .pipe_busy       (pipe_busy),
    .rd_valid        (rd_valid),
    .rd_bank         (rd_bank),
    .rd_word         (rd_word),
    .srd_valid       (srd_valid),
    .srd_bank        (srd_bank),
    .srd_way         (srd_way),
    .srd_word        (srd_word),
    .wr_tag_en       (wr_tag_en),
    .wr_loc_en       (wr_loc_en),
    .wr_bank         (wr_bank),
    .wr_way          (wr_way),
    .wr_word         (wr_word),
    .wr_tag_data     (wr_tag_data),
    .wr_loc_data     (wr_loc_data),
    .pw_en           (pw_en),
    .pw_bank         (pw_bank),
    .pw_way          (pw_way),
    .pw_word         (pw_word),
    .pw_data         (pw_data),
    .tag_rdata       (tag_rdata),
    .loc_rdata       (loc_rdata)
  );

  lme_directory u_directory (
    .clk         (directory_clk),
    .rd_valid    (rd_valid),
    .rd_bank     (rd_bank),
    .rd_word     (rd_word),
    .srd_valid   (srd_valid),
    .srd_bank    (srd_bank),
    .srd_way     (srd_way),
    .srd_word    (srd_word),
    .wr_tag_en   (wr_tag_en),
    .wr_loc_en   (wr_loc_en),
    .wr_bank     (wr_bank),
    .wr_way      (wr_way),
    .wr_word     (wr_word),
    .wr_tag_data (wr_tag_data),
    .wr_loc_data (wr_loc_data),
    .pw_en       (pw_en),
    .pw_bank     (pw_bank),
    .pw_way      (pw_way),
    .pw_word     (pw_word),
    .pw_data     (pw_data),
    .tag_rdata   (tag_rdata),
    .loc_rdata   (loc_rdata),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rd     (bist_rd),
    .bist_exp    (bist_exp),
    .bist_clear  (bist_clear),
    .bist_fail   (directory_fail)
  );

  // --------------------------------------------------------------------------
  // In-flight check, wait buffer and output queues
  // --------------------------------------------------------------------------

  logic [NM-1:0]    ctx_valid;
  logic [NM*49-1:0] ctx_page;
  logic [NM*64-1:0] ctx_inflight;
  logic [NM*64-1:0] ctx_errored;
  logic [NM-1:0]    ctx_named;
  logic             rel_valid;
  logic [4:0]       rel_ctx;
  logic [63:0]      rel_lines;
  logic             rel_error;

  logic         near_push;
  logic [129:0] near_push_data;
  logic         far_push;
  logic [80:0]  far_push_data;
  logic         rsp_push;
  logic [17:0]  rsp_push_data;
  logic [2:0]   near_count;
  logic [2:0]   far_count;
  logic [2:0]   rsp_count;
  logic [QUEUE_DEPTH-1:0]     near_held_valid;
  logic [QUEUE_DEPTH*130-1:0] near_held_data;
  logic [QUEUE_DEPTH-1:0]     far_held_valid;
  logic [QUEUE_DEPTH*81-1:0]  far_held_data;
  logic [QUEUE_DEPTH-1:0]     rsp_held_valid;
  // The page field of the near queue serves only the hazard check
  /* verilator lint_off UNUSEDSIGNAL */
  logic [129:0] near_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [80:0]  far_head;
  logic [17:0]  rsp_head;

  lme_inflight #(
    .NM          (NM),
    .QUEUE_DEPTH (QUEUE_DEPTH)
  ) u_inflight (
    .clk             (inflight_clk),
    .rst             (rst),
    .unit_reset      (unit_reset),
    .near_base       (near_base),
    .ctx_valid       (ctx_valid),
    .ctx_page        (ctx_page),
    .ctx_inflight    (ctx_inflight),
    .ctx_errored     (ctx_errored),
    .ctx_named       (ctx_named),
    .open_valid      (open_valid),
    .open_evict      (open_evict),
    .open_ctx        (open_ctx),
    .open_way        (open_way),
    .install_valid   (install_valid),
    .install_way     (install_way),
    .reserve         (reserve),
    .reserve_index   (reserve_index),
    .accept_open     (host_req_ready),
    .host_in_pipe    (host_in_pipe),
    .free_index      (free_index),
    .accept_room     (accept_room),
    .accept_withhold (accept_withhold),
    .probe_host      (probe_host),
    .probe_valid     (probe_valid),
    .probe_page      (probe_page),
    .probe_line      (probe_line),
    .probe_line_onehot (probe_line_onehot),
    .probe_write     (probe_write),
    .probe_index     (probe_index),
    .next_probe_valid (next_probe_valid),
    .next_probe_page (next_probe_page),
    .next_probe_line (next_probe_line),
    .s3_page         (s3_page),
    .s3_line         (s3_line),
    .way_has_ctx     (way_has_ctx),
    .page_has_ctx    (page_has_ctx),
    .s3_wait         (s3_wait),
    .commit_fire     (commit_fire),
    .commit_ctx      (commit_ctx),
    .commit_ptr      (commit_ptr),
    .commit_line     (commit_line),
    .commit_line_en  (commit_line_en),
    .commit_fold     (commit_fold),
    .rel_valid       (rel_valid),
    .rel_ctx         (rel_ctx),
    .rel_lines       (rel_lines),
    .rel_error       (rel_error),
    .s4_valid        (s4_valid),
    .s4_error        (s4_error),
    .s4_addr         (s4_addr),
    .s4_write        (s4_write),
    .s4_tag          (s4_tag),
    .s4_far          (s4_far),
    .s4_ptr          (s4_ptr),
    .s4_offset       (s4_offset),
    .near_push       (near_push),
    .near_push_data  (near_push_data),
    .far_push        (far_push),
    .far_push_data   (far_push_data),
    .rsp_push        (rsp_push),
    .rsp_push_data   (rsp_push_data),
    .near_count      (near_count),
    .far_count       (far_count),
    .rsp_count       (rsp_count),
    .near_held_valid (near_held_valid),
    .near_held_data  (near_held_data),
    .far_held_valid  (far_held_valid),
    .far_held_data   (far_held_data),
    .chk_valid       (chk_valid),
    .chk_page        (chk_page),
    .pipe_busy       (pipe_busy),
    .chk_busy        (chk_busy),
    .empty           (inflight_empty),
    .ev_parked       (ev_parked)
  );

  lme_outq #(
    .WIDTH (130),
    .DEPTH (QUEUE_DEPTH)
  ) u_near_q (
    .clk        (clk),
    .rst        (rst),
    .push       (near_push),
    .push_data  (near_push_data),
    .out_valid  (near_req_valid),
    .out_ready  (near_req_ready),
    .out_data   (near_head),
    .count      (near_count),
    .held_valid (near_held_valid),
    .held_data  (near_held_data)
  );

  lme_outq #(
    .WIDTH (81),
    .DEPTH (QUEUE_DEPTH)
  ) u_far_q (
    .clk        (clk),
    .rst        (rst),
    .push       (far_push),
    .push_data  (far_push_data),
    .out_valid  (far_req_valid),
    .out_ready  (far_req_ready),
    .out_data   (far_head),
    .count      (far_count),
    .held_valid (far_held_valid),
    .held_data  (far_held_data)
  );

  lme_outq #(
    .WIDTH (18),
    .DEPTH (QUEUE_DEPTH)
  ) u_rsp_q (
    .clk        (clk),
    .rst        (rst),
    .push       (rsp_push),
    .push_data  (rsp_push_data),
    .out_valid  (host_rsp_valid),
    .out_ready  (host_rsp_ready),
    .out_data   (rsp_head),
    .count      (rsp_count),
    .held_valid (rsp_held_valid),
    .held_data  (rsp_held_data)
  );

  // ------------------------------------------------------------ port fields
  assign near_req_tag   = near_head[15:0];
  assign near_req_write = near_head[16];
  assign near_req_addr  = near_head[80:17];
  assign far_req_tag    = far_head[15:0];
  assign far_req_write  = far_head[16];
  assign far_req_addr   = far_head[80:17];
  assign host_rsp_tag   = rsp_head[15:0];
  assign host_rsp_tier  = rsp_head[16];
  assign host_rsp_error = rsp_head[17];

  // --------------------------------------------------------------------------
  // Migration scheduler
  // --------------------------------------------------------------------------

  logic sched_rst;

  assign sched_rst = rst | unit_reset;

  lme_scheduler #(
    .NM (NM)
  ) u_scheduler (
    .clk                  (sched_clk),
    .rst                  (sched_rst),
    .near_base            (near_base),
    .slice                (slice),
    .open_valid           (open_valid),
    .open_evict           (open_evict),
    .open_ctx             (open_ctx),
    .open_page            (open_page),
    .open_way             (open_way),
    .open_lines           (open_lines),
    .open_blocks          (open_blocks),
    .open_loc             (open_loc),
    .ctx_free             (ctx_free),
    .free_unreserved      (free_unreserved),
    .ctx_valid            (ctx_valid),
    .ctx_page             (ctx_page),
    .ctx_inflight         (ctx_inflight),
    .ctx_errored          (ctx_errored),
    .ctx_named            (ctx_named),
    .op_valid             (op_valid),
    .op_ctx               (op_ctx),
    .op_set               (op_set),
    .op_way               (op_way),
    .op_block             (op_block),
    .op_ptr               (op_ptr),
    .op_lines             (op_lines),
    .op_ready             (op_ready),
    .commit_fire          (commit_fire),
    .commit_ctx           (commit_ctx),
    .rel_valid            (rel_valid),
    .rel_ctx              (rel_ctx),
    .rel_lines            (rel_lines),
    .rel_error            (rel_error),
    .chk_page             (chk_page),
    .chk_valid            (chk_valid),
    .chk_busy             (chk_busy),
    .err_event            (err_event),
    .err_port             (err_port),
    .err_channel          (err_channel),
    .err_resp             (err_resp),
    .err_addr             (err_addr),
    .err_clear            (err_clear),
    .idle                 (sched_idle),
    .ev_promotion         (ev_promotion),
    .ev_eviction          (ev_eviction),
    .ev_line_moved        (ev_line_moved),
    .free_blocks          (free_blocks),
    .bist_sel             (bist_sel),
    .bist_ce              (bist_ce),
    .bist_we              (bist_we),
    .bist_addr            (bist_addr),
    .bist_wbit            (bist_wbit),
    .bist_rd              (bist_rd),
    .bist_exp             (bist_exp),
    .bist_clear           (bist_clear),
    .bist_fail            (sched_fail),
    .near_axi_awvalid    (near_axi_awvalid),
    .near_axi_awready    (near_axi_awready),
    .near_axi_awid       (near_axi_awid),
    .near_axi_awaddr     (near_axi_awaddr),
    .near_axi_awlen      (near_axi_awlen),
    .near_axi_awsize     (near_axi_awsize),
    .near_axi_awburst    (near_axi_awburst),
    .near_axi_wvalid     (near_axi_wvalid),
    .near_axi_wready     (near_axi_wready),
    .near_axi_wdata      (near_axi_wdata),
    .near_axi_wstrb      (near_axi_wstrb),
    .near_axi_wlast      (near_axi_wlast),
    .near_axi_bvalid     (near_axi_bvalid),
    .near_axi_bready     (near_axi_bready),
    .near_axi_bid        (near_axi_bid),
    .near_axi_bresp      (near_axi_bresp),
    .near_axi_arvalid    (near_axi_arvalid),
    .near_axi_arready    (near_axi_arready),
    .near_axi_arid       (near_axi_arid),
    .near_axi_araddr     (near_axi_araddr),
    .near_axi_arlen      (near_axi_arlen),
    .near_axi_arsize     (near_axi_arsize),
    .near_axi_arburst    (near_axi_arburst),
    .near_axi_rvalid     (near_axi_rvalid),
    .near_axi_rready     (near_axi_rready),
    .near_axi_rid        (near_axi_rid),
    .near_axi_rdata      (near_axi_rdata),
    .near_axi_rresp      (near_axi_rresp),
    .near_axi_rlast      (near_axi_rlast),
    .far_axi_awvalid     (far_axi_awvalid),
    .far_axi_awready     (far_axi_awready),
    .far_axi_awid        (far_axi_awid),
    .far_axi_awaddr      (far_axi_awaddr),
    .far_axi_awlen       (far_axi_awlen),
    .far_axi_awsize      (far_axi_awsize),
    .far_axi_awburst     (far_axi_awburst),
    .far_axi_wvalid      (far_axi_wvalid),
    .far_axi_wready      (far_axi_wready),
    .far_axi_wdata       (far_axi_wdata),
    .far_axi_wstrb       (far_axi_wstrb),
    .far_axi_wlast       (far_axi_wlast),
    .far_axi_bvalid      (far_axi_bvalid),
    .far_axi_bready      (far_axi_bready),
    .far_axi_bid         (far_axi_bid),
    .far_axi_bresp       (far_axi_bresp),
    .far_axi_arvalid     (far_axi_arvalid),
    .far_axi_arready     (far_axi_arready),
    .far_axi_arid        (far_axi_arid),
    .far_axi_araddr      (far_axi_araddr),
    .far_axi_arlen       (far_axi_arlen),
    .far_axi_arsize      (far_axi_arsize),
    .far_axi_arburst     (far_axi_arburst),
    .far_axi_rvalid      (far_axi_rvalid),
    .far_axi_rready      (far_axi_rready),
    .far_axi_rid         (far_axi_rid),
    .far_axi_rdata       (far_axi_rdata),
    .far_axi_rresp       (far_axi_rresp),
    .far_axi_rlast       (far_axi_rlast),
    .scan_en              (scan_en)
  );

  // ------------------------------------------------------------ status
  assign slice_idle = lookup_idle
                    & inflight_empty
                    & sched_idle
                    & ~|near_held_valid
                    & ~|far_held_valid
                    & ~|rsp_held_valid;

  // Scan insertion connects the chains
  assign scan_out = '0;

endmodule
