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

  logic [DEPTH-1:0] valid_q;
  logic [WIDTH-1:0] data_q [DEPTH];
  logic [2:0]       count_q;

  logic             pop;
  logic [2:0]       fill;
  logic [DEPTH-1:0] valid_next;

  // Entries shift toward the head, so the port is driven straight from entry 0
  assign pop  = valid_q[0] & out_ready;
  assign fill = count_q - {2'b0, pop};

  // ------------------------------------------------------------ valid bits
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      if (pop && i < DEPTH - 1) begin
        valid_next[i] = valid_q[i+1];
      end else if (pop) begin
        valid_next[i] = 1'b0;
      end else begin
        valid_next[i] = valid_q[i];
      end
      if (push && fill == 3'(i)) begin
        valid_next[i] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_q <= '0;
      count_q <= '0;
    end else begin
      valid_q <= valid_next;
      count_q <= fill + {2'b0, push};
    end
  end

  // ------------------------------------------------------------ storage
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic load_push;
    logic load_shift;

    assign load_push  = push && fill == 3'(i);
    assign load_shift = pop && i < DEPTH - 1;

    always_ff @(posedge clk) begin
      if (load_push) begin
        data_q[i] <= push_data;
      end else if (load_shift) begin
        data_q[i] <= data_q[(i + 1) % DEPTH];
      end
    end

    assign held_data[i*WIDTH +: WIDTH] = data_q[i];
  end

  assign out_valid  = valid_q[0];
  assign out_data   = data_q[0];
  assign count      = count_q;
  assign held_valid = valid_q;

endmodule
