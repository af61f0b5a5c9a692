module ufd_frontier
  import ufd_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic                               clk,
  input  logic                               rst,
  input  logic                               load_start,
  input  logic                               pass_start,
  input  logic                               pass_grow,
  output logic                               pass_sweep,
  output logic                               drained,
  output logic                               idle,
  output logic                               overflow_event,
  input  logic [ENGINES-1:0]                 engine_want,
  output logic [ENGINES-1:0]                 entry_valid,
  output logic [ENGINES*VERTEX_BITS-1:0]     entry_vertex,
  output logic [ENGINES-1:0]                 entry_keep,
  output logic                               entry_sweep,
  input  logic [ENGINES:0]                   app_valid,
  input  logic [(ENGINES+1)*VERTEX_BITS-1:0] app_vertex,
  input  logic [ENGINES:0]                   app_keep,
  output logic [ENGINES:0]                   app_ready
);

  localparam int APPENDERS = ENGINES + 1;
  localparam int ENTRY_BITS = VERTEX_BITS + 1;
  localparam int WORD_ENTRIES = 4;
  localparam int PACK_BITS = WORD_ENTRIES * ENTRY_BITS;
  localparam int COUNT_BITS = 11;
  localparam int LEFT_BITS = 13;
  localparam int RANK_BITS = ($clog2(APPENDERS + 1) > 3) ? $clog2(APPENDERS + 1) : 3;
  localparam int START_BITS = $clog2(APPENDERS);
  localparam logic [LEFT_BITS-1:0] SWEEP_TOTAL = LEFT_BITS'(VERTICES);

  // order of two requesters in a round that begins at start
  function automatic logic ahead(input int first, input int second, input int start, input int size);
    int first_key;
    int second_key;
    first_key = (first >= start) ? first - start : first + size - start;
    second_key = (second >= start) ? second - start : second + size - start;
    return first_key < second_key;
  endfunction

  // append ranks, up to four appends a cycle
  logic [START_BITS-1:0]                 append_start;
  logic [APPENDERS-1:0][RANK_BITS-1:0]   append_rank;
  logic [RANK_BITS-1:0]                  append_requests;
  logic                                  role_change;

  always_comb begin
    append_requests = '0;
    for (int a = 0; a < APPENDERS; a++) begin
      append_rank[a] = '0;
      append_requests = append_requests + RANK_BITS'(app_valid[a]);
      for (int j = 0; j < APPENDERS; j++) begin
        if (app_valid[j] && ahead(j, a, int'(append_start), APPENDERS)) begin
          append_rank[a] = append_rank[a] + RANK_BITS'(1);
        end
      end
    end
  end

  // no append in the cycle of a role change, so a partial word still goes to the old list
  assign role_change = load_start || pass_start;

  always_comb begin
    for (int a = 0; a < APPENDERS; a++) begin
      app_ready[a] = !role_change && app_valid[a] && (append_rank[a] < RANK_BITS'(WORD_ENTRIES));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_start <= '0;
    end else if (append_start == START_BITS'(APPENDERS - 1)) begin
      append_start <= '0;
    end else begin
      append_start <= append_start + START_BITS'(1);
    end
  end

  // list state
  logic [COUNT_BITS-1:0] ping_count;
  logic [COUNT_BITS-1:0] pong_count;
  logic                  overflow;
  logic                  append_list;

  // room left in the list being appended
  logic [COUNT_BITS-1:0] append_count;
  logic [1:0]            append_fill;
  logic [2:0]            append_room;
  logic [2:0]            append_taken;
  logic [2:0]            store_count;
  logic [APPENDERS-1:0]  store;
  logic                  drop;

  assign append_count = append_list ? pong_count : ping_count;
  assign append_fill = append_count[1:0];

  always_comb begin
    if (append_count[COUNT_BITS-1]) begin
      append_room = 3'd0;
    end else if (append_count[COUNT_BITS-2:2] == '1) begin
      append_room = 3'd4 - {1'b0, append_fill};
    end else begin
      append_room = 3'd4;
    end
  end

  always_comb begin
    if (role_change) begin
      append_taken = 3'd0;
    end else if (append_requests >= RANK_BITS'(WORD_ENTRIES)) begin
      append_taken = 3'd4;
    end else begin
      append_taken = append_requests[2:0];
    end
  end

  assign store_count = (append_taken < append_room) ? append_taken : append_room;
  assign drop = append_taken > append_room;

  always_comb begin
    for (int a = 0; a < APPENDERS; a++) begin
      store[a] = app_ready[a] && (append_rank[a] < RANK_BITS'(append_room));
    end
  end

  // an append lands at (fill + rank) mod 4, and the entries past the word end wrap into the next word
  logic [WORD_ENTRIES-1:0][ENTRY_BITS-1:0] pack_data;
  logic [WORD_ENTRIES-1:0][ENTRY_BITS-1:0] ring_in;
  logic [WORD_ENTRIES-1:0][ENTRY_BITS-1:0] word_out;
  logic [2:0]                              fill_sum;
  logic                                    pack_dirty;
  logic                                    word_complete;
  logic                                    flush;

  always_comb begin
    ring_in = '0;
    for (int j = 0; j < WORD_ENTRIES; j++) begin
      for (int a = 0; a < APPENDERS; a++) begin
        if (store[a] && (append_rank[a][1:0] == 2'(j) - append_fill)) begin
          ring_in[j] = ring_in[j] | {app_keep[a], app_vertex[a*VERTEX_BITS +: VERTEX_BITS]};
        end
      end
    end
    for (int j = 0; j < WORD_ENTRIES; j++) begin
      word_out[j] = (j < int'(append_fill)) ? pack_data[j] : ring_in[j];
    end
  end

  assign fill_sum = {1'b0, append_fill} + store_count;
  assign word_complete = fill_sum[2];
  assign flush = pack_dirty && (store_count == 3'd0);

  always_ff @(posedge clk) begin
    if (store_count != 3'd0) begin
      pack_data <= word_complete ? ring_in : word_out;
    end
  end

  // list write register: a full word, or the partial word once the appends pause
  logic                 write_valid;
  logic                 write_list;
  logic [7:0]           write_word;
  logic [PACK_BITS-1:0] write_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_dirty <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pack_dirty <= (store_count != 3'd0) && (fill_sum[1:0] != 2'd0);
      write_valid <= word_complete || flush;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete || flush) begin
      write_list <= append_list;
      write_word <= append_count[9:2];
      write_data <= word_complete ? word_out : pack_data;
    end
  end

  // list counts, roles and the overflow flag
  logic [COUNT_BITS-3:0] count_word_next;
  logic [COUNT_BITS-1:0] count_next;

  assign count_word_next = append_count[COUNT_BITS-1:2] + 9'd1;
  assign count_next = {word_complete ? count_word_next : append_count[COUNT_BITS-1:2], fill_sum[1:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      ping_count <= '0;
      pong_count <= '0;
      append_list <= 1'b0;
      overflow <= 1'b0;
      pass_sweep <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= drop && !overflow;
      if (load_start) begin
        ping_count <= '0;
        append_list <= 1'b0;
        overflow <= 1'b0;
      end else if (pass_start && pass_grow) begin
        ping_count <= '0;
        append_list <= 1'b0;
      end else if (pass_start) begin
        pong_count <= '0;
        append_list <= 1'b1;
        pass_sweep <= overflow;
        overflow <= 1'b0;
      end else begin
        if (drop) begin
          overflow <= 1'b1;
        end
        if (append_list) begin
          pong_count <= count_next;
        end else begin
          ping_count <= count_next;
        end
      end
    end
  end

  // read side, the current word and the next word in the SRAM output
  logic                                      reading;
  logic                                      sweeping;
  logic                                      sweep_now;
  logic                                      read_list;
  logic [1:0]                                read_offset;
  logic [LEFT_BITS-1:0]                      left;
  logic [VERTEX_BITS-3:0]                    sweep_word;
  logic                                      current_valid;
  logic [WORD_ENTRIES-1:0][ENTRY_BITS-1:0]   current_word;
  logic                                      next_valid;
  logic [WORD_ENTRIES-1:0][ENTRY_BITS-1:0]   next_word;
  logic [7:0]                                fetch_word;
  logic [8:0]                                fetch_left;
  logic [63:0]                               list_rdata [2];
  logic [COUNT_BITS-1:0]                     read_count;

  assign sweep_now = pass_grow ? pass_sweep : overflow;
  assign read_count = pass_grow ? pong_count : ping_count;
  assign next_word = read_list ? list_rdata[1][PACK_BITS-1:0] : list_rdata[0][PACK_BITS-1:0];

  // entries on offer this cycle
  logic [2:0] left_count;
  logic [2:0] window_count;
  logic [2:0] offer;

  assign left_count = (left[LEFT_BITS-1:2] != '0) ? 3'd4 : {1'b0, left[1:0]};

  always_comb begin
    if (sweeping) begin
      window_count = 3'd4;
    end else if (!current_valid) begin
      window_count = 3'd0;
    end else if (next_valid) begin
      window_count = 3'd4;
    end else begin
      window_count = 3'd4 - {1'b0, read_offset};
    end
  end

  assign offer = (left_count < window_count) ? left_count : window_count;

  // entry k of the offer sits at ring position (read_offset + k) mod 4
  logic [WORD_ENTRIES-1:0][ENTRY_BITS-1:0] ring_out;
  logic [VERTEX_BITS-3:0]                  sweep_word_next;

  assign sweep_word_next = sweep_word + 11'd1;

  always_comb begin
    for (int j = 0; j < WORD_ENTRIES; j++) begin
      if (sweeping) begin
        ring_out[j] = {1'b0, (j < int'(read_offset)) ? sweep_word_next : sweep_word, 2'(j)};
      end else begin
        ring_out[j] = (j < int'(read_offset)) ? next_word[j] : current_word[j];
      end
    end
  end

  // engine ranks, up to four entries a cycle
  logic [START_BITS-1:0]               engine_start;
  logic [ENGINES-1:0][RANK_BITS-1:0]   engine_rank;
  logic [RANK_BITS-1:0]                engine_requests;
  logic [ENGINES-1:0]                  fill;
  logic [2:0]                          taken;

  always_comb begin
    engine_requests = '0;
    for (int e = 0; e < ENGINES; e++) begin
      engine_rank[e] = '0;
      engine_requests = engine_requests + RANK_BITS'(engine_want[e]);
      for (int j = 0; j < ENGINES; j++) begin
        if (engine_want[j] && ahead(j, e, int'(engine_start), ENGINES)) begin
          engine_rank[e] = engine_rank[e] + RANK_BITS'(1);
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      fill[e] = engine_want[e] && (engine_rank[e] < RANK_BITS'(offer));
    end
  end

  assign taken = (engine_requests < RANK_BITS'(offer)) ? engine_requests[2:0] : offer;

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_start <= '0;
    end else if (engine_start >= START_BITS'(ENGINES - 1)) begin
      engine_start <= '0;
    end else begin
      engine_start <= engine_start + START_BITS'(1);
    end
  end

  // remaining entries, which drop by at most one word a cycle
  logic [2:0]             left_low;
  logic [LEFT_BITS-3:0]   left_word_next;
  logic [LEFT_BITS-1:0]   left_next;

  assign left_low = {1'b0, left[1:0]} - {1'b0, taken[1:0]};
  assign left_word_next = left[LEFT_BITS-1:2] - 11'd1;
  assign left_next = {(taken[2] || left_low[2]) ? left_word_next : left[LEFT_BITS-1:2], left_low[1:0]};

  // word moves and fetches
  logic [2:0] offset_sum;
  logic       word_done;
  logic       advance;
  logic       fetch_blocked;
  logic       fetch;

  assign offset_sum = {1'b0, read_offset} + taken;
  assign word_done = offset_sum[2];
  assign advance = !current_valid || word_done;
  // the first fetch of a pass waits for the last write of the previous pass to this list
  assign fetch_blocked = write_valid && (write_list == read_list);
  // fetch only while the SRAM output is surely free, so that the fetch does not wait on the engines' wants
  assign fetch = reading && !role_change && (fetch_left != '0) && !(current_valid && next_valid) && !fetch_blocked;

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      reading <= 1'b0;
      sweeping <= 1'b0;
      entry_sweep <= 1'b0;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      left <= '0;
    end else if (pass_start) begin
      reading <= !sweep_now;
      sweeping <= sweep_now;
      entry_sweep <= sweep_now;
      current_valid <= 1'b0;
      next_valid <= 1'b0;
      left <= sweep_now ? SWEEP_TOTAL : LEFT_BITS'(read_count);
    end else begin
      left <= left_next;
      if (advance) begin
        current_valid <= next_valid;
      end
      next_valid <= fetch || (next_valid && !advance);
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_list <= pass_grow;
      read_offset <= '0;
      sweep_word <= '0;
      fetch_word <= '0;
      fetch_left <= 9'(read_count[COUNT_BITS-1:2]) + 9'(read_count[1:0] != 2'd0);
    end else begin
      read_offset <= offset_sum[1:0];
      if (word_done) begin
        sweep_word <= sweep_word_next;
      end
      if (fetch) begin
        fetch_word <= fetch_word + 8'd1;
        fetch_left <= fetch_left - 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && next_valid) begin
      current_word <= next_word;
    end
  end

  // list memories: each pass writes one list and reads the other
  logic ping_write;
  logic ping_read;
  logic pong_write;
  logic pong_read;

  assign ping_write = write_valid && !write_list;
  assign ping_read = fetch && !read_list;
  assign pong_write = write_valid && write_list;
  assign pong_read = fetch && read_list;

  ufd_sram_256x64 u_list0 (
    .clk   (clk),
    .ce    (ping_write || ping_read),
    .we    (ping_write),
    .addr  (ping_write ? write_word : fetch_word),
    .wdata ({8'd0, write_data}),
    .rdata (list_rdata[0])
  );

  ufd_sram_256x64 u_list1 (
    .clk   (clk),
    .ce    (pong_write || pong_read),
    .we    (pong_write),
    .addr  (pong_write ? write_word : fetch_word),
    .wdata ({8'd0, write_data}),
    .rdata (list_rdata[1])
  );

  // entry slots, one an engine, refilled while the engine wants
  logic [ENGINES-1:0]                 slot_valid;
  logic [ENGINES-1:0][ENTRY_BITS-1:0] slot_entry;

  assign entry_valid = slot_valid & engine_want;

  always_ff @(posedge clk) begin
    if (rst || load_start || pass_start) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= fill | (slot_valid & ~entry_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (fill[e]) begin
        slot_entry[e] <= ring_out[read_offset + engine_rank[e][1:0]];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      entry_vertex[e*VERTEX_BITS +: VERTEX_BITS] = slot_entry[e][VERTEX_BITS-1:0];
      entry_keep[e] = slot_entry[e][VERTEX_BITS];
    end
  end

  assign drained = (slot_valid == '0) && (left == '0);
  assign idle = !pack_dirty && !write_valid && (app_valid == '0);

  // a list that is being read takes no write
  assert property (@(posedge clk) disable iff (rst) !(write_valid && reading && (current_valid || next_valid) && (write_list == read_list)));

endmodule
