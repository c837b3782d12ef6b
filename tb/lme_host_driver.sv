// ============================================================================
// lme_host_driver.sv  Host request driver and response monitor
// ============================================================================

`timescale 1ns / 1ps

module lme_host_driver (
  input  logic        clk,
  input  logic        rst_n,
  // request
  output logic        host_req_valid,
  input  logic        host_req_ready,
  output logic [63:0] host_req_addr,
  output logic        host_req_write,
  output logic [15:0] host_req_tag,
  // response
  input  logic        host_rsp_valid,
  output logic        host_rsp_ready,
  input  logic [15:0] host_rsp_tag,
  input  logic        host_rsp_tier,
  input  logic        host_rsp_error
);

  import lme_ref::*;

  logic        rsp_valid_q;
  logic        rsp_ready_q;
  logic [15:0] rsp_tag_q;
  logic        rsp_tier_q;
  logic        rsp_error_q;
  bit          running_q;

  initial begin
    host_req_valid = 1'b0;
    host_req_addr = '0;
    host_req_write = 1'b0;
    host_req_tag = '0;
    host_rsp_ready = 1'b0;
    running_q = 1'b0;
  end

  always @(posedge clk) begin
    bit       holding;
    request_t next;

    if (!rst_n) begin
      host_req_valid <= 1'b0;
      host_rsp_ready <= 1'b0;
      running_q <= 1'b0;
    end else begin
      running_q <= 1'b1;

      // request handshake
      holding = host_req_valid;
      if (host_req_valid && host_req_ready) begin
        accept(host_req_addr, host_req_write, host_req_tag);
        holding = 1'b0;
        stall_run = 0;
      end else if (host_req_valid) begin
        stall_run++;
        if (stall_run > longest_stall)
          longest_stall = stall_run;
      end
      if (!holding) begin
        if (host_queue.size() > 0 && cycle >= offer_at && $urandom_range(99) < offer_pct) begin
          next = host_queue.pop_front();
          host_req_valid <= 1'b1;
          host_req_addr <= next.addr;
          host_req_write <= next.write;
          host_req_tag <= take_tag();
        end else begin
          host_req_valid <= 1'b0;
        end
      end

      // response handshake
      if (running_q && checking && rsp_valid_q && !rsp_ready_q) begin
        if (!host_rsp_valid)
          fail("host_rsp_valid dropped before ready");
        else if (host_rsp_tag != rsp_tag_q || host_rsp_tier != rsp_tier_q || host_rsp_error != rsp_error_q)
          fail("host_rsp payload changed while waiting for ready");
      end
      if (host_rsp_valid && host_rsp_ready)
        response(host_rsp_tag, host_rsp_tier, host_rsp_error);
      host_rsp_ready <= $urandom_range(99) < rsp_ready_pct;
    end

    rsp_valid_q <= host_rsp_valid;
    rsp_ready_q <= host_rsp_ready;
    rsp_tag_q <= host_rsp_tag;
    rsp_tier_q <= host_rsp_tier;
    rsp_error_q <= host_rsp_error;
  end

endmodule
