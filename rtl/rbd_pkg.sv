// Shared sizes, formats and program-word layout
package rbd_pkg;

  // lanes work in threes, one per vector component
  localparam int LANES = 3;
  localparam int UNITS = LANES / 3;
  localparam int II = (UNITS == 2) ? 240 : 480;
  localparam int ROUND_BITS = 9;

  // Q12 values and lane sums
  localparam int VALUE_BITS = 18;
  localparam int FRACTION_BITS = 12;
  localparam int PRODUCT_BITS = 36;
  localparam int ACC_BITS = 40;
  localparam int ENTRY_BITS = 3 * VALUE_BITS;
  localparam logic signed [VALUE_BITS-1:0] ONE = 18'sd4096;

  // force file: two instance slots
  localparam int SLOT_ENTRIES = 40;
  localparam int OFFSET_BITS = 6;
  localparam int FILE_ENTRIES = 2 * SLOT_ENTRIES;
  localparam int PRELOAD_ITEMS = 10;

  // broadcast beat kinds, bcast_tag[1:0]
  localparam logic [1:0] BEAT_START = 2'd1;
  localparam logic [1:0] BEAT_PRELOAD = 2'd2;
  localparam logic [1:0] BEAT_CONST = 2'd3;

  // job index of the nominal run
  localparam logic [3:0] JOB_NOMINAL = 4'd15;

  // memories
  localparam int KNOT_WORDS = 256;
  localparam int LINK_WORDS = 128;
  localparam int JAC_WORDS = 256;
  localparam int LINK_WORD_BITS = 7;

  // operand select codes
  localparam logic [2:0] SEL_X0 = 3'd0;
  localparam logic [2:0] SEL_X1 = 3'd1;
  localparam logic [2:0] SEL_X2 = 3'd2;
  localparam logic [2:0] SEL_Y0 = 3'd3;
  localparam logic [2:0] SEL_Y1 = 3'd4;
  localparam logic [2:0] SEL_Y2 = 3'd5;
  localparam logic [2:0] SEL_ONE = 3'd6;

  // X and Y load sources
  localparam logic [1:0] LOAD_HOLD = 2'd0;
  localparam logic [1:0] LOAD_PORT_A = 2'd1;
  localparam logic [1:0] LOAD_PORT_B = 2'd2;
  localparam logic [1:0] LOAD_CONST = 2'd3;

  typedef struct packed {
    logic [2:0] a_sel;
    logic [2:0] b_sel;
    logic neg;
    logic en;
  } lane_word_t;

  typedef struct packed {
    logic [1:0] x_sel;
    logic [1:0] y_sel;
    lane_word_t [2:0] lane;
    logic first;
    logic last;
    logic [OFFSET_BITS-1:0] wd;
    logic wd_old;
    logic tau;
    logic [2:0] joint;
    logic chain;
  } unit_word_t;

  typedef struct packed {
    logic ra_en;
    logic [OFFSET_BITS-1:0] ra;
    logic ra_old;
    logic rb_en;
    logic [OFFSET_BITS-1:0] rb;
    logic rb_old;
    unit_word_t [UNITS-1:0] unit;
  } program_word_t;

  typedef struct packed {
    logic valid;
    logic [LINK_WORD_BITS-1:0] word;
  } const_word_t;

endpackage
