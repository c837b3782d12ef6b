// ============================================================================
// lme_line_buffer.sv  Line slot pool in four buffers
// ============================================================================

module lme_line_buffer (
  input  logic                  clk,
  input  logic                  rst,

  // ------------------------------------------------------------ read data in, [0] near, [1] far
  input  logic [1:0]            fill_valid,
  output logic [1:0]            fill_ready,
  input  logic [1:0][6:0]       fill_slot,
  input  logic [1:0]            fill_beat,
  input  logic [1:0][255:0]     fill_data,

  // ------------------------------------------------------------ write data out, [0] near, [1] far
  input  logic [1:0]            drain_valid,
  output logic [1:0]            drain_ready,
  input  logic [1:0][6:0]       drain_slot,
  input  logic [1:0]            drain_beat,
  output logic [1:0]            data_valid,
  input  logic [1:0][1:0]       data_level,
  output logic [1:0][255:0]     data,
  output logic [1:0]            data_last,

  output logic                  idle,

  // ------------------------------------------------------------ BIST broadcast
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_wbit,
  input  logic                  bist_rd,
  input  logic                  bist_exp,
  input  logic                  bist_clear,
  output logic [3:0]            bist_fail
);

  // Slot s lives in buffer s[1:0] at words {s[6:2], beat}. Streams 0 and 1
  // fill, streams 2 and 3 drain. Each buffer grants one stream a cycle.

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

  // ------------------------------------------------------------ read data out
  // A drain read goes straight into the W slice of its AXI manager on the
  // next cycle. It is started only while that slice holds fewer than three
  // beats counting the read already on its way.
  logic [1:0]        read_pending;
  logic [1:0][1:0]   read_buffer;
  logic [1:0]        read_last;
  logic [3:0][255:0] ram_rdata;
  logic [1:0]        slice_room;

  for (genvar p = 0; p < 2; p++) begin : g_out
    assign data_valid[p] = read_pending[p];
    assign data[p]       = ram_rdata[read_buffer[p]];
    assign data_last[p]  = read_last[p];
    assign slice_room[p] = (data_level[p] != 2'd3) && !((data_level[p] == 2'd2) && read_pending[p]);
  end

  // ------------------------------------------------------------ stream requests
  logic [3:0]      stream_valid;
  logic [3:0][1:0] stream_buffer;
  logic [3:0][5:0] stream_word;

  assign stream_valid[0]  = fill_valid[0];
  assign stream_valid[1]  = fill_valid[1];
  assign stream_valid[2]  = drain_valid[0] && slice_room[0];
  assign stream_valid[3]  = drain_valid[1] && slice_room[1];
  assign stream_buffer[0] = fill_slot[0][1:0];
  assign stream_buffer[1] = fill_slot[1][1:0];
  assign stream_buffer[2] = drain_slot[0][1:0];
  assign stream_buffer[3] = drain_slot[1][1:0];
  assign stream_word[0]   = {fill_slot[0][6:2], fill_beat[0]};
  assign stream_word[1]   = {fill_slot[1][6:2], fill_beat[1]};
  assign stream_word[2]   = {drain_slot[0][6:2], drain_beat[0]};
  assign stream_word[3]   = {drain_slot[1][6:2], drain_beat[1]};

  // Read data is written ahead of any drain, and the near port ahead of the
  // far port, so the R ready needs no round-robin state and the read data
  // path stays short. The drains take the cycles left, in turn.
  assign fill_ready[0] = 1'b1;
  assign fill_ready[1] = !(fill_valid[0] && (fill_slot[0][1:0] == fill_slot[1][1:0]));

  // ------------------------------------------------------------ buffers
  logic [3:0][3:0] buffer_grant;

  for (genvar p = 0; p < 2; p++) begin : g_drain_ready
    assign drain_ready[p] = buffer_grant[0][2 + p] | buffer_grant[1][2 + p] | buffer_grant[2][2 + p] | buffer_grant[3][2 + p];
  end

  for (genvar b = 0; b < 4; b++) begin : g_buf
    logic [3:0]   request;
    logic         last_drain;
    logic [3:0]   grant;
    logic [1:0]   grant_index;
    logic         ram_ce;
    logic         ram_we;
    logic [5:0]   ram_addr;
    logic [255:0] ram_wdata;

    for (genvar s = 0; s < 4; s++) begin : g_request
      assign request[s] = stream_valid[s] && (stream_buffer[s] == 2'(b));
    end

    always_comb begin
      grant = 4'd0;
      if (request[0]) begin
        grant[0] = 1'b1;
      end else if (request[1]) begin
        grant[1] = 1'b1;
      end else if (request[2] && (!request[3] || last_drain)) begin
        grant[2] = 1'b1;
      end else if (request[3]) begin
        grant[3] = 1'b1;
      end
    end

    assign grant_index     = {grant[2] | grant[3], grant[1] | grant[3]};
    assign buffer_grant[b] = grant;

    always_ff @(posedge clk) begin
      if (rst) begin
        last_drain <= 1'b0;
      end else if (grant[2] || grant[3]) begin
        last_drain <= grant[3];
      end
    end

    assign ram_ce    = request != 4'd0;
    assign ram_we    = !grant_index[1];
    assign ram_addr  = stream_word[grant_index];
    assign ram_wdata = fill_data[grant_index[0]];

    lme_sram_64x256 u_ram (
      .clk        (clk),
      .ce         (ram_ce),
      .we         (ram_we),
      .addr       (ram_addr),
      .wdata      (ram_wdata),
      .rdata      (ram_rdata[b]),
      .bist_sel   (stage_sel),
      .bist_ce    (stage_ce),
      .bist_we    (stage_we),
      .bist_addr  (stage_addr),
      .bist_wbit  (stage_wbit),
      .bist_rd    (stage_rd),
      .bist_exp   (stage_exp),
      .bist_clear (stage_clear),
      .bist_fail  (bist_fail[b])
    );
  end

  // ------------------------------------------------------------ read tracking
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 2'b00;
    end else begin
      read_pending <= drain_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      if (drain_ready[p]) begin
        read_buffer[p] <= stream_buffer[2 + p];
        read_last[p]   <= drain_beat[p];
      end
    end
  end

  assign idle = read_pending == 2'b00;

endmodule
