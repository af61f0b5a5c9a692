package ufd_pkg;

  // code geometry
  localparam int CHECKS = 144;
  localparam int QUBITS = 289;
  localparam int SLOTS = 34;
  localparam int COMMIT_ROUNDS = 17;
  localparam int VERTICES = SLOTS * CHECKS;
  localparam int SPACE_EDGES = SLOTS * QUBITS;
  localparam int EDGES = SPACE_EDGES + SLOTS * CHECKS;

  localparam int VERTEX_BITS = 13;
  localparam int EDGE_BITS = 14;
  localparam int QUBIT_BITS = 9;
  localparam int CHECK_BITS = 8;
  localparam int SLOT_BITS = 6;

  // banks
  localparam int VERTEX_BANKS = 8;
  localparam int EDGE_BANKS = 4;
  localparam int TARGETS = VERTEX_BANKS + EDGE_BANKS;
  localparam int RECORD_WORDS = 204;
  // the clear also runs over words 204 to 223, which hold nothing, so that a slide's fixed time stays
  localparam int BANK_WORDS = 224;

  // vertex record
  localparam int RECORD_BITS = 21;
  localparam int REC_PARENT_LSB = 0;
  localparam int REC_RANK_LSB = 13;
  localparam int REC_PARITY = 17;
  localparam int REC_CONTACT = 18;
  localparam int REC_DEFECT = 19;
  localparam int REC_MARK = 20;

  // crossbar request and response
  localparam int OP_BITS = 4;
  localparam int ADDR_BITS = 14;
  localparam int DATA_BITS = 18;
  localparam int RESP_BITS = 22;
  localparam int RESP_FLAG = 21;

  // vertex bank operations
  localparam logic [3:0] OP_READ = 4'd0;
  localparam logic [3:0] OP_COMPRESS = 4'd2;
  localparam logic [3:0] OP_LINK = 4'd3;
  localparam logic [3:0] OP_MERGE = 4'd4;
  localparam logic [3:0] OP_SETDEF = 4'd6;
  localparam logic [3:0] OP_TOGGLE = 4'd7;
  localparam logic [3:0] OP_VISIT = 4'd8;

  // edge bank operations
  localparam logic [3:0] OP_GROW = 4'd12;
  localparam logic [3:0] OP_EREAD = 4'd13;

  // neighbour directions
  localparam logic [2:0] DIR_NW = 3'd0;
  localparam logic [2:0] DIR_NE = 3'd1;
  localparam logic [2:0] DIR_SW = 3'd2;
  localparam logic [2:0] DIR_SE = 3'd3;
  localparam logic [2:0] DIR_PAST = 3'd4;
  localparam logic [2:0] DIR_FUTURE = 3'd5;
  localparam logic [2:0] DIR_BOUNDARY = 3'd6;
  localparam logic [2:0] DIR_NONE = 3'd7;

  // hop pipeline
  localparam int HOP_CYCLES = 5;

  // peeler
  localparam int LANES = 4;
  localparam int LANE_RECORDS = 2048;

  function automatic logic op_is_edge(input logic [3:0] op);
    return op[3] & op[2];
  endfunction

  // a vertex's place in the graph, ahead of the direction select
  typedef struct packed {
    logic [12:0] vertex;
    logic [7:0]  check;
    logic        west_edge;
    logic        east_edge;
    logic        north_row;
    logic        south_row;
    logic        odd_row;
    logic [8:0]  qubit_north;
    logic [13:0] space_base;
    logic [5:0]  age;
    logic [12:0] past_vertex;
    logic [12:0] future_vertex;
  } graph_place_t;

  function automatic logic op_writes(input logic [3:0] op);
    return (op != OP_READ) && (op != OP_EREAD);
  endfunction

endpackage
