module ufd_engine_arbiter #(
  parameter int WIDTH = 8,
  parameter int INDEX_BITS = 3
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic [WIDTH-1:0]      request,
  input  logic                  advance,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] grant_index
);

  // Requests after the last grant come first. The register holds that mask rather than
  // the last grant, so that the grant does not wait on a prefix of the last one.
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] after_grant;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] masked_first;
  logic [WIDTH-1:0] request_first;

  assign masked = request & after_last;

  always_comb begin
    logic masked_seen;
    logic request_seen;
    masked_seen = 1'b0;
    request_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      masked_first[i] = masked[i] && !masked_seen;
      request_first[i] = request[i] && !request_seen;
      masked_seen = masked_seen || masked[i];
      request_seen = request_seen || request[i];
    end
  end

  assign grant = (masked != '0) ? masked_first : request_first;

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_grant[i] = seen;
      seen = seen || grant[i];
    end
  end

  // the index is encoded from the grant so that muxes on it stay trees
  always_comb begin
    grant_index = '0;
    for (int i = 0; i < WIDTH; i++) begin
      if (grant[i]) begin
        grant_index = grant_index | INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last <= '0;
    end else if (advance) begin
      after_last <= after_grant;
    end
  end

endmodule
