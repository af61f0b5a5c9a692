package ufd_engine_pkg;

  localparam int CONTEXTS = 8;
  localparam int CONTEXT_BITS = 3;
  localparam int PATH_DEPTH = 4;

  // context states
  localparam logic [3:0] S_FREE = 4'd0;
  localparam logic [3:0] S_GRAPH = 4'd1;
  localparam logic [3:0] S_GROW = 4'd2;
  localparam logic [3:0] S_READ = 4'd3;
  localparam logic [3:0] S_FOUND = 4'd4;
  localparam logic [3:0] S_DECIDE = 4'd5;
  localparam logic [3:0] S_LINK = 4'd6;
  localparam logic [3:0] S_MERGE = 4'd7;
  localparam logic [3:0] S_FINISH = 4'd8;

  // what a find is for
  localparam logic [1:0] GOAL_CHECK = 2'd0;
  localparam logic [1:0] GOAL_FIRST = 2'd1;
  localparam logic [1:0] GOAL_SECOND = 2'd2;
  localparam logic [1:0] GOAL_MERGE = 2'd3;

  // source of a context's next request address
  localparam logic [2:0] A_HOLD = 3'd0;
  localparam logic [2:0] A_PARENT = 3'd1;
  localparam logic [2:0] A_VERTEX = 3'd2;
  localparam logic [2:0] A_NEIGHBOUR = 3'd3;
  localparam logic [2:0] A_OTHER = 3'd4;
  localparam logic [2:0] A_ROOT = 3'd5;

  // graph lookup outcome
  localparam logic [1:0] G_FOUND = 2'd0;
  localparam logic [1:0] G_SKIP = 2'd1;
  localparam logic [1:0] G_END = 2'd2;

endpackage
