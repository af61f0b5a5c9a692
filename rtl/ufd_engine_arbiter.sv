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

  logic [WIDTH-1:0] last;
  logic [WIDTH-1:0] after_last;
  logic [WIDTH-1:0] masked;

  // requests after the last grant come first
  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      after_last[i] = seen;
      seen = seen || last[i];
    end
  end

  assign masked = request & after_last;
  assign grant = (masked != '0) ? (masked & (~masked + 1'b1)) : (request & (~request + 1'b1));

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
      last <= WIDTH'(1) << (WIDTH - 1);
    end else if (advance) begin
      last <= grant;
    end
  end

endmodule
