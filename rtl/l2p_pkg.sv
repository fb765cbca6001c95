// ============================================================================
// l2p_pkg.sv : shared widths, field positions and beat types
// ============================================================================

package l2p_pkg;

  // Cache geometry
  localparam int WAYS          = 8;
  localparam int SETS          = 64;
  localparam int SLOTS         = 8;
  localparam int CONTROLLERS   = 16;

  // Field widths
  localparam int LBA_W         = 40;
  localparam int SEG_W         = 36;
  localparam int SEG_TAG_W     = 28;
  localparam int PPA_W         = 26;
  localparam int ENTRY_W       = 32;
  localparam int OWNER_W       = 4;
  localparam int BEAT_W        = 144;
  localparam int ROW_W         = 128;
  localparam int REQ_W         = 96;
  localparam int LOOKUP_W      = 64;
  localparam int SLICE_LK_W    = 63;
  localparam int ADV_W         = 14;

  // Credit depths
  localparam int LK_CREDITS    = 16;
  localparam int UPD_CREDITS   = 4;
  localparam int RQ_CREDITS    = 4;
  localparam int MO_CREDITS    = 8;

  // Map beat types
  localparam logic [3:0] BEAT_FILL          = 4'h1;
  localparam logic [3:0] BEAT_UPDATE        = 4'h2;
  localparam logic [3:0] BEAT_SYNC_ECHO     = 4'h3;
  localparam logic [3:0] BEAT_FETCH         = 4'h8;
  localparam logic [3:0] BEAT_WB_ADDR       = 4'h9;
  localparam logic [3:0] BEAT_WB_DATA       = 4'hA;
  localparam logic [3:0] BEAT_WRITE_THROUGH = 4'hB;
  localparam logic [3:0] BEAT_SYNC          = 4'hC;

  // Request status
  localparam logic [1:0] STATUS_CLEAN       = 2'd0;
  localparam logic [1:0] STATUS_CORRECTED   = 2'd1;
  localparam logic [1:0] STATUS_FAILED      = 2'd2;

  // Register addresses
  localparam logic [15:0] REG_ID            = 16'h0000;
  localparam logic [15:0] REG_CTRL          = 16'h0004;
  localparam logic [15:0] REG_STATUS        = 16'h0008;
  localparam logic [15:0] REG_EPOCH         = 16'h000C;
  localparam logic [15:0] REG_POINTER       = 16'h0010;
  localparam logic [15:0] REG_HANDOVER      = 16'h0014;
  localparam logic [15:0] REG_FLUSH         = 16'h0018;
  localparam logic [15:0] REG_OWNER_INDEX   = 16'h001C;
  localparam logic [15:0] REG_OWNER_VALUE   = 16'h0020;
  localparam logic [31:0] ID_VALUE          = 32'h4C32_5001;

endpackage
