// ============================================================================
// lme_scheduler.sv  Migration contexts, promotion and eviction sequencing
// ============================================================================

module lme_scheduler #(
  parameter int NM = 16
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic [63:19]         near_base,
  input  logic [2:0]           slice,

  // ------------------------------------------------------------ opens
  input  logic                 open_valid,
  input  logic                 open_evict,
  input  logic [4:0]           open_ctx,
  input  logic [48:0]          open_page,
  input  logic [1:0]           open_way,
  input  logic [63:0]          open_lines,
  input  logic [2:0]           open_blocks,
  input  logic [127:0]         open_loc,

  output logic [NM-1:0]        ctx_free,
  output logic [11:0]          free_unreserved,

  // ------------------------------------------------------------ CAM view
  output logic [NM-1:0]        ctx_valid,
  output logic [NM*49-1:0]     ctx_page,
  output logic [NM*64-1:0]     ctx_inflight,
  output logic [NM*64-1:0]     ctx_errored,
  input  logic [NM-1:0]        ctx_named,

  // ------------------------------------------------------------ block commit
  output logic                 op_valid,
  output logic [4:0]           op_ctx,
  output logic [8:0]           op_set,
  output logic [1:0]           op_way,
  output logic [1:0]           op_block,
  output logic [10:0]          op_ptr,
  output logic [63:0]          op_lines,
  input  logic                 op_ready,
  input  logic                 commit_fire,
  input  logic [4:0]           commit_ctx,

  // ------------------------------------------------------------ releases
  output logic                 rel_valid,
  output logic [4:0]           rel_ctx,
  output logic [63:0]          rel_lines,
  output logic                 rel_error,

  // ------------------------------------------------------------ page hazard check
  output logic [48:0]          chk_page,
  output logic                 chk_valid,
  input  logic                 chk_busy,

  // ------------------------------------------------------------ error log
  output logic                 err_event,
  output logic                 err_port,
  output logic                 err_channel,
  output logic [1:0]           err_resp,
  output logic [63:0]          err_addr,
  input  logic                 err_clear,

  // ------------------------------------------------------------ status
  output logic                 idle,
  output logic                 ev_promotion,
  output logic                 ev_eviction,
  output logic                 ev_line_moved,
  output logic [11:0]          free_blocks,

  // ------------------------------------------------------------ BIST broadcast
  input  logic                 bist_sel,
  input  logic                 bist_ce,
  input  logic                 bist_we,
  input  logic [7:0]           bist_addr,
  input  logic                 bist_wbit,
  input  logic                 bist_rd,
  input  logic                 bist_exp,
  input  logic                 bist_clear,
  output logic [5:0]           bist_fail,

  // ------------------------------------------------------------ near AXI4
  output logic                 near_axi_awvalid,
  input  logic                 near_axi_awready,
  output logic [4:0]           near_axi_awid,
  output logic [63:0]          near_axi_awaddr,
  output logic [7:0]           near_axi_awlen,
  output logic [2:0]           near_axi_awsize,
  output logic [1:0]           near_axi_awburst,
  output logic                 near_axi_wvalid,
  input  logic                 near_axi_wready,
  output logic [255:0]         near_axi_wdata,
  output logic [31:0]          near_axi_wstrb,
  output logic                 near_axi_wlast,
  input  logic                 near_axi_bvalid,
  output logic                 near_axi_bready,
  input  logic [4:0]           near_axi_bid,
  input  logic [1:0]           near_axi_bresp,
  output logic                 near_axi_arvalid,
  input  logic                 near_axi_arready,
  output logic [4:0]           near_axi_arid,
  output logic [63:0]          near_axi_araddr,
  output logic [7:0]           near_axi_arlen,
  output logic [2:0]           near_axi_arsize,
  output logic [1:0]           near_axi_arburst,
  input  logic                 near_axi_rvalid,
  output logic                 near_axi_rready,
  input  logic [4:0]           near_axi_rid,
  input  logic [255:0]         near_axi_rdata,
  input  logic [1:0]           near_axi_rresp,
  input  logic                 near_axi_rlast,

  // ------------------------------------------------------------ far AXI4
  output logic                 far_axi_awvalid,
  input  logic                 far_axi_awready,
  output logic [4:0]           far_axi_awid,
  output logic [63:0]          far_axi_awaddr,
  output logic [7:0]           far_axi_awlen,
  output logic [2:0]           far_axi_awsize,
  output logic [1:0]           far_axi_awburst,
  output logic                 far_axi_wvalid,
  input  logic                 far_axi_wready,
  output logic [255:0]         far_axi_wdata,
  output logic [31:0]          far_axi_wstrb,
  output logic                 far_axi_wlast,
  input  logic                 far_axi_bvalid,
  output logic                 far_axi_bready,
  input  logic [4:0]           far_axi_bid,
  input  logic [1:0]           far_axi_bresp,
  output logic                 far_axi_arvalid,
  input  logic                 far_axi_arready,
  output logic [4:0]           far_axi_arid,
  output logic [63:0]          far_axi_araddr,
  output logic [7:0]           far_axi_arlen,
  output logic [2:0]           far_axi_arsize,
  output logic [1:0]           far_axi_arburst,
  input  logic                 far_axi_rvalid,
  output logic                 far_axi_rready,
  input  logic [4:0]           far_axi_rid,
  input  logic [255:0]         far_axi_rdata,
  input  logic [1:0]           far_axi_rresp,
  input  logic                 far_axi_rlast,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                 scan_en
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int CW = $clog2(NM);

  typedef logic [CW-1:0] ctx_t;

  // ------------------------------------------------------------ context states
  typedef enum logic [3:0] {
    C_IDLE      = 4'd0,
    C_SCAN      = 4'd1,
    C_FILL      = 4'd2,
    C_ALLOC     = 4'd3,
    C_MARK      = 4'd4,
    C_CHECK     = 4'd5,
    C_MOVE      = 4'd6,
    C_COMMIT    = 4'd7,
    C_OP        = 4'd8,
    C_ABORT     = 4'd9,
    C_ABORT_REL = 4'd10,
    C_ABORT_RET = 4'd11,
    C_RETURN    = 4'd12,
    C_PUSH      = 4'd13,
    C_CLOSE     = 4'd14,
    C_DRAIN     = 4'd15
  } ctx_state_t;

  // Line slot states
  typedef enum logic [2:0] {
    S_IDLE = 3'd0,
    S_RD   = 3'd1,
    S_RW   = 3'd2,
    S_R1   = 3'd3,
    S_WR   = 3'd4,
    S_BW   = 3'd5,
    S_DONE = 3'd6,
    S_ERR  = 3'd7
  } slot_state_t;

  // ------------------------------------------------------------ helpers
  // Round-robin pick as a one-hot vector. Requests above the last grant
  // come first in a vector of 2*NM bits. The prefix OR that finds the first
  // one is built in log2 steps, because a plain chain of ORs is left too
  // deep by synthesis for 24 contexts.
  function automatic logic [NM-1:0] pick_first(input logic [NM-1:0] request, input ctx_t last);
    logic [2*NM-1:0] candidates;
    logic [2*NM-1:0] below;
    logic [2*NM-1:0] first;
    for (int i = 0; i < NM; i++) begin
      candidates[i]      = request[i] && (CW'(i) > last);
      candidates[NM + i] = request[i];
    end
    below = candidates << 1;
    for (int step = 1; step < 2 * NM; step = step * 2) begin
      below = below | (below << step);
    end
    first = candidates & ~below;
    return first[NM-1:0] | first[2*NM-1:NM];
  endfunction

  function automatic ctx_t index_of(input logic [NM-1:0] onehot);
    ctx_t          index;
    logic [NM-1:0] has_bit;
    for (int b = 0; b < CW; b++) begin
      for (int i = 0; i < NM; i++) begin
        has_bit[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & has_bit);
    end
    return index;
  endfunction

  function automatic ctx_t pick_next(input logic [NM-1:0] request, input ctx_t last);
    return index_of(pick_first(request, last));
  endfunction

  function automatic logic [7:0] first8(input logic [7:0] bits);
    logic [7:0] first;
    for (int i = 0; i < 8; i++) begin
      first[i] = bits[i] && ((bits & 8'((1 << i) - 1)) == 8'd0);
    end
    return first;
  endfunction

  function automatic logic [2:0] index8(input logic [7:0] onehot);
    logic [2:0] index;
    logic [7:0] has_bit;
    for (int b = 0; b < 3; b++) begin
      for (int i = 0; i < 8; i++) begin
        has_bit[i] = ((i >> b) & 1) == 1;
      end
      index[b] = |(onehot & has_bit);
    end
    return index;
  endfunction

  function automatic logic [1:0] lowest4(input logic [3:0] bits);
    logic [1:0] index;
    index = 2'd0;
    for (int j = 3; j >= 0; j--) begin
      if (bits[j]) begin
        index = 2'(j);
      end
    end
    return index;
  endfunction

  // ------------------------------------------------------------ context registers
  ctx_state_t            state_q      [NM];
  logic                  busy_q       [NM];
  logic                  evict_q      [NM];
  logic [48:0]           page_q       [NM];
  logic [1:0]            way_q        [NM];
  logic [63:0]           walk_q       [NM];
  logic [4:0]            rank_q       [NM];
  logic [15:0]           dirty_q      [NM];
  logic [3:0][10:0]      ptr_q        [NM];
  logic [2:0]            blocks_q     [NM];
  logic [1:0]            batch_q      [NM];
  logic [3:0][5:0]       slot_line_q  [NM];
  logic [3:0][3:0]       slot_rank_q  [NM];
  slot_state_t [3:0]     slot_q       [NM];
  logic [3:0][1:0]       rresp_q      [NM];
  logic [3:0]            rel_ok_q     [NM];
  logic [3:0]            rel_err_q    [NM];
  logic [3:0]            report_q     [NM];
  logic [3:0]            report_write_q [NM];
  logic [3:0][1:0]       report_resp_q  [NM];
  logic [3:0]            retry_q      [NM];
  logic [3:0]            start_q      [NM];
  logic [3:0]            batch_mask_q [NM];
  logic                  abort_q      [NM];
  logic [63:0]           inflight_q   [NM];
  logic [63:0]           errored_q    [NM];
  logic [2:0]            reads_sent_q  [NM];
  logic [2:0]            writes_sent_q [NM];

  // ------------------------------------------------------------ per-context views
  logic [3:0][5:0]       line_of      [NM];
  logic [3:0][3:0]       rank_of      [NM];
  logic [NM-1:0]         want_walk;
  logic [NM-1:0]         want_pop;
  logic [NM-1:0]         want_mask;
  logic [NM-1:0]         want_check;
  logic [NM-1:0]         want_push;
  logic [NM-1:0]         want_report;
  logic [NM-1:0]         want_read;
  logic [NM-1:0]         want_write;
  logic [1:0]            read_slot    [NM];
  logic [1:0]            write_slot   [NM];
  logic [1:0]            return_slot  [NM];
  logic                  return_beat  [NM];
  logic [1:0]            resp_slot    [NM];
  logic [NM-1:0]         reads_open;
  logic [NM-1:0]         writes_open;

  // ------------------------------------------------------------ shared unit signals
  logic                  walk_slot_we;
  logic                  take_valid_q;
  ctx_t                  take_ctx_q;
  logic [1:0]            take_slot_q;
  logic [5:0]            take_line_q;
  logic [3:0]            take_rank_q;
  logic                  walk_done;
  ctx_t                  walk_ctx;
  logic                  walk_scan;
  logic [2:0]            walk_count;
  logic [4:0]            walk_rank;
  logic [5:0]            walk_line;
  logic [63:0]           walk_left;

  logic                  pop_valid_q;
  ctx_t                  pop_ctx_q;
  logic                  pop_ready;
  logic [10:0]           pop_ptr;
  logic                  pop_done;

  logic                  mark_done;
  logic                  commit_load;
  logic                  release_done;
  ctx_t                  mask_ctx_q;
  logic [3:0]            mask_slots_q;
  logic [63:0]           mask_lines_q;

  logic                  check_ok;
  ctx_t                  check_ctx_q;

  logic                  push_done;
  ctx_t                  push_ctx_q;

  logic                  report_done;
  ctx_t                  report_ctx_q;
  logic [1:0]            report_slot;

  logic [1:0]            issue_new_q;
  logic [1:0]            issue_write_q;
  logic [1:0][CW-1:0]    issue_ctx_q;
  logic [1:0][1:0]       issue_slot_q;

  logic [1:0]            fill_fire;
  logic [1:0][CW-1:0]    fill_ctx;
  logic [1:0][1:0]       fill_resp;
  logic [1:0]            resp_fire;
  logic [1:0][CW-1:0]    resp_ctx;
  logic [1:0][1:0]       resp_code;

  logic [1:0]            port_r_valid;
  logic [1:0]            port_r_ready;
  logic [1:0][4:0]       port_r_id;
  logic [1:0][255:0]     port_r_data;
  logic [1:0][1:0]       port_r_resp;
  logic [1:0]            port_r_last;
  logic [1:0]            port_b_valid;
  logic [1:0][4:0]       port_b_id;
  logic [1:0][1:0]       port_b_resp;
  logic [1:0]            fill_valid;
  logic [1:0]            fill_ready;
  logic [1:0][6:0]       fill_slot;
  logic [1:0]            fill_beat;
  logic [1:0]            r_owned;
  logic [1:0]            b_owned;
  logic [1:0]            r_stray;
  logic [1:0]            r_misframed;
  logic [1:0]            b_stray;

  logic [1:0]            ar_sent_q;
  logic [1:0][4:0]       ar_sent_id_q;
  logic [1:0]            aw_sent_q;
  logic [1:0][4:0]       aw_sent_id_q;

  logic                  rel_valid_q;
  ctx_t                  rel_ctx_q;
  logic [63:0]           rel_lines_q;
  logic                  rel_error_q;

  // ============================================================================
  // Contexts
  // ============================================================================

  for (genvar c = 0; c < NM; c++) begin : g_ctx
    logic        open_hit;
    logic        walk_hit;
    logic        pop_hit;
    logic        mark_hit;
    logic        commit_load_hit;
    logic        release_hit;
    logic        check_hit;
    logic        push_hit;
    logic        commit_hit;
    logic        report_hit;
    logic        rel_hit;
    logic        read_port;
    logic        write_port;
    logic        read_pick;
    logic        write_pick;
    logic        fill_hit;
    logic        resp_hit;
    logic [1:0]  fill_code;
    logic [1:0]  resp_code_c;
    logic [3:0]  in_read;
    logic [3:0]  in_write;
    logic [3:0]  in_flight_axi;
    logic [3:0]  pending;
    logic [3:0]  finished;
    logic        quiet;
    logic        batch_end;
    logic        retry_ready;
    logic        last_batch;
    logic [1:0]  next_batch;
    logic [3:0]  taken_slots;
    ctx_state_t  state_next;

    // ---------------------------------------------------------- events
    assign open_hit        = open_valid && (open_ctx == 5'(c));
    assign walk_hit        = walk_done && (walk_ctx == CW'(c));
    assign pop_hit         = pop_done && (pop_ctx_q == CW'(c));
    assign mark_hit        = mark_done && (mask_ctx_q == CW'(c));
    assign commit_load_hit = commit_load && (mask_ctx_q == CW'(c));
    assign release_hit     = release_done && (mask_ctx_q == CW'(c));
    assign check_hit       = check_ok && (check_ctx_q == CW'(c));
    assign push_hit        = push_done && (push_ctx_q == CW'(c));
    assign commit_hit      = commit_fire && (commit_ctx == 5'(c));
    assign report_hit      = report_done && (report_ctx_q == CW'(c));
    assign rel_hit         = rel_valid_q && (rel_ctx_q == CW'(c));

    // A promotion reads far and writes near, an eviction the reverse. A
    // slot leaves RD or WR the cycle after its pick.
    assign read_port   = evict_q[c] ? 1'b0 : 1'b1;
    assign write_port  = !read_port;
    assign read_pick   = issue_new_q[read_port] && !issue_write_q[read_port] && (issue_ctx_q[read_port] == CW'(c));
    assign write_pick  = issue_new_q[write_port] && issue_write_q[write_port] && (issue_ctx_q[write_port] == CW'(c));
    assign fill_hit    = evict_q[c] ? (fill_fire[0] && (fill_ctx[0] == CW'(c))) : (fill_fire[1] && (fill_ctx[1] == CW'(c)));
    assign fill_code   = evict_q[c] ? fill_resp[0] : fill_resp[1];
    assign resp_hit    = evict_q[c] ? (resp_fire[1] && (resp_ctx[1] == CW'(c))) : (resp_fire[0] && (resp_ctx[0] == CW'(c)));
    assign resp_code_c = evict_q[c] ? resp_code[1] : resp_code[0];

    // ---------------------------------------------------------- slot summary
    for (genvar j = 0; j < 4; j++) begin : g_slot_view
      assign line_of[c][j]         = slot_line_q[c][j];
      assign rank_of[c][j]         = slot_rank_q[c][j];
      assign in_read[j]            = (slot_q[c][j] == S_RW) || (slot_q[c][j] == S_R1);
      assign in_write[j]           = slot_q[c][j] == S_BW;
      assign in_flight_axi[j]      = in_read[j] || in_write[j];
      assign pending[j]            = (slot_q[c][j] == S_RD) || (slot_q[c][j] == S_WR) || in_flight_axi[j];
      assign finished[j]           = (slot_q[c][j] == S_IDLE) || (slot_q[c][j] == S_DONE);
    end

    logic [3:0] rd_slots;
    logic [3:0] wr_slots;

    for (genvar j = 0; j < 4; j++) begin : g_slot_request
      assign rd_slots[j] = slot_q[c][j] == S_RD;
      assign wr_slots[j] = slot_q[c][j] == S_WR;
    end

    assign read_slot[c]   = lowest4(rd_slots);
    assign write_slot[c]  = lowest4(wr_slots);
    assign return_slot[c] = lowest4(in_read);
    assign return_beat[c] = slot_q[c][lowest4(in_read)] == S_R1;
    assign resp_slot[c]   = lowest4(in_write);
    assign reads_open[c]  = reads_sent_q[c] != 3'd0;
    assign writes_open[c] = writes_sent_q[c] != 3'd0;

    assign quiet       = (pending == 4'd0) && (rel_ok_q[c] == 4'd0) && (rel_err_q[c] == 4'd0) && (report_q[c] == 4'd0);
    assign batch_end   = quiet && (finished == 4'hF);
    assign retry_ready = quiet && (retry_q[c] != 4'd0);
    assign next_batch  = batch_q[c] + 2'd1;
    assign taken_slots = 4'((5'd1 << walk_count) - 5'd1);
    assign last_batch  = {1'b0, batch_q[c]} + 3'd1 >= blocks_q[c];

    // ---------------------------------------------------------- requests to shared units
    assign want_walk[c]   = (state_q[c] == C_SCAN) || (state_q[c] == C_FILL);
    assign want_pop[c]    = state_q[c] == C_ALLOC;
    assign want_mask[c]   = (state_q[c] == C_MARK) || (state_q[c] == C_COMMIT) || (state_q[c] == C_ABORT_REL)
                          || ((state_q[c] == C_MOVE) && ((rel_ok_q[c] | (rel_err_q[c] & ~report_q[c])) != 4'd0));
    assign want_check[c]  = (state_q[c] == C_CHECK) || (state_q[c] == C_RETURN);
    assign want_push[c]   = (state_q[c] == C_PUSH) || (state_q[c] == C_ABORT_RET);
    assign want_report[c] = report_q[c] != 4'd0;
    assign want_read[c]   = (state_q[c] == C_MOVE) && !abort_q[c] && (rd_slots != 4'd0);
    assign want_write[c]  = (state_q[c] == C_MOVE) && !abort_q[c] && (wr_slots != 4'd0);

    // ---------------------------------------------------------- state
    always_comb begin
      state_next = state_q[c];
      case (state_q[c])
        C_IDLE: begin
          if (open_hit && open_evict) begin
            state_next = C_SCAN;
          end else if (open_hit) begin
            state_next = C_ALLOC;
          end
        end
        C_SCAN: begin
          if (walk_hit) begin
            state_next = C_FILL;
          end
        end
        C_FILL: begin
          if (walk_hit && evict_q[c] && (walk_count == 3'd0)) begin
            state_next = C_RETURN;
          end else if (walk_hit) begin
            state_next = C_MARK;
          end
        end
        C_ALLOC: begin
          if (pop_hit) begin
            state_next = C_FILL;
          end
        end
        C_MARK: begin
          if (mark_hit) begin
            state_next = C_CHECK;
          end
        end
        C_CHECK: begin
          if (check_hit) begin
            state_next = C_MOVE;
          end
        end
        C_MOVE: begin
          if (!evict_q[c] && abort_q[c]) begin
            state_next = C_ABORT;
          end else if (!evict_q[c] && batch_end) begin
            state_next = C_COMMIT;
          end else if (evict_q[c] && retry_ready) begin
            state_next = C_MARK;
          end else if (evict_q[c] && batch_end) begin
            state_next = C_FILL;
          end
        end
        C_COMMIT: begin
          if (commit_load_hit) begin
            state_next = C_OP;
          end
        end
        C_OP: begin
          if (commit_hit && last_batch) begin
            state_next = C_CLOSE;
          end else if (commit_hit) begin
            state_next = C_ALLOC;
          end
        end
        C_ABORT: begin
          state_next = C_ABORT_REL;
        end
        C_ABORT_REL: begin
          if (release_hit) begin
            state_next = C_DRAIN;
          end
        end
        // An aborted promotion keeps its ID, slots and blocks until every
        // response it is owed has come back, so that a late beat cannot
        // reach the next user of the context.
        C_DRAIN: begin
          if ((in_flight_axi == 4'd0) && (report_q[c] == 4'd0)) begin
            state_next = C_ABORT_RET;
          end
        end
        C_ABORT_RET: begin
          if (push_hit) begin
            state_next = C_CLOSE;
          end
        end
        C_RETURN: begin
          if (check_hit) begin
            state_next = C_PUSH;
          end
        end
        C_PUSH: begin
          if (push_hit) begin
            state_next = C_CLOSE;
          end
        end
        C_CLOSE: begin
          if (!ctx_named[c]) begin
            state_next = C_IDLE;
          end
        end
        default: begin
          state_next = C_IDLE;
        end
      endcase
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        state_q[c] <= C_IDLE;
        busy_q[c]  <= 1'b0;
      end else begin
        state_q[c] <= state_next;
        busy_q[c]  <= state_next != C_IDLE;
      end
    end

    // ---------------------------------------------------------- opening data
    // The kind is reset, like the issue context, because both reach the
    // clock-gate enables of the issue registers
    always_ff @(posedge clk) begin
      if (rst) begin
        evict_q[c] <= 1'b0;
      end else if (open_hit) begin
        evict_q[c] <= open_evict;
      end
    end

    always_ff @(posedge clk) begin
      if (open_hit) begin
        page_q[c]   <= open_page;
        way_q[c]    <= open_way;
        dirty_q[c]  <= open_loc[lme_pkg::L_DIRTY_LSB +: 16];
        blocks_q[c] <= open_blocks;
      end else if (walk_hit && walk_scan) begin
        blocks_q[c] <= 3'((walk_rank + 5'd3) >> 2);
      end
    end

    // Lines not yet taken into a batch
    always_ff @(posedge clk) begin
      if (open_hit) begin
        walk_q[c] <= open_evict ? open_loc[lme_pkg::L_PRES_LSB +: 64] : open_lines;
        rank_q[c] <= 5'd0;
      end else if (walk_hit && !walk_scan) begin
        walk_q[c] <= walk_left;
        rank_q[c] <= walk_rank;
      end
    end

    // Block pointers
    always_ff @(posedge clk) begin
      for (int k = 0; k < 4; k++) begin
        if (open_hit) begin
          ptr_q[c][k] <= open_loc[lme_pkg::L_PTR0_LSB + 11 * k +: 11];
        end else if (pop_hit && (batch_q[c] == 2'(k))) begin
          ptr_q[c][k] <= pop_ptr;
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        if (take_valid_q && (take_ctx_q == CW'(c)) && (take_slot_q == 2'(j))) begin
          slot_line_q[c][j] <= take_line_q;
          slot_rank_q[c][j] <= take_rank_q;
        end
      end
    end

    // ---------------------------------------------------------- batch
    always_ff @(posedge clk) begin
      if (rst) begin
        batch_q[c]      <= 2'd0;
        start_q[c]      <= 4'd0;
        batch_mask_q[c] <= 4'd0;
      end else if (open_hit) begin
        batch_q[c]      <= 2'd0;
        start_q[c]      <= 4'd0;
        batch_mask_q[c] <= 4'd0;
      end else if (walk_hit && !walk_scan) begin
        start_q[c]      <= taken_slots;
        batch_mask_q[c] <= taken_slots;
      end else if ((state_q[c] == C_OP) && commit_hit && !last_batch) begin
        batch_q[c]      <= next_batch;
      end else if ((state_q[c] == C_MOVE) && (state_next == C_MARK)) begin
        start_q[c]      <= retry_q[c];
      end
    end

    // ---------------------------------------------------------- line slots
    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        if (rst || open_hit) begin
          slot_q[c][j]    <= S_IDLE;
          rel_ok_q[c][j]  <= 1'b0;
          rel_err_q[c][j] <= 1'b0;
          report_q[c][j]  <= 1'b0;
          retry_q[c][j]   <= 1'b0;
        end else begin
          if (mark_hit && start_q[c][j]) begin
            slot_q[c][j]  <= S_RD;
            retry_q[c][j] <= 1'b0;
          end else if ((state_q[c] == C_MOVE) && (state_next == C_FILL)) begin
            slot_q[c][j] <= S_IDLE;
          end else if ((state_q[c] == C_OP) && commit_hit) begin
            slot_q[c][j] <= S_IDLE;
          end else if (read_pick && (issue_slot_q[read_port] == 2'(j))) begin
            slot_q[c][j] <= S_RW;
          end else if (write_pick && (issue_slot_q[write_port] == 2'(j))) begin
            slot_q[c][j] <= S_BW;
          end else if (fill_hit && (return_slot[c] == 2'(j)) && (slot_q[c][j] == S_RW)) begin
            slot_q[c][j] <= S_R1;
          end else if (fill_hit && (return_slot[c] == 2'(j))) begin
            if ((rresp_q[c][j] == 2'b00) && (fill_code == 2'b00)) begin
              slot_q[c][j] <= S_WR;
            end else if (evict_q[c]) begin
              slot_q[c][j]    <= S_ERR;
              rel_err_q[c][j] <= 1'b1;
            end else begin
              slot_q[c][j] <= S_IDLE;
            end
          end else if (resp_hit && (resp_slot[c] == 2'(j))) begin
            if (resp_code_c == 2'b00) begin
              slot_q[c][j]   <= S_DONE;
              rel_ok_q[c][j] <= evict_q[c];
            end else if (evict_q[c]) begin
              slot_q[c][j]    <= S_ERR;
              rel_err_q[c][j] <= 1'b1;
            end else begin
              slot_q[c][j] <= S_IDLE;
            end
          end else if ((state_q[c] == C_ABORT) && ((slot_q[c][j] == S_RD) || (slot_q[c][j] == S_WR))) begin
            slot_q[c][j] <= S_IDLE;
          end

          // Errors waiting for the log
          if (fill_hit && (return_slot[c] == 2'(j)) && (slot_q[c][j] == S_R1) && ((rresp_q[c][j] != 2'b00) || (fill_code != 2'b00))) begin
            report_q[c][j] <= 1'b1;
          end else if (resp_hit && (resp_slot[c] == 2'(j)) && (resp_code_c != 2'b00)) begin
            report_q[c][j] <= 1'b1;
          end else if (report_hit && (report_slot == 2'(j))) begin
            report_q[c][j] <= 1'b0;
          end

          if (release_hit && mask_slots_q[j]) begin
            rel_ok_q[c][j]  <= 1'b0;
            rel_err_q[c][j] <= 1'b0;
          end

          // A line is retried only after software has cleared an error that
          // was logged after the line failed. An error release still owed
          // is dropped, so the line stays in flight until the retry. A line
          // that the same edge's mark starts is already on its retry and
          // must not be put up for a second one.
          if (err_clear && (slot_q[c][j] == S_ERR) && !report_q[c][j] && !(mark_hit && start_q[c][j])) begin
            retry_q[c][j]   <= 1'b1;
            rel_err_q[c][j] <= 1'b0;
          end
        end
      end
    end

    // Response codes kept for the log
    always_ff @(posedge clk) begin
      for (int j = 0; j < 4; j++) begin
        if (fill_hit && (return_slot[c] == 2'(j)) && (slot_q[c][j] == S_RW)) begin
          rresp_q[c][j] <= fill_code;
        end
        if (fill_hit && (return_slot[c] == 2'(j)) && (slot_q[c][j] == S_R1)) begin
          report_write_q[c][j] <= 1'b0;
          report_resp_q[c][j]  <= (rresp_q[c][j] != 2'b00) ? rresp_q[c][j] : fill_code;
        end else if (resp_hit && (resp_slot[c] == 2'(j))) begin
          report_write_q[c][j] <= 1'b1;
          report_resp_q[c][j]  <= resp_code_c;
        end
      end
    end

    // ---------------------------------------------------------- abort
    always_ff @(posedge clk) begin
      if (rst || open_hit) begin
        abort_q[c] <= 1'b0;
      end else if (!evict_q[c] && fill_hit && (slot_q[c][return_slot[c]] == S_R1)
                   && ((rresp_q[c][return_slot[c]] != 2'b00) || (fill_code != 2'b00))) begin
        abort_q[c] <= 1'b1;
      end else if (!evict_q[c] && resp_hit && (resp_code_c != 2'b00)) begin
        abort_q[c] <= 1'b1;
      end
    end

    // ---------------------------------------------------------- in-flight and errored lines
    // Errored lines are released only after their report, so a log clear
    // retries every line of the errored mask. The clear puts the whole mask
    // back in flight, and requests to those lines park until the retry
    // releases them.
    logic [63:0] released;
    logic [63:0] failed;
    logic [63:0] marked;
    logic [63:0] errored_next;

    assign released     = rel_hit ? rel_lines_q : 64'd0;
    assign failed       = (rel_hit && rel_error_q) ? rel_lines_q : 64'd0;
    assign marked       = mark_hit ? mask_lines_q : 64'd0;
    assign errored_next = (errored_q[c] | failed) & ~marked;

    always_ff @(posedge clk) begin
      if (rst) begin
        inflight_q[c] <= '0;
        errored_q[c]  <= '0;
      end else if (open_hit) begin
        inflight_q[c] <= open_evict ? open_loc[lme_pkg::L_PRES_LSB +: 64] : 64'd0;
        errored_q[c]  <= '0;
      end else if (commit_hit) begin
        inflight_q[c] <= '0;
      end else if (err_clear) begin
        inflight_q[c] <= (inflight_q[c] & ~released) | marked | errored_next;
        errored_q[c]  <= '0;
      end else begin
        if (rel_hit || mark_hit) begin
          inflight_q[c] <= (inflight_q[c] & ~released) | marked;
        end
        if ((rel_hit && rel_error_q) || mark_hit) begin
          errored_q[c] <= errored_next;
        end
      end
    end

    // ---------------------------------------------------------- bursts past the port
    logic read_sent;
    logic write_sent;
    logic read_back;

    assign read_sent  = ar_sent_q[read_port] && (ar_sent_id_q[read_port] == 5'(c));
    assign write_sent = aw_sent_q[write_port] && (aw_sent_id_q[write_port] == 5'(c));
    assign read_back  = fill_hit && return_beat[c];

    always_ff @(posedge clk) begin
      if (rst) begin
        reads_sent_q[c]  <= 3'd0;
        writes_sent_q[c] <= 3'd0;
      end else begin
        reads_sent_q[c]  <= reads_sent_q[c] + {2'd0, read_sent} - {2'd0, read_back};
        writes_sent_q[c] <= writes_sent_q[c] + {2'd0, write_sent} - {2'd0, resp_hit};
      end
    end

    // ---------------------------------------------------------- CAM view
    assign ctx_valid[c]             = busy_q[c];
    assign ctx_free[c]              = !busy_q[c];
    assign ctx_page[c*49 +: 49]     = page_q[c];
    assign ctx_inflight[c*64 +: 64] = inflight_q[c];
    assign ctx_errored[c*64 +: 64]  = errored_q[c];
  end

  // ============================================================================
  // Line walker
  // ============================================================================

  // A fill takes the next four lines of a context into its slots, one line
  // a cycle. An eviction's first pass only drops the clean lines from its
  // in-flight mask and counts its blocks.
  typedef enum logic [1:0] {
    W_IDLE = 2'd0,
    W_LOAD = 2'd1,
    W_RUN  = 2'd2,
    W_DONE = 2'd3
  } walk_state_t;

  walk_state_t      walk_state;
  ctx_t             walk_last;
  logic [63:0]      walk_lines;
  logic [63:0]      walk_keep;
  logic [15:0]      walk_dirty;
  logic             walk_evict;
  logic [63:0]      walk_low;
  logic [7:0]       walk_group_any;
  logic [7:0]       walk_group_first;
  logic [7:0]       walk_group_bits;
  logic [7:0]       walk_bit_first;
  logic             walk_take;
  logic             walk_end;
  logic             walk_release;
  logic             walk_rel_grant;

  assign walk_take    = !walk_evict || walk_dirty[walk_rank[3:0]];
  assign walk_end     = (walk_group_any == 8'd0) || (walk_count == 3'd4);
  assign walk_slot_we = (walk_state == W_RUN) && !walk_end && walk_take && !walk_scan;
  assign walk_release = walk_scan && ((walk_lines & ~walk_keep) != 64'd0);
  assign walk_done    = (walk_state == W_DONE) && (!walk_release || walk_rel_grant);

  // Lowest line left, found as the first group of eight with a line and
  // the first line in that group. A flat 64-bit search closed the walker
  // loop with too many levels.
  for (genvar k = 0; k < 8; k++) begin : g_walk_group
    assign walk_group_any[k] = walk_left[8 * k +: 8] != 8'd0;
  end

  assign walk_group_first = first8(walk_group_any);

  always_comb begin
    walk_group_bits = 8'd0;
    for (int k = 0; k < 8; k++) begin
      walk_group_bits = walk_group_bits | (walk_left[8 * k +: 8] & {8{walk_group_first[k]}});
    end
  end

  assign walk_bit_first = first8(walk_group_bits);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      walk_low[8 * k +: 8] = walk_bit_first & {8{walk_group_first[k]}};
    end
  end

  assign walk_line = {index8(walk_group_first), index8(walk_bit_first)};

  // The slot write is registered once, because the line index would
  // otherwise fan out to every context's slots in the same cycle. The
  // slots are read only after the walk has ended.
  always_ff @(posedge clk) begin
    if (rst) begin
      take_valid_q <= 1'b0;
    end else begin
      take_valid_q <= walk_slot_we;
    end
  end

  always_ff @(posedge clk) begin
    if (walk_slot_we) begin
      take_ctx_q  <= walk_ctx;
      take_slot_q <= walk_count[1:0];
      take_line_q <= walk_line;
      take_rank_q <= walk_rank[3:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      walk_state <= W_IDLE;
      walk_last  <= CW'(NM - 1);
    end else begin
      case (walk_state)
        W_IDLE: begin
          if (want_walk != '0) begin
            walk_ctx   <= pick_next(want_walk, walk_last);
            walk_last  <= pick_next(want_walk, walk_last);
            walk_state <= W_LOAD;
          end
        end
        W_LOAD: begin
          walk_state <= W_RUN;
        end
        W_RUN: begin
          if (walk_end) begin
            walk_state <= W_DONE;
          end
        end
        default: begin
          if (walk_done) begin
            walk_state <= W_IDLE;
          end
        end
      endcase
    end
  end

  // Promotion slots start at 4k
  always_ff @(posedge clk) begin
    if (walk_state == W_LOAD) begin
      walk_lines <= walk_q[walk_ctx];
      walk_left  <= walk_q[walk_ctx];
      walk_keep  <= '0;
      walk_dirty <= dirty_q[walk_ctx];
      walk_evict <= evict_q[walk_ctx];
      walk_scan  <= state_q[walk_ctx] == C_SCAN;
      walk_rank  <= evict_q[walk_ctx] ? rank_q[walk_ctx] : {1'b0, batch_q[walk_ctx], 2'd0};
      walk_count <= 3'd0;
    end else if ((walk_state == W_RUN) && !walk_end) begin
      walk_left <= walk_left & ~walk_low;
      walk_rank <= walk_rank + 5'd1;
      if (walk_take) begin
        walk_keep  <= walk_keep | walk_low;
      end
      if (walk_take && !walk_scan) begin
        walk_count <= walk_count + 3'd1;
      end
    end
  end

  // ============================================================================
  // Block pops
  // ============================================================================

  ctx_t       pop_last;

  assign pop_done = pop_valid_q && pop_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_valid_q <= 1'b0;
      pop_last    <= CW'(NM - 1);
    end else if (pop_done) begin
      pop_valid_q <= 1'b0;
    end else if (!pop_valid_q && (want_pop != '0)) begin
      pop_valid_q <= 1'b1;
      pop_ctx_q   <= pick_next(want_pop, pop_last);
      pop_last    <= pick_next(want_pop, pop_last);
    end
  end

  // ============================================================================
  // Line masks: marks, commits and releases
  // ============================================================================

  typedef enum logic [1:0] {
    M_IDLE  = 2'd0,
    M_LOAD  = 2'd1,
    M_APPLY = 2'd2
  } mask_state_t;

  typedef enum logic [1:0] {
    K_MARK    = 2'd0,
    K_COMMIT  = 2'd1,
    K_RELEASE = 2'd2
  } mask_kind_t;

  mask_state_t mask_state;
  mask_kind_t  mask_kind_q;
  ctx_t        mask_last;
  logic        mask_error_q;
  logic        mask_cleared_q;
  logic        release_event;
  mask_kind_t  mask_kind;
  logic [3:0]  mask_slots;
  logic        mask_error;
  logic [63:0] mask_lines;
  logic        op_valid_q;

  always_comb begin
    mask_kind  = K_RELEASE;
    mask_slots = batch_mask_q[mask_ctx_q];
    mask_error = 1'b0;
    if (state_q[mask_ctx_q] == C_MARK) begin
      mask_kind  = K_MARK;
      mask_slots = start_q[mask_ctx_q];
    end else if (state_q[mask_ctx_q] == C_COMMIT) begin
      mask_kind  = K_COMMIT;
    end else if (state_q[mask_ctx_q] == C_MOVE) begin
      mask_slots = (rel_ok_q[mask_ctx_q] != 4'd0) ? rel_ok_q[mask_ctx_q] : (rel_err_q[mask_ctx_q] & ~report_q[mask_ctx_q]);
      mask_error = rel_ok_q[mask_ctx_q] == 4'd0;
    end
  end

  always_comb begin
    mask_lines = '0;
    for (int j = 0; j < 4; j++) begin
      if (mask_slots[j]) begin
        mask_lines[line_of[mask_ctx_q][j]] = 1'b1;
      end
    end
  end

  assign mark_done    = (mask_state == M_APPLY) && (mask_kind_q == K_MARK);
  // A commit waits for an empty op register rather than for op_ready,
  // which keeps the lookup's combinational ready out of the mask unit.
  assign commit_load  = (mask_state == M_APPLY) && (mask_kind_q == K_COMMIT) && !op_valid_q;
  assign release_done = (mask_state == M_APPLY) && (mask_kind_q == K_RELEASE);

  // An error release met by a log clear after its slots were taken is not
  // sent, because the clear has put those lines up for a retry
  assign release_event = release_done && !(mask_error_q && (mask_cleared_q || err_clear));

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_state <= M_IDLE;
      mask_last  <= CW'(NM - 1);
    end else begin
      case (mask_state)
        M_IDLE: begin
          if (want_mask != '0) begin
            mask_ctx_q <= pick_next(want_mask, mask_last);
            mask_last  <= pick_next(want_mask, mask_last);
            mask_state <= M_LOAD;
          end
        end
        M_LOAD: begin
          mask_kind_q    <= mask_kind;
          mask_slots_q   <= mask_slots;
          mask_error_q   <= mask_error;
          mask_cleared_q <= err_clear;
          mask_lines_q   <= mask_lines;
          mask_state     <= M_APPLY;
        end
        default: begin
          if (mark_done || commit_load || release_done) begin
            mask_state <= M_IDLE;
          end
        end
      endcase
    end
  end

  // ------------------------------------------------------------ commit operation
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid_q <= 1'b0;
    end else if (commit_load) begin
      op_valid_q <= 1'b1;
    end else if (op_ready) begin
      op_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_load) begin
      op_ctx   <= 5'(mask_ctx_q);
      op_set   <= page_q[mask_ctx_q][8:0];
      op_way   <= way_q[mask_ctx_q];
      op_block <= batch_q[mask_ctx_q];
      op_ptr   <= ptr_q[mask_ctx_q][batch_q[mask_ctx_q]];
      op_lines <= mask_lines_q;
    end
  end

  assign op_valid = op_valid_q;

  // ------------------------------------------------------------ release output
  // Walker yields to the mask unit
  assign walk_rel_grant = !release_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      rel_valid_q <= 1'b0;
    end else begin
      rel_valid_q <= release_event || ((walk_state == W_DONE) && walk_release);
    end
  end

  always_ff @(posedge clk) begin
    if (release_done) begin
      rel_ctx_q   <= mask_ctx_q;
      rel_lines_q <= mask_lines_q;
      rel_error_q <= mask_error_q;
    end else if ((walk_state == W_DONE) && walk_release) begin
      rel_ctx_q   <= walk_ctx;
      rel_lines_q <= walk_lines & ~walk_keep;
      rel_error_q <= 1'b0;
    end
  end

  assign rel_valid = rel_valid_q;
  assign rel_ctx   = 5'(rel_ctx_q);
  assign rel_lines = rel_lines_q;
  assign rel_error = rel_error_q;

  // ============================================================================
  // Page hazard check
  // ============================================================================

  typedef enum logic [1:0] {
    H_IDLE = 2'd0,
    H_LOAD = 2'd1,
    H_ASK  = 2'd2
  } check_state_t;

  check_state_t check_state;
  ctx_t         check_last;
  logic [48:0]  check_page_q;

  assign chk_valid = check_state == H_ASK;
  assign chk_page  = check_page_q;
  assign check_ok  = (check_state == H_ASK) && !chk_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      check_state <= H_IDLE;
      check_last  <= CW'(NM - 1);
    end else begin
      case (check_state)
        H_IDLE: begin
          if (want_check != '0) begin
            check_ctx_q <= pick_next(want_check, check_last);
            check_last  <= pick_next(want_check, check_last);
            check_state <= H_LOAD;
          end
        end
        H_LOAD: begin
          check_state <= H_ASK;
        end
        default: begin
          check_state <= H_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (check_state == H_LOAD) begin
      check_page_q <= page_q[check_ctx_q];
    end
  end

  // ============================================================================
  // Block returns
  // ============================================================================

  typedef enum logic [1:0] {
    P_IDLE = 2'd0,
    P_LOAD = 2'd1,
    P_RUN  = 2'd2
  } push_state_t;

  push_state_t     push_state;
  ctx_t            push_last_ctx;
  logic [3:0][10:0] push_ptrs;
  logic [1:0]      push_index;
  logic [1:0]      push_end;
  logic [2:0]      push_unreserve;
  logic            push_abort;
  logic            alloc_push;

  assign alloc_push = push_state == P_RUN;
  assign push_done  = (push_state == P_RUN) && (push_index == push_end);

  always_ff @(posedge clk) begin
    if (rst) begin
      push_state    <= P_IDLE;
      push_last_ctx <= CW'(NM - 1);
    end else begin
      case (push_state)
        P_IDLE: begin
          if (want_push != '0) begin
            push_ctx_q    <= pick_next(want_push, push_last_ctx);
            push_last_ctx <= pick_next(want_push, push_last_ctx);
            push_state    <= P_LOAD;
          end
        end
        P_LOAD: begin
          push_state <= P_RUN;
        end
        default: begin
          if (push_done) begin
            push_state <= P_IDLE;
          end
        end
      endcase
    end
  end

  // An aborted promotion returns its open block and frees the reservations
  // of the blocks it never popped. An eviction returns every block it held.
  always_ff @(posedge clk) begin
    if (push_state == P_LOAD) begin
      push_ptrs      <= ptr_q[push_ctx_q];
      push_abort     <= !evict_q[push_ctx_q];
      push_index     <= evict_q[push_ctx_q] ? 2'd0 : batch_q[push_ctx_q];
      push_end       <= evict_q[push_ctx_q] ? 2'(blocks_q[push_ctx_q] - 3'd1) : batch_q[push_ctx_q];
      push_unreserve <= evict_q[push_ctx_q] ? 3'd0 : blocks_q[push_ctx_q] - {1'b0, batch_q[push_ctx_q]} - 3'd1;
    end else if ((push_state == P_RUN) && !push_done) begin
      push_index <= push_index + 2'd1;
    end
  end

  // ============================================================================
  // Error log
  // ============================================================================

  typedef enum logic [0:0] {
    E_IDLE = 1'b0,
    E_LOAD = 1'b1
  } report_state_t;

  report_state_t report_state;
  ctx_t          report_last;
  logic          report_port;
  logic [63:0]   report_addr;
  logic [3:0]    report_rank;

  assign report_done = report_state == E_LOAD;
  assign report_slot = lowest4(report_q[report_ctx_q]);
  assign report_rank = rank_of[report_ctx_q][report_slot];

  // Port of the failed burst
  assign report_port = evict_q[report_ctx_q] == report_write_q[report_ctx_q][report_slot];

  always_comb begin
    if (report_port) begin
      report_addr = {page_q[report_ctx_q], slice, line_of[report_ctx_q][report_slot], 6'd0};
    end else begin
      report_addr = {near_base, ptr_q[report_ctx_q][report_rank[3:2]], report_rank[1:0], 6'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      report_state <= E_IDLE;
      report_last  <= CW'(NM - 1);
    end else if (report_state == E_LOAD) begin
      report_state <= E_IDLE;
    end else if (want_report != '0) begin
      report_ctx_q <= pick_next(want_report, report_last);
      report_last  <= pick_next(want_report, report_last);
      report_state <= E_LOAD;
    end
  end

  // Bus faults, one held per port until the log takes it. A stray
  // response or a wrong rlast has no burst address, so it is logged with
  // address zero and the response code seen on the bus.
  logic [1:0]      fault_valid_q;
  logic [1:0]      fault_write_q;
  logic [1:0][1:0] fault_resp_q;
  logic            fault_log;
  logic            fault_port;

  assign fault_log  = !report_done && (fault_valid_q != 2'b00);
  assign fault_port = !fault_valid_q[0];

  for (genvar p = 0; p < 2; p++) begin : g_fault
    always_ff @(posedge clk) begin
      if (rst) begin
        fault_valid_q[p] <= 1'b0;
      end else if (!fault_valid_q[p] && (r_stray[p] || r_misframed[p] || b_stray[p])) begin
        fault_valid_q[p] <= 1'b1;
      end else if (fault_log && (fault_port == (p == 1))) begin
        fault_valid_q[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (!fault_valid_q[p] && (r_stray[p] || r_misframed[p])) begin
        fault_write_q[p] <= 1'b0;
        fault_resp_q[p]  <= port_r_resp[p];
      end else if (!fault_valid_q[p] && b_stray[p]) begin
        fault_write_q[p] <= 1'b1;
        fault_resp_q[p]  <= port_b_resp[p];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      err_event <= 1'b0;
    end else begin
      err_event <= report_done || fault_log;
    end
  end

  always_ff @(posedge clk) begin
    if (report_done) begin
      err_port    <= report_port;
      err_channel <= report_write_q[report_ctx_q][report_slot];
      err_resp    <= report_resp_q[report_ctx_q][report_slot];
      err_addr    <= report_addr;
    end else if (fault_log) begin
      err_port    <= fault_port;
      err_channel <= fault_write_q[fault_port];
      err_resp    <= fault_resp_q[fault_port];
      err_addr    <= '0;
    end
  end

  // ============================================================================
  // AXI issue
  // ============================================================================

  // One issue register per port ([0] near, [1] far) separates the pick from
  // the address multiplexer. The context just picked sits out one pick,
  // because its slot state moves a cycle later.
  logic [1:0]          issue_valid_q;
  logic [1:0]          issue_fire;
  logic [1:0][CW-1:0]  issue_last;
  logic [1:0]          issue_ar_ready;
  logic [1:0]          issue_aw_ready;
  logic [1:0][63:0]    issue_addr;
  logic [1:0]          issue_handoff;
  logic [1:0]          issue_room;
  logic [1:0][NM-1:0]  issue_request;
  logic [1:0][2:0]     write_queue_count;
  logic [NM-1:0]       evict_vector;

  for (genvar c = 0; c < NM; c++) begin : g_evict_vector
    assign evict_vector[c] = evict_q[c];
  end

  // A write needs room in its W order queue for itself and for a write
  // that may still wait in the issue register
  for (genvar p = 0; p < 2; p++) begin : g_issue_room
    assign issue_room[p] = write_queue_count[p] < 3'd3;
  end

  assign issue_request[0] = (want_read & evict_vector) | (want_write & ~evict_vector & {NM{issue_room[0]}});
  assign issue_request[1] = (want_read & ~evict_vector) | (want_write & evict_vector & {NM{issue_room[1]}});

  for (genvar p = 0; p < 2; p++) begin : g_issue
    ctx_t          picked;
    logic          picked_write;
    logic [1:0]    picked_slot;
    logic [NM-1:0] eligible;
    logic [NM-1:0] grant;
    logic [NM-1:0] port_write;
    logic [NM-1:0] port_slot_low;
    logic [NM-1:0] port_slot_high;

    // Per-context slot for this port
    for (genvar c = 0; c < NM; c++) begin : g_eligible
      assign eligible[c]       = issue_request[p][c] && !(issue_new_q[p] && (issue_ctx_q[p] == CW'(c)));
      assign port_write[c]     = evict_q[c] == (p == 1);
      assign port_slot_low[c]  = port_write[c] ? write_slot[c][0] : read_slot[c][0];
      assign port_slot_high[c] = port_write[c] ? write_slot[c][1] : read_slot[c][1];
    end

    assign grant            = pick_first(eligible, issue_last[p]);
    assign picked           = index_of(grant);
    assign picked_write     = (grant & port_write) != '0;
    assign picked_slot      = {(grant & port_slot_high) != '0, (grant & port_slot_low) != '0};
    assign issue_handoff[p] = issue_valid_q[p] && (issue_write_q[p] ? issue_aw_ready[p] : issue_ar_ready[p]);
    assign issue_fire[p]    = (!issue_valid_q[p] || issue_handoff[p]) && (eligible != '0);

    always_ff @(posedge clk) begin
      if (rst) begin
        issue_new_q[p] <= 1'b0;
      end else begin
        issue_new_q[p] <= issue_fire[p];
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        issue_valid_q[p] <= 1'b0;
        issue_last[p]    <= CW'(NM - 1);
      end else if (issue_fire[p]) begin
        issue_valid_q[p] <= 1'b1;
        issue_last[p]    <= picked;
      end else if (issue_handoff[p]) begin
        issue_valid_q[p] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        issue_ctx_q[p] <= '0;
      end else if (issue_fire[p]) begin
        issue_ctx_q[p] <= picked;
      end
    end

    always_ff @(posedge clk) begin
      if (issue_fire[p]) begin
        issue_write_q[p] <= picked_write;
        issue_slot_q[p]  <= picked_slot;
      end
    end
  end

  // Burst addresses
  // A slot keeps only its rank in the page, and the near address is built
  // from the block pointer after the context is picked.
  logic [3:0] issue_rank;

  assign issue_rank    = rank_of[issue_ctx_q[0]][issue_slot_q[0]];
  assign issue_addr[0] = {near_base, ptr_q[issue_ctx_q[0]][issue_rank[3:2]], issue_rank[1:0], 6'd0};
  assign issue_addr[1] = {page_q[issue_ctx_q[1]], slice, line_of[issue_ctx_q[1]][issue_slot_q[1]], 6'd0};

  // ============================================================================
  // Write data order
  // ============================================================================

  // W beats in AW order
  logic [1:0][3:0][6:0] write_queue_entry;
  logic [1:0][1:0]      write_queue_head;
  logic [1:0][1:0]      write_queue_tail;
  logic [1:0]           write_queue_beat;
  logic [1:0]           drain_valid;
  logic [1:0]           drain_ready;
  logic [1:0][6:0]      drain_slot;
  logic [1:0]           write_queue_push;
  logic [1:0]           write_queue_pop;

  for (genvar p = 0; p < 2; p++) begin : g_wq
    assign write_queue_push[p]     = issue_handoff[p] && issue_write_q[p];
    assign drain_valid[p] = write_queue_count[p] != 3'd0;
    assign drain_slot[p]  = write_queue_entry[p][write_queue_head[p]];
    assign write_queue_pop[p]      = drain_valid[p] && drain_ready[p] && write_queue_beat[p];

    always_ff @(posedge clk) begin
      if (rst) begin
        write_queue_count[p] <= 3'd0;
        write_queue_head[p]  <= 2'd0;
        write_queue_tail[p]  <= 2'd0;
        write_queue_beat[p]  <= 1'b0;
      end else begin
        write_queue_count[p] <= write_queue_count[p] + {2'd0, write_queue_push[p]} - {2'd0, write_queue_pop[p]};
        if (write_queue_push[p]) begin
          write_queue_tail[p] <= write_queue_tail[p] + 2'd1;
        end
        if (write_queue_pop[p]) begin
          write_queue_head[p] <= write_queue_head[p] + 2'd1;
        end
        if (drain_valid[p] && drain_ready[p]) begin
          write_queue_beat[p] <= !write_queue_beat[p];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (write_queue_push[p]) begin
        write_queue_entry[p][write_queue_tail[p]] <= {5'(issue_ctx_q[p]), issue_slot_q[p]};
      end
    end
  end

  // ============================================================================
  // Read data and write responses
  // ============================================================================

  // A burst counts as outstanding from its address handshake at the port,
  // because an address can wait in the issue register or slice while a beat
  // with its ID arrives. The handshake is registered, and the count still
  // rises before the earliest response leaves the R or B slice.
  always_ff @(posedge clk) begin
    if (rst) begin
      ar_sent_q <= 2'b00;
      aw_sent_q <= 2'b00;
    end else begin
      ar_sent_q <= {far_axi_arvalid && far_axi_arready, near_axi_arvalid && near_axi_arready};
      aw_sent_q <= {far_axi_awvalid && far_axi_awready, near_axi_awvalid && near_axi_awready};
    end
  end

  always_ff @(posedge clk) begin
    ar_sent_id_q <= {far_axi_arid, near_axi_arid};
    aw_sent_id_q <= {far_axi_awid, near_axi_awid};
  end

  // Same-ID responses return in issue order, and a context issues its lines
  // in slot order, so a read beat belongs to the lowest slot still reading
  // and a write response to the lowest slot still writing. A response whose
  // ID has nothing of that kind outstanding on the port is taken off the bus
  // and logged, so that it cannot move another context's slots. The ID is
  // range-checked because the context index is narrower than the AXI ID.
  for (genvar p = 0; p < 2; p++) begin : g_return
    ctx_t r_ctx;
    ctx_t b_ctx;

    assign r_ctx             = CW'(port_r_id[p]);
    assign b_ctx             = CW'(port_b_id[p]);
    assign r_owned[p]        = (port_r_id[p] < 5'(NM)) && reads_open[r_ctx] && (evict_vector[r_ctx] == (p == 0));
    assign b_owned[p]        = (port_b_id[p] < 5'(NM)) && writes_open[b_ctx] && (evict_vector[b_ctx] == (p == 1));
    assign fill_valid[p]     = port_r_valid[p] && r_owned[p];
    assign fill_slot[p]      = {port_r_id[p], return_slot[r_ctx]};
    assign fill_beat[p]      = return_beat[r_ctx];
    assign port_r_ready[p]   = fill_ready[p] || !r_owned[p];
    assign fill_fire[p]      = fill_valid[p] && fill_ready[p];
    assign fill_ctx[p]       = r_ctx;
    assign fill_resp[p]      = port_r_resp[p];
    assign resp_fire[p]      = port_b_valid[p] && b_owned[p];
    assign resp_ctx[p]       = b_ctx;
    assign resp_code[p]      = port_b_resp[p];
    assign r_stray[p]        = port_r_valid[p] && !r_owned[p];
    assign r_misframed[p]    = fill_fire[p] && (port_r_last[p] != fill_beat[p]);
    assign b_stray[p]        = port_b_valid[p] && !b_owned[p];
  end

  // ============================================================================
  // Units
  // ============================================================================

  // ------------------------------------------------------------ AXI managers
  logic [1:0]        port_idle;
  logic [1:0]        write_data_valid;
  logic [1:0][1:0]   write_data_level;
  logic [1:0][255:0] write_data;
  logic [1:0]        write_last;

  // The scheduler takes every B beat at once and the line buffer every near
  // R beat, so those slices need one entry
  lme_axi_manager #(
    .B_ENTRIES (1),
    .R_ENTRIES (1)
  ) u_axi_near (
    .clk         (clk),
    .rst         (rst),
    .ar_valid    (issue_valid_q[0] && !issue_write_q[0]),
    .ar_ready    (issue_ar_ready[0]),
    .ar_id       (5'(issue_ctx_q[0])),
    .ar_addr     (issue_addr[0]),
    .aw_valid    (issue_valid_q[0] && issue_write_q[0]),
    .aw_ready    (issue_aw_ready[0]),
    .aw_id       (5'(issue_ctx_q[0])),
    .aw_addr     (issue_addr[0]),
    .w_valid     (write_data_valid[0]),
    .w_level     (write_data_level[0]),
    .w_data      (write_data[0]),
    .w_last      (write_last[0]),
    .b_valid     (port_b_valid[0]),
    .b_ready     (1'b1),
    .b_id        (port_b_id[0]),
    .b_resp      (port_b_resp[0]),
    .r_valid     (port_r_valid[0]),
    .r_ready     (port_r_ready[0]),
    .r_id        (port_r_id[0]),
    .r_data      (port_r_data[0]),
    .r_resp      (port_r_resp[0]),
    .r_last      (port_r_last[0]),
    .idle        (port_idle[0]),
    .axi_awvalid (near_axi_awvalid),
    .axi_awready (near_axi_awready),
    .axi_awid    (near_axi_awid),
    .axi_awaddr  (near_axi_awaddr),
    .axi_awlen   (near_axi_awlen),
    .axi_awsize  (near_axi_awsize),
    .axi_awburst (near_axi_awburst),
    .axi_wvalid  (near_axi_wvalid),
    .axi_wready  (near_axi_wready),
    .axi_wdata   (near_axi_wdata),
    .axi_wstrb   (near_axi_wstrb),
    .axi_wlast   (near_axi_wlast),
    .axi_bvalid  (near_axi_bvalid),
    .axi_bready  (near_axi_bready),
    .axi_bid     (near_axi_bid),
    .axi_bresp   (near_axi_bresp),
    .axi_arvalid (near_axi_arvalid),
    .axi_arready (near_axi_arready),
    .axi_arid    (near_axi_arid),
    .axi_araddr  (near_axi_araddr),
    .axi_arlen   (near_axi_arlen),
    .axi_arsize  (near_axi_arsize),
    .axi_arburst (near_axi_arburst),
    .axi_rvalid  (near_axi_rvalid),
    .axi_rready  (near_axi_rready),
    .axi_rid     (near_axi_rid),
    .axi_rdata   (near_axi_rdata),
    .axi_rresp   (near_axi_rresp),
    .axi_rlast   (near_axi_rlast)
  );

  lme_axi_manager #(
    .B_ENTRIES (1),
    .R_ENTRIES (2)
  ) u_axi_far (
    .clk         (clk),
    .rst         (rst),
    .ar_valid    (issue_valid_q[1] && !issue_write_q[1]),
    .ar_ready    (issue_ar_ready[1]),
    .ar_id       (5'(issue_ctx_q[1])),
    .ar_addr     (issue_addr[1]),
    .aw_valid    (issue_valid_q[1] && issue_write_q[1]),
    .aw_ready    (issue_aw_ready[1]),
    .aw_id       (5'(issue_ctx_q[1])),
    .aw_addr     (issue_addr[1]),
    .w_valid     (write_data_valid[1]),
    .w_level     (write_data_level[1]),
    .w_data      (write_data[1]),
    .w_last      (write_last[1]),
    .b_valid     (port_b_valid[1]),
    .b_ready     (1'b1),
    .b_id        (port_b_id[1]),
    .b_resp      (port_b_resp[1]),
    .r_valid     (port_r_valid[1]),
    .r_ready     (port_r_ready[1]),
    .r_id        (port_r_id[1]),
    .r_data      (port_r_data[1]),
    .r_resp      (port_r_resp[1]),
    .r_last      (port_r_last[1]),
    .idle        (port_idle[1]),
    .axi_awvalid (far_axi_awvalid),
    .axi_awready (far_axi_awready),
    .axi_awid    (far_axi_awid),
    .axi_awaddr  (far_axi_awaddr),
    .axi_awlen   (far_axi_awlen),
    .axi_awsize  (far_axi_awsize),
    .axi_awburst (far_axi_awburst),
    .axi_wvalid  (far_axi_wvalid),
    .axi_wready  (far_axi_wready),
    .axi_wdata   (far_axi_wdata),
    .axi_wstrb   (far_axi_wstrb),
    .axi_wlast   (far_axi_wlast),
    .axi_bvalid  (far_axi_bvalid),
    .axi_bready  (far_axi_bready),
    .axi_bid     (far_axi_bid),
    .axi_bresp   (far_axi_bresp),
    .axi_arvalid (far_axi_arvalid),
    .axi_arready (far_axi_arready),
    .axi_arid    (far_axi_arid),
    .axi_araddr  (far_axi_araddr),
    .axi_arlen   (far_axi_arlen),
    .axi_arsize  (far_axi_arsize),
    .axi_arburst (far_axi_arburst),
    .axi_rvalid  (far_axi_rvalid),
    .axi_rready  (far_axi_rready),
    .axi_rid     (far_axi_rid),
    .axi_rdata   (far_axi_rdata),
    .axi_rresp   (far_axi_rresp),
    .axi_rlast   (far_axi_rlast)
  );

  // ------------------------------------------------------------ line buffer
  logic buffer_idle;

  lme_line_buffer u_line_buffer (
    .clk         (clk),
    .rst         (rst),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill_slot   (fill_slot),
    .fill_beat   (fill_beat),
    .fill_data   (port_r_data),
    .drain_valid (drain_valid),
    .drain_ready (drain_ready),
    .drain_slot  (drain_slot),
    .drain_beat  (write_queue_beat),
    .data_valid  (write_data_valid),
    .data_level  (write_data_level),
    .data        (write_data),
    .data_last   (write_last),
    .idle        (buffer_idle),
    .bist_sel    (bist_sel),
    .bist_ce     (bist_ce),
    .bist_we     (bist_we),
    .bist_addr   (bist_addr),
    .bist_wbit   (bist_wbit),
    .bist_rd     (bist_rd),
    .bist_exp    (bist_exp),
    .bist_clear  (bist_clear),
    .bist_fail   (bist_fail[5:2])
  );

  // ------------------------------------------------------------ block allocator
  logic [11:0] free_count;

  lme_allocator u_allocator (
    .clk             (clk),
    .rst             (rst),
    .pop_valid       (pop_valid_q),
    .pop_ready       (pop_ready),
    .pop_ptr         (pop_ptr),
    .push_valid      (alloc_push),
    .push_ptr        (push_ptrs[push_index]),
    .reserve_valid   (open_valid && !open_evict),
    .reserve_count   (open_blocks),
    .unreserve_valid (push_done && push_abort),
    .unreserve_count (push_unreserve),
    .free_count      (free_count),
    .free_unreserved (free_unreserved),
    .bist_sel        (bist_sel),
    .bist_ce         (bist_ce),
    .bist_we         (bist_we),
    .bist_addr       (bist_addr),
    .bist_wbit       (bist_wbit),
    .bist_rd         (bist_rd),
    .bist_exp        (bist_exp),
    .bist_clear      (bist_clear),
    .bist_fail       (bist_fail[1:0])
  );

  assign free_blocks = free_count;

  // ============================================================================
  // Status and events
  // ============================================================================

  logic [5:0] moved_pending;
  logic [2:0] moved_add;
  logic       any_busy;

  // Lines moved
  always_comb begin
    moved_add = 3'd0;
    if (commit_load || (release_done && evict_q[mask_ctx_q] && !mask_error_q)) begin
      for (int j = 0; j < 4; j++) begin
        moved_add = moved_add + {2'd0, mask_slots_q[j]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      moved_pending <= 6'd0;
    end else begin
      moved_pending <= moved_pending + {3'd0, moved_add} - {5'd0, ev_line_moved};
    end
  end

  assign ev_line_moved = moved_pending != 6'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_promotion <= 1'b0;
      ev_eviction  <= 1'b0;
    end else begin
      ev_promotion <= open_valid && !open_evict;
      ev_eviction  <= open_valid && open_evict;
    end
  end

  always_comb begin
    any_busy = 1'b0;
    for (int c = 0; c < NM; c++) begin
      any_busy = any_busy | busy_q[c];
    end
  end

  // Idle is decoded from registers without a further register, because
  // the scheduler clock gate closes on it and the state that opens a
  // context must hold it low from that same edge.
  assign idle = !any_busy && (issue_valid_q == 2'd0) && (write_queue_count == '0) && (port_idle == 2'b11) && buffer_idle
              && !op_valid_q && (moved_pending == 6'd0) && (fault_valid_q == 2'b00) && !err_event;

endmodule
