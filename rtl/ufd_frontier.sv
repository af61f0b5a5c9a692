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
  output logic [VERTEX_BITS-1:0]             entry_vertex,
  output logic                               entry_keep,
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
  localparam logic [VERTEX_BITS-1:0] SWEEP_END = VERTEX_BITS'(VERTICES);
  localparam int ARBITER_BITS = 16;

  function automatic logic [ARBITER_BITS-1:0] higher(input logic [ARBITER_BITS-1:0] bits);
    logic [ARBITER_BITS-1:0] seen;
    seen[0] = 1'b0;
    for (int i = 1; i < ARBITER_BITS; i++) begin
      seen[i] = seen[i-1] | bits[i-1];
    end
    return seen;
  endfunction

  function automatic logic [ARBITER_BITS-1:0] first_set(input logic [ARBITER_BITS-1:0] bits);
    return bits & ~higher(bits);
  endfunction

  function automatic logic [ARBITER_BITS-1:0] round_robin(input logic [ARBITER_BITS-1:0] requests, input logic [ARBITER_BITS-1:0] mask);
    logic [ARBITER_BITS-1:0] masked;
    masked = requests & mask;
    return (masked != '0) ? first_set(masked) : first_set(requests);
  endfunction

  // list state
  logic [COUNT_BITS-1:0] ping_count;
  logic [COUNT_BITS-1:0] pong_count;
  logic                  overflow;
  logic                  append_list;

  // append arbitration
  logic [ARBITER_BITS-1:0] append_mask;
  logic [ARBITER_BITS-1:0] append_grant;
  logic                    append_accept;
  logic [ENTRY_BITS-1:0]   append_entry;
  logic [COUNT_BITS-1:0]   append_count;
  logic                    append_full;

  // no append in the cycle of a role change, so a partial word still goes to the old list
  assign append_grant = (load_start || pass_start) ? '0 : round_robin(ARBITER_BITS'(app_valid), append_mask);
  assign app_ready = append_grant[APPENDERS-1:0];
  assign append_accept = app_ready != '0;
  assign append_count = append_list ? pong_count : ping_count;
  assign append_full = append_count[COUNT_BITS-1];

  always_comb begin
    append_entry = '0;
    for (int a = 0; a < APPENDERS; a++) begin
      if (app_ready[a]) begin
        append_entry = append_entry | {app_keep[a], app_vertex[a*VERTEX_BITS +: VERTEX_BITS]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      append_mask <= '0;
    end else if (append_accept) begin
      append_mask <= higher(append_grant);
    end
  end

  // packing four entries a word
  logic                 pack_dirty;
  logic [PACK_BITS-1:0] pack_data;
  logic [PACK_BITS-1:0] pack_next;
  logic                 pack_store;

  assign pack_store = append_accept && !append_full;

  always_comb begin
    pack_next = pack_data;
    for (int slot = 0; slot < WORD_ENTRIES; slot++) begin
      if (append_count[1:0] == 2'(slot)) begin
        pack_next[ENTRY_BITS*slot +: ENTRY_BITS] = append_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pack_store) begin
      pack_data <= pack_next;
    end
  end

  // list write register: a full word, or the partial word once the appends pause
  logic                 write_valid;
  logic                 write_list;
  logic [7:0]           write_word;
  logic [PACK_BITS-1:0] write_data;
  logic                 word_complete;
  logic                 flush;

  assign word_complete = pack_store && append_count[1:0] == 2'd3;
  assign flush = pack_dirty && !pack_store;

  always_ff @(posedge clk) begin
    if (rst) begin
      pack_dirty <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      pack_dirty <= pack_store && !word_complete;
      write_valid <= word_complete || flush;
    end
  end

  always_ff @(posedge clk) begin
    if (word_complete || flush) begin
      write_list <= append_list;
      write_word <= append_count[9:2];
      write_data <= pack_store ? pack_next : pack_data;
    end
  end

  // list counts, roles and the overflow flag
  always_ff @(posedge clk) begin
    if (rst) begin
      ping_count <= '0;
      pong_count <= '0;
      append_list <= 1'b0;
      overflow <= 1'b0;
      pass_sweep <= 1'b0;
      overflow_event <= 1'b0;
    end else begin
      overflow_event <= append_accept && append_full && !overflow;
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
      end else if (append_accept && append_full) begin
        overflow <= 1'b1;
      end else if (pack_store && append_list) begin
        pong_count <= pong_count + 11'd1;
      end else if (pack_store) begin
        ping_count <= ping_count + 11'd1;
      end
    end
  end

  // read side
  logic                  reading;
  logic                  read_list;
  logic [COUNT_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] read_total;
  logic                  word_ready;
  logic                  fetch_pending;
  logic                  sweeping;
  logic [VERTEX_BITS-1:0] sweep_vertex;

  logic                  out_valid;
  logic                  handout;
  logic                  out_free;
  logic                  more_list;
  logic                  more_sweep;
  logic                  move_list;
  logic                  move_sweep;
  logic                  word_used;
  logic                  fetch_needed;
  logic                  fetch_blocked;
  logic                  fetch;
  logic [7:0]            fetch_word;
  logic [63:0]           list_rdata [2];
  logic [PACK_BITS-1:0]  read_word;
  logic [ENTRY_BITS-1:0] read_entry;

  assign read_total = read_list ? pong_count : ping_count;
  assign more_list = reading && read_pointer != read_total;
  assign more_sweep = sweeping && sweep_vertex != SWEEP_END;
  assign out_free = !out_valid || handout;
  assign move_list = more_list && word_ready && out_free;
  assign move_sweep = more_sweep && out_free;
  assign word_used = move_list && read_pointer[1:0] == 2'd3;

  // fetch the next word as the last entry of this one moves out
  assign fetch_needed = reading && (fetch_pending || word_used);
  // the first fetch of a pass waits for the last write of the previous pass to this list
  assign fetch_blocked = write_valid && write_list == read_list;
  assign fetch = fetch_needed && !fetch_blocked;
  assign fetch_word = fetch_pending ? read_pointer[9:2] : read_pointer[9:2] + 8'd1;

  assign read_word = read_list ? list_rdata[1][PACK_BITS-1:0] : list_rdata[0][PACK_BITS-1:0];
  assign read_entry = read_word[ENTRY_BITS*read_pointer[1:0] +: ENTRY_BITS];

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      reading <= 1'b0;
      sweeping <= 1'b0;
      fetch_pending <= 1'b0;
      word_ready <= 1'b0;
    end else if (pass_start) begin
      reading <= !(pass_grow ? pass_sweep : overflow);
      sweeping <= pass_grow ? pass_sweep : overflow;
      fetch_pending <= 1'b1;
      word_ready <= 1'b0;
    end else begin
      fetch_pending <= fetch_needed && !fetch;
      if (fetch) begin
        word_ready <= 1'b1;
      end else if (word_used) begin
        word_ready <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pass_start) begin
      read_list <= pass_grow;
      read_pointer <= '0;
      sweep_vertex <= '0;
    end else if (move_list) begin
      read_pointer <= read_pointer + 11'd1;
    end else if (move_sweep) begin
      sweep_vertex <= sweep_vertex + 13'd1;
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

  // entry handout
  logic [ARBITER_BITS-1:0] handout_mask;
  logic [ARBITER_BITS-1:0] handout_grant;

  assign handout_grant = out_valid ? round_robin(ARBITER_BITS'(engine_want), handout_mask) : '0;
  assign entry_valid = handout_grant[ENGINES-1:0];
  assign handout = entry_valid != '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      handout_mask <= '0;
    end else if (handout) begin
      handout_mask <= higher(handout_grant);
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_start || pass_start) begin
      out_valid <= 1'b0;
    end else if (move_list || move_sweep) begin
      out_valid <= 1'b1;
    end else if (handout) begin
      out_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (move_list) begin
      entry_vertex <= read_entry[VERTEX_BITS-1:0];
      entry_keep <= read_entry[VERTEX_BITS];
      entry_sweep <= 1'b0;
    end else if (move_sweep) begin
      entry_vertex <= sweep_vertex;
      entry_keep <= 1'b0;
      entry_sweep <= 1'b1;
    end
  end

  assign drained = !out_valid && !more_list && !more_sweep;
  assign idle = !pack_dirty && !write_valid && app_valid == '0;

  // a list that is being read takes no write
  assert property (@(posedge clk) disable iff (rst) !(write_valid && reading && word_ready && write_list == read_list));

endmodule
