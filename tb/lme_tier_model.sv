// ============================================================================
// lme_tier_model.sv  Tier controller: request sink and AXI4 subordinate
// ============================================================================

`timescale 1ns / 1ps

module lme_tier_model #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  // request port
  input  logic         req_valid,
  output logic         req_ready,
  input  logic [63:0]  req_addr,
  input  logic         req_write,
  input  logic [15:0]  req_tag,
  // write address
  input  logic         awvalid,
  output logic         awready,
  input  logic [4:0]   awid,
  input  logic [63:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  // write data
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  // write response
  output logic         bvalid,
  input  logic         bready,
  output logic [4:0]   bid,
  output logic [1:0]   bresp,
  // read address
  input  logic         arvalid,
  output logic         arready,
  input  logic [4:0]   arid,
  input  logic [63:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  // read data
  output logic         rvalid,
  input  logic         rready,
  output logic [4:0]   rid,
  output logic [255:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast
);

  import lme_ref::*;

  typedef struct {
    logic [4:0]  id;
    logic [63:0] addr;
    token_t      token;
    longint      due;
    logic [1:0]  resp;
  } pending_t;

  typedef struct {
    logic [4:0]  id;
    logic [63:0] addr;
  } address_t;

  string name;

  pending_t     reads           [$];
  pending_t     responses       [$];
  address_t     write_addresses [$];
  logic [255:0] write_bursts    [$];
  logic [255:0] first_beat;
  bit           second_beat;

  // write addresses taken ahead of their first W beat, and totals since reset
  int           write_lead;
  int           addresses_taken;
  int           lines_read;

  pending_t     read_burst;
  bit           read_active;
  bit           read_beat;
  bit           read_stray;
  pending_t     split_burst;
  bit           split_open;
  pending_t     write_response;
  bit           response_active;
  bit           response_stray;

  // edges of the last stray beat and write response taken, and of each line's last OKAY
  longint       stray_cycle;
  longint       response_cycle;
  longint       okay_cycle [logic [57:0]];

  // previous sample of every handshake, for the stability rules
  logic         req_valid_q, req_ready_q, req_write_q;
  logic [63:0]  req_addr_q;
  logic [15:0]  req_tag_q;
  logic         ar_valid_q, ar_ready_q, aw_valid_q, aw_ready_q, w_valid_q, w_ready_q;
  logic [4:0]   ar_id_q, aw_id_q;
  logic [63:0]  ar_addr_q, aw_addr_q;
  logic [255:0] w_data_q;
  logic         w_last_q;
  bit           running_q;

  initial begin
    name = PORT == NEAR ? "near" : "far";
    read_active = 1'b0;
    read_stray = 1'b0;
    split_open = 1'b0;
    response_active = 1'b0;
    response_stray = 1'b0;
    second_beat = 1'b0;
    write_lead = 0;
    addresses_taken = 0;
    lines_read = 0;
    running_q = 1'b0;
    stray_cycle = -1;
  end

  // ------------------------------------------------------------ functions
  function automatic int unsigned delay();
    return $urandom_range(latency_max[PORT], latency_min[PORT]);
  endfunction

  function automatic bit ready_draw(int pct);
    return $urandom_range(99) < pct;
  endfunction

  function automatic void check_burst(string channel, logic [4:0] id, logic [63:0] addr,
                                      logic [7:0] len, logic [2:0] size, logic [1:0] burst);
    if (len != 8'd1 || size != 3'd5 || burst != 2'd1)
      fail($sformatf("%s_axi %s len=%0d size=%0d burst=%0d, expected 1, 5, INCR", name, channel, len, size, burst));
    if (addr[5:0] != 6'd0)
      fail($sformatf("%s_axi %s addr %h not line aligned", name, channel, addr));
    if (int'(id) >= contexts)
      fail($sformatf("%s_axi %s id %0d is not one of the %0d context numbers", name, channel, id, contexts));
    if (PORT == NEAR && !in_near_window(addr))
      fail($sformatf("near_axi %s addr %h outside the near window at %h", channel, addr, near_base));
    if (PORT == FAR && addr[14:12] != slice)
      fail($sformatf("far_axi %s addr %h belongs to slice %0d", channel, addr, addr[14:12]));
  endfunction

  // The oldest due entry whose ID has no older entry still waiting.
  function automatic int pick(ref pending_t list [$]);
    bit blocked [32];
    for (int i = 0; i < 32; i++)
      blocked[i] = 1'b0;
    foreach (list[i]) begin
      if (!blocked[list[i].id] && list[i].due <= cycle)
        return i;
      blocked[list[i].id] = 1'b1;
    end
    return -1;
  endfunction

  function automatic int oldest_of(ref pending_t list [$], input logic [4:0] id);
    foreach (list[i]) begin
      if (list[i].id == id)
        return i;
    end
    return -1;
  endfunction

  // ------------------------------------------------------------ model
  always @(posedge clk) begin
    int          index;
    bit          holding;
    token_t      first, second;
    address_t    aw;
    pending_t    entry;
    logic [255:0] burst_first, burst_second;

    if (!rst_n) begin
      req_ready <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      arready <= 1'b0;
      bvalid <= 1'b0;
      rvalid <= 1'b0;
      bid <= '0;
      bresp <= '0;
      rid <= '0;
      rdata <= '0;
      rresp <= '0;
      rlast <= 1'b0;
      reads.delete();
      responses.delete();
      write_addresses.delete();
      write_bursts.delete();
      second_beat = 1'b0;
      write_lead = 0;
      addresses_taken = 0;
      lines_read = 0;
      read_active = 1'b0;
      read_stray = 1'b0;
      split_open = 1'b0;
      response_active = 1'b0;
      response_stray = 1'b0;
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;

      // stability while valid and not ready
      if (running_q && checking) begin
        if (req_valid_q && !req_ready_q) begin
          if (!req_valid)
            fail($sformatf("%s_req_valid dropped before ready", name));
          else if (req_addr != req_addr_q || req_write != req_write_q || req_tag != req_tag_q)
            fail($sformatf("%s_req payload changed while waiting for ready", name));
        end
        if (ar_valid_q && !ar_ready_q && (!arvalid || arid != ar_id_q || araddr != ar_addr_q))
          fail($sformatf("%s_axi AR changed or dropped while waiting for arready", name));
        if (aw_valid_q && !aw_ready_q && (!awvalid || awid != aw_id_q || awaddr != aw_addr_q))
          fail($sformatf("%s_axi AW changed or dropped while waiting for awready", name));
        if (w_valid_q && !w_ready_q && (!wvalid || wdata != w_data_q || wlast != w_last_q))
          fail($sformatf("%s_axi W changed or dropped while waiting for wready", name));
      end

      // request port
      if (req_valid && checking && measure_latency && !(req_valid_q && !req_ready_q))
        latency_sample(req_tag);
      if (req_valid && req_ready)
        redirect(PORT, req_addr, req_write, req_tag);
      req_ready <= !req_hold[PORT] && ready_draw(req_ready_pct[PORT]);

      // read address
      if (arvalid && arready) begin
        check_burst("AR", arid, araddr, arlen, arsize, arburst);
        entry.id = arid;
        entry.addr = araddr;
        entry.token = memory_read(PORT, araddr);
        entry.due = cycle + longint'(delay());
        entry.resp = 2'd0;

        // rerr_at names the host line of the data, which also finds a near read by its line
        if (inject_rerr[PORT] > 0 || (rerr_at[PORT] != '0 && entry.token.line == rerr_at[PORT])) begin
          if (inject_rerr[PORT] > 0)
            inject_rerr[PORT]--;
          else
            rerr_at[PORT] = '0;
          entry.resp = rerr_resp[PORT];
          if (PORT == NEAR)
            error_allowed[key(entry.token.line)] = 1'b1;
        end
        reads.push_back(entry);
        reads_open[arid]++;
        if (PORT == FAR)
          far_read_lines[key(araddr)] = 1'b1;
      end
      arready <= ready_draw(axi_ready_pct[PORT]) && !ar_hold[PORT];

      // read data, one burst at a time, unless a stray burst goes between two beats
      if (read_active && rvalid && rready) begin
        if (read_beat && read_stray && split_open) begin
          read_burst = split_burst;
          read_stray = 1'b0;
          split_open = 1'b0;
        end else if (read_beat && read_stray) begin
          read_active = 1'b0;
          read_stray = 1'b0;
          if (stray_r[PORT] > 0)
            stray_r[PORT]--;
        end else if (read_beat) begin
          read_active = 1'b0;
          reads_open[read_burst.id]--;
          if (read_burst.resp == 2'd0) begin
            lines_held[read_burst.id]++;
            lines_read++;
          end else
            error_sent(PORT, 0, read_burst.resp, read_burst.addr);
        end else begin
          read_beat = 1'b1;
          if (read_stray)
            stray_cycle = cycle;
          else if (stray_split[PORT] > 0 && read_burst.id == split_id[PORT]) begin
            // AXI4 lets another ID's beats come between two beats of a burst
            stray_split[PORT]--;
            split_burst = read_burst;
            split_open = 1'b1;
            read_burst.id = stray_id[PORT];
            read_burst.addr = '0;
            read_burst.token = token_of('0, 32'd0);
            read_burst.resp = stray_resp[PORT];
            read_stray = 1'b1;
            read_beat = 1'b0;
          end
        end
      end
      if (!read_active) begin
        index = pick(reads);
        if (index >= 0) begin
          read_burst = reads[index];
          reads.delete(index);
          read_active = 1'b1;
          read_beat = 1'b0;
        end
      end

      // stray bursts, for IDs with no read open, offered from edge stray_at on
      if (!read_active && stray_r[PORT] > 0 && cycle >= stray_at[PORT]) begin
        read_burst.id = stray_id[PORT];
        read_burst.addr = '0;
        read_burst.token = token_of('0, 32'd0);
        read_burst.resp = stray_resp[PORT];
        read_active = 1'b1;
        read_stray = 1'b1;
        read_beat = 1'b0;
      end
      rvalid <= read_active;
      rid <= read_burst.id;
      rdata <= beat(read_burst.token, int'(read_beat));
      rresp <= (read_beat && rerr_first[PORT]) ? 2'd0 : read_burst.resp;
      rlast <= read_beat;

      // write address and data
      if (awvalid && awready) begin
        check_burst("AW", awid, awaddr, awlen, awsize, awburst);
        aw.id = awid;
        aw.addr = awaddr;
        write_addresses.push_back(aw);
        writes_open[awid]++;
        if (lines_held[awid] > 0)
          lines_held[awid]--;
        write_lead++;
        addresses_taken++;
        if (checking && write_lead > WRITE_LEAD)
          fail($sformatf("%s_axi AW to %h leaves %0d write addresses ahead of their data, at most %0d allowed",
                         name, awaddr, write_lead, WRITE_LEAD));
      end
      awready <= ready_draw(axi_ready_pct[PORT]) && !aw_hold[PORT];

      if (wvalid && wready) begin
        if (wstrb != '1)
          fail($sformatf("%s_axi wstrb %h not all ones", name, wstrb));
        if (!second_beat) begin
          if (wlast)
            fail($sformatf("%s_axi wlast on the first beat", name));
          first_beat = wdata;
          second_beat = 1'b1;
          write_lead--;
        end else begin
          if (!wlast)
            fail($sformatf("%s_axi wlast missing on the second beat", name));
          write_bursts.push_back(first_beat);
          write_bursts.push_back(wdata);
          second_beat = 1'b0;
        end
      end
      wready <= ready_draw(axi_ready_pct[PORT]) && !w_hold[PORT];

      // W bursts belong to AW addresses in order
      while (write_addresses.size() > 0 && write_bursts.size() >= 2) begin
        aw = write_addresses.pop_front();
        burst_first = write_bursts.pop_front();
        burst_second = write_bursts.pop_front();
        first = beat_token(burst_first);
        second = beat_token(burst_second);
        if (burst_first != beat(first, 0) || burst_second != beat(second, 1) || first != second)
          fail($sformatf("%s_axi write to %h carries corrupted data", name, aw.addr));
        else if (first.version == UNWRITTEN)
          fail($sformatf("%s_axi write to %h copies near line %h that was never written", name, aw.addr, first.line));
        else if (PORT == FAR && first.line != line_of(aw.addr))
          fail($sformatf("far_axi write to %h carries host line %h", aw.addr, first.line));
        entry.id = aw.id;
        entry.addr = aw.addr;
        entry.token = first;
        entry.due = cycle + longint'(delay());
        entry.resp = 2'd0;
        if (bresp_plan[PORT].size() > 0) begin
          entry.resp = bresp_plan[PORT].pop_front();
        end else if (inject_berr[PORT] > 0) begin
          inject_berr[PORT]--;
          entry.resp = 2'd2;
        end
        if (entry.resp != 2'd0) begin
          if (PORT == FAR)
            error_allowed[key(aw.addr)] = 1'b1;
        end else begin
          memory_write(PORT, aw.addr, first);
        end
        if (PORT == FAR)
          far_writes.push_back(aw.addr);
        responses.push_back(entry);
      end

      // write response, held back while resp_hold is set except for released ones, and
      // all let go from edge resp_at on
      holding = resp_hold[PORT] && !(resp_at[PORT] != 0 && cycle >= resp_at[PORT]);
      if (response_active && bvalid && bready && response_stray) begin
        response_active = 1'b0;
        response_stray = 1'b0;
        stray_cycle = cycle;
        if (stray_b[PORT] > 0)
          stray_b[PORT]--;
      end else if (response_active && bvalid && bready) begin
        response_active = 1'b0;
        response_cycle = cycle;
        writes_open[write_response.id]--;
        if (write_response.resp == 2'd0) begin
          lines_moved++;
          moves_in_window++;
          okay_cycle[key(write_response.addr)] = cycle;
        end else begin
          error_sent(PORT, 1, write_response.resp, write_response.addr);
        end
      end
      if (!response_active && (!holding || resp_release[PORT] > 0)) begin
        index = holding ? oldest_of(responses, release_id[PORT]) : pick(responses);
        if (index >= 0) begin
          write_response = responses[index];
          responses.delete(index);
          response_active = 1'b1;
          if (holding)
            resp_release[PORT]--;
        end
      end
      if (!response_active && stray_b[PORT] > 0 && cycle >= stray_at[PORT]) begin
        write_response.id = stray_id[PORT];
        write_response.addr = '0;
        write_response.resp = stray_resp[PORT];
        response_active = 1'b1;
        response_stray = 1'b1;
      end
      bvalid <= response_active;
      bid <= write_response.id;
      bresp <= write_response.resp;
    end

    req_valid_q <= req_valid;
    req_ready_q <= req_ready;
    req_addr_q <= req_addr;
    req_write_q <= req_write;
    req_tag_q <= req_tag;
    ar_valid_q <= arvalid;
    ar_ready_q <= arready;
    ar_id_q <= arid;
    ar_addr_q <= araddr;
    aw_valid_q <= awvalid;
    aw_ready_q <= awready;
    aw_id_q <= awid;
    aw_addr_q <= awaddr;
    w_valid_q <= wvalid;
    w_ready_q <= wready;
    w_data_q <= wdata;
    w_last_q <= wlast;
  end

  function automatic int held_responses(logic [4:0] id);
    int n;
    n = 0;
    foreach (responses[i]) begin
      if (responses[i].id == id)
        n++;
    end
    return n;
  endfunction

  function automatic bit quiet();
    return reads.size() == 0 && responses.size() == 0 && write_addresses.size() == 0 &&
           write_bursts.size() == 0 && !read_active && !response_active && !second_beat;
  endfunction

endmodule
