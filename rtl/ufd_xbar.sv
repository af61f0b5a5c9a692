module ufd_xbar
  import ufd_pkg::*;
#(
  parameter int REQUESTERS = 10,
  parameter int ID_BITS = 4
) (
  input  logic                            clk,
  input  logic                            rst,
  input  logic [REQUESTERS-1:0]           req_valid,
  input  logic [REQUESTERS*OP_BITS-1:0]   req_op,
  input  logic [REQUESTERS*ADDR_BITS-1:0] req_addr,
  input  logic [REQUESTERS*DATA_BITS-1:0] req_data,
  output logic [REQUESTERS-1:0]           req_grant,
  output logic [REQUESTERS-1:0]           resp_valid,
  output logic [REQUESTERS*RESP_BITS-1:0] resp_data,
  output logic [TARGETS-1:0]              st_valid,
  output logic [TARGETS*OP_BITS-1:0]      st_op,
  output logic [TARGETS*ADDR_BITS-1:0]    st_addr,
  output logic [TARGETS*DATA_BITS-1:0]    st_data,
  output logic [TARGETS*ID_BITS-1:0]      st_id,
  input  logic [TARGETS-1:0]              bank_ready,
  input  logic [TARGETS-1:0]              rd_valid,
  input  logic [TARGETS*RESP_BITS-1:0]    rd_data,
  input  logic [TARGETS*ID_BITS-1:0]      rd_id
);

  function automatic logic [REQUESTERS-1:0] spread(input logic [REQUESTERS-1:0] bits, input int first, input int last);
    logic [REQUESTERS-1:0] seen;
    seen = bits;
    for (int span = first; span < last; span = span * 2) begin
      seen = seen | (seen << span);
    end
    return seen;
  endfunction

  function automatic logic [ID_BITS-1:0] encode(input logic [REQUESTERS-1:0] one_hot);
    logic [ID_BITS-1:0] index;
    index = '0;
    for (int i = 0; i < REQUESTERS; i++) begin
      if (one_hot[i]) begin
        index = index | ID_BITS'(i);
      end
    end
    return index;
  endfunction

  // target decode
  logic [TARGETS-1:0] request_target [REQUESTERS];

  for (genvar r = 0; r < REQUESTERS; r++) begin : g_decode
    logic [OP_BITS-1:0]   op;
    logic [ADDR_BITS-1:0] addr;
    logic [3:0]           target;

    assign op = req_op[r*OP_BITS +: OP_BITS];
    assign addr = req_addr[r*ADDR_BITS +: ADDR_BITS];
    assign target = op_is_edge(op) ? {2'b10, addr[1:0]} : {1'b0, addr[2:0]};

    always_comb begin
      request_target[r] = '0;
      request_target[r][target] = req_valid[r];
    end
  end

  // round-robin arbiter and request station per target
  logic [REQUESTERS-1:0] grant [TARGETS];

  for (genvar t = 0; t < TARGETS; t++) begin : g_target
    logic [REQUESTERS-1:0] requests;
    logic [REQUESTERS-1:0] masked;
    logic [REQUESTERS-1:0] masked_higher;
    logic [REQUESTERS-1:0] requests_higher;
    logic                  masked_any;
    logic                  granted;
    logic [REQUESTERS-1:0] priority_mask;
    logic [OP_BITS-1:0]    op;
    logic [ADDR_BITS-1:0]  addr;
    logic [DATA_BITS-1:0]  data;

    always_comb begin
      for (int r = 0; r < REQUESTERS; r++) begin
        requests[r] = request_target[r][t];
      end
    end

    assign masked = requests & priority_mask;

    // requests below each position, a parallel prefix in two steps; the first step is kept,
    // since without the cut abc folds the prefix back into one chain of oa21 cells, which
    // meets its delay target without wires but not once placed
    (* keep *) logic [REQUESTERS-1:0] masked_group;
    (* keep *) logic [REQUESTERS-1:0] requests_group;

    assign masked_group = spread(masked, 1, 4);
    assign requests_group = spread(requests, 1, 4);
    assign masked_higher = spread(masked_group, 4, REQUESTERS) << 1;
    assign requests_higher = spread(requests_group, 4, REQUESTERS) << 1;
    assign masked_any = masked != '0;

    // bank_ready is the same for every requester of the bank, so it gates the grant
    // after the arbiter instead of every request ahead of it
    assign granted = bank_ready[t] && (requests != '0);
    assign grant[t] = {REQUESTERS{bank_ready[t]}}
                    & (masked_any ? (masked & ~masked_higher) : (requests & ~requests_higher));

    always_ff @(posedge clk) begin
      if (rst) begin
        priority_mask <= '0;
      end else if (granted) begin
        priority_mask <= masked_any ? masked_higher : requests_higher;
      end
    end

    always_comb begin
      op = '0;
      addr = '0;
      data = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (grant[t][r]) begin
          op = op | req_op[r*OP_BITS +: OP_BITS];
          addr = addr | req_addr[r*ADDR_BITS +: ADDR_BITS];
          data = data | req_data[r*DATA_BITS +: DATA_BITS];
        end
      end
    end

    // request station
    logic                 station_valid;
    logic [OP_BITS-1:0]   station_op;
    logic [ADDR_BITS-1:0] station_addr;
    logic [DATA_BITS-1:0] station_data;
    logic [ID_BITS-1:0]   station_id;

    always_ff @(posedge clk) begin
      if (rst) begin
        station_valid <= 1'b0;
      end else begin
        station_valid <= granted;
      end
    end

    always_ff @(posedge clk) begin
      if (granted) begin
        station_op <= op;
        station_addr <= addr;
        station_data <= data;
        station_id <= encode(grant[t]);
      end
    end

    assign st_valid[t] = station_valid;
    assign st_op[t*OP_BITS +: OP_BITS] = station_op;
    assign st_id[t*ID_BITS +: ID_BITS] = station_id;

    // the low address bits name the bank, and edge operations carry no data
    if (t < VERTEX_BANKS) begin : g_vertex
      assign st_addr[t*ADDR_BITS +: ADDR_BITS] = {station_addr[ADDR_BITS-1:3], 3'(t)};
      assign st_data[t*DATA_BITS +: DATA_BITS] = station_data;
    end else begin : g_edge
      assign st_addr[t*ADDR_BITS +: ADDR_BITS] = {station_addr[ADDR_BITS-1:2], 2'(t - VERTEX_BANKS)};
      assign st_data[t*DATA_BITS +: DATA_BITS] = '0;
    end
  end

  always_comb begin
    req_grant = '0;
    for (int t = 0; t < TARGETS; t++) begin
      req_grant = req_grant | grant[t];
    end
  end

  // response station per requester
  for (genvar r = 0; r < REQUESTERS; r++) begin : g_response
    logic [TARGETS-1:0]   select;
    logic [RESP_BITS-1:0] data;

    always_comb begin
      data = '0;
      for (int t = 0; t < TARGETS; t++) begin
        select[t] = rd_valid[t] && rd_id[t*ID_BITS +: ID_BITS] == ID_BITS'(r);
        if (select[t]) begin
          data = data | rd_data[t*RESP_BITS +: RESP_BITS];
        end
      end
    end

    logic                 station_valid;
    logic [RESP_BITS-1:0] station_data;

    always_ff @(posedge clk) begin
      if (rst) begin
        station_valid <= 1'b0;
      end else begin
        station_valid <= select != '0;
      end
    end

    always_ff @(posedge clk) begin
      if (select != '0) begin
        station_data <= data;
      end
    end

    assign resp_valid[r] = station_valid;
    assign resp_data[r*RESP_BITS +: RESP_BITS] = station_data;
  end

endmodule
