// ============================================================================
// sf_pkg.sv
// Shared sizes, field positions and codes
// ============================================================================

package sf_pkg;

  // ---------------------------------------------------------------- sizes
  localparam int WAYS        = 5;
  localparam int PORTS       = 4;
  localparam int SLICES      = 8;
  localparam int BANKS       = 2;
  localparam int SETS        = 256;
  localparam int SET_W       = 8;
  localparam int WAY_W       = $clog2(WAYS);
  localparam int PERR_W      = 1 + SET_W + WAY_W;   // {bank, set, way}
  localparam int BIQ_DEPTH   = 16;
  localparam int BIQ_ID_W    = 4;
  localparam int COLUMNS     = 4;      // column c holds slices c and c + 4
  localparam int REQ_DEPTH   = 5;      // slice request queue, per port and bank
  localparam int RSP_CREDITS = 4;      // top response buffer, per slice and port

  // ---------------------------------------------------------------- codes
  localparam logic [1:0] OP_LOOKUP  = 2'd0;
  localparam logic [1:0] OP_FILL    = 2'd1;
  localparam logic [1:0] OP_RELEASE = 2'd2;
  localparam logic [1:0] OP_RSVD    = 2'd3;   // handled as LOOKUP

  localparam logic [1:0] ST_MISS    = 2'd0;
  localparam logic [1:0] ST_HIT     = 2'd1;
  localparam logic [1:0] ST_LOCKED  = 2'd2;
  localparam logic [1:0] ST_OFF     = 2'd3;

  // ---------------------------------------------------------------- fabric request, 80 bits
  localparam int REQ_W       = 80;
  localparam int REQ_OP_LSB  = 78;     // [79:78]
  localparam int REQ_GRP_LSB = 76;     // [77:76]
  localparam int REQ_ID_LSB  = 68;     // [75:68]
  localparam int REQ_REG_LSB = 32;     // [67:32] region, address bits 47:12
  localparam int REQ_SEC_LSB = 0;      // [31:0] sectors

  // ---------------------------------------------------------------- fabric response, 40 bits
  localparam int RSP_W       = 40;
  localparam int RSP_ID_LSB  = 32;     // [39:32]
  localparam int RSP_OP_LSB  = 30;     // [31:30]
  localparam int RSP_ST_LSB  = 28;     // [29:28]
  localparam int RSP_HLD_LSB = 24;     // [27:24]
  localparam int RSP_LVL_LSB = 22;     // [23:22]; [21:0] reserved, zero

  // ---------------------------------------------------------------- slice request, 77 bits
  // {op, group, id, region without r[5:3], sectors}
  localparam int SREQ_W       = 77;
  localparam int SREQ_OP_LSB  = 75;
  localparam int SREQ_GRP_LSB = 73;
  localparam int SREQ_ID_LSB  = 65;
  localparam int SREQ_REG_LSB = 32;    // [64:32] = {r[35:6], r[2:0]}
  localparam int SREG_W       = 33;

  // ---------------------------------------------------------------- slice response, 18 bits
  // {id, op, status, holders, level}
  localparam int SRSP_W = 18;

  // ---------------------------------------------------------------- back-invalidation
  // slice victim: {entry, region without r[5:3], level, holders, bitmap}
  localparam int SBI_W   = BIQ_ID_W + SREG_W + 2 + 4 + 32;
  localparam int BI_W    = 64;
  localparam int BI_ID_W = 7;          // {slice, entry}

  // ---------------------------------------------------------------- entry word, 64 bits
  localparam int ENT_TAG_LSB = 40;     // [63:40] tag
  localparam int ENT_VALID   = 39;
  localparam int ENT_LVL_LSB = 37;     // [38:37]
  localparam int ENT_HLD_LSB = 33;     // [36:33]
  localparam int ENT_PARITY  = 32;     // even parity over the word
  localparam int ENT_MAP_LSB = 0;      // [31:0] sector bitmap

  // ---------------------------------------------------------------- power and sweep
  localparam int SLICE_RST_CYCLES = 16;
  localparam int SWEEP_CYCLES     = SETS * WAYS;
  localparam int SWEEP_BOUND      = SWEEP_CYCLES + 16;   // the top's fixed count, an upper bound
  localparam int SETTLE_CYCLES    = 8;

endpackage
