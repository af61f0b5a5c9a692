module ufd_ingest
  import ufd_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,

  input  logic                         syn_valid,
  output logic                         syn_ready,
  input  logic [CHECKS-1:0]            syn_data,
  input  logic [7:0]                   syn_round,

  input  logic                         flush_pulse,
  output logic                         flush_busy,
  output logic [6:0]                   rounds_held,
  output logic                         round_accepted,
  output logic                         seq_error,

  output logic                         window_ready,
  output logic                         final_slide,
  output logic [SLOT_BITS-1:0]         base_slot,
  output logic [7:0]                   commit_round,

  input  logic                         load_start,
  output logic                         load_done,
  output logic                         bank_clear,
  input  logic                         bank_clear_busy,

  output logic                         req_valid,
  output logic [OP_BITS-1:0]           req_op,
  output logic [ADDR_BITS-1:0]         req_addr,
  output logic [DATA_BITS-1:0]         req_data,
  input  logic                         req_grant,

  output logic                         app_valid,
  output logic [VERTEX_BITS-1:0]       app_vertex,
  output logic                         app_keep,
  input  logic                         app_ready,

  input  logic                         peel_start,
  output logic                         cand_valid,
  output logic [VERTEX_BITS-1:0]       cand_vertex,
  input  logic                         cand_ready,
  output logic                         cand_done,

  input  logic [LANES-1:0]             carry_valid,
  input  logic [LANES*CHECK_BITS-1:0]  carry_check,

  input  logic                         commit
);

  localparam int RING_WORDS = 64;
  localparam int WORD_BITS = 153;
  localparam int ROUND_LSB = 144;
  localparam int QUEUE_DEPTH = 4;
  localparam int GROUPS = 9;
  localparam int GROUP_BITS = 16;
  localparam logic [6:0] WINDOW_ROUNDS = 7'(SLOTS);
  localparam logic [6:0] RING_ROUNDS = 7'(RING_WORDS);
  localparam logic [5:0] LAST_AGE = 6'(SLOTS - 1);
  localparam logic [5:0] TAG_AGE = 6'(COMMIT_ROUNDS - 1);
  localparam logic [VERTEX_BITS-1:0] SLOT_STRIDE = VERTEX_BITS'(CHECKS);
  localparam logic [VERTEX_BITS-1:0] LAST_SLOT_BASE = VERTEX_BITS'((SLOTS - 1) * CHECKS);

  localparam logic [1:0] FLUSH_IDLE = 2'd0;
  localparam logic [1:0] FLUSH_WAIT = 2'd1;
  localparam logic [1:0] FLUSH_PAD = 2'd2;
  localparam logic [1:0] FLUSH_FINAL = 2'd3;

  localparam logic [1:0] LOAD_IDLE = 2'd0;
  localparam logic [1:0] LOAD_CLEAR = 2'd1;
  localparam logic [1:0] LOAD_WAIT = 2'd2;

  localparam logic [1:0] UPDATE_IDLE = 2'd0;
  localparam logic [1:0] UPDATE_READ = 2'd1;
  localparam logic [1:0] UPDATE_WRITE = 2'd2;

  // syndrome input
  logic                 ready;
  logic                 accept;
  logic [CHECKS-1:0]    previous;
  logic [7:0]           last_round;
  logic [7:0]           expected_round;
  logic                 sequence_armed;

  // holding register and ring pointers
  logic                 hold_valid;
  logic [WORD_BITS-1:0] hold_word;
  logic                 pad_push;
  logic [5:0]           write_pointer;
  logic [5:0]           read_pointer;
  logic [6:0]           held;
  logic [6:0]           held_next;
  logic [6:0]           held_kept;
  logic [6:0]           held_added;

  // flush and commit
  logic [1:0]           flush_state;
  logic [1:0]           flush_next;
  logic                 flush_end;
  logic                 commit_normal;
  logic                 commit_final;
  logic [1:0]           update_state;
  logic [CHECKS-1:0]    carry;
  logic [CHECKS-1:0]    carry_toggle;

  // ring port
  logic                 ring_ce;
  logic                 ring_we;
  logic [5:0]           ring_addr;
  logic [255:0]         ring_wdata;
  logic [255:0]         ring_rdata;
  logic                 update_read;
  logic                 update_write;

  // window stream
  logic [1:0]           load_state;
  logic [1:0]           clear_wait;
  logic                 stream_active;
  logic                 stream_peel;
  logic                 stream_begin;
  logic                 stream_end;
  logic [5:0]           read_age;
  logic [5:0]           read_addr;
  logic                 read_issue;
  logic                 read_back;
  logic                 word_waiting;
  logic                 word_ready;
  logic [5:0]           take_age;
  logic [VERTEX_BITS-1:0] take_base;
  logic                 take;
  logic [CHECKS-1:0]    events;
  logic                 events_any;
  logic [VERTEX_BITS-1:0] events_base;
  logic [GROUPS-1:0]    group_valid;
  logic [GROUPS-1:0]    group_current;
  logic [GROUPS-1:0]    groups_left;
  logic [GROUPS-1:0]    read_groups;
  logic [GROUP_BITS-1:0] slice;
  logic [GROUP_BITS-1:0] slice_lowest;
  logic                 slice_last;
  logic [3:0]           slice_index;
  logic [3:0]           group_number;
  logic [CHECKS-1:0]    lowest;
  logic [7:0]           lowest_check;
  logic                 fire;
  logic                 event_valid;
  logic [7:0]           event_check;
  logic [VERTEX_BITS-1:0] event_base;
  logic [QUEUE_DEPTH-1:0][VERTEX_BITS-1:0] queue_vertex;
  logic [1:0]           queue_head;
  logic [1:0]           queue_tail;
  logic [2:0]           queue_count;
  logic                 out_free;
  logic                 out_load;
  logic [VERTEX_BITS-1:0] out_vertex;
  logic                 skid_valid;
  logic [VERTEX_BITS-1:0] skid_vertex;

  // accept a round
  assign syn_ready = ready & ~rst;
  assign accept = syn_valid & syn_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      previous <= '0;
      last_round <= 8'd0;
      expected_round <= 8'd0;
      sequence_armed <= 1'b0;
    end else if (accept) begin
      previous <= syn_data;
      last_round <= syn_round;
      expected_round <= syn_round + 8'd1;
      sequence_armed <= 1'b1;
    end else if (flush_end) begin
      previous <= '0;
      sequence_armed <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_error <= 1'b0;
      round_accepted <= 1'b0;
    end else begin
      seq_error <= accept & sequence_armed & (syn_round != expected_round);
      round_accepted <= accept;
    end
  end

  // holding register, written to the ring in the next cycle ahead of any read
  assign pad_push = (flush_state == FLUSH_PAD) & (held < WINDOW_ROUNDS);

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= accept | pad_push;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      hold_word <= {1'b0, syn_round, syn_data ^ previous};
    end else if (pad_push) begin
      hold_word <= {1'b1, last_round, {CHECKS{1'b0}}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 6'd0;
    end else if (hold_valid) begin
      write_pointer <= write_pointer + 6'd1;
    end
  end

  // held rounds, with the accept term last to keep syn_valid shallow
  assign commit_normal = commit & (flush_state != FLUSH_FINAL);
  assign commit_final = commit & (flush_state == FLUSH_FINAL);
  assign held_kept = commit_normal ? held - 7'(COMMIT_ROUNDS) : held;
  assign held_added = held_kept + 7'd1;
  assign held_next = commit_final ? 7'd0 : ((accept | pad_push) ? held_added : held_kept);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 7'd0;
    end else begin
      held <= held_next;
    end
  end

  // rounds reported as held leave out the padding of a flush
  always_ff @(posedge clk) begin
    if (rst || commit_final) begin
      rounds_held <= 7'd0;
    end else begin
      rounds_held <= rounds_held + {6'd0, accept} - (commit_normal ? 7'(COMMIT_ROUNDS) : 7'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else if (flush_next != FLUSH_IDLE) begin
      ready <= 1'b0;
    end else if (accept) begin
      ready <= held_added < RING_ROUNDS;
    end else begin
      ready <= held_kept < RING_ROUNDS;
    end
  end

  // flush
  always_comb begin
    flush_next = flush_state;
    flush_end = 1'b0;
    case (flush_state)
      FLUSH_IDLE: begin
        if (flush_pulse) begin
          flush_next = FLUSH_WAIT;
        end
      end
      FLUSH_WAIT: begin
        if (held == 7'd0) begin
          flush_next = FLUSH_IDLE;
          flush_end = 1'b1;
        end else if (held < WINDOW_ROUNDS) begin
          flush_next = FLUSH_PAD;
        end
      end
      FLUSH_PAD: begin
        if (held == WINDOW_ROUNDS) begin
          flush_next = FLUSH_FINAL;
        end
      end
      default: begin
        if (commit) begin
          flush_next = FLUSH_IDLE;
          flush_end = 1'b1;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_state <= FLUSH_IDLE;
    end else begin
      flush_state <= flush_next;
    end
  end

  assign flush_busy = flush_state != FLUSH_IDLE;
  assign final_slide = flush_state == FLUSH_FINAL;

  // a padding window only becomes ready once it is marked final
  assign window_ready = (held >= WINDOW_ROUNDS) & (flush_state != FLUSH_PAD) & (update_state == UPDATE_IDLE);

  // release at commit
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= 6'd0;
      base_slot <= 6'd0;
    end else if (commit_normal) begin
      read_pointer <= read_pointer + 6'(COMMIT_ROUNDS);
      base_slot <= (base_slot >= 6'(COMMIT_ROUNDS)) ? base_slot - 6'(COMMIT_ROUNDS) : base_slot + 6'(COMMIT_ROUNDS);
    end else if (commit_final) begin
      read_pointer <= read_pointer + 6'(SLOTS);
    end
  end

  // carried events, merged into the new age 0 word after a normal commit
  always_comb begin
    carry_toggle = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int check = 0; check < CHECKS; check++) begin
        if (carry_valid[lane] && carry_check[lane*CHECK_BITS +: CHECK_BITS] == 8'(check)) begin
          carry_toggle[check] = ~carry_toggle[check];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      carry <= '0;
    end else begin
      carry <= carry ^ carry_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      update_state <= UPDATE_IDLE;
    end else begin
      case (update_state)
        UPDATE_IDLE: begin
          if (commit_normal) begin
            update_state <= UPDATE_READ;
          end
        end
        UPDATE_READ: begin
          if (update_read) begin
            update_state <= UPDATE_WRITE;
          end
        end
        default: begin
          if (update_write) begin
            update_state <= UPDATE_IDLE;
          end
        end
      endcase
    end
  end

  assign update_read = (update_state == UPDATE_READ) & ~hold_valid;
  assign update_write = (update_state == UPDATE_WRITE) & ~hold_valid;

  // ring port
  assign ring_ce = hold_valid | update_read | update_write | read_issue;
  assign ring_we = hold_valid | update_write;

  always_comb begin
    ring_wdata = '0;
    if (hold_valid) begin
      ring_addr = write_pointer;
      ring_wdata[WORD_BITS-1:0] = hold_word;
    end else if (update_state != UPDATE_IDLE) begin
      ring_addr = read_pointer;
      ring_wdata[WORD_BITS-1:0] = {ring_rdata[WORD_BITS-1:CHECKS], ring_rdata[CHECKS-1:0] ^ carry};
    end else begin
      ring_addr = read_addr;
    end
  end

  ufd_sram_64x256 u_ring (
    .clk   (clk),
    .ce    (ring_ce),
    .we    (ring_we),
    .addr  (ring_addr),
    .wdata (ring_wdata),
    .rdata (ring_rdata)
  );

  // bank clear
  always_ff @(posedge clk) begin
    if (rst) begin
      bank_clear <= 1'b0;
    end else begin
      bank_clear <= load_start;
    end
  end

  // clear_busy may rise a cycle after the pulse, so it is not looked at before then
  always_ff @(posedge clk) begin
    if (rst) begin
      load_state <= LOAD_IDLE;
      clear_wait <= 2'd0;
    end else begin
      case (load_state)
        LOAD_IDLE: begin
          if (load_start) begin
            load_state <= LOAD_CLEAR;
            clear_wait <= 2'd0;
          end
        end
        LOAD_CLEAR: begin
          clear_wait <= clear_wait + 2'd1;
          if (clear_wait == 2'd3) begin
            load_state <= LOAD_WAIT;
          end
        end
        default: begin
          if (!bank_clear_busy) begin
            load_state <= LOAD_IDLE;
          end
        end
      endcase
    end
  end

  assign stream_begin = ((load_state == LOAD_WAIT) & ~bank_clear_busy) | peel_start;
  assign stream_end = stream_active & (take_age == 6'(SLOTS)) & ~events_any & ~event_valid & (queue_count == 3'd0)
                    & ~skid_valid & out_free;

  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
      stream_peel <= 1'b0;
      load_done <= 1'b0;
      cand_done <= 1'b0;
    end else begin
      load_done <= stream_end & ~stream_peel;
      if (stream_begin) begin
        stream_active <= 1'b1;
        stream_peel <= peel_start;
      end else if (stream_end) begin
        stream_active <= 1'b0;
      end
      if (load_start || peel_start) begin
        cand_done <= 1'b0;
      end else if (stream_end && stream_peel) begin
        cand_done <= 1'b1;
      end
    end
  end

  // rdata holds a word until the next read, so one read may run ahead of the take
  assign read_issue = stream_active & (read_age != 6'(SLOTS)) & ~hold_valid & (update_state == UPDATE_IDLE) & (~word_ready | take);
  assign word_ready = read_back | word_waiting;
  assign take = word_ready & ~events_any;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_back <= 1'b0;
      word_waiting <= 1'b0;
    end else begin
      read_back <= read_issue;
      word_waiting <= word_ready & ~take;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_age <= 6'd0;
      take_age <= 6'd0;
    end else if (stream_begin) begin
      read_age <= 6'd0;
      take_age <= 6'd0;
    end else begin
      if (read_issue) begin
        read_age <= read_age + 6'd1;
      end
      if (take) begin
        take_age <= take_age + 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stream_begin) begin
      read_addr <= read_pointer;
      take_base <= {base_slot, 7'd0} + {3'd0, base_slot, 4'd0};
    end else begin
      if (read_issue) begin
        read_addr <= read_addr + 6'd1;
      end
      if (take) begin
        take_base <= (take_base == LAST_SLOT_BASE) ? '0 : take_base + SLOT_STRIDE;
      end
    end
  end

  // round tag from age 16, or from age 33 in a final slide, whose padding carries the last real tag
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_round <= 8'd0;
    end else if (take && !stream_peel && take_age == (final_slide ? LAST_AGE : TAG_AGE)) begin
      commit_round <= ring_rdata[ROUND_LSB +: 8];
    end
  end

  // event word in nine groups of sixteen, with flops for the groups that still hold
  // events and for the lowest of them, so that each cycle searches one group only
  function automatic logic [GROUPS-1:0] lowest_group(input logic [GROUPS-1:0] groups);
    logic [GROUPS-1:0] below;
    below = groups;
    for (int level = 0; level < 4; level++) begin
      below = below | (below << (1 << level));
    end
    return groups & ~(below << 1);
  endfunction

  always_comb begin
    logic [GROUP_BITS-1:0] below;
    slice = '0;
    group_number = 4'd0;
    for (int group = 0; group < GROUPS; group++) begin
      slice = slice | (events[group*GROUP_BITS +: GROUP_BITS] & {GROUP_BITS{group_current[group]}});
      group_number = group_number | ({4{group_current[group]}} & 4'(group));
      read_groups[group] = |ring_rdata[group*GROUP_BITS +: GROUP_BITS];
    end

    below = slice;
    for (int level = 0; level < 4; level++) begin
      below = below | (below << (1 << level));
    end
    slice_lowest = slice & ~(below << 1);
    slice_last = ~|(slice & (below << 1));

    slice_index = 4'd0;
    for (int bit_index = 0; bit_index < GROUP_BITS; bit_index++) begin
      slice_index = slice_index | ({4{slice_lowest[bit_index]}} & 4'(bit_index));
    end

    for (int group = 0; group < GROUPS; group++) begin
      lowest[group*GROUP_BITS +: GROUP_BITS] = slice_lowest & {GROUP_BITS{group_current[group]}};
    end
  end

  assign lowest_check = {group_number, slice_index};
  assign groups_left = group_valid & ~group_current;

  always_ff @(posedge clk) begin
    if (rst) begin
      group_valid <= '0;
      group_current <= '0;
    end else if (take) begin
      group_valid <= read_groups;
      group_current <= lowest_group(read_groups);
    end else if (fire && slice_last) begin
      group_valid <= groups_left;
      group_current <= lowest_group(groups_left);
    end
  end

  assign events_any = |group_valid;
  assign fire = events_any & ((queue_count + {2'd0, event_valid}) < 3'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (rst) begin
      events <= '0;
    end else if (take) begin
      events <= ring_rdata[CHECKS-1:0];
    end else if (fire) begin
      events <= events & ~lowest;
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      events_base <= take_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      event_valid <= 1'b0;
    end else begin
      event_valid <= fire;
    end
  end

  always_ff @(posedge clk) begin
    if (fire) begin
      event_check <= lowest_check;
      event_base <= events_base;
    end
  end

  // vertex queue
  always_ff @(posedge clk) begin
    if (event_valid) begin
      queue_vertex[queue_tail] <= event_base + VERTEX_BITS'(event_check);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (event_valid) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (out_load) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'd0, event_valid} - {2'd0, out_load};
    end
  end

  // address register for SETDEF and append, or for a candidate
  // the queue pops into the address register, or into the skid register behind it when the
  // address register is not taken this cycle. The pop then depends only on the skid being
  // empty, and the crossbar grant and the ready inputs steer the two registers only.
  assign out_free = (~req_valid | req_grant) & (~app_valid | app_ready) & (~cand_valid | cand_ready);
  assign out_load = (queue_count != 3'd0) & ~skid_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      req_valid <= 1'b0;
      app_valid <= 1'b0;
      cand_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        req_valid <= (skid_valid | out_load) & ~stream_peel;
        app_valid <= (skid_valid | out_load) & ~stream_peel;
        cand_valid <= (skid_valid | out_load) & stream_peel;
        skid_valid <= 1'b0;
      end else begin
        req_valid <= req_valid & ~req_grant;
        app_valid <= app_valid & ~app_ready;
        cand_valid <= cand_valid & ~cand_ready;
        skid_valid <= skid_valid | out_load;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free && (skid_valid || out_load)) begin
      out_vertex <= skid_valid ? skid_vertex : queue_vertex[queue_head];
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_vertex <= queue_vertex[queue_head];
    end
  end

  // responses to SETDEF come back on the crossbar and are not needed
  assign req_op = OP_SETDEF;
  assign req_addr = {1'b0, out_vertex};
  assign req_data = '0;
  assign app_vertex = out_vertex;
  assign app_keep = 1'b0;
  assign cand_vertex = out_vertex;

endmodule
