// ============================================================================
// lme_inflight.sv  In-flight line check and wait buffer
// ============================================================================

module lme_inflight
  import lme_pkg::*;
#(
  parameter int NM          = 16,
  parameter int QUEUE_DEPTH = 5
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 unit_reset,
  input  logic [63:19]         near_base,

  // context view of the scheduler
  input  logic [NM-1:0]        ctx_valid,
  input  logic [NM*49-1:0]     ctx_page,
  input  logic [NM*64-1:0]     ctx_inflight,
  input  logic [NM*64-1:0]     ctx_errored,
  output logic [NM-1:0]        ctx_named,

  // opens and installs at the end of S3
  input  logic                 open_valid,
  input  logic                 open_evict,
  input  logic [4:0]           open_ctx,
  input  logic [1:0]           open_way,
  input  logic                 install_valid,
  input  logic [1:0]           install_way,

  // reservation of the request in S0
  input  logic                 reserve,
  input  logic [3:0]           reserve_index,
  input  logic                 accept_open,
  input  logic [2:0]           host_in_pipe,
  output logic [3:0]           free_index,
  output logic                 accept_room,
  output logic                 accept_withhold,

  // probe in S2
  input  logic                 probe_host,
  input  logic                 probe_valid,
  input  logic [48:0]          probe_page,
  input  logic [5:0]           probe_line,
  input  logic [63:0]          probe_line_onehot,
  input  logic                 probe_write,
  input  logic [3:0]           probe_index,
  input  logic                 next_probe_valid,
  input  logic [48:0]          next_probe_page,
  input  logic [5:0]           next_probe_line,
  input  logic [48:0]          s3_page,
  input  logic [5:0]           s3_line,
  output logic [3:0]           way_has_ctx,
  output logic                 page_has_ctx,
  output logic                 s3_wait,

  // commit in S3
  input  logic                 commit_fire,
  input  logic [4:0]           commit_ctx,
  input  logic [10:0]          commit_ptr,
  input  logic [23:0]          commit_line,
  input  logic [3:0]           commit_line_en,
  output logic [3:0]           commit_fold,

  // releases outside the pipeline
  input  logic                 rel_valid,
  input  logic [4:0]           rel_ctx,
  input  logic [63:0]          rel_lines,
  input  logic                 rel_error,

  // host operation in S4
  input  logic                 s4_valid,
  input  logic                 s4_error,
  input  logic [63:0]          s4_addr,
  input  logic                 s4_write,
  input  logic [15:0]          s4_tag,
  input  logic                 s4_far,
  input  logic [10:0]          s4_ptr,
  input  logic [1:0]           s4_offset,

  // output queues
  output logic                 near_push,
  output logic [129:0]         near_push_data,
  output logic                 far_push,
  output logic [80:0]          far_push_data,
  output logic                 rsp_push,
  output logic [17:0]          rsp_push_data,
  input  logic [2:0]           near_count,
  input  logic [2:0]           far_count,
  input  logic [2:0]           rsp_count,
  input  logic [QUEUE_DEPTH-1:0]     near_held_valid,
  input  logic [QUEUE_DEPTH*130-1:0] near_held_data,
  input  logic [QUEUE_DEPTH-1:0]     far_held_valid,
  input  logic [QUEUE_DEPTH*81-1:0]  far_held_data,

  // page hazard check
  input  logic                 chk_valid,
  input  logic [48:0]          chk_page,
  input  logic                 pipe_busy,
  output logic                 chk_busy,

  // status
  output logic                 empty,
  output logic                 ev_parked
);

  localparam int ENTRIES = WAIT_ENTRIES;

  localparam logic [1:0] TO_NEAR  = 2'd0;
  localparam logic [1:0] TO_FAR   = 2'd1;
  localparam logic [1:0] TO_ERROR = 2'd2;

  // --------------------------------------------------------------------------
  // Wait buffer state
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] reserved_q;
  logic [ENTRIES-1:0] parked_q;
  logic [ENTRIES-1:0] waiting_q;
  logic [ENTRIES-1:0] blocked_q;
  logic [ENTRIES-1:0] follower_q;
  logic [3:0]         blocker_q [ENTRIES];
  logic [4:0]         ctx_q     [ENTRIES];
  logic [63:0]        addr_q    [ENTRIES];
  logic               write_q   [ENTRIES];
  logic [15:0]        tag_q     [ENTRIES];
  logic [1:0]         target_q  [ENTRIES];
  logic [10:0]        ptr_q     [ENTRIES];
  logic [1:0]         offset_q  [ENTRIES];
  logic [ENTRIES-1:0] older_q   [ENTRIES];

  // --------------------------------------------------------------------------
  // Release events
  // --------------------------------------------------------------------------

  // A commit moves a waiting line to near, a release sends it far or answers
  // it with an error; both are compared with every op from its probe onward
  function automatic logic [15:0] release_of(logic       waiting,
                                             logic [4:0] ctx,
                                             logic [5:0] line,
                                             logic       fire,
                                             logic [4:0] fire_ctx,
                                             logic [10:0] fire_ptr,
                                             logic [23:0] fire_line,
                                             logic [3:0] fire_en,
                                             logic       rel,
                                             logic [4:0] rel_context,
                                             logic [63:0] rel_mask,
                                             logic       rel_err);
    logic        hit;
    logic [1:0]  target;
    logic [10:0] ptr;
    logic [1:0]  offset;
    hit    = 1'b0;
    target = TO_FAR;
    ptr    = fire_ptr;
    offset = '0;
    if (waiting && fire && ctx == fire_ctx) begin
      for (int j = 0; j < 4; j++) begin
        if (fire_en[j] && fire_line[6*j +: 6] == line) begin
          hit    = 1'b1;
          target = TO_NEAR;
          offset = 2'(j);
        end
      end
    end
    if (waiting && rel && ctx == rel_context && rel_mask[line]) begin
      hit    = 1'b1;
      target = rel_err ? TO_ERROR : TO_FAR;
    end
    return {hit, target, ptr, offset};
  endfunction

  // --------------------------------------------------------------------------
  // Context table and probe
  // --------------------------------------------------------------------------

  logic [1:0]    ctx_way_q [NM];
  logic [NM-1:0] ctx_in_dir_q;
  logic [NM-1:0] page_match;
  logic [NM-1:0] line_inflight;
  logic [NM-1:0] line_errored;
  logic [4:0]    match_ctx;
  logic          x2_page_ctx_q;
  logic [4:0]    x2_ctx_q;

  // A promotion keeps its way, an eviction's page is back in the directory only
  // if a later miss installs it again
  always_comb begin
    way_has_ctx = '0;
    for (int c = 0; c < NM; c++) begin
      if (ctx_valid[c] && ctx_in_dir_q[c] && ctx_page[c*49 +: 9] == probe_page[8:0]) begin
        way_has_ctx[ctx_way_q[c]] = 1'b1;
      end
    end
  end

  // The line is picked from each context first, so only one bit per context
  // meets the page match
  always_comb begin
    match_ctx = '0;
    for (int c = 0; c < NM; c++) begin
      page_match[c]    = ctx_valid[c] && ctx_page[c*49 +: 49] == probe_page;
      line_inflight[c] = |(ctx_inflight[c*64 +: 64] & probe_line_onehot);
      line_errored[c]  = |(ctx_errored[c*64 +: 64] & probe_line_onehot);
      if (page_match[c]) begin
        match_ctx = match_ctx | 5'(c);
      end
    end
  end

  assign page_has_ctx = |page_match;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NM; c++) begin
      if (rst || unit_reset) begin
        ctx_in_dir_q[c] <= 1'b0;
      end else if (open_valid && open_ctx == 5'(c)) begin
        ctx_in_dir_q[c] <= ~open_evict;
      end else if (install_valid && x2_page_ctx_q && x2_ctx_q == 5'(c)) begin
        ctx_in_dir_q[c] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < NM; c++) begin
      if (open_valid && open_ctx == 5'(c)) begin
        ctx_way_q[c] <= open_way;
      end else if (install_valid && x2_page_ctx_q && x2_ctx_q == 5'(c)) begin
        ctx_way_q[c] <= install_way;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Output room and wait-buffer release
  // --------------------------------------------------------------------------

  logic [3:0]         room_base;
  logic               room_near;
  logic               room_far;
  logic               room_rsp;
  logic [ENTRIES-1:0] ready_entry;
  logic [ENTRIES-1:0] can_leave;
  logic [ENTRIES-1:0] leave_onehot;
  logic               leave;
  logic               s4_push;

  // Every host op in the pipeline holds one place in each queue, and so does a
  // request that may be accepted at the end of this cycle
  assign room_base = {1'b0, host_in_pipe} + {3'b0, accept_open} + 4'd1;
  assign room_near = {1'b0, near_count} + room_base <= 4'(QUEUE_DEPTH);
  assign room_far  = {1'b0, far_count} + room_base <= 4'(QUEUE_DEPTH);
  assign room_rsp  = {1'b0, rsp_count} + room_base <= 4'(QUEUE_DEPTH);

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      ready_entry[i] = parked_q[i] & ~waiting_q[i] & ~blocked_q[i];
      case (target_q[i])
        TO_NEAR: can_leave[i] = ready_entry[i] & room_rsp & room_near;
        TO_FAR:  can_leave[i] = ready_entry[i] & room_rsp & room_far;
        default: can_leave[i] = ready_entry[i] & room_rsp;
      endcase
    end
  end

  // The oldest ready entry is picked from registers alone and leaves once its
  // own queue has room, which keeps the queue counts off the data multiplexer
  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      leave_onehot[i] = ready_entry[i] & ~|(ready_entry & older_q[i]);
    end
  end

  assign leave = |(leave_onehot & can_leave) & ~s4_push;

  // ------------------------------------------------------------ leaving entry
  logic [63:0] leave_addr;
  logic        leave_write;
  logic [15:0] leave_tag;
  logic [1:0]  leave_target;
  logic [10:0] leave_ptr;
  logic [1:0]  leave_offset;

  always_comb begin
    leave_addr   = '0;
    leave_write  = 1'b0;
    leave_tag    = '0;
    leave_target = '0;
    leave_ptr    = '0;
    leave_offset = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      leave_addr   = leave_addr | ({64{leave_onehot[i]}} & addr_q[i]);
      leave_write  = leave_write | (leave_onehot[i] & write_q[i]);
      leave_tag    = leave_tag | ({16{leave_onehot[i]}} & tag_q[i]);
      leave_target = leave_target | ({2{leave_onehot[i]}} & target_q[i]);
      leave_ptr    = leave_ptr | ({11{leave_onehot[i]}} & ptr_q[i]);
      leave_offset = leave_offset | ({2{leave_onehot[i]}} & offset_q[i]);
    end
  end

  // ------------------------------------------------------------ starvation
  logic [4:0] starve_count_q;

  always_ff @(posedge clk) begin
    if (rst || unit_reset || leave || !(|ready_entry)) begin
      starve_count_q <= '0;
    end else if (!starve_count_q[4]) begin
      starve_count_q <= starve_count_q + 5'd1;
    end
  end

  // Host slots are withheld once a ready entry has waited 16 cycles
  logic check_withhold;

  assign accept_withhold = starve_count_q[4] | check_withhold;

  // --------------------------------------------------------------------------
  // Probe results through S3 and S4
  // --------------------------------------------------------------------------

  logic        x2_host_q;
  logic        x2_ok_q;
  logic [3:0]  x2_index_q;
  logic [5:0]  x2_line_q;
  logic        x2_write_q;
  logic        x2_wait_q;
  logic        x2_error_q;
  logic        x2_blocked_q;
  logic [3:0]  x2_blocker_q;

  logic        x3_host_q;
  logic        x3_ok_q;
  logic [3:0]  x3_index_q;
  logic [5:0]  x3_line_q;
  logic        x3_write_q;
  logic [4:0]  x3_ctx_q;
  logic        x3_wait_q;
  logic        x3_error_q;
  logic        x3_final_q;
  logic [1:0]  x3_target_q;
  logic [10:0] x3_ptr_q;
  logic [1:0]  x3_offset_q;
  logic        x3_blocked_q;
  logic [3:0]  x3_blocker_q;

  // ------------------------------------------------------------ probe at S2
  logic               probe_inflight;
  logic               probe_errored;
  logic               probe_committed;
  logic               probe_released;
  logic [NM-1:0]      commit_at;
  logic [NM-1:0]      release_at;
  logic [ENTRIES-1:0] same_line;
  logic [ENTRIES-1:0] same_address_q;
  logic               ahead_same_q;
  logic               x3_parks;
  logic               x3_same;
  logic               behind;
  logic [3:0]         blocker;

  assign probe_inflight = |(page_match & line_inflight);
  assign probe_errored  = |(page_match & line_errored);

  // A commit at this edge clears its context's whole mask and the op in S3
  // then sees the new presence by forwarding
  always_comb begin
    for (int c = 0; c < NM; c++) begin
      commit_at[c]  = commit_fire && commit_ctx == 5'(c);
      release_at[c] = rel_valid && rel_ctx == 5'(c);
    end
  end

  assign probe_committed = |(page_match & commit_at);
  assign probe_released  = |(page_match & release_at) && |(rel_lines & probe_line_onehot);

  assign x3_parks = x3_ok_q & (x3_wait_q | x3_blocked_q);
  assign x3_same  = x3_parks && ahead_same_q;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      same_line[i] = parked_q[i]
                   && ~follower_q[i]
                   && !(leave && leave_onehot[i])
                   && same_address_q[i];
    end
  end

  always_comb begin
    blocker = '0;
    if (x3_same) begin
      blocker = x3_index_q;
    end else begin
      for (int i = ENTRIES - 1; i >= 0; i--) begin
        if (same_line[i]) begin
          blocker = 4'(i);
        end
      end
    end
  end

  assign behind = probe_valid & (x3_same | |same_line);

  always_ff @(posedge clk) begin
    if (rst || unit_reset) begin
      x2_host_q <= 1'b0;
      x2_ok_q   <= 1'b0;
    end else begin
      x2_host_q <= probe_host;
      x2_ok_q   <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_host) begin
      x2_index_q    <= probe_index;
      x2_line_q     <= probe_line;
      x2_write_q    <= probe_write;
      x2_ctx_q      <= match_ctx;
      x2_page_ctx_q <= page_has_ctx;
      x2_wait_q     <= probe_inflight & ~probe_errored & ~probe_committed & ~probe_released;
      x2_error_q    <= (probe_errored & ~probe_released) | (probe_released & rel_error);
      x2_blocked_q  <= behind;
      x2_blocker_q  <= blocker;
    end
  end

  // The wait flag is qualified by the slice check after the register,
  // because a refused request probes too and the CAM path has no slack
  logic x2_waiting;

  assign x2_waiting = x2_ok_q & x2_wait_q;
  assign s3_wait    = x2_waiting;

  // ------------------------------------------------------------ S3 to S4
  logic [15:0] x2_event;
  logic        x2_unblock;

  assign x2_event   = release_of(x2_waiting, x2_ctx_q, x2_line_q,
                                 commit_fire, commit_ctx, commit_ptr, commit_line, commit_line_en,
                                 rel_valid, rel_ctx, rel_lines, rel_error);
  assign x2_unblock = leave && leave_onehot[x2_blocker_q];

  always_ff @(posedge clk) begin
    if (rst || unit_reset) begin
      x3_host_q <= 1'b0;
      x3_ok_q   <= 1'b0;
    end else begin
      x3_host_q <= x2_host_q;
      x3_ok_q   <= x2_ok_q;
    end
  end

  always_ff @(posedge clk) begin
    if (x2_host_q) begin
      x3_index_q   <= x2_index_q;
      x3_line_q    <= x2_line_q;
      x3_write_q   <= x2_write_q;
      x3_ctx_q     <= x2_ctx_q;
      x3_wait_q    <= x2_waiting & ~x2_event[15];
      x3_error_q   <= x2_error_q;
      x3_blocked_q <= x2_blocked_q & ~x2_unblock;
      x3_blocker_q <= x2_blocker_q;
      x3_final_q   <= x2_event[15];
      x3_target_q  <= x2_event[14:13];
      x3_ptr_q     <= x2_event[12:2];
      x3_offset_q  <= x2_event[1:0];
    end
  end

  // ------------------------------------------------------------ S4 redirect
  logic [15:0] x3_event;
  logic        x3_unblock;
  logic        x3_park;
  logic [1:0]  own_target;
  logic [10:0] own_ptr;
  logic [1:0]  own_offset;

  assign x3_event   = release_of(x3_wait_q, x3_ctx_q, x3_line_q,
                                 commit_fire, commit_ctx, commit_ptr, commit_line, commit_line_en,
                                 rel_valid, rel_ctx, rel_lines, rel_error);
  assign x3_unblock = leave && leave_onehot[x3_blocker_q];
  assign x3_park    = x3_parks;
  assign s4_push    = s4_valid & ~x3_park;
  assign ev_parked  = x3_park;

  // A release seen on the way wins over an error and over the lookup's own redirect
  always_comb begin
    if (x3_final_q) begin
      own_target = x3_target_q;
      own_ptr    = x3_ptr_q;
      own_offset = x3_offset_q;
    end else if (s4_error || x3_error_q) begin
      own_target = TO_ERROR;
      own_ptr    = s4_ptr;
      own_offset = s4_offset;
    end else begin
      own_target = s4_far ? TO_FAR : TO_NEAR;
      own_ptr    = s4_ptr;
      own_offset = s4_offset;
    end
  end

  // --------------------------------------------------------------------------
  // Wait buffer entries
  // --------------------------------------------------------------------------

  logic [ENTRIES-1:0] follow_set;

  always_comb begin
    follow_set = '0;
    if (behind) begin
      follow_set[blocker] = 1'b1;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        allocate;
    logic        enter;
    logic        free;
    logic [15:0] entry_event;
    logic        unblock;

    assign allocate    = reserve && reserve_index == 4'(i);
    assign enter       = x3_park && x3_index_q == 4'(i);
    assign free        = (s4_push && x3_host_q && x3_index_q == 4'(i)) || (leave && leave_onehot[i]);
    assign entry_event = release_of(parked_q[i] & waiting_q[i], ctx_q[i], addr_q[i][11:6],
                                    commit_fire, commit_ctx, commit_ptr, commit_line, commit_line_en,
                                    rel_valid, rel_ctx, rel_lines, rel_error);
    assign unblock     = leave && leave_onehot[blocker_q[i]];

    // ---------------------------------------------------------- control
    always_ff @(posedge clk) begin
      if (rst || unit_reset) begin
        reserved_q[i] <= 1'b0;
        parked_q[i]   <= 1'b0;
      end else if (allocate) begin
        reserved_q[i] <= 1'b1;
        parked_q[i]   <= 1'b0;
      end else if (enter) begin
        parked_q[i]   <= 1'b1;
      end else if (free) begin
        reserved_q[i] <= 1'b0;
        parked_q[i]   <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (enter) begin
        waiting_q[i]  <= x3_wait_q & ~x3_event[15];
        blocked_q[i]  <= x3_blocked_q & ~x3_unblock;
        follower_q[i] <= follow_set[i];
      end else begin
        if (entry_event[15]) begin
          waiting_q[i] <= 1'b0;
        end
        if (parked_q[i] && blocked_q[i] && unblock) begin
          blocked_q[i] <= 1'b0;
        end
        if (follow_set[i]) begin
          follower_q[i] <= 1'b1;
        end
      end
    end

    // ---------------------------------------------------------- data
    always_ff @(posedge clk) begin
      if (enter) begin
        blocker_q[i] <= x3_blocker_q;
        ctx_q[i]     <= x3_ctx_q;
        addr_q[i]    <= s4_addr;
        write_q[i]   <= s4_write;
        tag_q[i]     <= s4_tag;
      end
      if (enter && x3_event[15]) begin
        target_q[i] <= x3_event[14:13];
        ptr_q[i]    <= x3_event[12:2];
        offset_q[i] <= x3_event[1:0];
      end else if (enter) begin
        target_q[i] <= own_target;
        ptr_q[i]    <= own_ptr;
        offset_q[i] <= own_offset;
      end else if (entry_event[15]) begin
        target_q[i] <= entry_event[14:13];
        ptr_q[i]    <= entry_event[12:2];
        offset_q[i] <= entry_event[1:0];
      end
    end

    // ---------------------------------------------------------- age
    always_ff @(posedge clk) begin
      for (int k = 0; k < ENTRIES; k++) begin
        if (allocate) begin
          older_q[i][k] <= reserved_q[k];
        end else if (reserve && reserve_index == 4'(k)) begin
          older_q[i][k] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------ free entry
  logic [ENTRIES-1:0] taken;
  logic [3:0]         free_index_q;

  // The request in S0 was accepted while this unit's clock may have been
  // stopped, so its entry is marked one edge later and held out here
  always_comb begin
    taken = reserved_q;
    if (reserve) begin
      taken[reserve_index] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    free_index_q <= '0;
    for (int i = ENTRIES - 1; i >= 0; i--) begin
      if (!taken[i]) begin
        free_index_q <= 4'(i);
      end
    end
  end

  assign free_index = free_index_q;

  // ------------------------------------------------------------ accept room
  logic       near_fill;
  logic       far_fill;
  logic [3:0] accept_base;

  assign near_fill   = leave && leave_target == TO_NEAR;
  assign far_fill    = leave && leave_target == TO_FAR;
  assign accept_base = {1'b0, host_in_pipe} + 4'd1;

  assign accept_room = ~&taken
                     & ({1'b0, near_count} + accept_base + {3'b0, near_fill} <= 4'(QUEUE_DEPTH))
                     & ({1'b0, far_count} + accept_base + {3'b0, far_fill} <= 4'(QUEUE_DEPTH))
                     & ({1'b0, rsp_count} + accept_base + {3'b0, leave} <= 4'(QUEUE_DEPTH));

  // ------------------------------------------------------------ same-line search
  logic [ENTRIES-1:0] same_address_next;
  logic               entering_same;

  // The wait buffer is searched with the address in S0, one cycle before the
  // probe, because the 16 page compares do not fit behind the probe in S2.
  // An entry that fills at the coming edge is compared with its own address.
  assign entering_same = s4_addr[63:15] == next_probe_page && s4_addr[11:6] == next_probe_line;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (x3_park && x3_index_q == 4'(i)) begin
        same_address_next[i] = entering_same;
      end else begin
        same_address_next[i] = addr_q[i][63:15] == next_probe_page && addr_q[i][11:6] == next_probe_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (next_probe_valid) begin
      same_address_q <= same_address_next;
      ahead_same_q   <= s3_page == next_probe_page && s3_line == next_probe_line;
    end
  end

  // --------------------------------------------------------------------------
  // Commit fold and named contexts
  // --------------------------------------------------------------------------

  // Parked writes on a committed line, including the op in S4, set its dirty bit
  always_comb begin
    commit_fold = '0;
    for (int j = 0; j < 4; j++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (parked_q[i] && waiting_q[i] && write_q[i] && ctx_q[i] == commit_ctx
            && addr_q[i][11:6] == commit_line[6*j +: 6]) begin
          commit_fold[j] = 1'b1;
        end
      end
      if (x3_ok_q && x3_wait_q && x3_write_q && x3_ctx_q == commit_ctx
          && x3_line_q == commit_line[6*j +: 6]) begin
        commit_fold[j] = 1'b1;
      end
    end
  end

  always_comb begin
    ctx_named = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (parked_q[i] && waiting_q[i]) begin
        ctx_named = ctx_named | (NM'(1) << ctx_q[i]);
      end
    end
    if (x2_waiting) begin
      ctx_named = ctx_named | (NM'(1) << x2_ctx_q);
    end
    if (x3_ok_q && x3_wait_q) begin
      ctx_named = ctx_named | (NM'(1) << x3_ctx_q);
    end
  end

  // --------------------------------------------------------------------------
  // Queue pushes
  // --------------------------------------------------------------------------

  logic [63:0] push_addr;
  logic        push_write;
  logic [15:0] push_tag;
  logic [1:0]  push_target;
  logic [10:0] push_ptr;
  logic [1:0]  push_offset;
  logic        push_any;

  always_comb begin
    if (s4_push) begin
      push_addr   = s4_addr;
      push_write  = s4_write;
      push_tag    = s4_tag;
      push_target = own_target;
      push_ptr    = own_ptr;
      push_offset = own_offset;
    end else begin
      push_addr   = leave_addr;
      push_write  = leave_write;
      push_tag    = leave_tag;
      push_target = leave_target;
      push_ptr    = leave_ptr;
      push_offset = leave_offset;
    end
  end

  assign push_any = s4_push | leave;

  assign near_push      = push_any && push_target == TO_NEAR;
  assign far_push       = push_any && push_target == TO_FAR;
  assign rsp_push       = push_any;
  assign near_push_data = {push_addr[63:15], near_base, push_ptr, push_offset, 6'b0, push_write, push_tag};
  assign far_push_data  = {push_addr, push_write, push_tag};
  assign rsp_push_data  = {push_target == TO_ERROR, push_target != TO_NEAR, push_tag};

  // --------------------------------------------------------------------------
  // Page hazard check and status
  // --------------------------------------------------------------------------

  logic        queue_busy;
  logic        entry_busy;
  logic        page_busy;
  logic        watch_valid_q;
  logic [48:0] watch_page_q;
  logic        watch_pass;
  logic [4:0]  watch_count_q;

  always_comb begin
    queue_busy = 1'b0;
    for (int k = 0; k < QUEUE_DEPTH; k++) begin
      if (near_held_valid[k] && near_held_data[130*k + 81 +: 49] == chk_page) begin
        queue_busy = 1'b1;
      end
      if (far_held_valid[k] && far_held_data[81*k + 32 +: 49] == chk_page) begin
        queue_busy = 1'b1;
      end
    end
  end

  always_comb begin
    entry_busy = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (parked_q[i] && !waiting_q[i] && target_q[i] != TO_ERROR && addr_q[i][63:15] == chk_page) begin
        entry_busy = 1'b1;
      end
    end
  end

  assign page_busy = pipe_busy | queue_busy | entry_busy;
  assign chk_busy  = chk_valid & page_busy;

  // ------------------------------------------------------------ check bound
  // One busy page is watched at a time, and only its own pass ends the watch.
  // Contexts hold distinct pages and leave the check state only by passing.
  assign watch_pass = chk_valid && !page_busy && chk_page == watch_page_q;

  always_ff @(posedge clk) begin
    if (rst || unit_reset) begin
      watch_valid_q <= 1'b0;
    end else if (!watch_valid_q) begin
      watch_valid_q <= chk_busy;
    end else if (watch_pass) begin
      watch_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (chk_valid && !watch_valid_q) begin
      watch_page_q <= chk_page;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || unit_reset || !watch_valid_q || watch_pass) begin
      watch_count_q <= '0;
    end else if (!watch_count_q[4]) begin
      watch_count_q <= watch_count_q + 5'd1;
    end
  end

  // Host slots are withheld once the watched check has failed for 16 cycles
  assign check_withhold = watch_count_q[4];

  // ------------------------------------------------------------ status
  // The unit clock runs while a check is watched, so that its pass is seen
  assign empty = ~|reserved_q & ~watch_valid_q;

endmodule
