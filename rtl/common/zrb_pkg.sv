package zrb_pkg;

  // sizes
  localparam int SLICES = 8;
  localparam int LINES = 64;
  localparam int BANKS = 4;
  localparam int FILL_SLOTS = 4;
  localparam int BEATS_PER_LINE = 10;
  localparam int DEPTH_BEATS = 8;

  // scan chains per level, each within 450 flops
  localparam int SLICE_CHAINS = 24;
  localparam int TOP_CHAINS = 16;

  // credits between top and slice
  localparam int REQ_CREDITS = 4;
  localparam int FILL_CREDITS = 4;
  localparam int EVICT_CREDITS = 2;

  // port widths
  localparam int RB_REQ_W = 64;
  localparam int RB_RSP_W = 176;
  localparam int QUAD_W = 200;
  localparam int PASS_W = 16;
  localparam int BEAT_W = 256;
  localparam int LINE_W = 32;
  localparam int FILL_ID_W = 6;
  localparam int TAG_W = 16;

  // readback request fields
  localparam int RQ_QX = 0;
  localparam int RQ_QY = 13;
  localparam int RQ_TAG = 26;
  localparam int RQ_MASK = 42;

  // rasterizer quad fields
  localparam int QD_QX = 0;
  localparam int QD_QY = 13;
  localparam int QD_DEPTH = 26;
  localparam int QD_COVER = 154;
  localparam int QD_SREF = 158;
  localparam int QD_DFUNC = 166;
  localparam int QD_DWRITE = 169;
  localparam int QD_DTEST = 170;
  localparam int QD_SENABLE = 171;
  localparam int QD_SFUNC = 172;
  localparam int QD_SFAIL = 175;
  localparam int QD_ZFAIL = 178;
  localparam int QD_ZPASS = 181;
  localparam int QD_SRMASK = 184;
  localparam int QD_SWMASK = 192;

  // compare functions
  localparam logic [2:0] CMP_NEVER = 3'd0;
  localparam logic [2:0] CMP_LESS = 3'd1;
  localparam logic [2:0] CMP_EQUAL = 3'd2;
  localparam logic [2:0] CMP_LEQUAL = 3'd3;
  localparam logic [2:0] CMP_GREATER = 3'd4;
  localparam logic [2:0] CMP_NOTEQUAL = 3'd5;
  localparam logic [2:0] CMP_GEQUAL = 3'd6;
  localparam logic [2:0] CMP_ALWAYS = 3'd7;

  // stencil operations
  localparam logic [2:0] SOP_KEEP = 3'd0;
  localparam logic [2:0] SOP_ZERO = 3'd1;
  localparam logic [2:0] SOP_REPLACE = 3'd2;
  localparam logic [2:0] SOP_INCR_SAT = 3'd3;
  localparam logic [2:0] SOP_DECR_SAT = 3'd4;
  localparam logic [2:0] SOP_INVERT = 3'd5;
  localparam logic [2:0] SOP_INCR_WRAP = 3'd6;
  localparam logic [2:0] SOP_DECR_WRAP = 3'd7;

  // register offsets
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_SURFACE_BASE = 8'h04;
  localparam logic [7:0] REG_SURFACE_PITCH = 8'h08;
  localparam logic [7:0] REG_CLOCK_GATE = 8'h0C;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_ERROR = 8'h14;
  localparam logic [7:0] REG_EVENT_SELECT = 8'h18;
  localparam logic [7:0] REG_EVENT_COUNT = 8'h1C;

  // register defaults
  localparam logic [31:0] SURFACE_PITCH_DEFAULT = 32'h0000_0400;
  localparam logic [7:0] IDLE_CYCLES_DEFAULT = 8'd16;

  // slice event counters
  localparam int EVENTS = 8;
  localparam logic [2:0] EV_QUADS = 3'd0;
  localparam logic [2:0] EV_QUAD_MISSES = 3'd1;
  localparam logic [2:0] EV_READBACKS = 3'd2;
  localparam logic [2:0] EV_READBACK_MISSES = 3'd3;
  localparam logic [2:0] EV_READBACKS_QUEUED = 3'd4;
  localparam logic [2:0] EV_FILLS = 3'd5;
  localparam logic [2:0] EV_EVICTS = 3'd6;
  localparam logic [2:0] EV_BANK_CONFLICTS = 3'd7;

endpackage
