// ============================================================================
// lme_allocator.sv  Free near-tier block pool
// ============================================================================

module lme_allocator (
  input  logic        clk,
  input  logic        rst,

  // ------------------------------------------------------------ blocks
  input  logic        pop_valid,
  output logic        pop_ready,
  output logic [10:0] pop_ptr,
  input  logic        push_valid,
  input  logic [10:0] push_ptr,

  // ------------------------------------------------------------ reservations
  input  logic        reserve_valid,
  input  logic [2:0]  reserve_count,
  input  logic        unreserve_valid,
  input  logic [2:0]  unreserve_count,
  output logic [11:0] free_count,
  output logic [11:0] free_unreserved,

  // ------------------------------------------------------------ BIST broadcast
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_wbit,
  input  logic        bist_rd,
  input  logic        bist_exp,
  input  logic        bist_clear,
  output logic [1:0]  bist_fail
);

  // Freed blocks collect four at a time in the tail word and go to the
  // buffers as whole words, so no buffer write is partial. Order is of no
  // concern in a free pool, so a pop takes whichever word is at hand.

  // ------------------------------------------------------------ state
  logic [11:0]      fresh;
  logic [3:0][10:0] tail_entry;
  logic [63:0]      tail_word;
  logic [2:0]       tail_count;
  logic [63:0]      head_word;
  logic [2:0]       head_count;
  logic [1:0]       head_index;
  logic [8:0]       write_word;
  logic [8:0]       read_word;
  logic [9:0]       stored_words;
  logic             read_pending;
  logic             read_ram;
  logic [11:0]      free_q;
  logic [11:0]      free_unreserved_q;

  // ------------------------------------------------------------ pop source
  logic pop_head;
  logic pop_tail;
  logic pop_fresh;
  logic fifo_empty;
  logic tail_write;
  logic head_refill;
  logic pop_fire;

  assign tail_write = tail_count == 3'd4;
  assign fifo_empty = (head_count == 3'd0) && (tail_count == 3'd0) && (stored_words == 10'd0) && !read_pending;

  assign pop_head  = head_count != 3'd0;
  assign pop_tail  = !pop_head && (tail_count != 3'd0) && !tail_write;
  assign pop_fresh = fifo_empty && (fresh != 12'd2048);
  assign pop_ready = pop_head || pop_tail || pop_fresh;
  assign pop_fire  = pop_valid && pop_ready;

  always_comb begin
    if (pop_head) begin
      pop_ptr = head_word[{head_index, 4'd0} +: 11];
    end else if (pop_tail) begin
      pop_ptr = tail_entry[tail_count[1:0] - 2'd1];
    end else begin
      pop_ptr = fresh[10:0];
    end
  end

  // ------------------------------------------------------------ tail word
  logic [1:0] tail_slot;

  always_comb begin
    if (tail_write) begin
      tail_slot = 2'd0;
    end else if (pop_valid && pop_tail) begin
      tail_slot = tail_count[1:0] - 2'd1;
    end else begin
      tail_slot = tail_count[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tail_count <= 3'd0;
    end else if (tail_write) begin
      tail_count <= {2'd0, push_valid};
    end else if (push_valid && !(pop_valid && pop_tail)) begin
      tail_count <= tail_count + 3'd1;
    end else if (!push_valid && pop_valid && pop_tail) begin
      tail_count <= tail_count - 3'd1;
    end
  end

  // Constant indices on the left-hand side. A variable base is read back
  // wrongly by some simulators after Yosys rewrites it.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (push_valid && tail_slot == 2'(k)) begin
        tail_entry[k] <= push_ptr;
      end
    end
  end

  assign tail_word = {5'd0, tail_entry[3], 5'd0, tail_entry[2], 5'd0, tail_entry[1], 5'd0, tail_entry[0]};

  // ------------------------------------------------------------ buffer words
  // Word w sits in buffer w[0] at address w[8:1]. A full tail word is
  // written before any refill read, and the pool never holds more than 2048
  // blocks, so the 512 words cannot overflow.
  assign head_refill = !tail_write && !read_pending && (stored_words != 10'd0)
                     && ((head_count == 3'd0) || ((head_count == 3'd1) && pop_valid));

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word   <= 9'd0;
      read_word    <= 9'd0;
      stored_words <= 10'd0;
      read_pending <= 1'b0;
    end else begin
      if (tail_write) begin
        write_word <= write_word + 9'd1;
      end
      if (head_refill) begin
        read_word <= read_word + 9'd1;
      end
      if (tail_write && !head_refill) begin
        stored_words <= stored_words + 10'd1;
      end else if (!tail_write && head_refill) begin
        stored_words <= stored_words - 10'd1;
      end
      read_pending <= head_refill;
    end
  end

  always_ff @(posedge clk) begin
    if (head_refill) begin
      read_ram <= read_word[0];
    end
  end

  // ------------------------------------------------------------ head word
  logic [1:0][63:0] ram_rdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_count <= 3'd0;
      head_index <= 2'd0;
    end else if (read_pending) begin
      head_count <= 3'd4;
      head_index <= 2'd0;
    end else if (pop_valid && pop_head) begin
      head_count <= head_count - 3'd1;
      head_index <= head_index + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (read_pending) begin
      head_word <= ram_rdata[read_ram];
    end
  end

  // ------------------------------------------------------------ fresh counter
  always_ff @(posedge clk) begin
    if (rst) begin
      fresh <= 12'd0;
    end else if (pop_valid && pop_fresh) begin
      fresh <= fresh + 12'd1;
    end
  end

  // ------------------------------------------------------------ counts
  // A pop takes a block that was reserved, so it leaves the unreserved
  // count alone. A reservation arrives late in the cycle from the lookup
  // and must count from the same edge, so the five possible results are
  // formed from the early terms and the reservation only selects one.
  logic [3:0]      free_delta;
  logic [11:0]     unreserved_base;
  logic [4:0][11:0] unreserved_less;

  assign free_delta      = {3'd0, push_valid} - {3'd0, pop_fire};
  assign unreserved_base = free_unreserved_q + {11'd0, push_valid} + (unreserve_valid ? {9'd0, unreserve_count} : 12'd0);

  for (genvar k = 0; k < 5; k++) begin : g_less
    assign unreserved_less[k] = unreserved_base - 12'(k);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_q            <= 12'd2048;
      free_unreserved_q <= 12'd2048;
    end else begin
      free_q            <= free_q + {{8{free_delta[3]}}, free_delta};
      free_unreserved_q <= unreserved_less[reserve_valid ? reserve_count : 3'd0];
    end
  end

  assign free_count      = free_q;
  assign free_unreserved = free_unreserved_q;

  // ------------------------------------------------------------ BIST stage
  logic       stage_sel;
  logic       stage_ce;
  logic       stage_we;
  logic [7:0] stage_addr;
  logic       stage_wbit;
  logic       stage_rd;
  logic       stage_exp;
  logic       stage_clear;

  lme_bist_stage u_bist_stage (
    .clk           (clk),
    .bist_sel_in   (bist_sel),
    .bist_ce_in    (bist_ce),
    .bist_we_in    (bist_we),
    .bist_addr_in  (bist_addr),
    .bist_wbit_in  (bist_wbit),
    .bist_rd_in    (bist_rd),
    .bist_exp_in   (bist_exp),
    .bist_clear_in (bist_clear),
    .bist_sel      (stage_sel),
    .bist_ce       (stage_ce),
    .bist_we       (stage_we),
    .bist_addr     (stage_addr),
    .bist_wbit     (stage_wbit),
    .bist_rd       (stage_rd),
    .bist_exp      (stage_exp),
    .bist_clear    (stage_clear)
  );

  // ------------------------------------------------------------ free-block buffers
  for (genvar i = 0; i < 2; i++) begin : g_fifo
    logic       ram_ce;
    logic       ram_we;
    logic [7:0] ram_addr;

    assign ram_ce   = (tail_write && (write_word[0] == 1'(i))) || (head_refill && (read_word[0] == 1'(i)));
    assign ram_we   = tail_write;
    assign ram_addr = tail_write ? write_word[8:1] : read_word[8:1];

    lme_sram_256x64 u_ram (
      .clk        (clk),
      .ce         (ram_ce),
      .we         (ram_we),
      .addr       (ram_addr),
      .wdata      (tail_word),
      .rdata      (ram_rdata[i]),
      .bist_sel   (stage_sel),
      .bist_ce    (stage_ce),
      .bist_we    (stage_we),
      .bist_addr  (stage_addr),
      .bist_wbit  (stage_wbit),
      .bist_rd    (stage_rd),
      .bist_exp   (stage_exp),
      .bist_clear (stage_clear),
      .bist_fail  (bist_fail[i])
    );
  end

endmodule
