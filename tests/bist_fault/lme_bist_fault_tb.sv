// ============================================================================
// lme_bist_fault_tb.sv  BIST run over a slice with one faulty macro
// ============================================================================

`timescale 1ns / 1ps

module lme_bist_fault_tb;

  import lme_pkg::*;
  import lme_ref::*;

  // ============================================================== signals
  logic         clk;
  logic         rst_n;
  logic         ahb_hclk;
  logic         ahb_hresetn;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hreadyout;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hresp;
  logic         bist_done;
  logic         bist_fail;

  // ============================================================== clocks
  initial begin
    clk = 1'b0;
    forever #0.625 clk = ~clk;
  end

  initial begin
    ahb_hclk = 1'b0;
    forever #2.5 ahb_hclk = ~ahb_hclk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  // ============================================================== design, ports idle
  lme_slice dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .host_req_valid   (1'b0),
    .host_req_ready   (),
    .host_req_addr    (64'd0),
    .host_req_write   (1'b0),
    .host_req_tag     (16'd0),
    .host_rsp_valid   (),
    .host_rsp_ready   (1'b1),
    .host_rsp_tag     (),
    .host_rsp_tier    (),
    .host_rsp_error   (),
    .near_req_valid   (),
    .near_req_ready   (1'b1),
    .near_req_addr    (),
    .near_req_write   (),
    .near_req_tag     (),
    .far_req_valid    (),
    .far_req_ready    (1'b1),
    .far_req_addr     (),
    .far_req_write    (),
    .far_req_tag      (),
    .near_axi_awvalid (),
    .near_axi_awready (1'b0),
    .near_axi_awid    (),
    .near_axi_awaddr  (),
    .near_axi_awlen   (),
    .near_axi_awsize  (),
    .near_axi_awburst (),
    .near_axi_wvalid  (),
    .near_axi_wready  (1'b0),
    .near_axi_wdata   (),
    .near_axi_wstrb   (),
    .near_axi_wlast   (),
    .near_axi_bvalid  (1'b0),
    .near_axi_bready  (),
    .near_axi_bid     (5'd0),
    .near_axi_bresp   (2'd0),
    .near_axi_arvalid (),
    .near_axi_arready (1'b0),
    .near_axi_arid    (),
    .near_axi_araddr  (),
    .near_axi_arlen   (),
    .near_axi_arsize  (),
    .near_axi_arburst (),
    .near_axi_rvalid  (1'b0),
    .near_axi_rready  (),
    .near_axi_rid     (5'd0),
    .near_axi_rdata   (256'd0),
    .near_axi_rresp   (2'd0),
    .near_axi_rlast   (1'b0),
    .far_axi_awvalid  (),
    .far_axi_awready  (1'b0),
    .far_axi_awid     (),
    .far_axi_awaddr   (),
    .far_axi_awlen    (),
    .far_axi_awsize   (),
    .far_axi_awburst  (),
    .far_axi_wvalid   (),
    .far_axi_wready   (1'b0),
    .far_axi_wdata    (),
    .far_axi_wstrb    (),
    .far_axi_wlast    (),
    .far_axi_bvalid   (1'b0),
    .far_axi_bready   (),
    .far_axi_bid      (5'd0),
    .far_axi_bresp    (2'd0),
    .far_axi_arvalid  (),
    .far_axi_arready  (1'b0),
    .far_axi_arid     (),
    .far_axi_araddr   (),
    .far_axi_arlen    (),
    .far_axi_arsize   (),
    .far_axi_arburst  (),
    .far_axi_rvalid   (1'b0),
    .far_axi_rready   (),
    .far_axi_rid      (5'd0),
    .far_axi_rdata    (256'd0),
    .far_axi_rresp    (2'd0),
    .far_axi_rlast    (1'b0),
    .ahb_hclk         (ahb_hclk),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hreadyout),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .scan_in          (16'd0),
    .scan_out         (),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  lme_ahb_master u_ahb (
    .hclk      (ahb_hclk),
    .hresetn   (ahb_hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hreadyout (ahb_hreadyout),
    .hrdata    (ahb_hrdata),
    .hresp     (ahb_hresp)
  );

  // ============================================================== register access
  task automatic ahb(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                     output logic [31:0] rdata, output logic error);
    ahb_cmd_t c;
    int       id;
    c.write = write;
    c.size = 3'd2;
    c.addr = addr;
    c.wdata = wdata;
    id = ahb_sent;
    ahb_queue.push_back(c);
    ahb_sent++;
    while (ahb_completed <= id)
      @(posedge ahb_hclk);
    rdata = ahb_rdata[id];
    error = ahb_error[id];
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] data);
    logic error;
    ahb(1'b0, addr, '0, data, error);
    if (error)
      fail($sformatf("AHB read of %h got ERROR", addr));
  endtask

  // ============================================================== test
  initial begin
    logic [31:0] data, result, expected;
    logic        error;
    int          fault_macro, expect_macro;

    init();
    checking = 1'b1;
    rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    fault_macro = lme_fault::plusarg("fault_macro", -1);
    expect_macro = lme_fault::plusarg("expect_macro", fault_macro);
    expected = expect_macro >= 0 ? 32'd1 << expect_macro : 32'd0;
    repeat (20) @(posedge clk);
    rst_n = 1'b1;
    ahb_hresetn = 1'b1;

    // registers answer once the main domain is out of reset and the sweep is done
    for (int i = 0; i < 100; i++) begin
      ahb(1'b0, REG_STATUS, '0, data, error);
      if (!error && data[0] && !data[1])
        break;
      repeat (20) @(posedge clk);
    end
    if (error || !data[0])
      fail($sformatf("slice not idle after reset, STATUS %h", data));
    if (lme_fault::kind() != lme_fault::NONE && lme_fault::sites != 1)
      fail($sformatf("fault requested in macro %0d, %0d model instances took it", fault_macro, lme_fault::sites));

    // one BIST run
    ahb(1'b1, REG_BIST_CTRL, 32'd1, data, error);
    if (error)
      fail("BIST start refused on an idle slice");
    for (int i = 0; i < 200; i++) begin
      reg_read(REG_BIST_STATUS, data);
      if (data[0])
        break;
      repeat (100) @(posedge clk);
    end
    if (!data[0])
      fail("BIST never finished");
    reg_read(REG_BIST_RESULT, result);
    $display("BIST_STATUS %h BIST_RESULT %h expected %h", data, result, expected);
    if (result != expected)
      fail($sformatf("BIST_RESULT %h, expected %h", result, expected));
    if (data[1] != (expected != 0) || bist_fail != (expected != 0) || !bist_done)
      fail($sformatf("BIST_STATUS %h, bist_done %b, bist_fail %b disagree with the result", data, bist_done, bist_fail));

    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

  initial begin
    #200us;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
