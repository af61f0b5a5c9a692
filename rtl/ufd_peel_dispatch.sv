module ufd_peel_dispatch
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   peel_start,
  output logic                   peel_done,

  input  logic                   cand_valid,
  input  logic [VERTEX_BITS-1:0] cand_vertex,
  output logic                   cand_ready,
  input  logic                   cand_done,

  output logic                   req_valid,
  output logic [OP_BITS-1:0]     req_op,
  output logic [ADDR_BITS-1:0]   req_addr,
  output logic [DATA_BITS-1:0]   req_data,
  input  logic                   req_grant,
  input  logic                   resp_valid,
  input  logic [RESP_BITS-1:0]   resp_data,

  input  logic [LANES-1:0]       lane_idle,
  input  logic                   lane_hold,
  output logic [LANES-1:0]       lane_start,
  output logic [VERTEX_BITS-1:0] start_vertex
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_TAKE = 3'd1;
  localparam logic [2:0] STATE_WAIT = 3'd2;
  localparam logic [2:0] STATE_CHECK = 3'd3;
  localparam logic [2:0] STATE_START = 3'd4;
  localparam logic [2:0] STATE_ARM = 3'd5;

  logic [2:0]             state;
  logic                   first;
  logic [VERTEX_BITS-1:0] vertex;
  logic [RECORD_BITS-1:0] record;
  logic [VERTEX_BITS-1:0] parent;
  logic [VERTEX_BITS-1:0] lane_root [LANES];
  logic                   same_cluster;
  logic                   parent_taken;
  logic [LANES-1:0]       free_lane;
  logic                   take;

  assign cand_ready = state == STATE_TAKE;
  assign take = cand_ready && cand_valid;
  assign parent = record[REC_PARENT_LSB +: VERTEX_BITS];

  assign req_op = OP_READ;
  assign req_addr = ADDR_BITS'(vertex);
  assign req_data = '0;

  // busy lane on the same cluster
  // a parent that is the root of a busy lane's cluster ends the find early
  always_comb begin
    same_cluster = 1'b0;
    parent_taken = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (!lane_idle[lane] && lane_root[lane] == vertex)
        same_cluster = 1'b1;
      if (!lane_idle[lane] && lane_root[lane] == parent)
        parent_taken = 1'b1;
    end
  end

  // lowest free lane
  always_comb begin
    free_lane = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_idle[lane])
        free_lane = LANES'(1) << lane;
    end
  end

  // result register
  always_ff @(posedge clk) begin
    if (resp_valid)
      record <= resp_data[RECORD_BITS-1:0];
  end

  // candidate and find
  always_ff @(posedge clk) begin
    if (take)
      start_vertex <= cand_vertex;
  end

  always_ff @(posedge clk) begin
    if (take)
      vertex <= cand_vertex;
    else if (state == STATE_CHECK)
      vertex <= parent;
  end

  always_ff @(posedge clk) begin
    if (take)
      first <= 1'b1;
    else if (state == STATE_CHECK)
      first <= 1'b0;
  end

  // cluster of each lane
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_start[lane])
        lane_root[lane] <= vertex;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state <= STATE_IDLE;
      req_valid <= 1'b0;
      lane_start <= '0;
      peel_done <= 1'b0;
    end else begin
      lane_start <= '0;
      peel_done <= 1'b0;
      if (req_grant)
        req_valid <= 1'b0;
      case (state)
        STATE_TAKE: begin
          if (take) begin
            req_valid <= 1'b1;
            state <= STATE_WAIT;
          end else if (cand_done && (&lane_idle) && lane_start == '0) begin
            peel_done <= 1'b1;
            state <= STATE_IDLE;
          end
        end
        STATE_WAIT: begin
          if (resp_valid)
            state <= STATE_CHECK;
        end
        STATE_CHECK: begin
          if (first && record[REC_MARK]) begin
            state <= STATE_TAKE;
          end else if (parent_taken) begin
            state <= STATE_TAKE;
          end else if (parent == vertex) begin
            state <= STATE_START;
          end else begin
            req_valid <= 1'b1;
            state <= STATE_WAIT;
          end
        end
        STATE_START: begin
          if (same_cluster) begin
            state <= STATE_TAKE;
          end else if (!lane_hold && (|lane_idle)) begin
            lane_start <= free_lane;
            state <= STATE_TAKE;
          end
        end
        STATE_ARM: begin
          state <= STATE_TAKE;
        end
        default: ;
      endcase
      // cand_done of the previous peel may still be high in the cycle after peel_start
      if (peel_start)
        state <= STATE_ARM;
    end
  end

endmodule
