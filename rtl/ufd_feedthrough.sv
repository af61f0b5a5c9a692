module ufd_feedthrough (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [7:0]   in_tag,
  input  logic [255:0] in_data,
  output logic         out_valid,
  output logic [7:0]   out_tag,
  output logic [255:0] out_data
);

  logic         west_valid;
  logic [7:0]   west_tag;
  logic [255:0] west_data;
  logic         east_valid;
  logic [7:0]   east_tag;
  logic [255:0] east_data;
  logic         west_gclk;
  logic         east_gclk;

  // the bus is not reset, and its valid flops stay on the free-running clock
  // so that a beat is never repeated
  always_ff @(posedge clk) begin
    west_valid <= in_valid;
    east_valid <= west_valid;
  end

  // west station
  ufd_clock_gate u_gate_west (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gclk        (west_gclk)
  );

  always_ff @(posedge west_gclk) begin
    west_tag <= in_tag;
    west_data <= in_data;
  end

  // east station
  ufd_clock_gate u_gate_east (
    .clk         (clk),
    .enable      (west_valid),
    .test_enable (scan_en),
    .gclk        (east_gclk)
  );

  always_ff @(posedge east_gclk) begin
    east_tag <= west_tag;
    east_data <= west_data;
  end

  assign out_valid = east_valid;
  assign out_tag = east_tag;
  assign out_data = east_data;

endmodule
