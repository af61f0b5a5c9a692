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
  output logic                               drained,
  output logic                               idle,
  input  logic [ENGINES-1:0]                 engine_want,
  output logic [ENGINES-1:0]                 entry_valid,
  output logic [ENGINES*VERTEX_BITS-1:0]     entry_vertex,
  input  logic [ENGINES:0]                   app_valid,
  input  logic [(ENGINES+1)*VERTEX_BITS-1:0] app_vertex,
  input  logic [ENGINES:0]                   app_keep,
  output logic [ENGINES:0]                   app_ready
);

  localparam int PING_WORDS = (VERTICES + 63) / 64;
  localparam int PONG_WORDS = (VERTICES + 31) / 32;
  localparam int PORTS = ENGINES + 1;
  localparam int CARRY = ENGINES + 1;
  localparam int APPENDERS = ENGINES + 2;
  localparam int BUFFERS = 8;
  localparam int BUFFER_BITS = $clog2(BUFFERS);
  localparam int QUARTERS = 4;
  localparam int GROUP_WORDS = 8;
  localparam int PING_GROUPS = (PING_WORDS + GROUP_WORDS - 1) / GROUP_WORDS;
  localparam int GROUPS = (PONG_WORDS + GROUP_WORDS - 1) / GROUP_WORDS;
  localparam int RANK_BITS = ($clog2(ENGINES + 1) > 3) ? $clog2(ENGINES + 1) : 3;
  localparam int START_BITS = (ENGINES > 1) ? $clog2(ENGINES) : 1;

  // order of two requesters in a round that begins at start
  function automatic logic ahead(input int first, input int second, input int start, input int size);
    int first_key;
    int second_key;
    first_key = (first >= start) ? first - start : first + size - start;
    second_key = (second >= start) ? second - start : second + size - start;
    return first_key < second_key;
  endfunction

  // lowest set bit, as a one-hot vector
  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] used);
    logic [GROUPS-1:0] below;
    below = used << 1;
    for (int step = 1; step < GROUPS; step = step * 2) begin
      below = below | (below << step);
    end
    return used & ~below;
  endfunction

  function automatic logic [GROUP_WORDS-1:0] lowest_member(input logic [GROUP_WORDS-1:0] used);
    logic [GROUP_WORDS-1:0] below;
    below = used << 1;
    for (int step = 1; step < GROUP_WORDS; step = step * 2) begin
      below = below | (below << step);
    end
    return used & ~below;
  endfunction

  // roles
  logic role_change;
  logic append_list;
  logic read_list;
  logic reading;

  assign role_change = load_start || pass_start;

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      append_list <= 1'b0;
      read_list <= 1'b0;
      reading <= 1'b0;
    end else if (pass_start) begin
      append_list <= !pass_grow;
      read_list <= pass_grow;
      reading <= 1'b1;
    end
  end

  // Occupancy flags, one a bitmap word, and a flag for each group of eight words that is set
  // while any of them is. The next word to read is the lowest of the lowest group, found in
  // two short searches.
  logic [PING_WORDS-1:0]             ping_used;
  logic [PONG_WORDS-1:0]             pong_used;
  logic [PING_GROUPS-1:0]            ping_group;
  logic [GROUPS-1:0]                 pong_group;
  logic [GROUPS-1:0]                 read_groups;
  logic [GROUPS-1:0]                 group_hot;
  logic [GROUP_WORDS-1:0]            group_flags;
  logic [GROUP_WORDS-1:0]            member_hot;
  logic                              group_last;
  logic [7:0]                        claim_index;
  logic                              read_any;

  assign read_groups = read_list ? pong_group : GROUPS'(ping_group);
  assign group_hot = lowest_group(read_groups);
  assign read_any = read_groups != '0;

  always_comb begin
    logic [GROUPS*GROUP_WORDS-1:0] ping_padded;
    logic [GROUPS*GROUP_WORDS-1:0] pong_padded;
    ping_padded = (GROUPS*GROUP_WORDS)'(ping_used);
    pong_padded = (GROUPS*GROUP_WORDS)'(pong_used);
    group_flags = '0;
    claim_index = '0;
    for (int g = 0; g < GROUPS; g++) begin
      if (group_hot[g]) begin
        group_flags = group_flags | (read_list ? pong_padded[g*GROUP_WORDS +: GROUP_WORDS] : ping_padded[g*GROUP_WORDS +: GROUP_WORDS]);
        claim_index = claim_index | 8'(g * GROUP_WORDS);
      end
    end
    member_hot = lowest_member(group_flags);
    for (int j = 0; j < GROUP_WORDS; j++) begin
      claim_index = claim_index | (member_hot[j] ? 8'(j) : 8'd0);
    end
    group_last = (group_flags & ~member_hot) == '0;
  end

  // reader
  logic                 claim_valid;
  logic [7:0]           claim_word;
  logic                 claim_load;
  logic                 fetch;
  logic                 next_valid;
  logic [7:0]           next_index;
  logic [7:0]           current_index;
  logic [1:0]           carry_pending;
  logic [1:0][7:0]      carry_index;
  logic [1:0][31:0]     carry_bits;
  logic                 carry_push;
  logic                 carry_accept;
  logic                 word_done;
  logic                 load_current;
  logic [63:0]          list_rdata [2];
  logic [63:0]          read_data;
  logic [31:0]          carry_next;
  logic [63:0]          offer_next;

  // Each quarter holds the bit it offers, as a valid flag and an index, and the bits behind
  // it, so that the hand-out starts from registers.
  logic [QUARTERS-1:0]       offer_valid;
  logic [QUARTERS-1:0][3:0]  offer_index;
  logic [QUARTERS-1:0][15:0] rest;

  assign read_data = read_list ? list_rdata[1] : list_rdata[0];

  // The fetch looks at registers only, so that it does not wait on the engines' wants.
  // A word still in the SRAM output is taken into the quarters in the same cycle. The
  // carry-overs wait in a queue of two, and a word is taken only while the queue has room.
  assign fetch = claim_valid && (!next_valid || ((offer_valid == '0) && !carry_pending[1]));
  assign claim_load = reading && (!claim_valid || fetch) && read_any;
  assign load_current = word_done && next_valid && !carry_pending[1];
  assign carry_push = load_current && read_list && (carry_next != '0);

  always_ff @(posedge clk) begin
    if (rst || role_change) begin
      claim_valid <= 1'b0;
      next_valid <= 1'b0;
      carry_pending <= 1'b0;
    end else begin
      if (!claim_valid || fetch) begin
        claim_valid <= claim_load;
      end
      next_valid <= fetch || (next_valid && !load_current);
      case ({carry_push, carry_accept})
        2'b10: carry_pending <= {carry_pending[0], 1'b1};
        2'b01: carry_pending <= {1'b0, carry_pending[1]};
        default: begin
        end
      endcase
    end
  end

  // A grow pass word holds the queued bits of its 32 vertices in bits 31:0 and their keep
  // bits in bits 63:32, and only kept entries go to the engines. Quarter q holds the bits
  // equal to q modulo 4, so that the entries of a cycle go to four banks and a full word
  // is handed out in index order.
  always_comb begin
    logic [63:0] offered;
    offered = {read_data[63:32], read_list ? 32'd0 : read_data[31:0]};
    carry_next = read_data[31:0] & ~read_data[63:32];
    for (int q = 0; q < QUARTERS; q++) begin
      for (int m = 0; m < 16; m++) begin
        offer_next[16*q + m] = offered[4*m + q];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (claim_load) begin
      claim_word <= claim_index;
    end
    if (fetch) begin
      next_index <= claim_word;
    end
    if (load_current) begin
      current_index <= next_index;
    end
    // a new carry-over goes to the head when that is free or leaves, else behind it
    if (carry_push && (!carry_pending[0] || carry_accept)) begin
      carry_index[0] <= next_index;
      carry_bits[0] <= carry_next;
    end else if (carry_accept) begin
      carry_index[0] <= carry_index[1];
      carry_bits[0] <= carry_bits[1];
    end
    if (carry_push && carry_pending[0] && !carry_accept) begin
      carry_index[1] <= next_index;
      carry_bits[1] <= carry_next;
    end
  end

  // hand-out: the offers are taken round-robin over the quarters from turn, so that the
  // order follows the bitmap alone
  logic [QUARTERS-1:0][VERTEX_BITS-1:0] offer_vertex;
  logic [QUARTERS-1:0][2:0]             offer_rank;
  logic [2:0]                           offers;
  logic [1:0]                           turn;

  always_comb begin
    for (int q = 0; q < QUARTERS; q++) begin
      if (read_list) begin
        offer_vertex[q] = {current_index, offer_index[q][2:0], 2'(q)};
      end else begin
        offer_vertex[q] = {current_index[6:0], offer_index[q], 2'(q)};
      end
    end
  end

  always_comb begin
    offers = '0;
    for (int q = 0; q < QUARTERS; q++) begin
      offers = offers + 3'(offer_valid[q]);
      offer_rank[q] = '0;
      for (int j = 0; j < QUARTERS; j++) begin
        if (offer_valid[j] && ahead(j, q, int'(turn), QUARTERS)) begin
          offer_rank[q] = offer_rank[q] + 3'd1;
        end
      end
    end
  end

  // engine ranks
  logic [START_BITS-1:0]               engine_start;
  logic [ENGINES-1:0][RANK_BITS-1:0]   engine_rank;
  logic [RANK_BITS-1:0]                engine_requests;
  logic [ENGINES-1:0]                  fill;
  logic [ENGINES-1:0][VERTEX_BITS-1:0] fill_vertex;
  logic [QUARTERS-1:0]                 quarter_taken;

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
      fill[e] = engine_want[e] && (engine_rank[e] < RANK_BITS'(offers));
      fill_vertex[e] = '0;
      for (int q = 0; q < QUARTERS; q++) begin
        if (offer_valid[q] && (RANK_BITS'(offer_rank[q]) == engine_rank[e])) begin
          fill_vertex[e] = fill_vertex[e] | offer_vertex[q];
        end
      end
    end
    for (int q = 0; q < QUARTERS; q++) begin
      quarter_taken[q] = offer_valid[q] && (RANK_BITS'(offer_rank[q]) < engine_requests);
    end
  end

  // the word is done when no quarter has bits behind its offer and every offer is taken
  always_comb begin
    word_done = RANK_BITS'(offers) <= engine_requests;
    for (int q = 0; q < QUARTERS; q++) begin
      if (rest[q] != '0) begin
        word_done = 1'b0;
      end
    end
  end

  // the next turn is the first quarter not served, or the same when every quarter was
  logic [1:0] turn_next;

  always_comb begin
    turn_next = turn;
    for (int q = 0; q < QUARTERS; q++) begin
      if (offer_valid[q] && (RANK_BITS'(offer_rank[q]) == engine_requests)) begin
        turn_next = 2'(q);
      end
    end
  end

  // next offers, from the word in the SRAM output or from the bits behind each offer
  function automatic logic [15:0] lowest_bit(input logic [15:0] bits);
    logic [15:0] below;
    below = bits << 1;
    for (int step = 1; step < 16; step = step * 2) begin
      below = below | (below << step);
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] bit_index(input logic [15:0] hot);
    logic [3:0] index;
    index = '0;
    for (int i = 0; i < 16; i++) begin
      index = index | (hot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUARTERS; q++) begin
      logic [15:0] loaded;
      logic [15:0] loaded_low;
      logic [15:0] rest_low;
      loaded = offer_next[16*q +: 16];
      loaded_low = lowest_bit(loaded);
      rest_low = lowest_bit(rest[q]);
      if (rst || role_change) begin
        offer_valid[q] <= 1'b0;
        rest[q] <= '0;
      end else if (load_current) begin
        offer_valid[q] <= loaded != '0;
        offer_index[q] <= bit_index(loaded_low);
        rest[q] <= loaded & ~loaded_low;
      end else if (quarter_taken[q]) begin
        offer_valid[q] <= rest[q] != '0;
        offer_index[q] <= bit_index(rest_low);
        rest[q] <= rest[q] & ~rest_low;
      end
    end
    if (load_current) begin
      turn <= 2'd0;
    end else begin
      turn <= turn_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_start <= '0;
    end else if (engine_start >= START_BITS'(ENGINES - 1)) begin
      engine_start <= '0;
    end else begin
      engine_start <= engine_start + START_BITS'(1);
    end
  end

  // entry slots, one an engine, refilled while the engine wants
  logic [ENGINES-1:0]                  slot_valid;
  logic [ENGINES-1:0][VERTEX_BITS-1:0] slot_vertex;

  assign entry_valid = slot_valid & engine_want;

  always_ff @(posedge clk) begin
    if (rst || role_change) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= fill | (slot_valid & ~entry_valid);
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENGINES; e++) begin
      if (fill[e]) begin
        slot_vertex[e] <= fill_vertex[e];
      end
    end
  end

  always_comb begin
    for (int e = 0; e < ENGINES; e++) begin
      entry_vertex[e*VERTEX_BITS +: VERTEX_BITS] = slot_vertex[e];
    end
  end

  // Appenders: the engines, the ingest and the grow pass carry-over. Each port has a hold
  // register with the word and bit of its append worked out, so that the buffer's compares
  // start from registers. A port is ready while its hold is empty or is taken.
  logic [PORTS-1:0]           hold_valid;
  logic [PORTS-1:0][7:0]      hold_word;
  logic [PORTS-1:0][5:0]      hold_bit;
  logic [PORTS-1:0]           hold_keep;
  logic [APPENDERS-1:0]       add_valid;
  logic [APPENDERS-1:0][7:0]  add_word;
  logic [APPENDERS-1:0][63:0] add_bits;
  logic [APPENDERS-1:0]       accept;

  always_comb begin
    for (int a = 0; a < PORTS; a++) begin
      add_valid[a] = hold_valid[a];
      add_word[a] = hold_word[a];
      if (append_list) begin
        add_bits[a] = {31'd0, hold_keep[a], 31'd0, 1'b1} << hold_bit[a][4:0];
      end else begin
        add_bits[a] = 64'd1 << hold_bit[a];
      end
    end
    add_valid[CARRY] = carry_pending[0];
    add_word[CARRY] = {1'b0, carry_index[0][7:1]};
    add_bits[CARRY] = carry_index[0][0] ? {carry_bits[0], 32'd0} : {32'd0, carry_bits[0]};
  end

  assign app_ready = ~hold_valid | accept[PORTS-1:0];
  assign carry_accept = accept[CARRY];

  always_ff @(posedge clk) begin
    for (int a = 0; a < PORTS; a++) begin
      logic [VERTEX_BITS-1:0] vertex;
      vertex = app_vertex[a*VERTEX_BITS +: VERTEX_BITS];
      if (rst) begin
        hold_valid[a] <= 1'b0;
      end else if (app_ready[a]) begin
        hold_valid[a] <= app_valid[a];
      end
      if (app_ready[a]) begin
        hold_word[a] <= append_list ? vertex[12:5] : {1'b0, vertex[12:6]};
        hold_bit[a] <= append_list ? {1'b0, vertex[4:0]} : vertex[5:0];
        hold_keep[a] <= app_keep[a];
      end
    end
  end

  // combining buffer: an append ORs into the entry that holds its word, or takes a free entry
  logic [BUFFERS-1:0]                buffer_valid;
  logic [BUFFERS-1:0][7:0]           buffer_word;
  logic [BUFFERS-1:0][63:0]          buffer_bits;
  logic                              flush_read;
  logic                              flush_write;
  logic                              flush_merge;
  logic [BUFFER_BITS-1:0]            flush_pointer;
  logic [BUFFER_BITS-1:0]            alloc_pointer;
  logic [BUFFERS-1:0]                writing;
  logic [APPENDERS-1:0][BUFFERS-1:0] hit;
  logic [APPENDERS-1:0]              blocked;
  logic [APPENDERS-1:0]              unmatched;
  logic [APPENDERS-1:0]              alloc_grant;
  logic                              alloc_free;
  logic                              alloc;

  assign alloc_free = !buffer_valid[alloc_pointer] || writing[alloc_pointer];

  always_comb begin
    for (int e = 0; e < BUFFERS; e++) begin
      writing[e] = flush_write && (flush_pointer == BUFFER_BITS'(e));
    end
    for (int a = 0; a < APPENDERS; a++) begin
      blocked[a] = 1'b0;
      for (int e = 0; e < BUFFERS; e++) begin
        hit[a][e] = add_valid[a] && buffer_valid[e] && !writing[e] && (buffer_word[e] == add_word[a]);
        // an entry being written takes no more bits, and its word waits so that no two entries share a word
        blocked[a] = blocked[a] || (writing[e] && (buffer_word[e] == add_word[a]));
      end
      unmatched[a] = add_valid[a] && (hit[a] == '0) && !blocked[a];
    end
    // one allocation a cycle, to the first appender in a fixed order
    for (int a = 0; a < APPENDERS; a++) begin
      alloc_grant[a] = unmatched[a];
      for (int j = 0; j < a; j++) begin
        if (unmatched[j]) begin
          alloc_grant[a] = 1'b0;
        end
      end
      accept[a] = (hit[a] != '0) || (alloc_grant[a] && alloc_free);
    end
  end

  assign alloc = (unmatched != '0) && alloc_free;

  // entry bits
  logic [BUFFERS-1:0][63:0] merge_bits;
  logic [7:0]               alloc_word;

  always_comb begin
    alloc_word = '0;
    for (int a = 0; a < APPENDERS; a++) begin
      alloc_word = alloc_word | (alloc_grant[a] ? add_word[a] : 8'd0);
    end
    for (int e = 0; e < BUFFERS; e++) begin
      merge_bits[e] = '0;
      for (int a = 0; a < APPENDERS; a++) begin
        if (hit[a][e] || (alloc && alloc_grant[a] && (alloc_pointer == BUFFER_BITS'(e)))) begin
          merge_bits[e] = merge_bits[e] | add_bits[a];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < BUFFERS; e++) begin
      if (alloc && (alloc_pointer == BUFFER_BITS'(e))) begin
        buffer_word[e] <= alloc_word;
        buffer_bits[e] <= merge_bits[e];
      end else begin
        buffer_bits[e] <= buffer_bits[e] | merge_bits[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= '0;
      alloc_pointer <= '0;
      flush_pointer <= '0;
    end else begin
      for (int e = 0; e < BUFFERS; e++) begin
        if (alloc && (alloc_pointer == BUFFER_BITS'(e))) begin
          buffer_valid[e] <= 1'b1;
        end else if (writing[e]) begin
          buffer_valid[e] <= 1'b0;
        end
      end
      if (alloc) begin
        alloc_pointer <= alloc_pointer + BUFFER_BITS'(1);
      end
      if (flush_write) begin
        flush_pointer <= flush_pointer + BUFFER_BITS'(1);
      end
    end
  end

  // Flush of the oldest entry: read the word when it is in use, then write it back with the
  // entry ORed in. The next flush can start in the cycle of a write. Entries are flushed when
  // the buffer is full, and once the reader has run dry and no append comes, since until
  // then they can still collect bits.
  logic                   flush_start;
  logic [BUFFER_BITS-1:0] start_pointer;
  logic [7:0]             start_word;
  logic                   start_used;
  logic [7:0]             flush_word;
  logic                   quiet;
  logic                   dry;

  assign start_pointer = flush_write ? flush_pointer + BUFFER_BITS'(1) : flush_pointer;
  assign start_word = buffer_word[start_pointer];
  assign start_used = append_list ? pong_used[start_word] : ping_used[start_word[6:0]];
  assign flush_word = buffer_word[flush_pointer];
  assign quiet = add_valid == '0;
  assign dry = !reading || drained;
  assign flush_start = !flush_read && buffer_valid[start_pointer] && ((buffer_valid == '1) || (quiet && dry));

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_read <= 1'b0;
      flush_write <= 1'b0;
      flush_merge <= 1'b0;
    end else begin
      flush_read <= flush_start && start_used;
      flush_write <= (flush_start && !start_used) || flush_read;
      if (flush_start) begin
        flush_merge <= start_used;
      end
    end
  end

  // occupancy: set by a write, cleared by a claim and at the load
  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      ping_used <= '0;
      pong_used <= '0;
      ping_group <= '0;
      pong_group <= '0;
    end else begin
      if (claim_load && !read_list) begin
        for (int w = 0; w < PING_WORDS; w++) begin
          if (group_hot[w / GROUP_WORDS] && member_hot[w % GROUP_WORDS]) begin
            ping_used[w] <= 1'b0;
          end
        end
        ping_group <= ping_group & ~(group_hot[PING_GROUPS-1:0] & {PING_GROUPS{group_last}});
      end else if (flush_write && !append_list) begin
        ping_used[flush_word[6:0]] <= 1'b1;
        ping_group[flush_word[6:3]] <= 1'b1;
      end
      if (claim_load && read_list) begin
        for (int w = 0; w < PONG_WORDS; w++) begin
          if (group_hot[w / GROUP_WORDS] && member_hot[w % GROUP_WORDS]) begin
            pong_used[w] <= 1'b0;
          end
        end
        pong_group <= pong_group & ~(group_hot & {GROUPS{group_last}});
      end else if (flush_write && append_list) begin
        pong_used[flush_word] <= 1'b1;
        pong_group[flush_word[7:3]] <= 1'b1;
      end
    end
  end

  // list memories
  logic [63:0] write_data;
  logic        ping_flush;
  logic        pong_flush;
  logic        ping_fetch;
  logic        pong_fetch;

  assign write_data = buffer_bits[flush_pointer] | (flush_merge ? list_rdata[append_list] : 64'd0);
  assign ping_flush = (flush_read || flush_write) && !append_list;
  assign pong_flush = (flush_read || flush_write) && append_list;
  assign ping_fetch = fetch && !read_list;
  assign pong_fetch = fetch && read_list;

  ufd_sram_256x64 u_list0 (
    .clk   (clk),
    .ce    (ping_flush || ping_fetch),
    .we    (ping_flush && flush_write),
    .addr  (ping_flush ? flush_word : claim_word),
    .wdata (write_data),
    .rdata (list_rdata[0])
  );

  ufd_sram_256x64 u_list1 (
    .clk   (clk),
    .ce    (pong_flush || pong_fetch),
    .we    (pong_flush && flush_write),
    .addr  (pong_flush ? flush_word : claim_word),
    .wdata (write_data),
    .rdata (list_rdata[1])
  );

  assign drained = (slot_valid == '0) && !claim_valid && !next_valid && (offer_valid == '0) && (carry_pending == '0)
                   && !read_any;
  assign idle = (buffer_valid == '0) && (hold_valid == '0) && (app_valid == '0);

  // a list is never fetched and flushed in one cycle, and a role changes only with the buffer empty
  assert property (@(posedge clk) disable iff (rst) !(ping_flush && ping_fetch) && !(pong_flush && pong_fetch));
  assert property (@(posedge clk) disable iff (rst) !role_change || ((buffer_valid == '0) && (hold_valid == '0)));

endmodule
