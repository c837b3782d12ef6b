// ============================================================================
// lme_pkg.sv  Shared widths, entry formats and register offsets
// ============================================================================

package lme_pkg;

  // ------------------------------------------------------------ host address
  localparam int ADDR_W      = 64;
  localparam int TAG_W       = 40;
  localparam int SET_W       = 9;
  localparam int WORD_W      = 8;
  localparam int PAGE_W      = TAG_W + SET_W;
  localparam int LINE_W      = 6;
  localparam int LINES       = 64;
  localparam int WAYS        = 4;
  localparam int BANKS       = 2;
  localparam int HOST_TAG_W  = 16;

  localparam int LINE_LSB    = 6;
  localparam int SLICE_LSB   = 12;
  localparam int SET_LSB     = 15;
  localparam int WORD_LSB    = 16;
  localparam int TAG_LSB     = 24;

  // ------------------------------------------------------------ directory entries
  localparam int ENTRY_W     = 128;
  localparam int PTR_W       = 11;
  localparam int SLOTS       = 16;
  localparam int BLOCKS      = 2048;

  // tag entry fields
  localparam int T_VALID     = 0;
  localparam int T_TAG_LSB   = 1;
  localparam int T_ACC_LSB   = 41;
  localparam int T_AGE_LSB   = 105;

  // Number of accessed bits, kept with the bitmap so that the promotion
  // trigger in S3 compares a stored count instead of summing 64 bits
  localparam int T_COUNT_LSB = 107;

  // location entry fields
  localparam int L_PRES_LSB  = 0;
  localparam int L_PTR0_LSB  = 64;
  localparam int L_DIRTY_LSB = 108;

  // Set while any line is present. Commits set it and only an install or the
  // sweep clears it, so the victim choice in S2 reads one bit per way instead
  // of a 64-bit OR of the SRAM data.
  localparam int L_NONEMPTY  = 124;

  // ------------------------------------------------------------ near tier
  localparam int NEAR_BASE_LSB = 19;

  // ------------------------------------------------------------ AXI
  localparam int AXI_ID_W    = 5;
  localparam int AXI_DATA_W  = 256;
  localparam int AXI_STRB_W  = 32;

  // ------------------------------------------------------------ line buffer
  localparam int LB_BUFFERS  = 4;
  localparam int LB_WORDS    = 64;
  localparam int LB_ADDR_W   = 6;

  // ------------------------------------------------------------ queues
  localparam int WAIT_ENTRIES = 16;

  // ------------------------------------------------------------ BIST
  localparam int MACROS       = 22;
  localparam int MACRO_TAG0   = 0;
  localparam int MACRO_LOC0   = 8;
  localparam int MACRO_ALLOC0 = 16;
  localparam int MACRO_LBUF0  = 18;

  // ------------------------------------------------------------ register offsets
  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_SLICE         = 12'h008;
  localparam logic [11:0] REG_THRESHOLD     = 12'h00C;
  localparam logic [11:0] REG_NEAR_BASE_LO  = 12'h010;
  localparam logic [11:0] REG_NEAR_BASE_HI  = 12'h014;
  localparam logic [11:0] REG_STATUS        = 12'h018;
  localparam logic [11:0] REG_ERR_STATUS    = 12'h01C;
  localparam logic [11:0] REG_ERR_ADDR_LO   = 12'h020;
  localparam logic [11:0] REG_ERR_ADDR_HI   = 12'h024;
  localparam logic [11:0] REG_BIST_CTRL     = 12'h028;
  localparam logic [11:0] REG_BIST_STATUS   = 12'h02C;
  localparam logic [11:0] REG_BIST_RESULT   = 12'h030;
  localparam logic [11:0] REG_BIST_CYCLES   = 12'h034;
  localparam logic [11:0] REG_CNT_LOOKUPS   = 12'h040;
  localparam logic [11:0] REG_CNT_PROMOTE   = 12'h044;
  localparam logic [11:0] REG_CNT_EVICT     = 12'h048;
  localparam logic [11:0] REG_CNT_MOVED     = 12'h04C;
  localparam logic [11:0] REG_CNT_PARKED    = 12'h050;
  localparam logic [11:0] REG_FREE_BLOCKS   = 12'h054;

  localparam logic [31:0] ID_VALUE          = 32'h4C4D_4501;
  localparam logic [6:0]  THRESHOLD_RESET   = 7'd8;

endpackage
