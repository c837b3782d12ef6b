// ============================================================================
// lme_regs.sv  Register file and main side of the crossing
// ============================================================================

module lme_regs
  import lme_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         xreq,
  input  logic         xwrite,
  input  logic [11:2]  xaddr,
  input  logic [31:0]  xwdata,
  output logic         xack,
  output logic [31:0]  xrdata,
  output logic         xerror,
  output logic         main_ready,
  output logic         enable,
  output logic [2:0]   slice,
  output logic [6:0]   threshold,
  output logic [63:19] near_base,
  input  logic         idle,
  input  logic         init_busy,
  input  logic         bist_busy,
  input  logic         bist_done,
  input  logic         bist_fail,
  input  logic [21:0]  bist_result,
  input  logic [15:0]  bist_cycles,
  output logic         bist_start,
  input  logic         err_event,
  input  logic         err_port,
  input  logic         err_channel,
  input  logic [1:0]   err_resp,
  input  logic [63:0]  err_addr,
  output logic         err_logged,
  output logic         err_clear,
  input  logic         ev_lookup,
  input  logic         ev_promotion,
  input  logic         ev_eviction,
  input  logic         ev_line_moved,
  input  logic         ev_parked,
  input  logic [11:0]  free_blocks
);

  // --------------------------------------------------------------------------
  // Crossing
  // --------------------------------------------------------------------------

  logic req_sync;

  lme_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk (clk),
    .rst (rst),
    .d   (xreq),
    .q   (req_sync)
  );

  logic        ready_q;
  logic        ack_q;
  logic        pending_q;
  logic        write_q;
  logic [11:0] addr_q;
  logic [31:0] wdata_q;
  logic        capture;

  // A request left high across a main reset is never served. Ready stays low
  // until the fabric side has dropped it, which ends that transfer in ERROR.
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else if (!req_sync) begin
      ready_q <= 1'b1;
    end
  end

  assign capture = ready_q && req_sync && !ack_q && !pending_q;

  always_ff @(posedge clk) begin
    if (capture) begin
      write_q <= xwrite;
      addr_q  <= {xaddr, 2'b00};
      wdata_q <= xwdata;
    end
  end

  // --------------------------------------------------------------------------
  // Access decode
  // --------------------------------------------------------------------------

  logic         enable_q;
  logic [2:0]   slice_q;
  logic [6:0]   threshold_q;
  logic [63:19] near_base_q;

  logic write_access;
  logic bist_allowed;
  logic bist_request;
  logic bist_refused;

  assign write_access = pending_q && write_q;
  assign bist_allowed = !enable_q && idle && !init_busy && !bist_busy;
  assign bist_request = write_access && (addr_q == REG_BIST_CTRL) && wdata_q[0];
  assign bist_refused = bist_request && !bist_allowed;

  // --------------------------------------------------------------------------
  // Configuration
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q    <= 1'b0;
      slice_q     <= 3'd0;
      threshold_q <= THRESHOLD_RESET;
      near_base_q <= '0;
    end else if (write_access) begin
      case (addr_q)
        REG_CTRL:         enable_q           <= wdata_q[0];
        REG_SLICE:        slice_q            <= wdata_q[2:0];
        REG_THRESHOLD:    threshold_q        <= wdata_q[6:0];
        REG_NEAR_BASE_LO: near_base_q[31:19] <= wdata_q[31:19];
        REG_NEAR_BASE_HI: near_base_q[63:32] <= wdata_q;
        default:          ;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Error log
  // --------------------------------------------------------------------------

  logic        err_valid_q;
  logic        err_port_q;
  logic        err_channel_q;
  logic [1:0]  err_resp_q;
  logic [63:0] err_addr_q;
  logic        err_clear_q;
  logic        clear_request;

  assign clear_request = write_access && (addr_q == REG_ERR_STATUS) && wdata_q[0];

  // A new error in the cycle of a clear is logged, so it is never lost
  always_ff @(posedge clk) begin
    if (rst) begin
      err_valid_q   <= 1'b0;
      err_port_q    <= 1'b0;
      err_channel_q <= 1'b0;
      err_resp_q    <= 2'd0;
      err_addr_q    <= '0;
      err_clear_q   <= 1'b0;
    end else begin
      err_clear_q <= clear_request && err_valid_q;

      if (err_event && (!err_valid_q || clear_request)) begin
        err_valid_q   <= 1'b1;
        err_port_q    <= err_port;
        err_channel_q <= err_channel;
        err_resp_q    <= err_resp;
        err_addr_q    <= err_addr;
      end else if (clear_request) begin
        err_valid_q   <= 1'b0;
        err_port_q    <= 1'b0;
        err_channel_q <= 1'b0;
        err_resp_q    <= 2'd0;
        err_addr_q    <= '0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Counters
  // --------------------------------------------------------------------------

  // Each bit toggles when every bit below it is set. Written as separate AND
  // terms, the carry is a tree instead of the ripple chain of an adder.
  function automatic logic [31:0] increment(logic [31:0] value);
    logic [31:0] carry;
    for (int i = 0; i < 32; i++) begin
      carry[i] = &(value | ~((32'd1 << i) - 32'd1));
    end
    return value ^ carry;
  endfunction

  logic [31:0] count_lookups_q;
  logic [31:0] count_promotions_q;
  logic [31:0] count_evictions_q;
  logic [31:0] count_moved_q;
  logic [31:0] count_parked_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_lookups_q    <= '0;
      count_promotions_q <= '0;
      count_evictions_q  <= '0;
      count_moved_q      <= '0;
      count_parked_q     <= '0;
    end else begin
      if (ev_lookup) begin
        count_lookups_q <= increment(count_lookups_q);
      end
      if (ev_promotion) begin
        count_promotions_q <= increment(count_promotions_q);
      end
      if (ev_eviction) begin
        count_evictions_q <= increment(count_evictions_q);
      end
      if (ev_line_moved) begin
        count_moved_q <= increment(count_moved_q);
      end
      if (ev_parked) begin
        count_parked_q <= increment(count_parked_q);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Read multiplexer
  // --------------------------------------------------------------------------

  logic [31:0] read_data;

  always_comb begin
    case (addr_q)
      REG_ID:            read_data = ID_VALUE;
      REG_CTRL:          read_data = {31'd0, enable_q};
      REG_SLICE:         read_data = {29'd0, slice_q};
      REG_THRESHOLD:     read_data = {25'd0, threshold_q};
      REG_NEAR_BASE_LO:  read_data = {near_base_q[31:19], 19'd0};
      REG_NEAR_BASE_HI:  read_data = near_base_q[63:32];
      REG_STATUS:        read_data = {28'd0, err_valid_q, bist_busy, init_busy, idle};
      REG_ERR_STATUS:    read_data = {27'd0, err_resp_q, err_channel_q, err_port_q, err_valid_q};
      REG_ERR_ADDR_LO:   read_data = err_addr_q[31:0];
      REG_ERR_ADDR_HI:   read_data = err_addr_q[63:32];
      REG_BIST_STATUS:   read_data = {29'd0, bist_busy, bist_fail, bist_done};
      REG_BIST_RESULT:   read_data = {10'd0, bist_result};
      REG_BIST_CYCLES:   read_data = {16'd0, bist_cycles};
      REG_CNT_LOOKUPS:   read_data = count_lookups_q;
      REG_CNT_PROMOTE:   read_data = count_promotions_q;
      REG_CNT_EVICT:     read_data = count_evictions_q;
      REG_CNT_MOVED:     read_data = count_moved_q;
      REG_CNT_PARKED:    read_data = count_parked_q;
      REG_FREE_BLOCKS:   read_data = {20'd0, free_blocks};
      default:           read_data = 32'd0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Acknowledge
  // --------------------------------------------------------------------------

  logic [31:0] rdata_q;
  logic        error_q;
  logic        bist_start_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_q    <= 1'b0;
      ack_q        <= 1'b0;
      bist_start_q <= 1'b0;
    end else begin
      bist_start_q <= bist_request && bist_allowed;

      if (capture) begin
        pending_q <= 1'b1;
      end else if (pending_q) begin
        pending_q <= 1'b0;
        ack_q     <= 1'b1;
      end else if (ack_q && !req_sync) begin
        ack_q <= 1'b0;
      end
    end
  end

  // Read data and error have no reset, so that a read acknowledged just
  // before a main reset still returns the value that the register held
  always_ff @(posedge clk) begin
    if (pending_q) begin
      rdata_q <= write_q ? 32'd0 : read_data;
      error_q <= bist_refused;
    end
  end

  assign xack       = ack_q;
  assign xrdata     = rdata_q;
  assign xerror     = error_q;
  assign main_ready = ready_q;
  assign enable     = enable_q;
  assign slice      = slice_q;
  assign threshold  = threshold_q;
  assign near_base  = near_base_q;
  assign bist_start = bist_start_q;
  assign err_logged = err_valid_q;
  assign err_clear  = err_clear_q;

endmodule
