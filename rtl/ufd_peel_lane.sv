module ufd_peel_lane
  import ufd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [SLOT_BITS-1:0]   base_slot,
  input  logic                   final_slide,

  input  logic                   start,
  input  logic [VERTEX_BITS-1:0] start_vertex,
  input  logic [2:0]             segments,
  output logic                   idle,
  output logic                   waiting,

  output logic                   vertex_req_valid,
  output logic [OP_BITS-1:0]     vertex_req_op,
  output logic [ADDR_BITS-1:0]   vertex_req_addr,
  output logic [DATA_BITS-1:0]   vertex_req_data,
  input  logic                   vertex_req_grant,
  input  logic                   vertex_resp_valid,
  input  logic [RESP_BITS-1:0]   vertex_resp_data,

  output logic                   edge_req_valid,
  output logic [ADDR_BITS-1:0]   edge_req_addr,
  input  logic                   edge_req_grant,
  input  logic                   edge_resp_valid,
  input  logic [RESP_BITS-1:0]   edge_resp_data,

  output logic                   flip_valid,
  output logic [QUBIT_BITS-1:0]  flip_qubit,
  output logic                   carry_valid,
  output logic [CHECK_BITS-1:0]  carry_check,
  output logic                   peel_error,

  output logic                   append_valid,
  output logic [12:0]            append_index,
  output logic [15:0]            append_record,
  output logic                   fetch_read,
  output logic [12:0]            fetch_index,
  input  logic [15:0]            fetch_record
);

  localparam int INDEX_BITS = 13;
  localparam int VISIT_DEPTH = 8;
  localparam int VISIT_BITS = $clog2(VISIT_DEPTH);
  localparam int STAGED_DEPTH = 2;
  localparam int STAGED_BITS = $clog2(STAGED_DEPTH);
  localparam int SLOTS_IN_FLIGHT = 8;
  localparam int DELAY = HOP_CYCLES - 1;
  localparam int PAYLOAD_BITS = 17;

  localparam logic [1:0] PHASE_IDLE = 2'd0;
  localparam logic [1:0] PHASE_SEARCH = 2'd1;
  localparam logic [1:0] PHASE_REVERSE = 2'd2;
  localparam logic [1:0] PHASE_RESIDUE = 2'd3;

  localparam logic [2:0] STEP_READ = 3'd0;
  localparam logic [2:0] STEP_WAIT = 3'd1;
  localparam logic [2:0] STEP_DECODE = 3'd2;
  localparam logic [2:0] STEP_EVAL = 3'd3;
  localparam logic [2:0] STEP_FLIP = 3'd4;

  localparam logic [1:0] KIND_VISIT = 2'd1;
  localparam logic [1:0] KIND_READ = 2'd2;
  localparam logic [1:0] KIND_TOGGLE = 2'd3;

  localparam logic [1:0] EDGE_FULL = 2'd2;

  logic [1:0]             phase;
  logic [2:0]             step;
  logic [VERTEX_BITS-1:0] root;
  logic                   searching;
  logic                   reversing;
  logic                   search_done;
  logic                   reverse_done;
  logic [3:0]             vertex_pending;
  logic [3:0]             edge_pending;

  assign searching = phase == PHASE_SEARCH;
  assign reversing = phase == PHASE_REVERSE;
  // a lane is idle once its last TOGGLE is back, so that a start always finds the vertex port free
  assign idle = phase == PHASE_IDLE && vertex_pending == '0;

  // graph stage
  logic                   graph_valid;
  logic [VERTEX_BITS-1:0] graph_vertex;
  logic [2:0]             graph_dir;
  logic [2:0]             graph_tree_dir;
  logic                   edge_exists;
  logic                   edge_boundary;
  logic                   edge_time;
  logic [VERTEX_BITS-1:0] edge_neighbour;
  logic [EDGE_BITS-1:0]   edge_index;
  logic [QUBIT_BITS-1:0]  edge_qubit;
  logic [CHECK_BITS-1:0]  edge_check;
  logic [SLOT_BITS-1:0]   edge_age;
  logic [2:0]             edge_reverse;
  graph_place_t           graph_place;

  ufd_graph_decode u_decode (
    .vertex    (graph_vertex),
    .base_slot (base_slot),
    .place     (graph_place)
  );

  // decode register: the vertex's place in the graph, one cycle behind the scan
  logic         decode_valid;
  logic         decode_load;
  graph_place_t decode_place;
  logic [2:0]   decode_dir;

  always_ff @(posedge clk) begin
    if (decode_load) begin
      decode_place <= graph_place;
      decode_dir <= graph_dir;
    end
  end

  ufd_graph_select u_select (
    .place      (decode_place),
    .dir        (decode_dir),
    .exists     (edge_exists),
    .boundary   (edge_boundary),
    .time_edge  (edge_time),
    .neighbour  (edge_neighbour),
    .edge_index (edge_index),
    .qubit      (edge_qubit),
    .edge_age   (edge_age),
    .reverse    (edge_reverse)
  );

  assign edge_check = decode_place.check;

  // flip decision
  logic                  below_commit;
  logic                  flip_space;
  logic                  flip_carry;
  logic [QUBIT_BITS-1:0] flip_index;

  assign below_commit = final_slide ? edge_age < 6'd34 : edge_age < 6'd17;
  assign flip_space = !edge_time && below_commit;
  assign flip_carry = edge_time && !final_slide && edge_age == 6'd16;
  assign flip_index = flip_carry ? QUBIT_BITS'(edge_check) : edge_qubit;

  // probe register: the edge's results, one cycle behind the decode register, so that no
  // control decision of the lane waits on the graph logic in the cycle that computes it
  logic                   probe_valid;
  logic                   probe_load;
  logic [VERTEX_BITS-1:0] probe_vertex;
  logic [2:0]             probe_dir;
  logic                   probe_exists;
  logic                   probe_boundary;
  logic [VERTEX_BITS-1:0] probe_neighbour;
  logic [EDGE_BITS-1:0]   probe_index;
  logic [2:0]             probe_reverse;
  logic                   probe_space;
  logic                   probe_carry;
  logic [QUBIT_BITS-1:0]  probe_flip_index;

  // vertex result register
  logic                    result_valid;
  logic [1:0]              result_kind;
  logic [PAYLOAD_BITS-1:0] result_payload;
  logic                    result_flag;
  logic                    result_defect;
  logic [2:0]              result_rank;
  logic [VERTEX_BITS-1:0]  result_vertex;
  logic [2:0]              result_dir;
  logic [2:0]              result_slot;
  logic [1:0]              result_flip;
  logic [QUBIT_BITS-1:0]   result_index;
  logic                    result_visit;
  logic                    result_read;

  assign result_vertex = result_payload[12:0];
  assign result_dir = result_payload[15:13];
  assign result_index = result_payload[8:0];
  assign result_flip = result_payload[10:9];
  assign result_slot = result_payload[13:11];
  assign result_visit = result_valid && result_kind == KIND_VISIT;
  assign result_read = result_valid && result_kind == KIND_READ;

  // edge result register
  logic                    edge_result_valid;
  logic [PAYLOAD_BITS-1:0] edge_result_payload;
  logic [1:0]              edge_result_state;
  logic [VERTEX_BITS-1:0]  edge_result_vertex;
  logic [2:0]              edge_result_dir;
  logic                    edge_result_boundary;
  logic                    edge_result_full;

  assign edge_result_vertex = edge_result_payload[12:0];
  assign edge_result_dir = edge_result_payload[15:13];
  assign edge_result_boundary = edge_result_payload[16];
  assign edge_result_full = edge_result_valid && edge_result_state == EDGE_FULL;

  // boundary edge
  logic                   boundary_found;
  logic [VERTEX_BITS-1:0] boundary_vertex;
  logic [2:0]             boundary_dir;
  logic                   boundary_take;

  // forest store
  logic [INDEX_BITS-1:0] tail;
  logic [INDEX_BITS-1:0] defect_last;
  logic [INDEX_BITS-1:0] head;
  logic [13:0]           reserved;
  logic                  cache_valid;
  logic [9:0]            cache_word;
  logic                  fetch_more;
  logic                  cached;
  logic                  record_ready;
  logic                  word_write;

  assign append_valid = result_visit && result_flag;
  assign append_index = tail;
  assign append_record = {result_dir, result_vertex};

  // the store writes an appended word in the next cycle
  always_ff @(posedge clk) begin
    if (rst)
      word_write <= 1'b0;
    else
      word_write <= append_valid;
  end

  assign fetch_more = searching ? head != tail : reversing && head != '0;
  assign cached = cache_valid && cache_word == head[12:3];
  assign record_ready = fetch_more && cached;
  assign fetch_read = fetch_more && !cached && !append_valid && !word_write;
  assign fetch_index = head;

  // the read data of a word goes stale when a record is appended to it
  always_ff @(posedge clk) begin
    if (rst || start)
      cache_valid <= 1'b0;
    else if (append_valid && cache_word == tail[12:3])
      cache_valid <= 1'b0;
    else if (fetch_read)
      cache_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (fetch_read)
      cache_word <= head[12:3];
  end

  // staged requests
  logic [STAGED_BITS:0]   staged_count;
  logic [STAGED_BITS-1:0] staged_write;
  logic [STAGED_BITS-1:0] staged_read;
  logic                   staged_space;
  logic                   staged_push;
  logic                   staged_pop;
  logic [ADDR_BITS-1:0]   staged_addr [STAGED_DEPTH];
  logic [VERTEX_BITS-1:0] staged_vertex [STAGED_DEPTH];
  logic [2:0]             staged_dir [STAGED_DEPTH];
  logic                   staged_boundary [STAGED_DEPTH];
  logic [1:0]             staged_flip [STAGED_DEPTH];
  logic [QUBIT_BITS-1:0]  staged_index [STAGED_DEPTH];
  logic [ADDR_BITS-1:0]   head_addr;
  logic [VERTEX_BITS-1:0] head_vertex;

  assign staged_space = staged_count != (STAGED_BITS+1)'(STAGED_DEPTH);
  assign head_addr = staged_addr[staged_read];
  assign head_vertex = staged_vertex[staged_read];

  // neighbour scan and reverse stream
  logic [VISIT_BITS:0] credit;
  logic                credit_ok;
  logic                graph_step;
  logic                graph_last;
  logic                graph_load;
  logic                graph_free;
  logic                graph_bypass;
  logic                record_direct;
  logic                edge_wanted;
  logic [2:0]          first_dir;
  logic [2:0]          next_dir;

  logic                probe_use;
  logic                probe_free;

  // only the first full boundary edge counts, so later ones are not read
  assign edge_wanted = probe_exists && !(probe_boundary && boundary_found);
  assign probe_use = probe_valid && (reversing || edge_wanted);
  assign credit_ok = credit < (VISIT_BITS+1)'(VISIT_DEPTH);
  assign staged_push = probe_use && staged_space && credit_ok;
  assign probe_free = !probe_valid || !probe_use || staged_push;
  assign graph_step = graph_valid && probe_free;
  assign graph_free = !graph_valid || (graph_step && graph_last);
  assign graph_load = record_ready && graph_free;

  // a record appended while the scan waits for it goes straight to the graph stage
  assign record_direct = searching && append_valid && head == tail;
  assign graph_bypass = record_direct && graph_free;

  // the scan passes over the tree edge without spending a cycle on it
  assign first_dir = (record_direct ? result_dir : fetch_record[15:13]) == DIR_NW ? DIR_NE : DIR_NW;
  assign next_dir = graph_dir + (graph_dir + 3'd1 == graph_tree_dir ? 3'd2 : 3'd1);
  assign graph_last = reversing || graph_dir == DIR_FUTURE || (graph_dir == DIR_PAST && graph_tree_dir == DIR_FUTURE);

  always_ff @(posedge clk) begin
    if (rst || start)
      graph_valid <= 1'b0;
    else if (graph_load || graph_bypass)
      graph_valid <= 1'b1;
    else if (graph_step && graph_last)
      graph_valid <= 1'b0;
  end

  // the scan, decode and probe registers advance together whenever the probe is free; in
  // the residue walk both follow the scan every cycle, and the walk waits two cycles for them
  assign decode_load = graph_step || phase == PHASE_RESIDUE;
  assign probe_load = (probe_free && decode_valid) || phase == PHASE_RESIDUE;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      decode_valid <= 1'b0;
      probe_valid <= 1'b0;
    end else if (probe_free) begin
      decode_valid <= graph_valid;
      probe_valid <= decode_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_load) begin
      probe_vertex <= decode_place.vertex;
      probe_dir <= decode_dir;
      probe_exists <= edge_exists;
      probe_boundary <= edge_boundary;
      probe_neighbour <= edge_neighbour;
      probe_index <= edge_index;
      probe_reverse <= edge_reverse;
      probe_space <= flip_space;
      probe_carry <= flip_carry;
      probe_flip_index <= flip_index;
    end
  end

  // late selects only enable the counters, which step by one adder each
  logic [INDEX_BITS-1:0] head_step;

  assign head_step = head + (searching ? INDEX_BITS'(1) : '1);

  always_ff @(posedge clk) begin
    if (rst || start)
      head <= '0;
    else if (graph_load || graph_bypass)
      head <= head_step;
    else if (searching && search_done)
      head <= defect_last;
  end

  // visit queue
  logic [VISIT_BITS-1:0]  visit_write;
  logic [VISIT_BITS-1:0]  visit_read;
  logic [VISIT_BITS:0]    visit_count;
  logic                   visit_found;
  logic                   visit_push;
  logic                   visit_pop;
  logic [VERTEX_BITS-1:0] visit_vertex [VISIT_DEPTH];
  logic [2:0]             visit_dir [VISIT_DEPTH];

  assign visit_found = edge_result_full && !edge_result_boundary;
  assign visit_push = visit_found && !(visit_count == '0 && visit_pop);

  for (genvar entry = 0; entry < VISIT_DEPTH; entry++) begin : g_visit
    logic                   entry_clock;
    logic [VERTEX_BITS-1:0] entry_vertex;
    logic [2:0]             entry_dir;

    // the entry under the write pointer also loads on a bypassed VISIT, which leaves the
    // count unchanged, so the gate's enable does not wait on the crossbar's grant
    ufd_clock_gate u_gate (
      .clk         (clk),
      .enable      (visit_found && visit_write == VISIT_BITS'(entry)),
      .test_enable (scan_en),
      .gclk        (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_vertex <= edge_result_vertex;
      entry_dir <= edge_result_dir;
    end

    assign visit_vertex[entry] = entry_vertex;
    assign visit_dir[entry] = entry_dir;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      visit_write <= '0;
      visit_read <= '0;
      visit_count <= '0;
    end else begin
      if (visit_push)
        visit_write <= visit_write + 1'b1;
      if (visit_pop && visit_count != '0)
        visit_read <= visit_read + 1'b1;
      if (visit_push != (visit_pop && visit_count != '0))
        visit_count <= visit_count + (visit_push ? (VISIT_BITS+1)'(1) : '1);
    end
  end

  // visit queue credits
  logic eread_issue;
  logic eread_retired;

  assign eread_issue = staged_push && searching;
  assign eread_retired = edge_result_valid && !visit_found;

  always_ff @(posedge clk) begin
    if (rst || start) begin
      credit <= '0;
    end else begin
      case ({eread_issue, eread_retired, visit_pop})
        3'b100: credit <= credit + 1'b1;
        3'b010: credit <= credit - 1'b1;
        3'b001: credit <= credit - 1'b1;
        3'b111: credit <= credit - 1'b1;
        3'b011: credit <= credit - (VISIT_BITS+1)'(2);
        default: ;
      endcase
    end
  end

  // reads in flight and their parents
  logic [SLOTS_IN_FLIGHT-1:0] slot_wait;
  logic [SLOTS_IN_FLIGHT-1:0] slot_toggle;
  logic [SLOTS_IN_FLIGHT-1:0] slot_busy;
  logic [VERTEX_BITS-1:0]     slot_parent [SLOTS_IN_FLIGHT];
  logic [2:0]                 free_slot;
  logic                       free_any;
  logic [2:0]                 toggle_slot;
  logic                       toggle_any;
  logic                       hazard;

  assign slot_busy = slot_wait | slot_toggle;
  assign free_any = !(&slot_busy);
  assign toggle_any = |slot_toggle;

  always_comb begin
    free_slot = '0;
    for (int slot = SLOTS_IN_FLIGHT - 1; slot >= 0; slot--) begin
      if (!slot_busy[slot])
        free_slot = 3'(slot);
    end
  end

  always_comb begin
    toggle_slot = '0;
    for (int slot = SLOTS_IN_FLIGHT - 1; slot >= 0; slot--) begin
      if (slot_toggle[slot])
        toggle_slot = 3'(slot);
    end
  end

  // no read of a vertex that an unresolved child may still toggle
  always_comb begin
    hazard = 1'b0;
    for (int slot = 0; slot < SLOTS_IN_FLIGHT; slot++) begin
      if (slot_busy[slot] && slot_parent[slot] == head_addr[VERTEX_BITS-1:0])
        hazard = 1'b1;
    end
  end

  // vertex request selection
  logic                    vertex_free;
  logic                    capacity_ok;
  logic                    issue_start;
  logic                    issue_visit;
  logic                    issue_toggle;
  logic                    issue_read;
  logic                    issue_residue;
  logic                    issue_any;
  logic                    load;
  logic [1:0]              tag_kind;
  logic [PAYLOAD_BITS-1:0] tag_payload;
  logic [VERTEX_BITS-1:0]  visit_head_vertex;
  logic [2:0]              visit_head_dir;

  // an empty visit queue passes a full edge's vertex straight to the address register
  assign visit_head_vertex = visit_count != '0 ? visit_vertex[visit_read] : edge_result_vertex;
  assign visit_head_dir = visit_count != '0 ? visit_dir[visit_read] : edge_result_dir;

  assign vertex_free = !vertex_req_valid || vertex_req_grant;
  assign capacity_ok = reserved[13:11] < segments;
  assign issue_start = idle && start;
  assign issue_visit = searching && (visit_count != '0 || visit_found) && capacity_ok;
  assign issue_toggle = reversing && toggle_any;
  assign issue_read = reversing && !toggle_any && staged_count != '0 && !hazard && free_any;
  assign issue_residue = phase == PHASE_RESIDUE && step == STEP_READ;
  assign issue_any = issue_start || issue_visit || issue_toggle || issue_read || issue_residue;
  assign load = vertex_free && issue_any;

  assign visit_pop = vertex_free && issue_visit;

  assign waiting = searching && visit_count != '0 && !capacity_ok;

  // vertex address register
  always_ff @(posedge clk) begin
    if (rst)
      vertex_req_valid <= 1'b0;
    else if (vertex_free)
      vertex_req_valid <= load;
  end

  always_ff @(posedge clk) begin
    if (load) begin
      if (issue_start) begin
        vertex_req_op <= OP_VISIT;
        vertex_req_addr <= ADDR_BITS'(start_vertex);
        vertex_req_data <= DATA_BITS'(DIR_NONE);
        tag_kind <= KIND_VISIT;
        tag_payload <= {1'b0, DIR_NONE, start_vertex};
      end else if (issue_visit) begin
        vertex_req_op <= OP_VISIT;
        vertex_req_addr <= ADDR_BITS'(visit_head_vertex);
        vertex_req_data <= DATA_BITS'(visit_head_dir);
        tag_kind <= KIND_VISIT;
        tag_payload <= {1'b0, visit_head_dir, visit_head_vertex};
      end else if (issue_toggle) begin
        vertex_req_op <= OP_TOGGLE;
        vertex_req_addr <= ADDR_BITS'(slot_parent[toggle_slot]);
        vertex_req_data <= '0;
        tag_kind <= KIND_TOGGLE;
        tag_payload <= '0;
      end else if (issue_read) begin
        vertex_req_op <= OP_READ;
        vertex_req_addr <= head_addr;
        vertex_req_data <= '0;
        tag_kind <= KIND_READ;
        tag_payload <= {3'd0, free_slot, staged_flip[staged_read], staged_index[staged_read]};
      end else begin
        vertex_req_op <= OP_READ;
        vertex_req_addr <= ADDR_BITS'(graph_vertex);
        vertex_req_data <= '0;
        tag_kind <= KIND_READ;
        tag_payload <= '0;
      end
    end
  end

  // edge address register
  logic                    edge_free;
  logic                    issue_eread;
  logic                    edge_load;
  logic [PAYLOAD_BITS-1:0] edge_tag;

  assign edge_free = !edge_req_valid || edge_req_grant;
  assign issue_eread = searching && staged_count != '0;
  assign edge_load = edge_free && issue_eread;

  assign staged_pop = edge_load || (vertex_free && issue_read);

  always_ff @(posedge clk) begin
    if (rst)
      edge_req_valid <= 1'b0;
    else if (edge_free)
      edge_req_valid <= issue_eread;
  end

  always_ff @(posedge clk) begin
    if (edge_load) begin
      edge_req_addr <= head_addr;
      edge_tag <= {staged_boundary[staged_read], staged_dir[staged_read], head_vertex};
    end
  end

  // vertex hop delay line
  logic [DELAY-1:0]        line_valid;
  logic [1:0]              line_kind [DELAY];
  logic [PAYLOAD_BITS-1:0] line_payload [DELAY];

  always_ff @(posedge clk) begin
    if (rst)
      line_valid <= '0;
    else
      line_valid <= {line_valid[DELAY-2:0], vertex_req_valid && vertex_req_grant};
  end

  always_ff @(posedge clk) begin
    line_kind[0] <= tag_kind;
    line_payload[0] <= tag_payload;
    for (int stage = 1; stage < DELAY; stage++) begin
      line_kind[stage] <= line_kind[stage-1];
      line_payload[stage] <= line_payload[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      result_valid <= 1'b0;
    else
      result_valid <= line_valid[DELAY-1];
  end

  assert property (@(posedge clk) disable iff (rst) vertex_resp_valid == line_valid[DELAY-1]);

  always_ff @(posedge clk) begin
    result_kind <= line_kind[DELAY-1];
    result_payload <= line_payload[DELAY-1];
    result_flag <= vertex_resp_data[RESP_FLAG];
    result_defect <= vertex_resp_data[REC_DEFECT];
    result_rank <= vertex_resp_data[REC_RANK_LSB +: 3];
  end

  // edge hop delay line
  logic [DELAY-1:0]        edge_line_valid;
  logic [PAYLOAD_BITS-1:0] edge_line_payload [DELAY];

  always_ff @(posedge clk) begin
    if (rst)
      edge_line_valid <= '0;
    else
      edge_line_valid <= {edge_line_valid[DELAY-2:0], edge_req_valid && edge_req_grant};
  end

  always_ff @(posedge clk) begin
    edge_line_payload[0] <= edge_tag;
    for (int stage = 1; stage < DELAY; stage++) begin
      edge_line_payload[stage] <= edge_line_payload[stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      edge_result_valid <= 1'b0;
    else
      edge_result_valid <= edge_line_valid[DELAY-1];
  end

  assert property (@(posedge clk) disable iff (rst) edge_resp_valid == edge_line_valid[DELAY-1]);

  always_ff @(posedge clk) begin
    edge_result_payload <= edge_line_payload[DELAY-1];
    edge_result_state <= edge_resp_data[1:0];
  end

  // accesses in flight

  always_ff @(posedge clk) begin
    if (rst)
      vertex_pending <= '0;
    else if (load != result_valid)
      vertex_pending <= vertex_pending + (result_valid ? '1 : 4'd1);
  end

  always_ff @(posedge clk) begin
    if (rst)
      edge_pending <= '0;
    else if (edge_load != edge_result_valid)
      edge_pending <= edge_pending + (edge_result_valid ? '1 : 4'd1);
  end

  // staged request queue
  always_ff @(posedge clk) begin
    if (rst || start) begin
      staged_write <= 1'b0;
      staged_read <= 1'b0;
      staged_count <= '0;
    end else begin
      if (staged_push)
        staged_write <= staged_write + 1'b1;
      if (staged_pop)
        staged_read <= staged_read + 1'b1;
      if (staged_push && !staged_pop)
        staged_count <= staged_count + 1'b1;
      else if (staged_pop && !staged_push)
        staged_count <= staged_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (staged_push) begin
      staged_addr[staged_write] <= reversing ? ADDR_BITS'(probe_vertex) : probe_index;
      staged_vertex[staged_write] <= probe_boundary ? probe_vertex : probe_neighbour;
      staged_dir[staged_write] <= probe_boundary ? probe_dir : probe_reverse;
      staged_boundary[staged_write] <= probe_boundary;
      staged_flip[staged_write] <= {probe_carry, probe_space};
      staged_index[staged_write] <= probe_flip_index;
    end
  end

  // graph inputs
  always_ff @(posedge clk) begin
    if (graph_load) begin
      graph_vertex <= fetch_record[12:0];
      graph_tree_dir <= fetch_record[15:13];
      graph_dir <= searching ? first_dir : fetch_record[15:13];
    end else if (graph_bypass) begin
      graph_vertex <= result_vertex;
      graph_tree_dir <= result_dir;
      graph_dir <= first_dir;
    end else if (graph_valid && graph_step && !graph_last) begin
      graph_dir <= next_dir;
    end else if (phase == PHASE_REVERSE && reverse_done) begin
      graph_vertex <= boundary_vertex;
      graph_dir <= boundary_dir;
    end else if (phase == PHASE_RESIDUE && step == STEP_WAIT && result_read) begin
      graph_dir <= result_rank;
    end else if (phase == PHASE_RESIDUE && step == STEP_FLIP && !probe_boundary) begin
      graph_vertex <= probe_neighbour;
    end
  end

  // slots of reads in flight
  for (genvar slot = 0; slot < SLOTS_IN_FLIGHT; slot++) begin : g_slot
    logic                   slot_clock;
    logic [VERTEX_BITS-1:0] parent;

    ufd_clock_gate u_gate (
      .clk         (clk),
      .enable      (issue_read && free_slot == 3'(slot)),
      .test_enable (scan_en),
      .gclk        (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      parent <= head_vertex;
    end

    assign slot_parent[slot] = parent;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      slot_wait <= '0;
      slot_toggle <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS_IN_FLIGHT; slot++) begin
        if (vertex_free && issue_read && free_slot == 3'(slot))
          slot_wait[slot] <= 1'b1;
        else if (result_read && reversing && result_slot == 3'(slot))
          slot_wait[slot] <= 1'b0;
        if (result_read && reversing && result_slot == 3'(slot))
          slot_toggle[slot] <= result_defect;
        else if (vertex_free && issue_toggle && toggle_slot == 3'(slot))
          slot_toggle[slot] <= 1'b0;
      end
    end
  end

  // record count and reservations
  always_ff @(posedge clk) begin
    if (rst || start)
      tail <= '0;
    else if (append_valid)
      tail <= tail + 1'b1;
  end

  // records after the last defect have no defect below them, so the reverse starts at that record
  always_ff @(posedge clk) begin
    if (rst || start)
      defect_last <= '0;
    else if (append_valid && result_defect)
      defect_last <= tail;
  end

  logic visit_failed;

  assign visit_failed = result_visit && !result_flag;

  always_ff @(posedge clk) begin
    if (rst)
      reserved <= '0;
    else if (issue_start)
      reserved <= 14'd1;
    else if (visit_pop != visit_failed)
      reserved <= reserved + (visit_failed ? '1 : 14'd1);
  end

  // boundary vertex
  assign boundary_take = edge_result_full && edge_result_boundary && !boundary_found;

  always_ff @(posedge clk) begin
    if (rst || start)
      boundary_found <= 1'b0;
    else if (boundary_take)
      boundary_found <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (boundary_take) begin
      boundary_vertex <= edge_result_vertex;
      boundary_dir <= edge_result_dir;
    end
  end

  // the root keeps a defect after the reverse when the cluster holds an odd number of defects,
  // so the parity returned by the VISITs replaces a READ of the root
  logic defect_parity;
  logic residue_walk;

  always_ff @(posedge clk) begin
    if (rst || start)
      defect_parity <= 1'b0;
    else if (append_valid)
      defect_parity <= defect_parity ^ result_defect;
  end

  assign residue_walk = defect_parity && boundary_found;

  // phase ends
  logic queues_empty;

  assign queues_empty = !graph_valid && !decode_valid && !probe_valid && staged_count == '0 && visit_count == '0;
  assign search_done = head == tail && queues_empty && vertex_pending == '0 && edge_pending == '0;
  assign reverse_done = head == '0 && queues_empty && slot_busy == '0;

  always_ff @(posedge clk) begin
    if (issue_start)
      root <= start_vertex;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
      step <= STEP_READ;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start)
            phase <= PHASE_SEARCH;
        end
        PHASE_SEARCH: begin
          if (search_done && tail == '0)
            phase <= PHASE_IDLE;
          else if (search_done)
            phase <= PHASE_REVERSE;
        end
        PHASE_REVERSE: begin
          if (reverse_done && residue_walk) begin
            phase <= PHASE_RESIDUE;
            step <= STEP_DECODE;
          end else if (reverse_done) begin
            phase <= PHASE_IDLE;
          end
        end
        default: begin
          case (step)
            STEP_READ: begin
              if (vertex_free)
                step <= STEP_WAIT;
            end
            STEP_WAIT: begin
              if (result_read)
                step <= STEP_DECODE;
            end
            STEP_DECODE: begin
              step <= STEP_EVAL;
            end
            STEP_EVAL: begin
              step <= STEP_FLIP;
            end
            default: begin
              if ((probe_boundary ? graph_vertex : probe_neighbour) == root)
                phase <= PHASE_IDLE;
              else
                step <= STEP_READ;
            end
          endcase
        end
      endcase
    end
  end

  // flip and carry ports
  logic reverse_flip;
  logic residue_flip;
  logic residue_error;

  assign reverse_flip = result_read && reversing && result_defect;
  assign residue_flip = phase == PHASE_RESIDUE && step == STEP_FLIP;
  assign residue_error = reversing && reverse_done && defect_parity && !boundary_found;

  always_ff @(posedge clk) begin
    if (rst) begin
      flip_valid <= 1'b0;
      carry_valid <= 1'b0;
      peel_error <= 1'b0;
    end else begin
      flip_valid <= (reverse_flip && result_flip[0]) || (residue_flip && probe_space);
      carry_valid <= (reverse_flip && result_flip[1]) || (residue_flip && probe_carry);
      peel_error <= residue_error;
    end
  end

  always_ff @(posedge clk) begin
    if (reverse_flip) begin
      flip_qubit <= result_index;
      carry_check <= result_index[CHECK_BITS-1:0];
    end else if (residue_flip) begin
      flip_qubit <= probe_flip_index;
      carry_check <= probe_flip_index[CHECK_BITS-1:0];
    end
  end

endmodule
