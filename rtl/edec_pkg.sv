// Shared constants of the entropy decoder
package edec_pkg;

  // sizes
  localparam int unsigned BEAT_BITS = 128;
  localparam int unsigned KEEP_BITS = 16;
  localparam int unsigned USER_BITS = 40;
  localparam int unsigned SAMPLE_BITS = 17;
  localparam int unsigned SAMPLES_PER_BEAT = 8;
  localparam int unsigned MAX_CLUSTERS = 32;
  localparam int unsigned TREE_NODES = 256;
  localparam int unsigned TABLE_ENTRIES = 2048;
  localparam int unsigned WINDOW_VALUES = 1024;
  localparam int unsigned PALETTE_COLOURS = 256;
  localparam int unsigned LANE_FIFO_BEATS = 8;

  // memory words
  localparam int unsigned TREE_WORD_BITS = 34;
  localparam int unsigned TABLE_WORD_BITS = 39;
  localparam int unsigned ROW_WORD_BITS = 34;
  localparam int unsigned WINDOW_WORD_BITS = 64;
  localparam int unsigned PALETTE_WORD_BITS = 64;

  // section descriptor
  localparam logic [3:0] SECTION_GLOBAL = 4'd0;
  localparam logic [3:0] SECTION_GROUP = 4'd1;

  // sample-port user fields
  localparam int unsigned USER_GROUP_LSB = 0;
  localparam int unsigned USER_CHANNEL_LSB = 16;
  localparam int unsigned USER_META_BIT = 20;
  localparam int unsigned USER_GLOBAL_BIT = 21;
  localparam int unsigned USER_KIND_LSB = 22;
  localparam int unsigned USER_PARAM_LSB = 24;
  localparam int unsigned USER_ERROR_BIT = 30;
  localparam int unsigned USER_END_BIT = 31;
  localparam int unsigned USER_HIGH_LSB = 32;

  localparam logic [1:0] KIND_PLAIN = 2'd0;
  localparam logic [1:0] KIND_RCT = 2'd1;
  localparam logic [1:0] KIND_PALETTE_INDEX = 2'd2;
  localparam logic [1:0] KIND_PALETTE_COLOUR = 2'd3;

  // flag reasons
  localparam logic [7:0] REASON_NONE = 8'd0;
  localparam logic [7:0] REASON_SELF_CORRECTING = 8'd1;
  localparam logic [7:0] REASON_PROPERTY = 8'd2;
  localparam logic [7:0] REASON_LOCAL_TREE = 8'd3;
  localparam logic [7:0] REASON_SQUEEZE = 8'd4;
  localparam logic [7:0] REASON_TREE_SIZE = 8'd5;
  localparam logic [7:0] REASON_TABLE_SIZE = 8'd6;
  localparam logic [7:0] REASON_DISTANCE = 8'd7;
  localparam logic [7:0] REASON_WINDOW_VALUE = 8'd8;
  localparam logic [7:0] REASON_PREFIX_CODE = 8'd9;
  localparam logic [7:0] REASON_SAMPLE_RANGE = 8'd10;
  localparam logic [7:0] REASON_META_WIDTH = 8'd11;
  localparam logic [7:0] REASON_ENDED_EARLY = 8'd12;
  localparam logic [7:0] REASON_PASS_FAILED = 8'd13;
  localparam logic [7:0] REASON_UNSUPPORTED = 8'd14;

  // tree node fields
  localparam int unsigned NODE_LEAF_BIT = 33;
  localparam int unsigned NODE_PROPERTY_LSB = 29;
  localparam int unsigned NODE_SPLIT_LSB = 8;
  localparam int unsigned NODE_SPLIT_BITS = 21;
  localparam int unsigned NODE_CHILD_LSB = 0;
  localparam int unsigned LEAF_CLUSTER_LSB = 25;
  localparam int unsigned LEAF_PREDICTOR_LSB = 21;
  localparam int unsigned LEAF_MUL_LOG_LSB = 17;
  localparam int unsigned LEAF_MUL_BITS_LSB = 13;
  localparam int unsigned LEAF_OFFSET_LSB = 0;
  localparam int unsigned LEAF_OFFSET_BITS = 13;

  // rANS table entry fields
  localparam int unsigned ENTRY_CUTOFF_SYMBOL_LSB = 0;
  localparam int unsigned ENTRY_ALIAS_OFFSET_LSB = 13;
  localparam int unsigned ENTRY_FREQUENCY_LSB = 25;

  // register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CTRL = 8'h01;
  localparam logic [7:0] REG_PLL_DIV = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_IMAGE_SIZE = 8'h04;
  localparam logic [7:0] REG_FRAME = 8'h05;
  localparam logic [7:0] REG_START = 8'h06;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h07;
  localparam logic [7:0] REG_FLAG = 8'h08;
  localparam logic [7:0] REG_FLAG_POP = 8'h09;
  localparam logic [7:0] REG_CORE_SAMPLES = 8'h10;
  localparam logic [7:0] REG_CORE_STATE = 8'h11;
  localparam logic [31:0] ID_VALUE = 32'hED3C0001;

endpackage
