// ============================================================================
// l2p_pkg.sv : shared formats and sizes
// ============================================================================
package l2p_pkg;

  // ---- request word -------------------------------------------------------
  localparam int REQ_BITS      = 96;
  localparam int RSP_BITS      = 48;
  localparam int PAGE_BITS     = 35;
  localparam int LINE_BITS     = 31;
  localparam int TAG_BITS      = 10;
  localparam int NS_BITS       = 4;
  localparam int PPA_BITS      = 32;

  localparam logic [1:0] OP_LOOKUP = 2'd0;
  localparam logic [1:0] OP_UPDATE = 2'd1;

  // ---- response status, one-hot -------------------------------------------
  localparam logic [5:0] ST_HIT       = 6'h01;
  localparam logic [5:0] ST_FILLED    = 6'h02;
  localparam logic [5:0] ST_UNMAPPED  = 6'h04;
  localparam logic [5:0] ST_BUS_ERROR = 6'h08;
  localparam logic [5:0] ST_MALFORMED = 6'h10;
  localparam logic [5:0] ST_REFUSED   = 6'h20;

  // ---- map cache geometry -------------------------------------------------
  localparam int WAYS          = 4;
  localparam int SETS          = 64;
  localparam int SET_BITS      = 6;
  localparam int STORED_TAG    = 28;
  localparam int SEGMENT_BITS  = 20;

  // ---- directory ------------------------------------------------------------
  localparam int DIR_SETS      = 256;
  localparam int DIR_TAG_BITS  = 16;
  localparam int SEG_BASE_BITS = 31;

  localparam logic [1:0] DIR_OK        = 2'd0;
  localparam logic [1:0] DIR_UNMAPPED  = 2'd1;
  localparam logic [1:0] DIR_BUS_ERROR = 2'd2;

  // ---- AXI ----------------------------------------------------------------
  localparam int AXI_ID_BITS   = 8;
  localparam int AXI_ADDR_BITS = 48;
  localparam int AXI_DATA_BITS = 128;
  localparam logic [2:0] SRC_DIRECTORY = 3'd4;

  // ---- credits between slice and spine --------------------------------------
  localparam int SLICE_REQ_DEPTH   = 8;
  localparam int RSP_QUEUE_DEPTH   = 12;
  localparam int SPINE_QUEUE_DEPTH = 2;

  // ---- scan -----------------------------------------------------------------
  localparam int SLICE_CHAINS  = 4;
  localparam int TOP_CHAINS    = 22;

  // ---- AHB register map -----------------------------------------------------
  localparam logic [11:0] REG_DIR_BASE      = 12'h000;
  localparam logic [11:0] REG_FLASH_BASE    = 12'h040;
  localparam logic [11:0] REG_CTRL          = 12'h044;
  localparam logic [11:0] REG_INVAL         = 12'h048;
  localparam logic [11:0] REG_STATUS        = 12'h04C;
  localparam logic [11:0] REG_ERR_R         = 12'h050;
  localparam logic [11:0] REG_ERR_B         = 12'h054;
  localparam logic [11:0] REG_ERR_MALFORMED = 12'h058;
  localparam logic [11:0] REG_ID            = 12'h05C;
  localparam logic [31:0] ID_VALUE          = 32'h4C32_5001;

endpackage
