// ============================================================================
// lme_mbist.sv  March C- controller and directory clear sweep
// ============================================================================

module lme_mbist (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  output logic        bist_sel,
  output logic        bist_ce,
  output logic        bist_we,
  output logic [7:0]  bist_addr,
  output logic        bist_wbit,
  output logic        bist_rd,
  output logic        bist_exp,
  output logic        bist_clear,
  input  logic [21:0] macro_fail,
  output logic        busy,
  output logic        done,
  output logic        fail,
  output logic [21:0] result,
  output logic [15:0] cycles,
  output logic        init_busy,
  output logic        unit_reset
);

  // --------------------------------------------------------------------------
  // Element table
  // --------------------------------------------------------------------------

  // Elements 0 to 5 are March C-, element 6 is the write-zero sweep
  localparam logic [2:0] ELEM_W0         = 3'd0;
  localparam logic [2:0] ELEM_R0_W1      = 3'd1;
  localparam logic [2:0] ELEM_R1_W0      = 3'd2;
  localparam logic [2:0] ELEM_DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] ELEM_DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] ELEM_R0         = 3'd5;
  localparam logic [2:0] ELEM_SWEEP      = 3'd6;

  // Cycles from the last sweep command until its write has left the
  // group stages, so no unit touches a macro while a stage still selects BIST
  localparam logic [1:0] DRAIN_CYCLES = 2'd3;

  logic       run_q;
  logic       march_q;
  logic [2:0] elem_q;
  logic [7:0] addr_q;
  logic       second_q;
  logic       draining_q;
  logic [1:0] drain_q;

  logic elem_reads;
  logic elem_writes;
  logic elem_down;
  logic read_value;
  logic write_value;
  logic op_read;
  logic op_write;
  logic addr_last;
  logic step_last;
  logic elem_last;
  logic next_down;
  logic launch;
  logic finish;

  always_comb begin
    elem_reads  = (elem_q != ELEM_W0) && (elem_q != ELEM_SWEEP);
    elem_writes = (elem_q != ELEM_R0);
    elem_down   = (elem_q == ELEM_DOWN_R0_W1) || (elem_q == ELEM_DOWN_R1_W0);
    read_value  = (elem_q == ELEM_R1_W0) || (elem_q == ELEM_DOWN_R1_W0);
    write_value = (elem_q == ELEM_R0_W1) || (elem_q == ELEM_DOWN_R0_W1);
  end

  // --------------------------------------------------------------------------
  // Sequencer
  // --------------------------------------------------------------------------

  // A read and write element spends two cycles on each address
  assign op_read   = elem_reads && !second_q;
  assign op_write  = elem_writes && (second_q || !elem_reads);
  assign step_last = !(elem_reads && elem_writes) || second_q;
  assign addr_last = elem_down ? (addr_q == 8'd0) : (addr_q == 8'd255);
  assign elem_last = step_last && addr_last;
  assign next_down = (elem_q == ELEM_R1_W0) || (elem_q == ELEM_DOWN_R0_W1);
  assign launch    = start && !run_q && !draining_q;
  assign finish    = draining_q && (drain_q == 2'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      run_q      <= 1'b1;
      march_q    <= 1'b0;
      elem_q     <= ELEM_SWEEP;
      addr_q     <= 8'd0;
      second_q   <= 1'b0;
      draining_q <= 1'b0;
      drain_q    <= 2'd0;
    end else if (launch) begin
      run_q    <= 1'b1;
      march_q  <= 1'b1;
      elem_q   <= ELEM_W0;
      addr_q   <= 8'd0;
      second_q <= 1'b0;
    end else if (run_q) begin
      second_q <= !step_last;

      if (step_last && !addr_last) begin
        addr_q <= elem_down ? addr_q - 8'd1 : addr_q + 8'd1;
      end

      if (elem_last && elem_q == ELEM_SWEEP) begin
        run_q      <= 1'b0;
        draining_q <= 1'b1;
        drain_q    <= DRAIN_CYCLES;
      end else if (elem_last) begin
        elem_q <= elem_q + 3'd1;
        addr_q <= next_down ? 8'd255 : 8'd0;
      end
    end else if (draining_q) begin
      drain_q <= drain_q - 2'd1;

      if (drain_q == 2'd0) begin
        draining_q <= 1'b0;
        march_q    <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Command broadcast
  // --------------------------------------------------------------------------

  // Collar select of every macro, named by the mode constraints
  (* keep *) logic bist_sel_q;

  logic       bist_ce_q;
  logic       bist_we_q;
  logic [7:0] bist_addr_q;
  logic       bist_wbit_q;
  logic       bist_rd_q;
  logic       bist_exp_q;
  logic       bist_clear_q;

  (* keep *)
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_sel_q <= 1'b1;
    end else begin
      bist_sel_q <= run_q;
    end
  end

  // Selected and quiet through reset, so the group stages settle before the sweep
  always_ff @(posedge clk) begin
    if (rst) begin
      bist_ce_q    <= 1'b0;
      bist_we_q    <= 1'b0;
      bist_addr_q  <= 8'd0;
      bist_wbit_q  <= 1'b0;
      bist_rd_q    <= 1'b0;
      bist_exp_q   <= 1'b0;
      bist_clear_q <= 1'b1;
    end else begin
      bist_ce_q    <= run_q;
      bist_we_q    <= run_q && op_write;
      bist_addr_q  <= addr_q;
      bist_wbit_q  <= write_value;
      bist_rd_q    <= run_q && op_read;
      bist_exp_q   <= read_value;
      bist_clear_q <= launch;
    end
  end

  assign bist_sel   = bist_sel_q;
  assign bist_ce    = bist_ce_q;
  assign bist_we    = bist_we_q;
  assign bist_addr  = bist_addr_q;
  assign bist_wbit  = bist_wbit_q;
  assign bist_rd    = bist_rd_q;
  assign bist_exp   = bist_exp_q;
  assign bist_clear = bist_clear_q;

  // --------------------------------------------------------------------------
  // Result and cycle count
  // --------------------------------------------------------------------------

  logic        done_q;
  logic [21:0] result_q;
  logic [15:0] cycles_q;
  logic        unit_reset_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_q       <= 1'b0;
      result_q     <= '0;
      cycles_q     <= '0;
      unit_reset_q <= 1'b0;
    end else begin
      unit_reset_q <= march_q && run_q && elem_last && (elem_q == ELEM_SWEEP);

      if (launch) begin
        done_q   <= 1'b0;
        result_q <= '0;
        cycles_q <= 16'd1;
      end else if (march_q && !finish) begin
        cycles_q <= cycles_q + 16'd1;
      end

      if (finish && march_q) begin
        done_q   <= 1'b1;
        result_q <= macro_fail;
      end
    end
  end

  assign busy       = march_q;
  assign done       = done_q;
  assign fail       = |result_q;
  assign result     = result_q;
  assign cycles     = cycles_q;
  assign init_busy  = (run_q && elem_q == ELEM_SWEEP) || draining_q;
  assign unit_reset = unit_reset_q;

endmodule
