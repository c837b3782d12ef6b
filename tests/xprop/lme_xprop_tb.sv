// ============================================================================
// lme_xprop_tb.sv  Control outputs known after reset, inputs idle
// ============================================================================

`timescale 1ns/1ps

module lme_xprop_tb;

  localparam int ResetCycles = 64;
  localparam int CheckFrom   = 32;
  localparam int RunCycles   = 600;

  // ---------------------------------------------------------------- ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ahb_hclk = 1'b0;
  logic         ahb_hresetn = 1'b0;

  logic         host_req_valid = 1'b0;
  logic         host_req_ready;
  logic [63:0]  host_req_addr = '0;
  logic         host_req_write = 1'b0;
  logic [15:0]  host_req_tag = '0;
  logic         host_rsp_valid;
  logic         host_rsp_ready = 1'b0;
  logic [15:0]  host_rsp_tag;
  logic         host_rsp_tier;
  logic         host_rsp_error;

  logic         near_req_valid;
  logic         near_req_ready = 1'b0;
  logic [63:0]  near_req_addr;
  logic         near_req_write;
  logic [15:0]  near_req_tag;
  logic         far_req_valid;
  logic         far_req_ready = 1'b0;
  logic [63:0]  far_req_addr;
  logic         far_req_write;
  logic [15:0]  far_req_tag;

  logic         near_axi_awvalid, near_axi_wvalid, near_axi_wlast, near_axi_bready;
  logic         near_axi_arvalid, near_axi_rready;
  logic [4:0]   near_axi_awid, near_axi_arid;
  logic [63:0]  near_axi_awaddr, near_axi_araddr;
  logic [7:0]   near_axi_awlen, near_axi_arlen;
  logic [2:0]   near_axi_awsize, near_axi_arsize;
  logic [1:0]   near_axi_awburst, near_axi_arburst;
  logic [255:0] near_axi_wdata;
  logic [31:0]  near_axi_wstrb;
  logic         near_axi_awready = 1'b0;
  logic         near_axi_wready = 1'b0;
  logic         near_axi_bvalid = 1'b0;
  logic [4:0]   near_axi_bid = '0;
  logic [1:0]   near_axi_bresp = '0;
  logic         near_axi_arready = 1'b0;
  logic         near_axi_rvalid = 1'b0;
  logic [4:0]   near_axi_rid = '0;
  logic [255:0] near_axi_rdata = '0;
  logic [1:0]   near_axi_rresp = '0;
  logic         near_axi_rlast = 1'b0;

  logic         far_axi_awvalid, far_axi_wvalid, far_axi_wlast, far_axi_bready;
  logic         far_axi_arvalid, far_axi_rready;
  logic [4:0]   far_axi_awid, far_axi_arid;
  logic [63:0]  far_axi_awaddr, far_axi_araddr;
  logic [7:0]   far_axi_awlen, far_axi_arlen;
  logic [2:0]   far_axi_awsize, far_axi_arsize;
  logic [1:0]   far_axi_awburst, far_axi_arburst;
  logic [255:0] far_axi_wdata;
  logic [31:0]  far_axi_wstrb;
  logic         far_axi_awready = 1'b0;
  logic         far_axi_wready = 1'b0;
  logic         far_axi_bvalid = 1'b0;
  logic [4:0]   far_axi_bid = '0;
  logic [1:0]   far_axi_bresp = '0;
  logic         far_axi_arready = 1'b0;
  logic         far_axi_rvalid = 1'b0;
  logic [4:0]   far_axi_rid = '0;
  logic [255:0] far_axi_rdata = '0;
  logic [1:0]   far_axi_rresp = '0;
  logic         far_axi_rlast = 1'b0;

  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;

  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic         bist_done;
  logic         bist_fail;

  lme_slice dut (.*);

  // ---------------------------------------------------------------- clocks
  always #0.625 clk = ~clk;
  always #2.5 ahb_hclk = ~ahb_hclk;

  // ---------------------------------------------------------------- checks
  int samples = 0;
  int unknown = 0;
  int    unknown_count [23];
  string unknown_name [23];

  task automatic check(input int index, input string name, input logic value);
    samples++;
    if (value !== 1'b0 && value !== 1'b1) begin
      unknown++;
      if (unknown_count[index] == 0)
        $display("XPROP unknown %s = %b first at %0.3f ns", name, value, $realtime);
      unknown_count[index]++;
      unknown_name[index] = name;
    end
  endtask

  task automatic check_all();
    check( 0, "host_req_ready", host_req_ready);
    check( 1, "host_rsp_valid", host_rsp_valid);
    check( 2, "host_rsp_tag", ^host_rsp_tag);
    check( 3, "host_rsp_tier", host_rsp_tier);
    check( 4, "host_rsp_error", host_rsp_error);
    check( 5, "near_req_valid", near_req_valid);
    check( 6, "far_req_valid", far_req_valid);
    check( 7, "near_axi_awvalid", near_axi_awvalid);
    check( 8, "near_axi_wvalid", near_axi_wvalid);
    check( 9, "near_axi_wlast", near_axi_wlast);
    check(10, "near_axi_bready", near_axi_bready);
    check(11, "near_axi_arvalid", near_axi_arvalid);
    check(12, "near_axi_rready", near_axi_rready);
    check(13, "far_axi_awvalid", far_axi_awvalid);
    check(14, "far_axi_wvalid", far_axi_wvalid);
    check(15, "far_axi_wlast", far_axi_wlast);
    check(16, "far_axi_bready", far_axi_bready);
    check(17, "far_axi_arvalid", far_axi_arvalid);
    check(18, "far_axi_rready", far_axi_rready);
    check(19, "ahb_hreadyout", ahb_hreadyout);
    check(20, "ahb_hresp", ahb_hresp);
    check(21, "bist_done", bist_done);
    check(22, "bist_fail", bist_fail);
  endtask

  // ---------------------------------------------------------------- sequence
  initial begin
    repeat (CheckFrom) @(posedge clk);
    $display("XPROP checking from %0.3f ns, reset held", $realtime);
    repeat (ResetCycles - CheckFrom) begin
      @(negedge clk);
      check_all();
    end
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;
    $display("XPROP resets released at %0.3f ns", $realtime);
    repeat (RunCycles) begin
      @(negedge clk);
      check_all();
    end
    foreach (unknown_count[index])
      if (unknown_count[index] != 0)
        $display("XPROP unknown %s in %0d cycles", unknown_name[index], unknown_count[index]);
    $display("XPROP samples %0d unknown %0d", samples, unknown);
    $finish;
  end

endmodule
