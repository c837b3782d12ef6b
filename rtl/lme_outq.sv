// ============================================================================
// lme_outq.sv  Output queue with registered head
// ============================================================================

module lme_outq #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   push,
  input  logic [WIDTH-1:0]       push_data,
  output logic                   out_valid,
  input  logic                   out_ready,
  output logic [WIDTH-1:0]       out_data,
  output logic [2:0]             count,
  output logic [DEPTH-1:0]       held_valid,
  output logic [DEPTH*WIDTH-1:0] held_data
);

  // The port is driven from a head register with a ring of DEPTH-1 entries
  // behind it. The ring never shifts, so out_ready, which arrives late from
  // the port, reaches only load enables and never a data multiplexer.
  localparam int RING  = DEPTH - 1;
  localparam int PTR_W = (RING > 1) ? $clog2(RING) : 1;

  logic             head_valid_q;
  logic [WIDTH-1:0] head_data_q;
  logic [RING-1:0]  ring_used_q;
  logic [WIDTH-1:0] ring_data_q [RING];
  logic [PTR_W-1:0] read_ptr_q;
  logic [PTR_W-1:0] write_ptr_q;
  logic [2:0]       count_q;

  logic             pop;
  logic             ring_any;
  logic             head_take_push;
  logic             ring_read;
  logic             ring_write;
  logic             head_load;

  function automatic logic [PTR_W-1:0] next_ptr(logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(RING - 1)) ? '0 : ptr + PTR_W'(1);
  endfunction

  // ------------------------------------------------------------ control
  // A push goes to the head only when the head is empty or leaves with
  // nothing behind it. An empty head always has an empty ring behind it.
  assign pop            = head_valid_q & out_ready;
  assign ring_any       = |ring_used_q;
  assign head_take_push = push & (~head_valid_q | (pop & ~ring_any));
  assign ring_read      = pop & ring_any;
  assign ring_write     = push & ~head_take_push;
  assign head_load      = pop | head_take_push;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid_q <= 1'b0;
      count_q      <= '0;
      read_ptr_q   <= '0;
      write_ptr_q  <= '0;
    end else begin
      if (head_load) begin
        head_valid_q <= ring_any | push;
      end
      count_q <= count_q - {2'b0, pop} + {2'b0, push};
      if (ring_read) begin
        read_ptr_q <= next_ptr(read_ptr_q);
      end
      if (ring_write) begin
        write_ptr_q <= next_ptr(write_ptr_q);
      end
    end
  end

  // ------------------------------------------------------------ head
  // The ring is empty whenever the head takes a push, so the data select
  // comes from a register alone. The head is reset because it drives the
  // port, which must not show unknown values after reset.
  always_ff @(posedge clk) begin
    if (rst) begin
      head_data_q <= '0;
    end else if (head_load) begin
      head_data_q <= ring_any ? ring_data_q[read_ptr_q] : push_data;
    end
  end

  // ------------------------------------------------------------ ring
  for (genvar i = 0; i < RING; i++) begin : g_ring
    logic slot_write;
    logic slot_read;

    assign slot_write = ring_write && write_ptr_q == PTR_W'(i);
    assign slot_read  = ring_read && read_ptr_q == PTR_W'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        ring_used_q[i] <= 1'b0;
      end else if (slot_write) begin
        ring_used_q[i] <= 1'b1;
      end else if (slot_read) begin
        ring_used_q[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (slot_write) begin
        ring_data_q[i] <= push_data;
      end
    end

    assign held_data[(i+1)*WIDTH +: WIDTH] = ring_data_q[i];
  end

  // ------------------------------------------------------------ outputs
  assign out_valid            = head_valid_q;
  assign out_data             = head_data_q;
  assign count                = count_q;
  assign held_valid           = {ring_used_q, head_valid_q};
  assign held_data[WIDTH-1:0] = head_data_q;

endmodule
