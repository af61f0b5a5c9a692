module ufd_output
  import ufd_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          scan_en,
  input  logic                          acc_clear,
  input  logic [LANES-1:0]              flip_valid,
  input  logic [LANES*QUBIT_BITS-1:0]   flip_qubit,
  input  logic                          commit,
  input  logic [7:0]                    commit_round,
  output logic                          out_free,
  output logic                          cor_valid,
  input  logic                          cor_ready,
  output logic [QUBITS-1:0]             cor_flip,
  output logic [7:0]                    cor_round
);

  logic [QUBITS-1:0] accumulator;
  logic [QUBITS-1:0] toggles;
  logic [QUBITS-1:0] flipped;
  logic              accumulator_enable;
  logic              accumulator_clock;
  logic              output_clock;

  // flips of this cycle
  always_comb begin
    toggles = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int q = 0; q < QUBITS; q++) begin
        if (flip_valid[lane] && flip_qubit[lane*QUBIT_BITS +: QUBIT_BITS] == QUBIT_BITS'(q))
          toggles[q] = ~toggles[q];
      end
    end
  end

  assign flipped = accumulator ^ toggles;

  // flip accumulator
  assign accumulator_enable = rst | acc_clear | (|flip_valid);

  ufd_clock_gate u_accumulator_gate (
    .clk         (clk),
    .enable      (accumulator_enable),
    .test_enable (scan_en),
    .gclk        (accumulator_clock)
  );

  always_ff @(posedge accumulator_clock) begin
    if (rst || acc_clear)
      accumulator <= '0;
    else
      accumulator <= flipped;
  end

  // output register
  ufd_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (commit),
    .test_enable (scan_en),
    .gclk        (output_clock)
  );

  always_ff @(posedge output_clock) begin
    cor_flip <= flipped;
    cor_round <= commit_round;
  end

  always_ff @(posedge clk) begin
    if (rst)
      cor_valid <= 1'b0;
    else if (commit)
      cor_valid <= 1'b1;
    else if (cor_ready)
      cor_valid <= 1'b0;
  end

  assign out_free = !cor_valid;

endmodule
