// Linker board common types
package pf_pkg;

  // sizes
  localparam int NUM_LINKS = 16;
  localparam int NUM_LANES = 32;
  localparam int NUM_REGIONS = 8;
  localparam int TRACK_SLOTS = 24;
  localparam int MAX_FRAME_OBJECTS = 120;
  localparam int STAGING_DEPTH = 512;
  localparam int OUTBUF_DEPTH = 512;
  localparam int BEND_DEPTH = 1024;
  localparam int CAL_ENTRIES = 2048;
  localparam int OVERLAP_UNITS = 32;
  localparam int DR_WINDOW = 16;
  localparam int ACC_II = 4;

  // lane FIFO tags
  localparam logic [1:0] TAG_DATA = 2'b00;
  localparam logic [1:0] TAG_SOF = 2'b01;
  localparam logic [1:0] TAG_EOF_GOOD = 2'b10;
  localparam logic [1:0] TAG_EOF_BAD = 2'b11;

  localparam logic [7:0] FRAME_FORMAT = 8'h01;

  // fragment constants
  localparam logic [31:0] CTRL_BOF = 32'hB0F0_0000;
  localparam logic [31:0] CTRL_EOF = 32'hE0F0_0000;
  localparam logic [31:0] HEADER_MARKER = 32'hEE12_34EE;
  localparam logic [31:0] HEADER_SIZE = 32'd9;
  localparam logic [31:0] FORMAT_VERSION = 32'h0300_0001;
  localparam int STATUS_WORDS = 5;

  typedef struct packed {
    logic [1:0] tag;
    logic [23:0] data;
  } lane_word_t;

  // lane ring
  localparam int RING_DEPTH = 1024;
  localparam int RING_BUSY_LEVEL = 768;
  localparam int RING_WORD_BITS = 26;
  localparam int RING_CODE_BITS = 32;

  typedef struct packed {
    logic        lost;
    logic        cut;
    logic [23:0] l1id;
  } record0_t;

  typedef struct packed {
    logic        crc_error;
    logic        code_error;
    logic        size_error;
    logic        truncated;
    logic [6:0]  tracks;
    logic [6:0]  clusters;
    logic [7:0]  length;
  } record1_t;

  typedef enum logic [2:0] {
    OUTCOME_GOOD  = 3'd0,
    OUTCOME_CRC   = 3'd1,
    OUTCOME_SIZE  = 3'd2,
    OUTCOME_CUT   = 3'd3,
    OUTCOME_NEWER = 3'd4,
    OUTCOME_DOWN  = 3'd5,
    OUTCOME_LATE  = 3'd6
  } copy_outcome_t;

  // one per accept per link, in accept order
  typedef struct packed {
    logic [3:0]    event_low;
    logic          missing;
    logic          copy;
    logic [9:0]    start;
    logic [6:0]    clusters;
    logic [6:0]    tracks;
    logic          truncated;
    logic          damaged;
    copy_outcome_t outcome_a;
    copy_outcome_t outcome_b;
  } commit_entry_t;

  // staging word data bits
  typedef struct packed {
    logic        is_track;
    logic        core;
    logic [10:0] key;
    logic [2:0]  quality;
    logic        em_or_charge;
    logic        zero;
    logic [9:0]  phi_vtx;
    logic [15:0] energy;
    logic [9:0]  eta;
    logic [9:0]  phi;
  } staging_word_t;

  // router to engine, one per region per event
  typedef struct packed {
    logic [23:0] l1id;
    logic [9:0]  core_clusters;
    logic [9:0]  clusters;
    logic [9:0]  tracks;
    logic [9:0]  core_tracks;
    logic        overflow;
    logic [1:0]  links_missing;
  } staging_desc_t;

  // engine to fragment builder, one per region per event
  typedef struct packed {
    logic [23:0] l1id;
    logic [31:0] header;
    logic [9:0]  entries;
    logic        datapath_error;
  } block_desc_t;

  // link domain accept descriptor
  typedef struct packed {
    logic [7:0]  ecr_count;
    logic [23:0] l1id;
    logic [11:0] bcid;
    logic [31:0] orbit;
    logic        ecr_missed;
  } accept_desc_t;

  typedef struct packed {
    logic [7:0] ttype;
    logic       missing;
  } type_entry_t;

  typedef struct packed {
    logic [15:0] pt_link;
    logic [8:0]  dr2_max;
    logic [15:0] cal_a;
    logic [23:0] cal_b;
    logic [15:0] cal_k2;
  } engine_config_t;

endpackage
