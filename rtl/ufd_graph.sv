module ufd_graph
  import ufd_pkg::*;
(
  input  logic [12:0] vertex,
  input  logic [2:0]  dir,
  input  logic [5:0]  base_slot,
  output logic        exists,
  output logic        boundary,
  output logic        time_edge,
  output logic [12:0] neighbour,
  output logic [13:0] edge_index,
  output logic [8:0]  qubit,
  output logic [7:0]  check,
  output logic [5:0]  age,
  output logic [5:0]  edge_age,
  output logic [2:0]  reverse
);

  // slot and check by table
  // vertex = 144 slot + check and 144 = 16 x 9, so vertex[12:4] = 9 slot + check[7:4]
  logic [5:0] slot;
  logic [3:0] sixteenths;

  always_comb begin
    slot = '0;
    sixteenths = '0;
    for (int upper = 0; upper < VERTICES / 16; upper++) begin
      if (vertex[12:4] == 9'(upper)) begin
        slot = 6'(upper / 9);
        sixteenths = 4'(upper % 9);
      end
    end
  end

  assign check = {sixteenths, vertex[3:0]};

  // check position by table
  logic       west_edge;
  logic       east_edge;
  logic       north_row;
  logic       south_row;
  logic       odd_row;
  logic [8:0] qubit_north;

  always_comb begin
    west_edge = 1'b0;
    east_edge = 1'b0;
    north_row = 1'b0;
    south_row = 1'b0;
    odd_row = 1'b0;
    qubit_north = '0;
    for (int k = 0; k < CHECKS; k++) begin
      if (check == 8'(k)) begin
        odd_row = ((k / 9) % 2) == 0;
        west_edge = (k % 9 == 0) && ((k / 9) % 2 == 1);
        east_edge = (k % 9 == 8) && ((k / 9) % 2 == 0);
        north_row = (k / 9) == 0;
        south_row = (k / 9) == 15;
        qubit_north = 9'(17 * (k / 9) + 2 * (k % 9) + (((k / 9) % 2) == 0 ? 1 : 0));
      end
    end
  end

  // slot bases by table
  logic [13:0] space_base;

  always_comb begin
    space_base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 6'(s)) begin
        space_base = 14'(QUBITS * s);
      end
    end
  end

  // age in the window
  logic [6:0] age_raw;

  assign age_raw = {1'b0, slot} - {1'b0, base_slot};
  assign age = age_raw[6] ? 6'(age_raw + 7'd34) : age_raw[5:0];

  // neighbours in time
  logic [12:0] past_vertex;
  logic [12:0] future_vertex;

  assign past_vertex = (slot == 6'd0) ? 13'(vertex + 13'(VERTICES - CHECKS)) : 13'(vertex - 13'(CHECKS));
  assign future_vertex = (slot == 6'(SLOTS - 1)) ? 13'(check) : 13'(vertex + 13'(CHECKS));

  // direction select
  logic [4:0] offset;

  always_comb begin
    exists = 1'b0;
    boundary = 1'b0;
    time_edge = 1'b0;
    offset = '0;
    qubit = qubit_north;
    neighbour = vertex;
    edge_index = 14'(SPACE_EDGES) + 14'(vertex);
    edge_age = age;

    case (dir)
      DIR_NW: begin
        exists = !west_edge;
        boundary = north_row;
        offset = odd_row ? -5'sd9 : -5'sd10;
        qubit = qubit_north - 9'd1;
      end
      DIR_NE: begin
        exists = !east_edge;
        boundary = north_row;
        offset = odd_row ? -5'sd8 : -5'sd9;
        qubit = qubit_north;
      end
      DIR_SW: begin
        exists = !west_edge;
        boundary = south_row;
        offset = odd_row ? 5'sd9 : 5'sd8;
        qubit = qubit_north + 9'd16;
      end
      DIR_SE: begin
        exists = !east_edge;
        boundary = south_row;
        offset = odd_row ? 5'sd10 : 5'sd9;
        qubit = qubit_north + 9'd17;
      end
      DIR_PAST: begin
        exists = (age != 6'd0);
        time_edge = 1'b1;
        neighbour = past_vertex;
        edge_index = 14'(SPACE_EDGES) + 14'(past_vertex);
        edge_age = age - 6'd1;
      end
      DIR_FUTURE: begin
        exists = (age != 6'(SLOTS - 1));
        time_edge = 1'b1;
        neighbour = future_vertex;
      end
      default: begin
        exists = 1'b0;
      end
    endcase

    if (dir < DIR_PAST) begin
      neighbour = 13'(vertex + {{8{offset[4]}}, offset});
      edge_index = space_base + 14'(qubit);
    end
  end

  assign reverse = (dir < DIR_PAST) ? 3'd3 - dir : {dir[2:1], ~dir[0]};

endmodule
