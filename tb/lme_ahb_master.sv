// ============================================================================
// lme_ahb_master.sv  AHB-Lite manager for register transfers
// ============================================================================

`timescale 1ns / 1ps

module lme_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import lme_ref::*;

  typedef enum logic [1:0] {
    IDLE,
    ADDRESS,
    DATA
  } state_t;

  state_t   state;
  ahb_cmd_t command;
  bit       error_first;
  int       waits;

  initial begin
    state = IDLE;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic void complete(logic [31:0] data, logic error, bit aborted);
    ahb_rdata[ahb_completed] = data;
    ahb_error[ahb_completed] = error;
    ahb_aborted[ahb_completed] = aborted;
    ahb_completed++;
  endfunction

  always @(posedge hclk) begin
    if (!hresetn) begin
      if (state != IDLE) begin
        void'(ahb_queue.pop_front());
        complete('0, 1'b1, 1'b1);
      end
      state <= IDLE;
      hsel <= 1'b0;
      htrans <= 2'b00;
      error_first <= 1'b0;
    end else begin
      case (state)

        IDLE: begin
          if (ahb_sent > ahb_completed) begin
            command = ahb_queue[0];
            hsel <= 1'b1;
            haddr <= command.addr;
            htrans <= 2'b10;
            hwrite <= command.write;
            hsize <= command.size;
            state <= ADDRESS;
          end else begin
            hsel <= ahb_select_idle;
            htrans <= 2'b00;
          end
        end

        // address phase holds until hready
        ADDRESS: begin
          if (hreadyout) begin
            hsel <= 1'b0;
            htrans <= 2'b00;
            hwdata <= command.wdata;
            error_first <= 1'b0;
            waits <= 0;
            state <= DATA;
          end
        end

        DATA: begin
          waits <= waits + 1;
          if (waits > 2000)
            fail($sformatf("AHB transfer to %h never completed", command.addr));
          if (hreadyout) begin
            if (hresp && !error_first)
              fail($sformatf("AHB ERROR to %h without its first cycle", command.addr));
            if (!hresp && error_first)
              fail($sformatf("AHB ERROR to %h ended with OKAY", command.addr));
            void'(ahb_queue.pop_front());
            complete(hrdata, hresp, 1'b0);
            state <= IDLE;
          end else if (hresp) begin
            error_first <= 1'b1;
          end else if (error_first) begin
            fail($sformatf("AHB ERROR to %h lost its second cycle", command.addr));
          end
        end

        default: state <= IDLE;
      endcase
    end
  end

endmodule
