// ============================================================================
// lme_lookup.sv  Host lookup pipeline and directory update
// ============================================================================

module lme_lookup
  import lme_pkg::*;
#(
  parameter int NM = 16
) (
  input  logic                 clk,
  input  logic                 gclk,
  input  logic                 rst,
  input  logic                 unit_reset,

  // host request port
  input  logic                 host_req_valid,
  output logic                 host_req_ready,
  input  logic [63:0]          host_req_addr,
  input  logic                 host_req_write,
  input  logic [15:0]          host_req_tag,

  // configuration and status
  input  logic                 enable,
  input  logic [2:0]           slice,
  input  logic [6:0]           threshold,
  input  logic                 init_busy,
  input  logic                 bist_busy,
  output logic                 busy,
  output logic                 idle,
  output logic                 ev_lookup,

  // wait buffer reservation and output room
  input  logic [3:0]           free_index,
  input  logic                 accept_room,
  input  logic                 accept_withhold,
  output logic                 reserve,
  output logic [3:0]           reserve_index,
  output logic [2:0]           host_in_pipe,

  // scheduler commit operations
  input  logic                 op_valid,
  input  logic [4:0]           op_ctx,
  input  logic [8:0]           op_set,
  input  logic [1:0]           op_way,
  input  logic [1:0]           op_block,
  input  logic [10:0]          op_ptr,
  input  logic [63:0]          op_lines,
  output logic                 op_ready,
  output logic                 commit_fire,
  output logic [4:0]           commit_ctx,
  output logic [10:0]          commit_ptr,
  output logic [23:0]          commit_line,
  output logic [3:0]           commit_line_en,
  input  logic [3:0]           commit_fold,

  // context opens
  input  logic [NM-1:0]        ctx_free,
  input  logic [11:0]          free_unreserved,
  output logic                 open_valid,
  output logic                 open_evict,
  output logic [4:0]           open_ctx,
  output logic [48:0]          open_page,
  output logic [1:0]           open_way,
  output logic [63:0]          open_lines,
  output logic [2:0]           open_blocks,
  output logic [127:0]         open_loc,

  // probe of the in-flight check (S2) and its answers
  output logic                 probe_host,
  output logic                 probe_valid,
  output logic [48:0]          probe_page,
  output logic [5:0]           probe_line,
  output logic [63:0]          probe_line_onehot,
  output logic                 probe_write,
  output logic [3:0]           probe_index,
  output logic                 next_probe_valid,
  output logic [48:0]          next_probe_page,
  output logic [5:0]           next_probe_line,
  output logic [48:0]          s3_page,
  output logic [5:0]           s3_line,
  input  logic [3:0]           way_has_ctx,
  input  logic                 page_has_ctx,
  input  logic                 s3_wait,
  output logic                 install_valid,
  output logic [1:0]           install_way,

  // S4 result
  output logic                 s4_valid,
  output logic                 s4_error,
  output logic [63:0]          s4_addr,
  output logic                 s4_write,
  output logic [15:0]          s4_tag,
  output logic                 s4_far,
  output logic [10:0]          s4_ptr,
  output logic [1:0]           s4_offset,

  // page hazard check
  input  logic [48:0]          chk_page,
  output logic                 pipe_busy,

  // directory ports
  output logic                 rd_valid,
  output logic                 rd_bank,
  output logic [7:0]           rd_word,
  output logic                 srd_valid,
  output logic                 srd_bank,
  output logic [1:0]           srd_way,
  output logic [7:0]           srd_word,
  output logic                 wr_tag_en,
  output logic                 wr_loc_en,
  output logic                 wr_bank,
  output logic [1:0]           wr_way,
  output logic [7:0]           wr_word,
  output logic [127:0]         wr_tag_data,
  output logic [127:0]         wr_loc_data,
  output logic                 pw_en,
  output logic                 pw_bank,
  output logic [1:0]           pw_way,
  output logic [7:0]           pw_word,
  output logic [127:0]         pw_data,
  input  logic [511:0]         tag_rdata,
  input  logic [511:0]         loc_rdata
);

  // --------------------------------------------------------------------------
  // Bit-vector helpers
  // --------------------------------------------------------------------------

  // Bit i is the OR of v[i-1:0], built as a log-depth prefix
  function automatic logic [63:0] below_or(logic [63:0] v);
    logic [63:0] p;
    p = v << 1;
    for (int s = 1; s < 64; s = s * 2) begin
      p = p | (p << s);
    end
    return p;
  endfunction

  function automatic logic [63:0] above_or(logic [63:0] v);
    logic [63:0] p;
    p = v >> 1;
    for (int s = 1; s < 64; s = s * 2) begin
      p = p | (p >> s);
    end
    return p;
  endfunction

  function automatic logic [5:0] encode64(logic [63:0] onehot);
    logic [5:0] index;
    index = '0;
    for (int i = 0; i < 64; i++) begin
      index = index | ({6{onehot[i]}} & 6'(i));
    end
    return index;
  endfunction

  // Set bits of one byte, as a tree of full adders
  function automatic logic [3:0] count8(logic [7:0] v);
    logic [2:0] ones;
    logic [3:0] twos;
    logic       sum_two;
    logic       four_a;
    logic       four_b;
    ones[0] = v[0] ^ v[1] ^ v[2];
    twos[0] = (v[0] & v[1]) | (v[0] & v[2]) | (v[1] & v[2]);
    ones[1] = v[3] ^ v[4] ^ v[5];
    twos[1] = (v[3] & v[4]) | (v[3] & v[5]) | (v[4] & v[5]);
    ones[2] = v[6] ^ v[7];
    twos[2] = v[6] & v[7];
    twos[3] = (ones[0] & ones[1]) | (ones[0] & ones[2]) | (ones[1] & ones[2]);
    sum_two = twos[0] ^ twos[1] ^ twos[2];
    four_a  = (twos[0] & twos[1]) | (twos[0] & twos[2]) | (twos[1] & twos[2]);
    four_b  = sum_two & twos[3];
    return {four_a & four_b, four_a ^ four_b, sum_two ^ twos[3], ones[0] ^ ones[1] ^ ones[2]};
  endfunction

  // Sum of the selected group counts through a carry-save tree. Adder
  // trees of plain additions synthesize as long ripple chains here.
  function automatic logic [6:0] sum_groups(logic [31:0] groups, logic [7:0] keep);
    logic [6:0] v [8];
    logic [6:0] sum [6];
    logic [6:0] carry [6];
    for (int i = 0; i < 8; i++) begin
      v[i] = keep[i] ? 7'(groups[4*i +: 4]) : 7'd0;
    end
    sum[0]   = v[0] ^ v[1] ^ v[2];
    carry[0] = ((v[0] & v[1]) | (v[0] & v[2]) | (v[1] & v[2])) << 1;
    sum[1]   = v[3] ^ v[4] ^ v[5];
    carry[1] = ((v[3] & v[4]) | (v[3] & v[5]) | (v[4] & v[5])) << 1;
    sum[2]   = sum[0] ^ carry[0] ^ sum[1];
    carry[2] = ((sum[0] & carry[0]) | (sum[0] & sum[1]) | (carry[0] & sum[1])) << 1;
    sum[3]   = carry[1] ^ v[6] ^ v[7];
    carry[3] = ((carry[1] & v[6]) | (carry[1] & v[7]) | (v[6] & v[7])) << 1;
    sum[4]   = sum[2] ^ carry[2] ^ sum[3];
    carry[4] = ((sum[2] & carry[2]) | (sum[2] & sum[3]) | (carry[2] & sum[3])) << 1;
    sum[5]   = sum[4] ^ carry[4] ^ carry[3];
    carry[5] = ((sum[4] & carry[4]) | (sum[4] & carry[3]) | (carry[4] & carry[3])) << 1;
    return sum[5] + carry[5];
  endfunction

  // First sixteen set bits in index order, from the group counts of v
  function automatic logic [63:0] first16(logic [63:0] v, logic [31:0] groups);
    logic [6:0]  prior;
    logic        prior_low;
    logic [3:0]  rank;
    logic [63:0] kept;
    for (int k = 0; k < 8; k++) begin
      prior     = sum_groups(groups, 8'((9'd1 << k) - 9'd1));
      prior_low = prior < 7'd16;
      for (int i = 0; i < 8; i++) begin
        rank        = count8(v[8*k +: 8] & 8'((9'd1 << i) - 9'd1));
        kept[8*k+i] = v[8*k+i] & prior_low & (({1'b0, prior[3:0]} + {1'b0, rank}) < 5'd16);
      end
    end
    return kept;
  endfunction

  // Oldest candidate as a one-hot way, from a precomputed order of the ways
  function automatic logic [3:0] pick_oldest(logic [3:0] mask, logic [15:0] beats);
    logic [3:0] pick;
    for (int w = 0; w < 4; w++) begin
      pick[w] = mask[w];
      for (int v = 0; v < 4; v++) begin
        if (v != w && mask[v] && !beats[4*w+v]) begin
          pick[w] = 1'b0;
        end
      end
    end
    return pick;
  endfunction

  function automatic logic [3:0] pick_lowest(logic [3:0] mask);
    return mask & ~{mask[2:0] | {mask[1:0], 1'b0} | {mask[0], 2'b0}, 1'b0};
  endfunction

  // Facts of a tag entry: valid, hit, age distance, line accessed, counts of the new accessed bits
  function automatic logic [36:0] tag_facts(logic [127:0] entry, logic [TAG_W-1:0] tag,
                                            logic [63:0] line, logic [1:0] now);
    logic [31:0] groups;
    for (int g = 0; g < 8; g++) begin
      groups[4*g +: 4] = count8(entry[T_ACC_LSB + 8*g +: 8] | line[8*g +: 8]);
    end
    return {entry[T_VALID],
            entry[T_VALID] && entry[T_TAG_LSB +: TAG_W] == tag,
            2'(now - entry[T_AGE_LSB +: 2]),
            |(entry[T_ACC_LSB +: 64] & line),
            groups};
  endfunction

  // Facts of a location entry: lines present, nonzero, line present, rank counts
  function automatic logic [34:0] loc_facts(logic [127:0] entry, logic [63:0] line, logic [63:0] below);
    logic [31:0] groups;
    for (int g = 0; g < 8; g++) begin
      groups[4*g +: 4] = count8(entry[L_PRES_LSB + 8*g +: 8] & below[8*g +: 8]);
    end
    return {entry[L_NONEMPTY],
            |entry[127:64],
            |(entry[L_PRES_LSB +: 64] & line),
            groups};
  endfunction

  // --------------------------------------------------------------------------
  // Phase, epoch and accept
  // --------------------------------------------------------------------------

  logic        phase_q;
  logic [17:0] cycle_q;
  logic        accept;
  logic        ready_q;
  logic        ready_next;
  logic        withhold_sched;
  logic [1:0]  epoch;

  logic        s0_valid_q;
  logic [63:0] s0_addr_q;
  logic        s0_write_q;
  logic [15:0] s0_tag_q;
  logic [3:0]  s0_index_q;

  // Host requests enter on phase 0 only, so host reads fall on one parity of
  // edges and host write-backs on the other
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= 1'b0;
      cycle_q <= '0;
    end else begin
      phase_q <= ~phase_q;
      cycle_q <= cycle_q + 18'd1;
    end
  end

  assign epoch = cycle_q[17:16];

  assign ready_next = phase_q
                    & enable
                    & ~init_busy
                    & ~bist_busy
                    & accept_room
                    & ~accept_withhold
                    & ~withhold_sched
                    & ~unit_reset;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign host_req_ready = ready_q;
  assign accept         = host_req_valid & ready_q;

  // ------------------------------------------------------------ S0 register
  always_ff @(posedge clk) begin
    if (rst || unit_reset) begin
      s0_valid_q <= 1'b0;
    end else begin
      s0_valid_q <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      s0_addr_q  <= host_req_addr;
      s0_write_q <= host_req_write;
      s0_tag_q   <= host_req_tag;
      s0_index_q <= free_index;
    end
  end

  // --------------------------------------------------------------------------
  // S1: slice check, scheduler entry, directory read
  // --------------------------------------------------------------------------

  logic         r1_host_q;
  logic         r1_sched_q;
  logic         r2_host_q;
  logic         r2_sched_q;
  logic         s4_host_q;
  logic         s4_sched_q;
  logic [8:0]   s4_set_q;
  logic [1:0]   s4_way_q;
  logic         s4_tag_we_q;
  logic         s4_loc_we_q;
  logic [127:0] s4_tag_entry_q;
  logic [127:0] s4_loc_entry_q;
  logic         pw_valid_q;
  logic [8:0]   pw_set_q;
  logic [1:0]   pw_way_q;
  logic [127:0] pw_data_q;

  logic         r2_slice_ok_q;
  logic [63:0]  r2_addr_q;
  logic         r2_write_q;
  logic [15:0]  r2_tag_q;
  logic [8:0]   r2_set_q;
  logic [1:0]   r2_way_q;
  logic         r2_hit_q;
  logic         r2_install_q;
  logic [63:0]  r2_acc_q;
  logic [63:0]  r2_line_onehot_q;
  logic [30:0]  r2_rank_groups_q;
  logic [31:0]  r2_acc_groups_q;
  logic [6:0]   r2_acc_count_q;
  logic         r2_acc_seen_q;
  logic         r2_hit_present_q;
  logic         r2_hit_line_present_q;
  logic [1:0]   r2_age_q;
  logic [127:0] r2_loc_way_q [4];
  logic [39:0]  r2_tag_way_q [4];
  logic [3:0]   r2_sel_q;
  logic [3:0]   r2_victim_q;
  logic         r2_victim_present_q;
  logic         r2_victim_nonzero_q;
  logic [4:0]   r2_ctx_pick_q;
  logic         r2_ctx_any_q;
  logic [3:0]   r2_blocks_ok_q;
  logic         r2_page_ctx_q;
  logic [3:0]   r2_ahead_way_q;
  logic [1:0]   r2_epoch_q;
  logic [4:0]   r2_ctx_q;
  logic [1:0]   r2_block_q;
  logic [10:0]  r2_ptr_q;
  logic [63:0]  r2_lines_q;
  logic [23:0]  r2_line_index_q;
  logic [3:0]   r2_line_en_q;

  logic         s4_slice_ok_q;
  logic [63:0]  s4_addr_q;
  logic         s4_write_q;
  logic [15:0]  s4_tag_q;
  logic         s4_far_q;
  logic [10:0]  s4_ptr_q;
  logic [1:0]   s4_offset_q;

  logic         sched_conflict;
  logic         pw_blocked;
  logic         pw_drop;

  logic         op_take;
  logic         op_blocked;
  logic         s0_slice_ok;

  assign s0_slice_ok   = s0_addr_q[14:12] == slice;
  assign reserve       = s0_valid_q;
  assign ev_lookup     = s0_valid_q;
  assign reserve_index = s0_index_q;

  // A commit op may not read a macro that the host write-back in S4 writes at
  // the same edge, and only one commit op is in flight at a time
  assign op_blocked = s4_loc_we_q && s4_set_q[0] == op_set[0] && s4_way_q == op_way;

  assign op_take = ~phase_q
                 & op_valid
                 & ~r1_sched_q
                 & ~r2_sched_q
                 & ~s4_sched_q
                 & ~pw_valid_q
                 & ~op_blocked
                 & ~init_busy
                 & ~rst
                 & ~unit_reset;

  assign op_ready = op_take;

  // ------------------------------------------------------------ block line indices
  logic [63:0] op_rest_low;
  logic [63:0] op_rest_high;
  logic [31:0] op_groups;
  logic [6:0]  op_count;
  logic [5:0]  op_low;
  logic [5:0]  op_high;

  // The first and last line of a block and the line count here, the inner
  // two lines in S2
  assign op_rest_low  = op_lines & below_or(op_lines);
  assign op_rest_high = op_lines & above_or(op_lines);
  assign op_low       = encode64(op_lines & ~below_or(op_lines));
  assign op_high      = encode64(op_lines & ~above_or(op_lines));

  for (genvar g = 0; g < 8; g++) begin : g_op_count
    assign op_groups[4*g +: 4] = count8(op_lines[8*g +: 8]);
  end

  assign op_count = sum_groups(op_groups, 8'hff);

  // ------------------------------------------------------------ directory read
  assign rd_valid  = s0_valid_q;
  assign rd_bank   = s0_addr_q[15];
  assign rd_word   = s0_addr_q[23:16];
  assign srd_valid = op_take;
  assign srd_bank  = op_set[0];
  assign srd_way   = op_way;
  assign srd_word  = op_set[8:1];

  // ------------------------------------------------------------ forwarding selects
  logic [8:0] s1_set;
  logic       ahead_fwd;
  logic       pw_load;
  logic       pw_next_valid;
  logic [8:0] pw_next_set;
  logic [1:0] pw_next_way;
  logic [3:0] fwd_s4_next;
  logic [3:0] fwd_tag_next;
  logic [3:0] fwd_pw_next;

  // The op now in S3 is in S4 during this op's S2, so the way selects are
  // compared here and registered, off the SRAM read path
  assign s1_set    = s0_valid_q ? s0_addr_q[23:15] : op_set;
  assign ahead_fwd = r2_sched_q | (r2_host_q & r2_slice_ok_q & (r2_hit_q | r2_install_q));

  assign pw_load       = sched_conflict & s4_loc_we_q;
  assign pw_next_valid = pw_load | (pw_valid_q & ~pw_en & ~pw_drop);
  assign pw_next_set   = pw_load ? s4_set_q : pw_set_q;
  assign pw_next_way   = pw_load ? s4_way_q : pw_way_q;

  for (genvar w = 0; w < 4; w++) begin : g_select
    assign fwd_s4_next[w]  = ahead_fwd && r2_set_q == s1_set && r2_way_q == 2'(w);
    assign fwd_tag_next[w] = fwd_s4_next[w] & r2_host_q;
    assign fwd_pw_next[w]  = pw_next_valid && pw_next_set == s1_set && pw_next_way == 2'(w);
  end

  // ------------------------------------------------------------ S1 register
  logic         r1_slice_ok_q;
  logic [63:0]  r1_addr_q;
  logic         r1_write_q;
  logic [15:0]  r1_tag_q;
  logic [3:0]   r1_index_q;
  logic [8:0]   r1_set_q;
  logic [1:0]   r1_way_q;
  logic [4:0]   r1_ctx_q;
  logic [1:0]   r1_block_q;
  logic [10:0]  r1_ptr_q;
  logic [63:0]  r1_lines_q;
  logic [63:0]  r1_rest_low_q;
  logic [63:0]  r1_rest_high_q;
  logic [5:0]   r1_low_q;
  logic [5:0]   r1_high_q;
  logic         r1_three_q;
  logic         r1_four_q;
  logic [3:0]   r1_fwd_s4_q;
  logic [3:0]   r1_fwd_tag_q;
  logic [3:0]   r1_fwd_pw_q;
  logic [63:0]  r1_line_onehot_q;
  logic [63:0]  r1_line_below_q;

  always_ff @(posedge gclk) begin
    if (rst || unit_reset) begin
      r1_host_q  <= 1'b0;
      r1_sched_q <= 1'b0;
    end else begin
      r1_host_q  <= s0_valid_q;
      r1_sched_q <= op_take;
    end
  end

  always_ff @(posedge gclk) begin
    if (s0_valid_q) begin
      r1_slice_ok_q <= s0_slice_ok;
      r1_addr_q     <= s0_addr_q;
      r1_write_q    <= s0_write_q;
      r1_tag_q      <= s0_tag_q;
      r1_index_q    <= s0_index_q;
      r1_set_q      <= s0_addr_q[23:15];
      for (int i = 0; i < 64; i++) begin
        r1_line_onehot_q[i] <= s0_addr_q[11:6] == 6'(i);
        r1_line_below_q[i]  <= 6'(i) < s0_addr_q[11:6];
      end
    end else if (op_take) begin
      r1_set_q      <= op_set;
    end
  end

  always_ff @(posedge gclk) begin
    if (s0_valid_q || op_take) begin
      r1_fwd_s4_q  <= fwd_s4_next;
      r1_fwd_tag_q <= fwd_tag_next;
      r1_fwd_pw_q  <= fwd_pw_next;
    end
  end

  always_ff @(posedge gclk) begin
    if (op_take) begin
      r1_way_q        <= op_way;
      r1_ctx_q        <= op_ctx;
      r1_block_q      <= op_block;
      r1_ptr_q        <= op_ptr;
      r1_lines_q      <= op_lines;
      r1_rest_low_q   <= op_rest_low;
      r1_rest_high_q  <= op_rest_high;
      r1_low_q        <= op_low;
      r1_high_q       <= op_high;
      r1_three_q      <= op_count >= 7'd3;
      r1_four_q       <= op_count >= 7'd4;
    end
  end

  // --------------------------------------------------------------------------
  // S2: forwarding, tag compare, way select, victim choice
  // --------------------------------------------------------------------------

  logic [127:0] tag_way [4];
  logic [127:0] loc_way [4];
  logic [36:0]  tag_fact [4];
  logic [34:0]  loc_fact [4];
  logic [36:0]  s4_tag_fact;
  logic [34:0]  s4_loc_fact;
  logic [34:0]  pw_loc_fact;
  logic [3:0]   way_hit;
  logic [3:0]   way_valid;
  logic [3:0]   way_present;
  logic [3:0]   way_nonzero;
  logic [3:0]   way_line_present;
  logic [7:0]   way_distance;
  logic [30:0]  way_rank_groups [4];
  logic [31:0]  way_acc_groups [4];
  logic [3:0]   way_seen;

  // The forwarded entries come from registers, so their facts are ready early
  // and only the facts are selected per way behind the SRAM data. The whole
  // entries are selected too but go straight into the S2 registers.
  assign s4_tag_fact = tag_facts(s4_tag_entry_q, r1_addr_q[63:24], r1_line_onehot_q, epoch);
  assign s4_loc_fact = loc_facts(s4_loc_entry_q, r1_line_onehot_q, r1_line_below_q);
  assign pw_loc_fact = loc_facts(pw_data_q, r1_line_onehot_q, r1_line_below_q);

  // Forwarding is per way on the whole entry, S4 ahead of the pending write
  for (genvar w = 0; w < 4; w++) begin : g_forward
    always_comb begin
      if (r1_fwd_tag_q[w]) begin
        tag_way[w] = s4_tag_entry_q;
      end else begin
        tag_way[w] = tag_rdata[w*128 +: 128];
      end
    end

    always_comb begin
      if (r1_fwd_s4_q[w]) begin
        loc_way[w] = s4_loc_entry_q;
      end else if (r1_fwd_pw_q[w]) begin
        loc_way[w] = pw_data_q;
      end else begin
        loc_way[w] = loc_rdata[w*128 +: 128];
      end
    end

    always_comb begin
      if (r1_fwd_tag_q[w]) begin
        tag_fact[w] = s4_tag_fact;
      end else begin
        tag_fact[w] = tag_facts(tag_rdata[w*128 +: 128], r1_addr_q[63:24], r1_line_onehot_q, epoch);
      end
    end

    always_comb begin
      if (r1_fwd_s4_q[w]) begin
        loc_fact[w] = s4_loc_fact;
      end else if (r1_fwd_pw_q[w]) begin
        loc_fact[w] = pw_loc_fact;
      end else begin
        loc_fact[w] = loc_facts(loc_rdata[w*128 +: 128], r1_line_onehot_q, r1_line_below_q);
      end
    end

    assign way_valid[w]           = tag_fact[w][36];
    assign way_hit[w]             = tag_fact[w][35];
    assign way_distance[2*w +: 2] = tag_fact[w][34:33];
    assign way_seen[w]            = tag_fact[w][32];
    assign way_acc_groups[w]      = tag_fact[w][31:0];
    assign way_present[w]         = loc_fact[w][34];
    assign way_nonzero[w]         = loc_fact[w][33];
    assign way_line_present[w]    = loc_fact[w][32];
    assign way_rank_groups[w]     = loc_fact[w][30:0];
  end

  // ------------------------------------------------------------ victim choice
  logic [15:0] way_beats;
  logic        ctx_any;
  logic        blocks_low;
  logic [3:0]  cand_evict;
  logic [3:0]  cand_empty;
  logic [3:0]  cand_any;
  logic [3:0]  victim_onehot;
  logic        victim_found;
  logic [1:0]  victim_way;

  for (genvar w = 0; w < 4; w++) begin : g_order
    for (genvar v = 0; v < 4; v++) begin : g_pair
      if (v < w) begin : g_later
        assign way_beats[4*w+v] = way_distance[2*w +: 2] > way_distance[2*v +: 2];
      end else begin : g_earlier
        assign way_beats[4*w+v] = way_distance[2*w +: 2] >= way_distance[2*v +: 2];
      end
    end
  end

  assign ctx_any    = |ctx_free;
  assign blocks_low = free_unreserved < 12'd4;
  assign cand_evict = way_present & ~way_has_ctx;
  assign cand_empty = ~way_present & ~way_has_ctx;
  assign cand_any   = ~way_has_ctx;

  // Invalid way, then an eviction to refill blocks, then an empty way, then the oldest
  always_comb begin
    victim_found = 1'b1;
    if (|(~way_valid)) begin
      victim_onehot = pick_lowest(~way_valid);
    end else if (blocks_low && ctx_any && |cand_evict) begin
      victim_onehot = pick_oldest(cand_evict, way_beats);
    end else if (|cand_empty) begin
      victim_onehot = pick_oldest(cand_empty, way_beats);
    end else if (ctx_any && |cand_any) begin
      victim_onehot = pick_oldest(cand_any, way_beats);
    end else begin
      victim_onehot = 4'b0001;
      victim_found  = 1'b0;
    end
  end

  assign victim_way = {victim_onehot[3] | victim_onehot[2], victim_onehot[3] | victim_onehot[1]};

  // ------------------------------------------------------------ way select
  logic [3:0]       sel_onehot;
  logic [127:0]     sel_tag;
  logic             hit_any;
  logic [1:0]       hit_way;

  assign hit_any = |way_hit;
  assign hit_way = {way_hit[3] | way_hit[2], way_hit[3] | way_hit[1]};

  // One location entry goes on: the hit way, the victim on a miss, or the
  // way of a commit. Only the select is formed here. All four entries are
  // registered, and the 128-bit multiplexer sits in S3 away from the SRAM path.
  always_comb begin
    if (r1_sched_q) begin
      sel_onehot = 4'b0001 << r1_way_q;
    end else if (hit_any) begin
      sel_onehot = way_hit;
    end else begin
      sel_onehot = victim_onehot;
    end
  end

  always_comb begin
    sel_tag = '0;
    for (int w = 0; w < 4; w++) begin
      sel_tag = sel_tag | ({128{way_hit[w]}} & tag_way[w]);
    end
  end

  // ------------------------------------------------------------ free context
  logic [4:0] ctx_pick;

  always_comb begin
    ctx_pick = '0;
    for (int c = NM - 1; c >= 0; c--) begin
      if (ctx_free[c]) begin
        ctx_pick = 5'(c);
      end
    end
  end

  // ------------------------------------------------------------ probe
  assign probe_host  = r1_host_q;
  assign probe_valid = r1_host_q & r1_slice_ok_q;
  assign probe_page  = r1_addr_q[63:15];
  assign probe_line  = r1_addr_q[11:6];
  assign probe_write = r1_write_q;
  assign probe_index = r1_index_q;

  assign probe_line_onehot = r1_line_onehot_q;

  assign next_probe_valid = s0_valid_q;
  assign next_probe_page  = s0_addr_q[63:15];
  assign next_probe_line  = s0_addr_q[11:6];
  assign s3_page          = r2_addr_q[63:15];
  assign s3_line          = r2_addr_q[11:6];

  // ------------------------------------------------------------ inner block lines
  logic [5:0]  low2;
  logic [5:0]  high2;
  logic        lines_two;
  logic        lines_three;
  logic        lines_four;
  logic [23:0] line_index;
  logic [3:0]  line_en;

  assign low2        = encode64(r1_rest_low_q & ~below_or(r1_rest_low_q));
  assign high2       = encode64(r1_rest_high_q & ~above_or(r1_rest_high_q));
  assign lines_two   = |r1_rest_low_q;
  assign lines_three = r1_three_q;
  assign lines_four  = r1_four_q;

  assign line_index[5:0]   = r1_low_q;
  assign line_index[11:6]  = lines_three ? low2 : r1_high_q;
  assign line_index[17:12] = lines_four ? high2 : r1_high_q;
  assign line_index[23:18] = r1_high_q;
  assign line_en           = {lines_four, lines_three, lines_two, |r1_lines_q};

  // ------------------------------------------------------------ hit way counts
  logic [30:0] hit_rank_groups;
  logic [31:0] hit_acc_groups;

  always_comb begin
    hit_rank_groups = '0;
    hit_acc_groups  = '0;
    for (int w = 0; w < 4; w++) begin
      hit_rank_groups = hit_rank_groups | ({31{way_hit[w]}} & way_rank_groups[w]);
      hit_acc_groups  = hit_acc_groups | ({32{way_hit[w]}} & way_acc_groups[w]);
    end
  end

  // ------------------------------------------------------------ S2 register
  always_ff @(posedge gclk) begin
    if (rst || unit_reset) begin
      r2_host_q  <= 1'b0;
      r2_sched_q <= 1'b0;
    end else begin
      r2_host_q  <= r1_host_q;
      r2_sched_q <= r1_sched_q;
    end
  end

  always_ff @(posedge gclk) begin
    if (r1_host_q || r1_sched_q) begin
      r2_set_q       <= r1_set_q;
      r2_sel_q       <= sel_onehot;
      r2_ahead_way_q <= {4{ahead_fwd && r2_set_q == r1_set_q}} & (4'b0001 << r2_way_q);
      for (int w = 0; w < 4; w++) begin
        r2_loc_way_q[w] <= loc_way[w];
      end
    end
    if (r1_sched_q) begin
      r2_way_q <= r1_way_q;
    end else if (r1_host_q) begin
      r2_way_q <= hit_any ? hit_way : victim_way;
    end
  end

  always_ff @(posedge gclk) begin
    if (r1_host_q) begin
      r2_slice_ok_q         <= r1_slice_ok_q;
      r2_addr_q             <= r1_addr_q;
      r2_write_q            <= r1_write_q;
      r2_tag_q              <= r1_tag_q;
      r2_hit_q              <= hit_any;
      r2_install_q          <= victim_found;
      r2_acc_q              <= sel_tag[T_ACC_LSB +: 64];
      r2_line_onehot_q      <= r1_line_onehot_q;
      r2_rank_groups_q      <= hit_rank_groups;
      r2_acc_groups_q       <= hit_acc_groups;
      r2_acc_count_q        <= sel_tag[T_COUNT_LSB +: 7];
      r2_acc_seen_q         <= |(way_hit & way_seen);
      r2_hit_present_q      <= |(way_hit & way_present);
      r2_hit_line_present_q <= |(way_hit & way_line_present);
      r2_age_q              <= sel_tag[T_AGE_LSB +: 2];
      r2_victim_q           <= victim_onehot;
      r2_victim_present_q   <= |(victim_onehot & way_present);
      r2_victim_nonzero_q   <= |(victim_onehot & way_nonzero);
      r2_ctx_pick_q         <= ctx_pick;
      r2_ctx_any_q          <= ctx_any;
      r2_blocks_ok_q[0]     <= free_unreserved >= 12'd1;
      r2_blocks_ok_q[1]     <= free_unreserved >= 12'd2;
      r2_blocks_ok_q[2]     <= free_unreserved >= 12'd3;
      r2_blocks_ok_q[3]     <= free_unreserved >= 12'd4;
      r2_page_ctx_q         <= page_has_ctx;
      r2_epoch_q            <= epoch;
      for (int w = 0; w < 4; w++) begin
        r2_tag_way_q[w] <= tag_way[w][T_TAG_LSB +: TAG_W];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (r1_sched_q) begin
      r2_ctx_q        <= r1_ctx_q;
      r2_block_q      <= r1_block_q;
      r2_ptr_q        <= r1_ptr_q;
      r2_lines_q      <= r1_lines_q;
      r2_line_index_q <= line_index;
      r2_line_en_q    <= line_en;
    end
  end

  // --------------------------------------------------------------------------
  // S3: rank, pointer, tier, promotion and new entries
  // --------------------------------------------------------------------------

  logic         s4_fwd_s3;
  logic [127:0] loc_cur;
  logic [63:0]  presence;
  logic [63:0]  line_onehot;
  logic         line_present;
  logic [3:0]   slot;
  logic [10:0]  slot_ptr;

  // The op one older is in S4 and may change the selected location entry
  assign s4_fwd_s3 = |(r2_ahead_way_q & r2_sel_q);

  logic [127:0] loc_sel;

  always_comb begin
    loc_sel = '0;
    for (int w = 0; w < 4; w++) begin
      loc_sel = loc_sel | ({128{r2_sel_q[w]}} & r2_loc_way_q[w]);
    end
  end

  assign loc_cur     = s4_fwd_s3 ? s4_loc_entry_q : loc_sel;
  assign presence    = loc_cur[L_PRES_LSB +: 64];
  assign line_onehot = r2_line_onehot_q;

  // ------------------------------------------------------------ rank
  logic [30:0] s4_fwd_groups_q;
  logic        s4_fwd_line_q;
  logic        s4_fwd_present_q;
  logic [31:0] rank_groups;
  logic        presence_any;

  // Only a commit can be one op ahead of a host lookup. It counts its new
  // presence against the line of the lookup behind it, so neither S3 path
  // starts a count from the forwarded entry. No line lies below line 63, so
  // the top byte counts at most seven and its count is kept in three bits.
  assign rank_groups  = {1'b0, s4_fwd_s3 ? s4_fwd_groups_q : r2_rank_groups_q};
  assign slot         = 4'(sum_groups(rank_groups, 8'hff));
  assign line_present = s4_fwd_s3 ? s4_fwd_line_q : r2_hit_line_present_q;
  assign presence_any = s4_fwd_s3 ? s4_fwd_present_q : r2_hit_present_q;

  always_comb begin
    case (slot[3:2])
      2'd0:    slot_ptr = loc_cur[L_PTR0_LSB +: PTR_W];
      2'd1:    slot_ptr = loc_cur[L_PTR0_LSB + PTR_W +: PTR_W];
      2'd2:    slot_ptr = loc_cur[L_PTR0_LSB + 2*PTR_W +: PTR_W];
      default: slot_ptr = loc_cur[L_PTR0_LSB + 3*PTR_W +: PTR_W];
    endcase
  end

  // ------------------------------------------------------------ host hit
  logic         host_ok;
  logic         hit;
  logic         install;
  logic         acc_seen;
  logic [63:0]  acc_new;
  logic [6:0]   acc_count;
  logic [127:0] tag_hit_entry;
  logic         tag_hit_changed;
  logic         dirty_set;
  logic [15:0]  dirty_old;
  logic [127:0] loc_hit_entry;
  logic         loc_hit_changed;

  assign host_ok = r2_host_q & r2_slice_ok_q;
  assign hit     = host_ok & r2_hit_q;
  assign install = host_ok & ~r2_hit_q & r2_install_q;

  assign acc_seen        = r2_acc_seen_q;
  assign acc_new         = r2_acc_q | line_onehot;
  assign acc_count       = r2_acc_count_q + {6'd0, ~acc_seen};
  assign tag_hit_entry   = {14'b0, acc_count, r2_epoch_q, acc_new, r2_addr_q[63:24], 1'b1};
  assign tag_hit_changed = ~acc_seen | (r2_age_q != r2_epoch_q);

  // A write to an in-flight line leaves the dirty bit to the commit's fold
  assign dirty_set       = r2_write_q & line_present & ~s3_wait;
  assign dirty_old       = loc_cur[L_DIRTY_LSB +: 16];
  assign loc_hit_changed = dirty_set & ~dirty_old[slot];

  always_comb begin
    loc_hit_entry = loc_cur;
    if (dirty_set) begin
      loc_hit_entry[L_DIRTY_LSB + 32'(slot)] = 1'b1;
    end
  end

  // ------------------------------------------------------------ promotion trigger
  logic [2:0]  blocks_needed;
  logic        blocks_ok;
  logic        promote;

  always_comb begin
    if (acc_count >= 7'd13) begin
      blocks_needed = 3'd4;
    end else if (acc_count >= 7'd9) begin
      blocks_needed = 3'd3;
    end else if (acc_count >= 7'd5) begin
      blocks_needed = 3'd2;
    end else begin
      blocks_needed = 3'd1;
    end
  end

  always_comb begin
    case (blocks_needed)
      3'd4:    blocks_ok = r2_blocks_ok_q[3];
      3'd3:    blocks_ok = r2_blocks_ok_q[2];
      3'd2:    blocks_ok = r2_blocks_ok_q[1];
      default: blocks_ok = r2_blocks_ok_q[0];
    endcase
  end

  assign promote = hit
                 & (threshold != 7'd0)
                 & (acc_count >= threshold)
                 & ~presence_any
                 & ~r2_page_ctx_q
                 & r2_ctx_any_q
                 & blocks_ok;

  // ------------------------------------------------------------ install
  logic [127:0]     tag_install_entry;
  logic [TAG_W-1:0] victim_tag;

  always_comb begin
    victim_tag = '0;
    for (int w = 0; w < 4; w++) begin
      victim_tag = victim_tag | ({TAG_W{r2_victim_q[w]}} & r2_tag_way_q[w]);
    end
  end
  logic         evict;

  assign tag_install_entry = {14'b0, 7'd1, r2_epoch_q, line_onehot, r2_addr_q[63:24], 1'b1};
  assign evict             = install & r2_victim_present_q;

  // ------------------------------------------------------------ commit
  logic [127:0] loc_commit_entry;

  always_comb begin
    loc_commit_entry = loc_cur;
    loc_commit_entry[L_PRES_LSB +: 64] = presence | r2_lines_q;
    loc_commit_entry[L_NONEMPTY]       = 1'b1;
    for (int k = 0; k < 4; k++) begin
      if (r2_block_q == 2'(k)) begin
        loc_commit_entry[L_PTR0_LSB + PTR_W*k +: PTR_W] = r2_ptr_q;
      end
    end
    for (int j = 0; j < 4; j++) begin
      if (r2_line_en_q[j] && commit_fold[j]) begin
        loc_commit_entry[L_DIRTY_LSB + 4*r2_block_q + j] = 1'b1;
      end
    end
  end

  // ------------------------------------------------------------ rank facts behind a commit
  logic [63:0] commit_presence;
  logic [30:0] commit_groups;

  assign commit_presence = loc_commit_entry[L_PRES_LSB +: 64];

  for (genvar g = 0; g < 7; g++) begin : g_commit_count
    assign commit_groups[4*g +: 4] = count8(commit_presence[8*g +: 8] & r1_line_below_q[8*g +: 8]);
  end

  assign commit_groups[30:28] = 3'(count8({1'b0, commit_presence[62:56] & r1_line_below_q[62:56]}));

  always_ff @(posedge gclk) begin
    if (r2_sched_q) begin
      s4_fwd_groups_q  <= commit_groups;
      s4_fwd_line_q    <= |(commit_presence & r1_line_onehot_q);
      s4_fwd_present_q <= |commit_presence;
    end
  end

  assign commit_fire    = r2_sched_q;
  assign commit_ctx     = r2_ctx_q;
  assign commit_ptr     = r2_ptr_q;
  assign commit_line    = r2_line_index_q;
  assign commit_line_en = r2_line_en_q;

  // ------------------------------------------------------------ opens
  assign open_valid  = promote | evict;
  assign open_evict  = evict;
  assign open_ctx    = r2_ctx_pick_q;
  assign open_page   = evict ? {victim_tag, r2_set_q} : r2_addr_q[63:15];
  assign open_way    = r2_way_q;
  assign open_lines  = first16(acc_new, r2_acc_groups_q);
  assign open_blocks = blocks_needed;
  assign open_loc    = loc_cur;

  assign install_valid = install;
  assign install_way   = r2_way_q;

  // ------------------------------------------------------------ S4 register
  always_ff @(posedge gclk) begin
    if (rst || unit_reset) begin
      s4_host_q   <= 1'b0;
      s4_sched_q  <= 1'b0;
      s4_tag_we_q <= 1'b0;
      s4_loc_we_q <= 1'b0;
    end else begin
      s4_host_q   <= r2_host_q;
      s4_sched_q  <= r2_sched_q;
      s4_tag_we_q <= (hit & tag_hit_changed) | install;
      s4_loc_we_q <= r2_sched_q | (hit & loc_hit_changed) | (install & r2_victim_nonzero_q);
    end
  end

  always_ff @(posedge gclk) begin
    if (r2_host_q || r2_sched_q) begin
      s4_set_q <= r2_set_q;
      s4_way_q <= r2_way_q;
    end
    if (r2_host_q) begin
      s4_tag_entry_q <= r2_hit_q ? tag_hit_entry : tag_install_entry;
    end
    if (r2_sched_q) begin
      s4_loc_entry_q <= loc_commit_entry;
    end else if (r2_host_q) begin
      s4_loc_entry_q <= r2_hit_q ? loc_hit_entry : '0;
    end
  end

  always_ff @(posedge gclk) begin
    if (r2_host_q) begin
      s4_slice_ok_q <= r2_slice_ok_q;
      s4_addr_q     <= r2_addr_q;
      s4_write_q    <= r2_write_q;
      s4_tag_q      <= r2_tag_q;
      s4_far_q      <= ~(r2_hit_q & line_present);
      s4_ptr_q      <= slot_ptr;
      s4_offset_q   <= slot[1:0];
    end
  end

  assign s4_valid  = s4_host_q;
  assign s4_error  = ~s4_slice_ok_q;
  assign s4_addr   = s4_addr_q;
  assign s4_write  = s4_write_q;
  assign s4_tag    = s4_tag_q;
  assign s4_far    = s4_far_q;
  assign s4_ptr    = s4_ptr_q;
  assign s4_offset = s4_offset_q;

  // --------------------------------------------------------------------------
  // S4: write-back and pending write
  // --------------------------------------------------------------------------

  // A commit write loses to a host read of its bank at the same edge and waits
  // in the pending-write register, which every later read forwards from
  assign sched_conflict = s4_sched_q & s0_valid_q & (s0_addr_q[15] == s4_set_q[0]);

  assign wr_tag_en   = s4_tag_we_q;
  assign wr_loc_en   = s4_loc_we_q & ~sched_conflict;
  assign wr_bank     = s4_set_q[0];
  assign wr_way      = s4_way_q;
  assign wr_word     = s4_set_q[8:1];
  assign wr_tag_data = s4_tag_entry_q;
  assign wr_loc_data = s4_loc_entry_q;

  assign pw_blocked = (s0_valid_q && s0_addr_q[15] == pw_set_q[0])
                    | (s4_loc_we_q && s4_set_q[0] == pw_set_q[0] && s4_way_q == pw_way_q);

  // A younger host write-back of the same entry already holds the pending data
  assign pw_drop = s4_host_q && s4_loc_we_q && s4_set_q == pw_set_q && s4_way_q == pw_way_q;

  assign pw_en   = pw_valid_q & ~pw_blocked;
  assign pw_bank = pw_set_q[0];
  assign pw_way  = pw_way_q;
  assign pw_word = pw_set_q[8:1];
  assign pw_data = pw_data_q;

  always_ff @(posedge gclk) begin
    if (rst || unit_reset) begin
      pw_valid_q <= 1'b0;
    end else if (sched_conflict && s4_loc_we_q) begin
      pw_valid_q <= 1'b1;
    end else if (pw_en || pw_drop) begin
      pw_valid_q <= 1'b0;
    end
  end

  always_ff @(posedge gclk) begin
    if (sched_conflict && s4_loc_we_q) begin
      pw_set_q  <= s4_set_q;
      pw_way_q  <= s4_way_q;
      pw_data_q <= s4_loc_entry_q;
    end
  end

  // ------------------------------------------------------------ commit starvation
  logic [4:0] wait_count_q;
  logic       sched_waiting;

  // After 16 cycles of a held commit or pending write one host slot is withheld
  assign sched_waiting  = (op_valid & ~op_take) | pw_valid_q;
  assign withhold_sched = wait_count_q[4];

  always_ff @(posedge gclk) begin
    if (rst || unit_reset || !sched_waiting) begin
      wait_count_q <= '0;
    end else if (withhold_sched && phase_q) begin
      wait_count_q <= '0;
    end else if (!withhold_sched) begin
      wait_count_q <= wait_count_q + 5'd1;
    end
  end

  // --------------------------------------------------------------------------
  // Status
  // --------------------------------------------------------------------------

  logic pipe_active;

  assign pipe_active  = s0_valid_q | r1_host_q | r1_sched_q | r2_host_q | r2_sched_q
                      | s4_host_q | s4_sched_q | pw_valid_q;
  assign busy         = pipe_active | op_valid | (|wait_count_q);
  assign idle         = ~pipe_active;
  assign host_in_pipe = 3'(s0_valid_q) + 3'(r1_host_q) + 3'(r2_host_q) + 3'(s4_host_q);

  // ------------------------------------------------------------ page hazard
  assign pipe_busy = (s0_valid_q && s0_addr_q[63:15] == chk_page)
                   | (r1_host_q && r1_addr_q[63:15] == chk_page)
                   | (r2_host_q && r2_addr_q[63:15] == chk_page)
                   | (s4_host_q && s4_addr_q[63:15] == chk_page);

endmodule
