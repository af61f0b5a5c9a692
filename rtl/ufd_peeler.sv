module ufd_peeler
  import ufd_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 scan_en,
  input  logic                                 peel_start,
  output logic                                 peel_done,
  input  logic [SLOT_BITS-1:0]                 base_slot,
  input  logic                                 final_slide,

  input  logic                                 cand_valid,
  input  logic [VERTEX_BITS-1:0]               cand_vertex,
  output logic                                 cand_ready,
  input  logic                                 cand_done,

  output logic [2*LANES:0]                     req_valid,
  output logic [(2*LANES+1)*OP_BITS-1:0]       req_op,
  output logic [(2*LANES+1)*ADDR_BITS-1:0]     req_addr,
  output logic [(2*LANES+1)*DATA_BITS-1:0]     req_data,
  input  logic [2*LANES:0]                     req_grant,
  input  logic [2*LANES:0]                     resp_valid,
  input  logic [(2*LANES+1)*RESP_BITS-1:0]     resp_data,

  output logic [LANES-1:0]                     flip_valid,
  output logic [LANES*QUBIT_BITS-1:0]          flip_qubit,
  output logic [LANES-1:0]                     carry_valid,
  output logic [LANES*CHECK_BITS-1:0]          carry_check,
  output logic                                 peel_error
);

  localparam int SLOTS_PER_WORD = 8;
  localparam int RECORD_WIDTH = 16;

  logic [LANES-1:0]       lane_idle;
  logic [LANES-1:0]       lane_waiting;
  logic [LANES-1:0]       lane_start;
  logic                   lane_hold;
  logic [VERTEX_BITS-1:0] start_vertex;

  logic [LANES-1:0]        append_valid;
  logic [12:0]             append_index [LANES];
  logic [RECORD_WIDTH-1:0] append_record [LANES];
  logic [LANES-1:0]        fetch_read;
  logic [12:0]             fetch_index [LANES];
  logic [RECORD_WIDTH-1:0] fetch_record [LANES];
  logic [RECORD_WIDTH-1:0] store_record [LANES];

  // window settings, stable from load_start, registered next to the lanes
  logic [SLOT_BITS-1:0] window_base;
  logic                 window_final;

  always_ff @(posedge clk) begin
    window_base <= base_slot;
    window_final <= final_slide;
  end

  // dispatcher
  ufd_peel_dispatch u_dispatch (
    .clk          (clk),
    .rst          (rst),
    .peel_start   (peel_start),
    .peel_done    (peel_done),
    .cand_valid   (cand_valid),
    .cand_vertex  (cand_vertex),
    .cand_ready   (cand_ready),
    .cand_done    (cand_done),
    .req_valid    (req_valid[0]),
    .req_op       (req_op[0 +: OP_BITS]),
    .req_addr     (req_addr[0 +: ADDR_BITS]),
    .req_data     (req_data[0 +: DATA_BITS]),
    .req_grant    (req_grant[0]),
    .resp_valid   (resp_valid[0]),
    .resp_data    (resp_data[0 +: RESP_BITS]),
    .lane_idle    (lane_idle),
    .lane_hold    (lane_hold),
    .lane_start   (lane_start),
    .start_vertex (start_vertex)
  );

  // store lending for a cluster that overflows its lane
  logic             lend_active;
  logic [1:0]       lend_lane;
  logic [LANES-1:0] lent;
  logic [1:0]       lent_segment [LANES];
  logic [1:0]       segment_store [LANES];
  logic [2:0]       lend_segments;
  logic             lend_grant;
  logic [1:0]       first_waiting;
  logic [1:0]       next_segment [LANES];
  logic [1:0]       next_store [LANES];
  logic [2:0]       next_segments;

  assign lane_hold = lend_active || (|lane_waiting);
  // a lane stays idle in the cycle of its start pulse
  assign lend_grant = !lend_active && (|lane_waiting) && (&(lane_idle | lane_waiting)) && lane_start == '0;

  always_comb begin
    first_waiting = '0;
    for (int lane = LANES - 1; lane >= 0; lane--) begin
      if (lane_waiting[lane])
        first_waiting = 2'(lane);
    end
  end

  // idle lanes become segments 1, 2, 3 in increasing order
  always_comb begin
    next_segments = 3'd1;
    for (int lane = 0; lane < LANES; lane++) begin
      next_segment[lane] = '0;
      next_store[lane] = first_waiting;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_idle[lane]) begin
        next_segment[lane] = next_segments[1:0];
        next_store[next_segments[1:0]] = 2'(lane);
        next_segments = next_segments + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lend_active <= 1'b0;
      lent <= '0;
    end else if (lend_grant) begin
      lend_active <= 1'b1;
      lent <= lane_idle;
    end else if (lend_active && lane_idle[lend_lane]) begin
      lend_active <= 1'b0;
      lent <= '0;
    end
  end

  assert property (@(posedge clk) disable iff (rst) (lent & ~lane_idle) == '0);

  always_ff @(posedge clk) begin
    if (lend_grant) begin
      lend_lane <= first_waiting;
      lend_segments <= next_segments;
      lent_segment <= next_segment;
      segment_store <= next_store;
    end
  end

  // lanes
  // requester port 0 is the dispatcher's, and lane n has port 2n + 1 for the vertex banks and 2n + 2 for the edge banks
  logic [LANES-1:0] lane_error;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    localparam int VERTEX_PORT = 2 * lane + 1;
    localparam int EDGE_PORT = 2 * lane + 2;

    logic       borrows;
    logic [2:0] segments;
    logic [1:0] fetch_store;

    assign req_op[EDGE_PORT*OP_BITS +: OP_BITS] = OP_EREAD;
    assign req_data[EDGE_PORT*DATA_BITS +: DATA_BITS] = '0;

    assign borrows = lend_active && lend_lane == 2'(lane);
    assign segments = borrows ? lend_segments : 3'd1;
    assign fetch_store = borrows ? segment_store[fetch_index[lane][12:11]] : 2'(lane);
    assign fetch_record[lane] = store_record[fetch_store];

    ufd_peel_lane u_lane (
      .clk               (clk),
      .rst               (rst),
      .scan_en           (scan_en),
      .base_slot         (window_base),
      .final_slide       (window_final),
      .start             (lane_start[lane]),
      .start_vertex      (start_vertex),
      .segments          (segments),
      .idle              (lane_idle[lane]),
      .waiting           (lane_waiting[lane]),
      .vertex_req_valid  (req_valid[VERTEX_PORT]),
      .vertex_req_op     (req_op[VERTEX_PORT*OP_BITS +: OP_BITS]),
      .vertex_req_addr   (req_addr[VERTEX_PORT*ADDR_BITS +: ADDR_BITS]),
      .vertex_req_data   (req_data[VERTEX_PORT*DATA_BITS +: DATA_BITS]),
      .vertex_req_grant  (req_grant[VERTEX_PORT]),
      .vertex_resp_valid (resp_valid[VERTEX_PORT]),
      .vertex_resp_data  (resp_data[VERTEX_PORT*RESP_BITS +: RESP_BITS]),
      .edge_req_valid    (req_valid[EDGE_PORT]),
      .edge_req_addr     (req_addr[EDGE_PORT*ADDR_BITS +: ADDR_BITS]),
      .edge_req_grant    (req_grant[EDGE_PORT]),
      .edge_resp_valid   (resp_valid[EDGE_PORT]),
      .edge_resp_data    (resp_data[EDGE_PORT*RESP_BITS +: RESP_BITS]),
      .flip_valid        (flip_valid[lane]),
      .flip_qubit        (flip_qubit[lane*QUBIT_BITS +: QUBIT_BITS]),
      .carry_valid       (carry_valid[lane]),
      .carry_check       (carry_check[lane*CHECK_BITS +: CHECK_BITS]),
      .peel_error        (lane_error[lane]),
      .append_valid      (append_valid[lane]),
      .append_index      (append_index[lane]),
      .append_record     (append_record[lane]),
      .fetch_read        (fetch_read[lane]),
      .fetch_index       (fetch_index[lane]),
      .fetch_record      (fetch_record[lane])
    );
  end

  // peel errors
  // an error waits in a flag while a lower lane's error is passed on, so that each one gives a pulse
  logic [LANES-1:0] error_pending;
  logic [LANES-1:0] error_next;
  logic [LANES-1:0] error_pick;

  assign error_next = error_pending | lane_error;
  assign error_pick = error_next & ~(error_next - 1'b1);

  always_ff @(posedge clk) begin
    if (rst) begin
      error_pending <= '0;
      peel_error <= 1'b0;
    end else begin
      error_pending <= error_next & ~error_pick;
      peel_error <= error_next != '0;
    end
  end

  // store port of the lane that borrows
  logic                    lend_append_valid;
  logic [12:0]             lend_append_index;
  logic [RECORD_WIDTH-1:0] lend_append_record;
  logic                    lend_fetch_read;
  logic [12:0]             lend_fetch_index;

  assign lend_append_valid = append_valid[lend_lane];
  assign lend_append_index = append_index[lend_lane];
  assign lend_append_record = append_record[lend_lane];
  assign lend_fetch_read = fetch_read[lend_lane];
  assign lend_fetch_index = fetch_index[lend_lane];

  // forest stores
  for (genvar store = 0; store < LANES; store++) begin : g_store
    logic                                   port_append_valid;
    logic [12:0]                            port_append_index;
    logic [RECORD_WIDTH-1:0]                port_append_record;
    logic                                   port_fetch_read;
    logic [12:0]                            port_fetch_index;
    logic [1:0]                             segment;
    logic                                   append_hit;
    logic                                   read_hit;
    logic                                   write_pending;
    logic [7:0]                             write_word;
    logic [SLOTS_PER_WORD*RECORD_WIDTH-1:0] buffer;
    logic [SLOTS_PER_WORD*RECORD_WIDTH-1:0] rdata;

    assign port_append_valid = lent[store] ? lend_append_valid : append_valid[store];
    assign port_append_index = lent[store] ? lend_append_index : append_index[store];
    assign port_append_record = lent[store] ? lend_append_record : append_record[store];
    assign port_fetch_read = lent[store] ? lend_fetch_read : fetch_read[store];
    assign port_fetch_index = lent[store] ? lend_fetch_index : fetch_index[store];
    assign segment = lent[store] ? lent_segment[store] : 2'd0;
    assign append_hit = port_append_valid && port_append_index[12:11] == segment;
    assign read_hit = port_fetch_read && port_fetch_index[12:11] == segment;

    // assembly word
    for (genvar slot = 0; slot < SLOTS_PER_WORD; slot++) begin : g_slot
      logic                    slot_clock;
      logic [RECORD_WIDTH-1:0] record;

      ufd_clock_gate u_gate (
        .clk         (clk),
        .enable      (append_hit && port_append_index[2:0] == 3'(slot)),
        .test_enable (scan_en),
        .gclk        (slot_clock)
      );

      always_ff @(posedge slot_clock) begin
        record <= port_append_record;
      end

      assign buffer[slot*RECORD_WIDTH +: RECORD_WIDTH] = record;
    end

    // each append rewrites its word one cycle later, so every record is read from the macro
    always_ff @(posedge clk) begin
      if (rst)
        write_pending <= 1'b0;
      else
        write_pending <= append_hit;
    end

    always_ff @(posedge clk) begin
      if (append_hit)
        write_word <= port_append_index[10:3];
    end

    ufd_sram_256x128 u_store (
      .clk   (clk),
      .ce    (write_pending || read_hit),
      .we    (write_pending),
      .addr  (write_pending ? write_word : port_fetch_index[10:3]),
      .wdata (buffer),
      .rdata (rdata)
    );

    assign store_record[store] = rdata[port_fetch_index[2:0]*RECORD_WIDTH +: RECORD_WIDTH];

    assert property (@(posedge clk) disable iff (rst) !(write_pending && read_hit));
  end

endmodule
