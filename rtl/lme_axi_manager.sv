// ============================================================================
// lme_axi_manager.sv  AXI4 manager port with register slices
// ============================================================================

module lme_axi_manager #(
  parameter int B_ENTRIES = 2,
  parameter int R_ENTRIES = 2
) (
  input  logic         clk,
  input  logic         rst,

  // ------------------------------------------------------------ scheduler side
  input  logic         ar_valid,
  output logic         ar_ready,
  input  logic [4:0]   ar_id,
  input  logic [63:0]  ar_addr,

  input  logic         aw_valid,
  output logic         aw_ready,
  input  logic [4:0]   aw_id,
  input  logic [63:0]  aw_addr,

  input  logic         w_valid,
  output logic [1:0]   w_level,
  input  logic [255:0] w_data,
  input  logic         w_last,

  output logic         b_valid,
  input  logic         b_ready,
  output logic [4:0]   b_id,
  output logic [1:0]   b_resp,

  output logic         r_valid,
  input  logic         r_ready,
  output logic [4:0]   r_id,
  output logic [255:0] r_data,
  output logic [1:0]   r_resp,
  output logic         r_last,

  output logic         idle,

  // ------------------------------------------------------------ AXI4 port
  output logic         axi_awvalid,
  input  logic         axi_awready,
  output logic [4:0]   axi_awid,
  output logic [63:0]  axi_awaddr,
  output logic [7:0]   axi_awlen,
  output logic [2:0]   axi_awsize,
  output logic [1:0]   axi_awburst,
  output logic         axi_wvalid,
  input  logic         axi_wready,
  output logic [255:0] axi_wdata,
  output logic [31:0]  axi_wstrb,
  output logic         axi_wlast,
  input  logic         axi_bvalid,
  output logic         axi_bready,
  input  logic [4:0]   axi_bid,
  input  logic [1:0]   axi_bresp,
  output logic         axi_arvalid,
  input  logic         axi_arready,
  output logic [4:0]   axi_arid,
  output logic [63:0]  axi_araddr,
  output logic [7:0]   axi_arlen,
  output logic [2:0]   axi_arsize,
  output logic [1:0]   axi_arburst,
  input  logic         axi_rvalid,
  output logic         axi_rready,
  input  logic [4:0]   axi_rid,
  input  logic [255:0] axi_rdata,
  input  logic [1:0]   axi_rresp,
  input  logic         axi_rlast
);

  // Every channel passes a two-entry FIFO (three entries for W). Valid,
  // data and ready on both sides come straight from its registers, so no
  // path crosses the slice. B and R may take one entry instead where the
  // consumer never holds off.
  // Valid and ready at the port are held low in reset, which asserts
  // asynchronously, so the port takes no transfer before the FIFOs clear.

  // ------------------------------------------------------------ burst constants
  assign axi_arlen   = 8'd1;
  assign axi_arsize  = 3'd5;
  assign axi_arburst = 2'b01;
  assign axi_awlen   = 8'd1;
  assign axi_awsize  = 3'd5;
  assign axi_awburst = 2'b01;
  assign axi_wstrb   = '1;

  // ------------------------------------------------------------ AR slice
  logic [1:0]      ar_count;
  logic [1:0][68:0] ar_entry;
  logic            ar_push;
  logic            ar_pop;

  assign ar_ready    = ar_count != 2'd2;
  assign ar_push     = ar_valid && ar_ready;
  assign axi_arvalid = (ar_count != 2'd0) && !rst;
  assign ar_pop      = axi_arvalid && axi_arready;
  assign axi_arid    = ar_entry[0][68:64];
  assign axi_araddr  = ar_entry[0][63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_count <= 2'd0;
    end else begin
      ar_count <= ar_count + {1'b0, ar_push} - {1'b0, ar_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (ar_pop || (ar_push && (ar_count == 2'd0))) begin
      ar_entry[0] <= (ar_count == 2'd2) ? ar_entry[1] : {ar_id, ar_addr};
    end
    if (ar_push && (ar_count[0] != ar_pop)) begin
      ar_entry[1] <= {ar_id, ar_addr};
    end
  end

  // ------------------------------------------------------------ AW slice
  logic [1:0]       aw_count;
  logic [1:0][68:0] aw_entry;
  logic             aw_push;
  logic             aw_pop;

  assign aw_ready    = aw_count != 2'd2;
  assign aw_push     = aw_valid && aw_ready;
  assign axi_awvalid = (aw_count != 2'd0) && !rst;
  assign aw_pop      = axi_awvalid && axi_awready;
  assign axi_awid    = aw_entry[0][68:64];
  assign axi_awaddr  = aw_entry[0][63:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_count <= 2'd0;
    end else begin
      aw_count <= aw_count + {1'b0, aw_push} - {1'b0, aw_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (aw_pop || (aw_push && (aw_count == 2'd0))) begin
      aw_entry[0] <= (aw_count == 2'd2) ? aw_entry[1] : {aw_id, aw_addr};
    end
    if (aw_push && (aw_count[0] != aw_pop)) begin
      aw_entry[1] <= {aw_id, aw_addr};
    end
  end

  // ------------------------------------------------------------ W slice
  // The line buffer reads a beat only while this slice has room for it and
  // for the read before it, so a push is never refused. The third entry
  // covers the read in flight, which keeps one beat a cycle going.
  logic [1:0]        w_count;
  logic [2:0][255:0] w_entry;
  logic [2:0]        w_entry_last;
  logic [1:0]        w_tail;
  logic              w_push;
  logic              w_pop;

  logic [3:0]        aw_credit;
  logic              w_burst_sent;

  // Write data is held until its address has left, because some
  // subordinates take no W beat ahead of the AW.
  assign w_level      = w_count;
  assign w_push       = w_valid;
  assign axi_wvalid   = (w_count != 2'd0) && (aw_credit != 4'd0) && !rst;
  assign w_pop        = axi_wvalid && axi_wready;
  assign w_burst_sent = w_pop && axi_wlast;

  always_ff @(posedge clk) begin
    if (rst) begin
      aw_credit <= 4'd0;
    end else begin
      aw_credit <= aw_credit + {3'd0, aw_pop} - {3'd0, w_burst_sent};
    end
  end
  assign axi_wlast  = w_entry_last[0];
  assign axi_wdata  = w_entry[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      w_count <= 2'd0;
    end else begin
      w_count <= w_count + {1'b0, w_push} - {1'b0, w_pop};
    end
  end

  assign w_tail = w_count - {1'b0, w_pop};

  // wready reaches only the load enables. Each entry's data select comes
  // from the registered count, so the port input drives no wide multiplexer.
  always_ff @(posedge clk) begin
    if (w_pop || (w_push && (w_tail == 2'd0))) begin
      w_entry[0] <= (w_count >= 2'd2) ? w_entry[1] : w_data;
    end
    if ((w_pop && (w_count == 2'd3)) || (w_push && (w_tail == 2'd1))) begin
      w_entry[1] <= (w_count == 2'd3) ? w_entry[2] : w_data;
    end
    if (w_push && (w_tail == 2'd2)) begin
      w_entry[2] <= w_data;
    end
  end

  // wlast is reset because it is a control bit of the port
  always_ff @(posedge clk) begin
    if (rst) begin
      w_entry_last <= '0;
    end else begin
      if (w_pop || (w_push && (w_tail == 2'd0))) begin
        w_entry_last[0] <= (w_count >= 2'd2) ? w_entry_last[1] : w_last;
      end
      if ((w_pop && (w_count == 2'd3)) || (w_push && (w_tail == 2'd1))) begin
        w_entry_last[1] <= (w_count == 2'd3) ? w_entry_last[2] : w_last;
      end
      if (w_push && (w_tail == 2'd2)) begin
        w_entry_last[2] <= w_last;
      end
    end
  end

  // ------------------------------------------------------------ B slice
  // A single entry serves a consumer that is always ready. Its bready then
  // reduces to reset alone, as with two entries, and no second entry is left
  // that never loads and so is never clocked.
  logic b_empty;

  if (B_ENTRIES == 1) begin : g_b_single
    logic       b_full;
    logic [6:0] b_entry;
    logic       b_push;

    assign axi_bready = (!b_full || b_ready) && !rst;
    assign b_push     = axi_bvalid && axi_bready;
    assign b_valid    = b_full;
    assign b_empty    = !b_full;
    assign b_id       = b_entry[6:2];
    assign b_resp     = b_entry[1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        b_full <= 1'b0;
      end else begin
        b_full <= b_push || (b_full && !b_ready);
      end
    end

    always_ff @(posedge clk) begin
      if (b_push) begin
        b_entry <= {axi_bid, axi_bresp};
      end
    end
  end else begin : g_b_double
    logic [1:0]      b_count;
    logic [1:0][6:0] b_entry;
    logic            b_push;
    logic            b_pop;

    assign axi_bready = (b_count != 2'd2) && !rst;
    assign b_push     = axi_bvalid && axi_bready;
    assign b_valid    = b_count != 2'd0;
    assign b_pop      = b_valid && b_ready;
    assign b_empty    = b_count == 2'd0;
    assign b_id       = b_entry[0][6:2];
    assign b_resp     = b_entry[0][1:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        b_count <= 2'd0;
      end else begin
        b_count <= b_count + {1'b0, b_push} - {1'b0, b_pop};
      end
    end

    always_ff @(posedge clk) begin
      if (b_pop) begin
        b_entry[0] <= b_entry[1];
      end
      if (b_push) begin
        b_entry[b_count[0] && !b_pop] <= {axi_bid, axi_bresp};
      end
    end
  end

  // ------------------------------------------------------------ R slice
  logic r_empty;

  if (R_ENTRIES == 1) begin : g_r_single
    logic         r_full;
    logic [263:0] r_entry;
    logic         r_push;

    assign axi_rready = (!r_full || r_ready) && !rst;
    assign r_push     = axi_rvalid && axi_rready;
    assign r_valid    = r_full;
    assign r_empty    = !r_full;
    assign r_last     = r_entry[263];
    assign r_id       = r_entry[262:258];
    assign r_resp     = r_entry[257:256];
    assign r_data     = r_entry[255:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        r_full <= 1'b0;
      end else begin
        r_full <= r_push || (r_full && !r_ready);
      end
    end

    always_ff @(posedge clk) begin
      if (r_push) begin
        r_entry <= {axi_rlast, axi_rid, axi_rresp, axi_rdata};
      end
    end
  end else begin : g_r_double
    logic [1:0]        r_count;
    logic [1:0][263:0] r_entry;
    logic              r_push;
    logic              r_pop;

    assign axi_rready = (r_count != 2'd2) && !rst;
    assign r_push     = axi_rvalid && axi_rready;
    assign r_valid    = r_count != 2'd0;
    assign r_pop      = r_valid && r_ready;
    assign r_empty    = r_count == 2'd0;
    assign r_last     = r_entry[0][263];
    assign r_id       = r_entry[0][262:258];
    assign r_resp     = r_entry[0][257:256];
    assign r_data     = r_entry[0][255:0];

    always_ff @(posedge clk) begin
      if (rst) begin
        r_count <= 2'd0;
      end else begin
        r_count <= r_count + {1'b0, r_push} - {1'b0, r_pop};
      end
    end

    always_ff @(posedge clk) begin
      if (r_pop) begin
        r_entry[0] <= r_entry[1];
      end
      if (r_push) begin
        r_entry[r_count[0] && !r_pop] <= {axi_rlast, axi_rid, axi_rresp, axi_rdata};
      end
    end
  end

  // ------------------------------------------------------------ status
  assign idle = (ar_count == 2'd0) && (aw_count == 2'd0) && (w_count == 2'd0) && b_empty && r_empty && (aw_credit == 4'd0);

endmodule
