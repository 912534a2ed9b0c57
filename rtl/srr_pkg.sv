package srr_pkg;

  // lanes as built, 3 to 5 accepted
  localparam int LANES = 3;

  localparam int PORTS = 8;
  localparam int RB_COUNT = 273;
  localparam int SUBCARRIERS = 12 * RB_COUNT;
  localparam int RE_COUNT = PORTS * SUBCARRIERS;
  localparam int SYMBOL_BEATS = (RE_COUNT + LANES - 1) / LANES;
  localparam int MAX_USERS = 16;

  typedef struct packed {
    logic [8:0] first_rb;
    logic [8:0] num_rb;
    logic       last_user;
    logic       slot_first;
  } user_desc_t;

  typedef struct packed {
    user_desc_t user;
    logic [2:0] gain;
  } seq_desc_t;

endpackage
