module ufd_engine
  import ufd_pkg::*;
  import ufd_engine_pkg::*;
#(
  parameter int INDEX = 0
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic                   pass_grow,
  input  logic [SLOT_BITS-1:0]   base_slot,
  output logic                   want,
  input  logic                   entry_valid,
  input  logic [VERTEX_BITS-1:0] entry_vertex,
  output logic                   req_valid,
  output logic [OP_BITS-1:0]     req_op,
  output logic [ADDR_BITS-1:0]   req_addr,
  output logic [DATA_BITS-1:0]   req_data,
  input  logic                   req_grant,
  input  logic                   resp_valid,
  input  logic [RESP_BITS-1:0]   resp_data,
  output logic                   app_valid,
  output logic [VERTEX_BITS-1:0] app_vertex,
  output logic                   app_keep,
  input  logic                   app_ready,
  output logic                   idle,
  output logic                   kept,
  output logic [3:0]             hop_max,
  output logic [7:0]             hop_banks
);

  localparam int OUTSTANDING = 4;
  localparam int OUTSTANDING_BITS = 2;
  localparam int STAMP_BITS = 6;

  logic [CONTEXTS-1:0]                  free;
  logic [CONTEXTS-1:0]                  load;
  logic [CONTEXTS-1:0]                  request;
  logic [CONTEXTS-1:0][OP_BITS-1:0]     request_op;
  logic [CONTEXTS-1:0][ADDR_BITS-1:0]   request_addr;
  logic [CONTEXTS-1:0][DATA_BITS-1:0]   request_data;
  logic [CONTEXTS-1:0]                  request_discard;
  logic [CONTEXTS-1:0]                  issue;
  logic [CONTEXTS-1:0]                  respond;
  logic [CONTEXTS-1:0][3:0]             context_state;
  logic [CONTEXTS-1:0][1:0]             context_goal;
  logic [CONTEXTS-1:0]                  context_boundary;
  logic [CONTEXTS-1:0]                  context_path_empty;
  logic [CONTEXTS-1:0]                  context_path_clear;
  logic [CONTEXTS-1:0]                  context_contact;
  logic [CONTEXTS-1:0]                  context_increment;
  logic [CONTEXTS-1:0]                  context_cached;
  logic [CONTEXTS-1:0][VERTEX_BITS-1:0] context_other;
  logic [CONTEXTS-1:0][3:0]             context_other_rank;
  logic [CONTEXTS-1:0]                  graph_request;
  logic [CONTEXTS-1:0][VERTEX_BITS-1:0] graph_vertex;
  logic [CONTEXTS-1:0][2:0]             graph_dir;
  logic [CONTEXTS-1:0]                  graph_issue;
  logic [CONTEXTS-1:0]                  graph_return;
  logic [CONTEXTS-1:0]                  append_request;
  logic [CONTEXTS-1:0][VERTEX_BITS-1:0] append_vertex;
  logic [CONTEXTS-1:0]                  append_keep;
  logic [CONTEXTS-1:0]                  append_issue;
  logic                                 busy;
  logic                                 address_free;

  // context clock, also run in reset so that the reset reaches the gated flops
  logic context_clk;
  logic context_clock_enable;

  assign busy = free != '1;
  assign context_clock_enable = rst || entry_valid || busy;

  ufd_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_clock_enable),
    .test_enable (scan_en),
    .gclk        (context_clk)
  );

  // entry to the lowest free context
  logic [3:0] load_state;
  logic [1:0] load_goal;

  assign want = enable && (free != '0);
  assign load = entry_valid ? (free & (~free + CONTEXTS'(1))) : '0;

  // a check pass entry starts with a find, and a grow pass hands out kept entries only
  assign load_state = pass_grow ? S_GRAPH : S_READ;
  assign load_goal = pass_grow ? GOAL_FIRST : GOAL_CHECK;

  // graph lookup, one register stage before and one after
  logic                    lookup_valid;
  logic [CONTEXTS-1:0]     lookup_context;
  logic [VERTEX_BITS-1:0]  lookup_vertex;
  logic [2:0]              lookup_dir;
  logic [CONTEXTS-1:0]     graph_grant;
  logic [CONTEXT_BITS-1:0] graph_index;
  logic                    graph_fire;
  logic                    graph_exists;
  logic                    graph_boundary;
  logic                    graph_time_edge;
  logic [VERTEX_BITS-1:0]  graph_neighbour_base;
  logic [4:0]              graph_neighbour_offset;
  logic [EDGE_BITS-1:0]    graph_edge_base;
  logic [QUBIT_BITS-1:0]   graph_edge_offset;
  logic [QUBIT_BITS-1:0]   graph_qubit;
  logic [CHECK_BITS-1:0]   graph_check;
  logic [SLOT_BITS-1:0]    graph_age;
  logic [SLOT_BITS-1:0]    graph_edge_age;
  logic [2:0]              graph_reverse;

  ufd_engine_arbiter #(
    .WIDTH      (CONTEXTS),
    .INDEX_BITS (CONTEXT_BITS)
  ) u_graph_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (graph_request),
    .advance     (graph_fire),
    .grant       (graph_grant),
    .grant_index (graph_index)
  );

  logic                    found_valid;
  logic [CONTEXTS-1:0]     found_context;
  logic [1:0]              found_outcome;
  logic                    found_boundary;
  logic [VERTEX_BITS-1:0]  found_neighbour;
  logic [VERTEX_BITS-1:0]  found_neighbour_base;
  logic [4:0]              found_neighbour_offset;
  logic [EDGE_BITS-1:0]    found_edge;
  logic [EDGE_BITS-1:0]    found_edge_base;
  logic [QUBIT_BITS-1:0]   found_edge_offset;
  logic [3:0]              found_state;
  logic                    found_leave;
  logic                    lookup_move;
  logic                    grow_request;
  logic                    grow_issue;

  // an existing edge leaves as a GROW request, ahead of the contexts
  assign grow_request = found_valid && (found_outcome == G_FOUND);
  assign found_leave = found_valid && (!grow_request || address_free);
  assign grow_issue = grow_request && address_free;
  assign lookup_move = lookup_valid && (!found_valid || found_leave);
  assign graph_fire = (graph_request != '0) && (!lookup_valid || lookup_move);

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_valid <= 1'b0;
      found_valid <= 1'b0;
    end else begin
      if (!lookup_valid || lookup_move) begin
        lookup_valid <= graph_fire;
      end
      if (!found_valid || found_leave) begin
        found_valid <= lookup_move;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (graph_fire) begin
      lookup_context <= graph_grant;
      lookup_vertex <= graph_vertex[graph_index];
      lookup_dir <= graph_dir[graph_index];
    end
  end

  ufd_graph u_graph (
    .vertex     (lookup_vertex),
    .dir        (lookup_dir),
    .base_slot  (base_slot),
    .exists     (graph_exists),
    .boundary   (graph_boundary),
    .time_edge  (graph_time_edge),
    .neighbour        (),
    .edge_index       (),
    .neighbour_base   (graph_neighbour_base),
    .neighbour_offset (graph_neighbour_offset),
    .edge_base        (graph_edge_base),
    .edge_offset      (graph_edge_offset),
    .qubit      (graph_qubit),
    .check      (graph_check),
    .age        (graph_age),
    .edge_age   (graph_edge_age),
    .reverse    (graph_reverse)
  );

  // directions past FUTURE end the entry; the neighbour and the edge index are
  // registered in two parts and added behind the register
  always_ff @(posedge clk) begin
    if (lookup_move) begin
      found_context <= lookup_context;
      found_boundary <= graph_boundary;
      found_neighbour_base <= graph_neighbour_base;
      found_neighbour_offset <= graph_neighbour_offset;
      found_edge_base <= graph_edge_base;
      found_edge_offset <= graph_edge_offset;
      if (lookup_dir > DIR_FUTURE) begin
        found_outcome <= G_END;
      end else if (graph_exists) begin
        found_outcome <= G_FOUND;
      end else begin
        found_outcome <= G_SKIP;
      end
    end
  end

  assign found_neighbour = found_neighbour_base + {{(VERTEX_BITS-5){found_neighbour_offset[4]}}, found_neighbour_offset};
  assign found_edge = found_edge_base + EDGE_BITS'(found_edge_offset);

  always_comb begin
    case (found_outcome)
      G_FOUND: found_state = S_GROW;
      G_SKIP: found_state = S_GRAPH;
      default: found_state = S_FINISH;
    endcase
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      graph_issue[c] = graph_fire && graph_grant[c];
      graph_return[c] = found_leave && found_context[c];
    end
  end

  // address register with a spare behind it
  // The spare takes a new request while the address register waits for its
  // grant. Issue then depends only on the spare being empty, so the crossbar's
  // combinational grant steers these two registers and never reaches the
  // contexts in the same cycle.
  logic [CONTEXTS-1:0]     issue_grant;
  logic                    issue_fire;
  logic [CONTEXTS-1:0]     req_context;
  logic                    req_discard;
  logic                    req_fresh;
  logic [STAMP_BITS-1:0]   req_stamp;
  logic [STAMP_BITS-1:0]   hop_clock;
  logic                    req_open;
  logic                    new_valid;
  logic [OP_BITS-1:0]      new_op;
  logic [ADDR_BITS-1:0]    new_addr;
  logic [DATA_BITS-1:0]    new_data;
  logic [CONTEXTS-1:0]     new_context;
  logic                    new_discard;
  logic                    spare_valid;
  logic [OP_BITS-1:0]      spare_op;
  logic [ADDR_BITS-1:0]    spare_addr;
  logic [DATA_BITS-1:0]    spare_data;
  logic [CONTEXTS-1:0]     spare_context;
  logic                    spare_discard;

  assign address_free = !spare_valid;
  assign issue_fire = (request != '0) && address_free && !grow_request;
  assign req_open = !req_valid || req_grant;

  ufd_engine_arbiter #(
    .WIDTH      (CONTEXTS),
    .INDEX_BITS (CONTEXT_BITS)
  ) u_issue_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (request),
    .advance     (issue_fire),
    .grant       (issue_grant),
    .grant_index ()
  );

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      issue[c] = issue_fire && issue_grant[c];
    end
  end

  assign new_valid = issue_fire || grow_issue;

  // the granted context's request, selected by the one-hot grant in one AND-OR level
  logic [OP_BITS-1:0]   issue_op;
  logic [ADDR_BITS-1:0] issue_addr;
  logic [DATA_BITS-1:0] issue_data;
  logic                 issue_discard;

  always_comb begin
    issue_op = '0;
    issue_addr = '0;
    issue_data = '0;
    issue_discard = 1'b0;
    for (int c = 0; c < CONTEXTS; c++) begin
      issue_op |= {OP_BITS{issue_grant[c]}} & request_op[c];
      issue_addr |= {ADDR_BITS{issue_grant[c]}} & request_addr[c];
      issue_data |= {DATA_BITS{issue_grant[c]}} & request_data[c];
      issue_discard |= issue_grant[c] && request_discard[c];
    end
  end

  always_comb begin
    if (grow_issue) begin
      new_op = OP_GROW;
      new_addr = found_edge;
      new_data = '0;
      new_context = found_context;
      new_discard = 1'b0;
    end else begin
      new_op = issue_op;
      new_addr = issue_addr;
      new_data = issue_data;
      new_context = issue_grant;
      new_discard = issue_discard;
    end
  end

  // only a request that enters the address register straight from issue
  // is measured, as an uncontended hop
  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      req_fresh <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      req_fresh <= req_open && new_valid;
      if (req_open) begin
        req_valid <= spare_valid || new_valid;
        spare_valid <= 1'b0;
      end else if (new_valid) begin
        spare_valid <= 1'b1;
      end
    end
  end

  // the grant enters only the enables, as the spare or new choice is made without it
  always_ff @(posedge clk) begin
    if (req_open && (spare_valid || new_valid)) begin
      req_op <= spare_valid ? spare_op : new_op;
      req_addr <= spare_valid ? spare_addr : new_addr;
      req_data <= spare_valid ? spare_data : new_data;
      req_context <= spare_valid ? spare_context : new_context;
      req_discard <= spare_valid ? spare_discard : new_discard;
    end
  end

  always_ff @(posedge clk) begin
    if (req_open && !spare_valid && new_valid) begin
      req_stamp <= hop_clock;
    end
  end

  always_ff @(posedge clk) begin
    if (new_valid) begin
      spare_op <= new_op;
      spare_addr <= new_addr;
      spare_data <= new_data;
      spare_context <= new_context;
      spare_discard <= new_discard;
    end
  end

  // outstanding requests in grant order, the oldest in entry 0
  logic [OUTSTANDING-1:0][CONTEXTS-1:0]    outstanding_context;
  logic [OUTSTANDING-1:0]                  outstanding_discard;
  logic [OUTSTANDING-1:0]                  outstanding_measure;
  logic [OUTSTANDING-1:0]                  outstanding_vertex_bank;
  logic [OUTSTANDING-1:0][VERTEX_BITS-1:0] outstanding_vertex;
  logic [OUTSTANDING-1:0][STAMP_BITS-1:0]  outstanding_stamp;
  logic [OUTSTANDING_BITS:0]               outstanding_count;
  logic [OUTSTANDING_BITS:0]               write_slot;
  logic                                    push;
  logic                                    pop;

  assign push = req_valid && req_grant;
  assign pop = resp_valid;
  assign write_slot = pop ? outstanding_count - 1'b1 : outstanding_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      outstanding_count <= '0;
    end else if (push && !pop) begin
      outstanding_count <= outstanding_count + 1'b1;
    end else if (pop && !push) begin
      outstanding_count <= outstanding_count - 1'b1;
    end
  end

  // the address register is written into the free slot whether or not it is granted, so
  // that the grant reaches only the count. A slot at or above the count holds nothing.
  always_ff @(posedge clk) begin
    for (int i = 0; i < OUTSTANDING; i++) begin
      if (req_valid && (write_slot == (OUTSTANDING_BITS+1)'(i))) begin
        outstanding_context[i] <= req_context;
        outstanding_discard[i] <= req_discard;
        outstanding_measure[i] <= req_fresh;
        outstanding_vertex_bank[i] <= !op_is_edge(req_op);
        outstanding_vertex[i] <= req_addr[VERTEX_BITS-1:0];
        outstanding_stamp[i] <= req_stamp;
      end else if (pop && (i < OUTSTANDING - 1)) begin
        outstanding_context[i] <= outstanding_context[i+1];
        outstanding_discard[i] <= outstanding_discard[i+1];
        outstanding_measure[i] <= outstanding_measure[i+1];
        outstanding_vertex_bank[i] <= outstanding_vertex_bank[i+1];
        outstanding_vertex[i] <= outstanding_vertex[i+1];
        outstanding_stamp[i] <= outstanding_stamp[i+1];
      end
    end
  end

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      respond[c] = resp_valid && !outstanding_discard[0] && outstanding_context[0][c];
    end
  end

  // fields of the head's context, copied when its request becomes the head;
  // a context waits while its answered request is out, so the copy holds, and
  // copies taken while the request still waits for its grant are overwritten
  logic [CONTEXTS-1:0]     next_head;
  logic [CONTEXT_BITS-1:0] next_head_index;
  logic                    head_load;
  logic [3:0]              head_state;
  logic [1:0]              head_goal;
  logic                    head_boundary;
  logic                    head_path_empty;
  logic                    head_path_clear;
  logic                    head_contact;
  logic                    head_increment;
  logic                    head_cached;
  logic [VERTEX_BITS-1:0]  head_other;
  logic [3:0]              head_other_rank;

  assign next_head = (pop && (outstanding_count > (OUTSTANDING_BITS+1)'(1))) ? outstanding_context[1] : req_context;
  assign head_load = (req_valid && (write_slot == '0)) || (pop && (outstanding_count > (OUTSTANDING_BITS+1)'(1)));

  // contexts travel one-hot; the index is encoded for the muxes on it
  always_comb begin
    next_head_index = '0;
    for (int c = 0; c < CONTEXTS; c++) begin
      if (next_head[c]) begin
        next_head_index = next_head_index | CONTEXT_BITS'(c);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_state <= context_state[next_head_index];
      head_goal <= context_goal[next_head_index];
      head_boundary <= context_boundary[next_head_index];
      head_path_empty <= context_path_empty[next_head_index];
      head_path_clear <= context_path_clear[next_head_index];
      head_contact <= context_contact[next_head_index];
      head_increment <= context_increment[next_head_index];
      head_cached <= context_cached[next_head_index];
      head_other <= context_other[next_head_index];
      head_other_rank <= context_other_rank[next_head_index];
    end
  end

  // result stage: the response decoded once for the context that owns it
  logic                   root;
  logic [3:0]             result_state;
  logic [2:0]             result_address;
  logic                   result_step;
  logic                   result_root;
  logic                   result_other;
  logic                   result_goal_write;
  logic [1:0]             result_goal;
  logic                   result_keep_write;
  logic                   result_keep;
  logic                   result_regrow;
  logic                   result_advance;
  logic                   result_parity_write;
  logic                   result_parity;
  logic                   result_contact;
  logic                   result_increment_clear;
  logic                   result_append;
  logic                   result_far;
  logic                   result_kept;
  logic [3:0]             resp_rank;
  logic                   result_same_root;
  logic                   result_other_below;
  logic                   result_rank_equal;

  assign root = resp_data[REC_PARENT_LSB +: VERTEX_BITS] == outstanding_vertex[0];

  // union order at the root of the second find, the first root against this one
  assign resp_rank = resp_data[REC_RANK_LSB +: 4];
  assign result_same_root = head_other == outstanding_vertex[0];
  assign result_rank_equal = head_other_rank == resp_rank;
  assign result_other_below = (head_other_rank < resp_rank) || (result_rank_equal && (head_other < outstanding_vertex[0]));

  // a find that meets the other root stops there, as both ends are in one cluster,
  // and in the first find other still holds the root of the entry's last union
  logic result_joined;
  logic joined_first;
  logic joined_second;

  assign joined_first = (head_goal == GOAL_FIRST) && head_cached && (result_step || result_root);
  assign joined_second = (head_goal == GOAL_SECOND) && result_step;
  assign result_joined = (joined_first || joined_second) && (head_other == resp_data[REC_PARENT_LSB +: VERTEX_BITS]);

  // roots seen in this check pass
  // no union runs in a check pass, so a root's parity and contact hold to its end,
  // and the table is emptied whenever the engine is not busy, as at every barrier
  localparam int KNOWN_ROOTS = 8;
  localparam int KNOWN_BITS = 3;

  logic [KNOWN_ROOTS-1:0]                  known_valid;
  logic [KNOWN_ROOTS-1:0][VERTEX_BITS-1:0] known_root;
  logic [KNOWN_ROOTS-1:0]                  known_root_parity;
  logic [KNOWN_ROOTS-1:0]                  known_root_contact;
  logic [KNOWN_ROOTS-1:0]                  known_match;
  logic [KNOWN_BITS-1:0]                   known_pointer;
  logic                                    known;
  logic                                    known_parity;
  logic                                    known_contact;
  logic                                    known_fill;

  always_comb begin
    for (int k = 0; k < KNOWN_ROOTS; k++) begin
      known_match[k] = known_valid[k] && (known_root[k] == resp_data[REC_PARENT_LSB +: VERTEX_BITS]);
    end
  end

  assign known = (head_goal == GOAL_CHECK) && (known_match != '0);
  assign known_parity = (known_match & known_root_parity) != '0;
  assign known_contact = (known_match & known_root_contact) != '0;
  assign known_fill = resp_valid && !outstanding_discard[0] && (head_goal == GOAL_CHECK) && result_root && (known_match == '0);

  always_ff @(posedge clk) begin
    if (rst || pass_grow || !busy) begin
      known_valid <= '0;
      known_pointer <= '0;
    end else if (known_fill) begin
      known_valid[known_pointer] <= 1'b1;
      known_pointer <= known_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (known_fill) begin
      known_root[known_pointer] <= resp_data[REC_PARENT_LSB +: VERTEX_BITS];
      known_root_parity[known_pointer] <= resp_data[REC_PARITY];
      known_root_contact[known_pointer] <= resp_data[REC_CONTACT];
    end
  end

  ufd_engine_result u_result (
    .resp_data        (resp_data),
    .root             (root),
    .state            (head_state),
    .goal             (head_goal),
    .boundary         (head_boundary),
    .path_empty       (head_path_empty),
    .root_contact     (head_contact),
    .increment        (head_increment),
    .path_clear       (head_path_clear),
    .known            (known),
    .known_parity     (known_parity),
    .known_contact    (known_contact),
    .next_state       (result_state),
    .address_source   (result_address),
    .step             (result_step),
    .root_found       (result_root),
    .other_write      (result_other),
    .goal_write       (result_goal_write),
    .goal_next        (result_goal),
    .keep_write       (result_keep_write),
    .keep_next        (result_keep),
    .regrow           (result_regrow),
    .advance          (result_advance),
    .parity_write     (result_parity_write),
    .parity_next      (result_parity),
    .contact_next     (result_contact),
    .increment_clear  (result_increment_clear),
    .append           (result_append),
    .far              (result_far),
    .kept             (result_kept)
  );

  // contexts
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_context
    ufd_engine_context u_context (
      .clk                     (context_clk),
      .rst                     (rst),
      .load                    (load[c]),
      .load_state              (load_state),
      .load_goal               (load_goal),
      .load_vertex             (entry_vertex),
      .free                    (free[c]),
      .request                 (request[c]),
      .request_op              (request_op[c]),
      .request_addr            (request_addr[c]),
      .request_data            (request_data[c]),
      .request_discard         (request_discard[c]),
      .issue                   (issue[c]),
      .state                   (context_state[c]),
      .goal                    (context_goal[c]),
      .boundary                (context_boundary[c]),
      .path_empty              (context_path_empty[c]),
      .path_clear              (context_path_clear[c]),
      .contact                 (context_contact[c]),
      .increment               (context_increment[c]),
      .cached                  (context_cached[c]),
      .other                   (context_other[c]),
      .other_rank              (context_other_rank[c]),
      .respond                 (respond[c]),
      .resp_data               (resp_data),
      .result_state            (result_state),
      .result_address          (result_address),
      .result_step             (result_step),
      .result_root             (result_root),
      .result_other            (result_other),
      .result_goal_write       (result_goal_write),
      .result_goal             (result_goal),
      .result_keep_write       (result_keep_write),
      .result_keep             (result_keep),
      .result_regrow           (result_regrow),
      .result_advance          (result_advance),
      .result_parity_write     (result_parity_write),
      .result_parity           (result_parity),
      .result_contact          (result_contact),
      .result_increment_clear  (result_increment_clear),
      .result_append           (result_append),
      .result_far              (result_far),
      .result_same_root        (result_same_root),
      .result_other_below      (result_other_below),
      .result_rank_equal       (result_rank_equal),
      .result_joined           (result_joined),
      .graph_request           (graph_request[c]),
      .graph_vertex            (graph_vertex[c]),
      .graph_dir               (graph_dir[c]),
      .graph_issue             (graph_issue[c]),
      .graph_return            (graph_return[c]),
      .graph_outcome           (found_outcome),
      .graph_state             (found_state),
      .graph_boundary          (found_boundary),
      .graph_neighbour         (found_neighbour),
      .append_request          (append_request[c]),
      .append_vertex           (append_vertex[c]),
      .append_keep             (append_keep[c]),
      .append_issue            (append_issue[c])
    );
  end

  // append register
  logic [CONTEXTS-1:0]     append_grant;
  logic [CONTEXT_BITS-1:0] append_index;
  logic                    append_free;
  logic                    append_fire;

  assign append_free = !app_valid || app_ready;
  assign append_fire = (append_request != '0) && append_free;

  ufd_engine_arbiter #(
    .WIDTH      (CONTEXTS),
    .INDEX_BITS (CONTEXT_BITS)
  ) u_append_arbiter (
    .clk         (clk),
    .rst         (rst),
    .request     (append_request),
    .advance     (append_fire),
    .grant       (append_grant),
    .grant_index (append_index)
  );

  always_comb begin
    for (int c = 0; c < CONTEXTS; c++) begin
      append_issue[c] = append_fire && append_grant[c];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      app_valid <= 1'b0;
    end else if (append_free) begin
      app_valid <= append_fire;
    end
  end

  always_ff @(posedge clk) begin
    if (append_fire) begin
      app_vertex <= append_vertex[append_index];
      app_keep <= append_keep[append_index];
    end
  end

  // kept entries and idle
  always_ff @(posedge clk) begin
    if (rst) begin
      kept <= 1'b0;
    end else begin
      kept <= (respond != '0) && result_kept;
    end
  end

  assign idle = !busy && !req_valid && !spare_valid && (outstanding_count == '0) && !app_valid;

  // hop monitor
  logic                  sample_valid;
  logic [STAMP_BITS-1:0] sample_cycles;
  logic                  sample_vertex_bank;
  logic [2:0]            sample_bank;
  logic [3:0]            sample_hop;

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_clock <= '0;
      sample_valid <= 1'b0;
    end else begin
      hop_clock <= hop_clock + 1'b1;
      sample_valid <= pop && outstanding_measure[0];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      sample_cycles <= hop_clock - outstanding_stamp[0];
      sample_vertex_bank <= outstanding_vertex_bank[0];
      sample_bank <= outstanding_vertex[0][2:0];
    end
  end

  assign sample_hop = (sample_cycles > STAMP_BITS'(15)) ? 4'd15 : sample_cycles[3:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_max <= '0;
      hop_banks <= '0;
    end else if (sample_valid) begin
      if (sample_hop > hop_max) begin
        hop_max <= sample_hop;
      end
      if (sample_vertex_bank) begin
        hop_banks[sample_bank] <= 1'b1;
      end
    end
  end

  // protocol checks
  assert property (@(posedge clk) disable iff (rst) !entry_valid || (free != '0));
  assert property (@(posedge clk) disable iff (rst) !resp_valid || (outstanding_count != '0));
  assert property (@(posedge clk) disable iff (rst) !spare_valid || req_valid);
  assert property (@(posedge clk) disable iff (rst) !push || pop || (outstanding_count != (OUTSTANDING_BITS+1)'(OUTSTANDING)));

endmodule
