module ufd_engine_context
  import ufd_pkg::*;
  import ufd_engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   load,
  input  logic [3:0]             load_state,
  input  logic [1:0]             load_goal,
  input  logic [VERTEX_BITS-1:0] load_vertex,
  output logic                   free,

  output logic                   request,
  output logic [OP_BITS-1:0]     request_op,
  output logic [ADDR_BITS-1:0]   request_addr,
  output logic [DATA_BITS-1:0]   request_data,
  output logic                   request_discard,
  input  logic                   issue,

  output logic [3:0]             state,
  output logic [1:0]             goal,
  output logic                   boundary,
  output logic                   path_empty,
  output logic                   path_clear,
  output logic                   contact,
  output logic                   increment,
  output logic                   cached,
  output logic [VERTEX_BITS-1:0] other,
  output logic [3:0]             other_rank,
  input  logic                   respond,
  input  logic [RESP_BITS-1:0]   resp_data,
  input  logic [3:0]             result_state,
  input  logic [2:0]             result_address,
  input  logic                   result_step,
  input  logic                   result_root,
  input  logic                   result_other,
  input  logic                   result_goal_write,
  input  logic [1:0]             result_goal,
  input  logic                   result_keep_write,
  input  logic                   result_keep,
  input  logic                   result_regrow,
  input  logic                   result_advance,
  input  logic                   result_parity_write,
  input  logic                   result_parity,
  input  logic                   result_contact,
  input  logic                   result_increment_clear,
  input  logic                   result_append,
  input  logic                   result_far,
  input  logic                   result_same_root,
  input  logic                   result_other_below,
  input  logic                   result_rank_equal,
  input  logic                   result_joined,

  output logic                   graph_request,
  output logic [VERTEX_BITS-1:0] graph_vertex,
  output logic [2:0]             graph_dir,
  input  logic                   graph_issue,
  input  logic                   graph_return,
  input  logic [1:0]             graph_outcome,
  input  logic [3:0]             graph_state,
  input  logic                   graph_boundary,
  input  logic [VERTEX_BITS-1:0] graph_neighbour,

  output logic                   append_request,
  output logic [VERTEX_BITS-1:0] append_vertex,
  output logic                   append_keep,
  input  logic                   append_issue
);

  logic                                   waiting;
  logic [VERTEX_BITS-1:0]                 vertex;
  logic                                   keep;
  logic [2:0]                             dir;
  logic                                   regrow;
  logic [VERTEX_BITS-1:0]                 neighbour;
  logic [VERTEX_BITS-1:0]                 address;
  logic                                   path_full;
  logic [PATH_DEPTH-1:0][VERTEX_BITS-1:0] path;
  logic [2:0]                             path_count;
  logic                                   same_root;
  logic                                   other_below;
  logic [3:0]                             rank;
  logic                                   parity;
  logic                                   append_pending;
  logic                                   append_neighbour;

  logic [VERTEX_BITS-1:0] resp_parent;
  logic [3:0]             resp_rank;

  assign resp_parent = resp_data[REC_PARENT_LSB +: VERTEX_BITS];
  assign resp_rank = resp_data[REC_RANK_LSB +: 4];

  // union order, decided at the root of the second find
  logic deciding;
  logic swap;

  assign deciding = state == S_DECIDE;
  assign swap = deciding && !same_root && other_below;

  // after a union or a merge, other holds the root it ended on and the next find of
  // the entry's vertex starts there, but a failed link leaves other on the far cluster
  logic merge_done;
  logic link_done;
  logic link_failed;
  logic joined;

  assign merge_done = respond && (state == S_MERGE) && resp_data[RESP_FLAG];
  assign link_done = respond && (state == S_LINK) && result_advance;
  assign link_failed = respond && (state == S_LINK) && !resp_data[RESP_FLAG];
  assign joined = respond && result_joined;

  // state
  logic [3:0] state_next;

  always_comb begin
    state_next = state;
    if (load) begin
      state_next = load_state;
    end else if (joined) begin
      state_next = S_DECIDE;
    end else if (respond) begin
      state_next = result_state;
    end else if (graph_return) begin
      state_next = graph_state;
    end else if (deciding) begin
      state_next = same_root ? S_GRAPH : S_LINK;
    end else if ((state == S_FINISH) && !append_pending) begin
      state_next = S_FREE;
    end
  end

  // address of the next request
  // the result's address source arrives late, so it selects last, among values that are
  // ready early. The priority of load, parent, graph end, other sources and swap is kept.
  logic [ADDR_BITS-1:0] address_early;
  logic [ADDR_BITS-1:0] address_response;
  logic [ADDR_BITS-1:0] address_next;

  always_comb begin
    if (graph_return && (graph_outcome == G_END)) begin
      address_early = ADDR_BITS'(vertex);
    end else if (swap) begin
      address_early = ADDR_BITS'(other);
    end else begin
      address_early = ADDR_BITS'(address);
    end
  end

  always_comb begin
    case (result_address)
      A_PARENT: address_response = ADDR_BITS'(resp_parent);
      A_VERTEX: address_response = ADDR_BITS'(vertex);
      A_ROOT: address_response = cached ? ADDR_BITS'(other) : ADDR_BITS'(vertex);
      A_NEIGHBOUR: address_response = ADDR_BITS'(neighbour);
      A_OTHER: address_response = ADDR_BITS'(other);
      default: address_response = address_early;
    endcase
    if (graph_return && (graph_outcome == G_END) && (result_address != A_PARENT)) begin
      address_response = ADDR_BITS'(vertex);
    end
  end

  assign address_next = load ? ADDR_BITS'(load_vertex) : (respond ? address_response : address_early);

  // events
  logic step;
  logic path_insert;
  logic advance;

  assign step = respond && result_step;
  assign path_insert = step && (path_count != 3'(PATH_DEPTH));
  assign advance = (respond && result_advance) || (graph_return && (graph_outcome == G_SKIP)) || (deciding && same_root);

  // control state ahead of its registers
  logic       waiting_next;
  logic       append_pending_next;
  logic [2:0] path_count_next;
  logic       request_next;

  always_comb begin
    waiting_next = waiting;
    if (load || respond || (graph_return && (graph_outcome != G_FOUND))) begin
      waiting_next = 1'b0;
    end else if (graph_issue || (issue && !request_discard)) begin
      waiting_next = 1'b1;
    end
  end

  // Contact filter: a full edge's far vertex is pushed once its union is decided, and no push
  // is made once the cluster has boundary contact. A contact bit in any record read in a grow
  // pass means that the cluster has contact, or will once the pass's merges land, because
  // contact is only added at a root and every union carries it on.
  logic far_push;
  logic far_done;
  logic cluster_contact;
  logic cluster_contact_next;
  logic far_append;
  logic regrow_push;

  assign cluster_contact_next = cluster_contact || (respond && (state != S_GROW) && resp_data[REC_CONTACT])
                             || (merge_done && contact);
  assign far_done = far_push && advance;
  assign far_append = far_done && !cluster_contact_next;
  assign regrow_push = graph_return && (graph_outcome == G_END) && regrow && !cluster_contact;

  always_comb begin
    append_pending_next = append_pending;
    if (load || append_issue) begin
      append_pending_next = 1'b0;
    end else if ((respond && result_append) || far_append || regrow_push) begin
      append_pending_next = 1'b1;
    end
  end

  // the last vertex kept points at the root unless the path ran past the list
  always_comb begin
    path_count_next = path_count;
    if (load || joined) begin
      path_count_next = '0;
    end else if (path_insert) begin
      path_count_next = path_count + 3'd1;
    end else if (respond && result_root && !path_full && (path_count != '0)) begin
      path_count_next = path_count - 3'd1;
    end else if (issue && (state == S_FOUND)) begin
      path_count_next = path_count - 3'd1;
    end
  end

  // The request is registered from the next state rather than decoded from the state,
  // so that the engine's issue arbiter starts from a flop.
  always_comb begin
    case (state_next)
      S_READ, S_LINK, S_MERGE: request_next = !waiting_next;
      S_FOUND: request_next = !waiting_next && (path_count_next != '0);
      default: request_next = 1'b0;
    endcase
  end

  // control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_FREE;
      waiting <= 1'b0;
      append_pending <= 1'b0;
      request <= 1'b0;
      path_count <= '0;
      path_full <= 1'b0;
      dir <= DIR_NW;
      regrow <= 1'b0;
      cached <= 1'b0;
      far_push <= 1'b0;
      cluster_contact <= 1'b0;
    end else begin
      state <= state_next;
      waiting <= waiting_next;
      append_pending <= append_pending_next;
      request <= request_next;
      path_count <= path_count_next;
      if (load || joined || (respond && result_root)) begin
        path_full <= 1'b0;
      end else if (step && !path_insert) begin
        path_full <= 1'b1;
      end
      if (load) begin
        dir <= DIR_NW;
      end else if (advance) begin
        dir <= dir + 3'd1;
      end
      if (load || link_failed) begin
        cached <= 1'b0;
      end else if (merge_done || link_done || (deciding && same_root)) begin
        cached <= 1'b1;
      end
      if (load) begin
        regrow <= 1'b0;
      end else if (respond && result_regrow) begin
        regrow <= 1'b1;
      end
      if (load || far_done) begin
        far_push <= 1'b0;
      end else if (respond && result_far) begin
        far_push <= 1'b1;
      end
      if (load) begin
        cluster_contact <= 1'b0;
      end else begin
        cluster_contact <= cluster_contact_next;
      end
    end
  end

  // datapath registers, each written before use
  always_ff @(posedge clk) begin
    address <= address_next[VERTEX_BITS-1:0];
    if (load) begin
      vertex <= load_vertex;
    end
    if (load) begin
      goal <= load_goal;
    end else if (respond && result_goal_write) begin
      goal <= result_goal;
    end
    if (respond && result_keep_write) begin
      keep <= result_keep;
    end
    if (graph_return && (graph_outcome == G_FOUND)) begin
      boundary <= graph_boundary;
      neighbour <= graph_neighbour;
    end
    for (int i = 0; i < PATH_DEPTH; i++) begin
      if (path_insert && (path_count[1:0] == 2'(i))) begin
        path[i] <= address[VERTEX_BITS-1:0];
      end
    end
    if ((respond && result_other) || swap || merge_done) begin
      other <= address[VERTEX_BITS-1:0];
    end
    if (respond && result_other) begin
      other_rank <= (state == S_FOUND) ? rank : resp_rank;
    end
    if (respond && result_root) begin
      rank <= resp_rank;
    end else if (swap) begin
      rank <= other_rank;
    end
    if (respond && result_parity_write) begin
      parity <= result_parity;
      contact <= result_contact;
    end
    if (step || (respond && result_increment_clear)) begin
      increment <= 1'b0;
    end else if (respond && result_root && (goal == GOAL_SECOND)) begin
      increment <= result_rank_equal;
    end
    if (joined) begin
      same_root <= 1'b1;
    end else if (respond && result_root && (goal == GOAL_SECOND)) begin
      same_root <= result_same_root;
      other_below <= result_other_below;
    end
    if (far_append) begin
      append_neighbour <= 1'b1;
    end else if ((respond && result_append) || regrow_push) begin
      append_neighbour <= 1'b0;
    end
  end

  // bank request
  logic [VERTEX_BITS-1:0] path_top;

  assign path_top = path_count[2] ? path[3] : (path_count[1] ? (path_count[0] ? path[2] : path[1]) : path[0]);

  always_comb begin
    case (state)
      S_FOUND: request_op = OP_COMPRESS;
      S_LINK: request_op = OP_LINK;
      S_MERGE: request_op = OP_MERGE;
      default: request_op = OP_READ;
    endcase
  end

  // only the last compress is answered, and its response ends the find
  assign request_discard = (state == S_FOUND) && (path_count != 3'd1);
  assign request_addr = (state == S_FOUND) ? ADDR_BITS'(path_top) : ADDR_BITS'(address);

  always_comb begin
    if (state == S_FOUND) begin
      request_data = DATA_BITS'(address[VERTEX_BITS-1:0]);
    end else if (state == S_LINK) begin
      request_data = {1'b0, rank, other};
    end else if (state == S_MERGE) begin
      request_data = DATA_BITS'({increment, contact, parity});
    end else begin
      request_data = '0;
    end
  end

  // graph lookup and append
  // a lookup overwrites the neighbour, so it waits until the neighbour's append is taken
  assign graph_request = (state == S_GRAPH) && !waiting && !append_pending;
  assign graph_vertex = vertex;
  assign graph_dir = dir;

  assign append_request = append_pending;
  assign append_vertex = append_neighbour ? neighbour : vertex;
  assign append_keep = (goal == GOAL_CHECK) && keep;

  assign path_empty = !path_full && (path_count[2:1] == 2'd0);
  assign path_clear = !path_full && (path_count == '0);
  assign free = state == S_FREE;

endmodule
