// ============================================================================
// lme_ahb_if.sv  AHB-Lite subordinate and fabric side of the crossing
// ============================================================================

module lme_ahb_if (
  input  logic        ahb_hclk,
  input  logic        hrst,
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  // SEQ and NONSEQ are handled alike, so htrans[0] is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic        ahb_hreadyout,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hresp,
  output logic        xreq,
  output logic        xwrite,
  output logic [11:2] xaddr,
  output logic [31:0] xwdata,
  input  logic        xack,
  input  logic [31:0] xrdata,
  input  logic        xerror,
  input  logic        main_ready
);

  // --------------------------------------------------------------------------
  // Synchronizers
  // --------------------------------------------------------------------------

  logic ack_sync;
  logic main_ready_sync;

  lme_sync #(
    .WIDTH (2)
  ) u_sync (
    .clk (ahb_hclk),
    .rst (hrst),
    .d   ({xack, main_ready}),
    .q   ({ack_sync, main_ready_sync})
  );

  // Both synchronizers show their reset value for two cycles after a
  // fabric reset, so no transfer is decided on them before that
  logic [1:0] settle_q;
  logic       settled;

  always_ff @(posedge ahb_hclk) begin
    if (hrst) begin
      settle_q <= 2'd0;
    end else if (!settled) begin
      settle_q <= settle_q + 2'd1;
    end
  end

  assign settled = (settle_q == 2'd2);

  // Reset seen at the previous edge
  logic hrst_q;

  always_ff @(posedge ahb_hclk) begin
    hrst_q <= hrst;
  end

  // --------------------------------------------------------------------------
  // Transfer state
  // --------------------------------------------------------------------------

  localparam logic [2:0] ST_IDLE      = 3'd0;
  localparam logic [2:0] ST_DATA      = 3'd1;
  localparam logic [2:0] ST_HANDSHAKE = 3'd2;
  localparam logic [2:0] ST_RESPOND   = 3'd3;
  localparam logic [2:0] ST_ERROR     = 3'd4;
  localparam logic [2:0] ST_ERROR_END = 3'd5;

  logic [2:0]  state_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        xreq_q;
  logic        xwrite_q;
  logic [11:2] xaddr_q;
  logic [31:0] xwdata_q;
  logic        word_q;
  logic        error_q;

  logic address_phase;
  logic accept;
  logic word_access;

  // Only aligned word transfers reach the registers
  assign word_access   = (ahb_hsize == 3'b010) && (ahb_haddr[1:0] == 2'b00);
  assign address_phase = (state_q == ST_IDLE) || (state_q == ST_ERROR_END);
  assign accept        = ahb_hsel && ahb_hready && ahb_htrans[1] && address_phase;

  // A transfer is taken from the second edge of a reset on, because the
  // synchronized reset outlasts the pin by two edges and a manager in reset
  // shows only IDLE. A transfer taken at the previous edge is held in ST_DATA
  // over the last reset edge and then waits until the synchronizers settle.
  logic taken_q;
  logic hold;

  assign hold = (state_q == ST_DATA) && taken_q;

  always_ff @(posedge ahb_hclk) begin
    taken_q <= hrst && accept && hrst_q;
  end

  always_ff @(posedge ahb_hclk) begin
    if (hrst) begin
      hresp_q <= 1'b0;
      xreq_q  <= 1'b0;
      if ((accept && hrst_q) || hold) begin
        state_q     <= ST_DATA;
        hreadyout_q <= 1'b0;
      end else begin
        state_q     <= ST_IDLE;
        hreadyout_q <= 1'b1;
      end
    end else begin
      case (state_q)
        ST_DATA: begin
          if (settled && (!word_q || !main_ready_sync)) begin
            state_q <= ST_ERROR;
            hresp_q <= 1'b1;
          end else if (settled && !ack_sync) begin
            state_q <= ST_HANDSHAKE;
            xreq_q  <= 1'b1;
          end
        end

        ST_HANDSHAKE: begin
          if (!main_ready_sync) begin
            state_q <= ST_ERROR;
            hresp_q <= 1'b1;
            xreq_q  <= 1'b0;
          end else if (ack_sync) begin
            state_q <= ST_RESPOND;
            xreq_q  <= 1'b0;
          end
        end

        ST_RESPOND: begin
          if (error_q) begin
            state_q <= ST_ERROR;
            hresp_q <= 1'b1;
          end else begin
            state_q     <= ST_IDLE;
            hreadyout_q <= 1'b1;
          end
        end

        ST_ERROR: begin
          state_q     <= ST_ERROR_END;
          hreadyout_q <= 1'b1;
        end

        // Idle, the last cycle of an error, and unused codes
        default: begin
          hresp_q <= 1'b0;
          if (accept) begin
            state_q     <= ST_DATA;
            hreadyout_q <= 1'b0;
          end else begin
            state_q     <= ST_IDLE;
            hreadyout_q <= 1'b1;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Held request and read data
  // --------------------------------------------------------------------------

  // Address and data stay put while xreq is high. The main domain samples
  // them only after its own synchronized copy of xreq has risen.
  always_ff @(posedge ahb_hclk) begin
    if (accept) begin
      xwrite_q <= ahb_hwrite;
      xaddr_q  <= ahb_haddr[11:2];
      word_q   <= word_access;
    end

    if (state_q == ST_DATA) begin
      xwdata_q <= ahb_hwdata;
    end

    if (state_q == ST_HANDSHAKE && ack_sync) begin
      error_q <= xerror;
    end
  end

  // Read data is cleared by reset because it drives a port
  always_ff @(posedge ahb_hclk) begin
    if (hrst) begin
      hrdata_q <= '0;
    end else if (state_q == ST_HANDSHAKE && ack_sync && !xwrite_q) begin
      hrdata_q <= xrdata;
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;
  assign xreq          = xreq_q;
  assign xwrite        = xwrite_q;
  assign xaddr         = xaddr_q;
  assign xwdata        = xwdata_q;

endmodule
