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

  graph_place_t place;

  ufd_graph_decode u_decode (
    .vertex    (vertex),
    .base_slot (base_slot),
    .place     (place)
  );

  ufd_graph_select u_select (
    .place      (place),
    .dir        (dir),
    .exists     (exists),
    .boundary   (boundary),
    .time_edge  (time_edge),
    .neighbour  (neighbour),
    .edge_index (edge_index),
    .qubit      (qubit),
    .edge_age   (edge_age),
    .reverse    (reverse)
  );

  assign check = place.check;
  assign age = place.age;

endmodule

module ufd_graph_decode
  import ufd_pkg::*;
(
  input  logic [12:0]  vertex,
  input  logic [5:0]   base_slot,
  output graph_place_t place
);

  // slot and check by table
  // vertex = 144 slot + check and 144 = 16 x 9, so vertex[12:4] = 9 slot + check[7:4]
  logic [5:0] slot;
  logic [3:0] sixteenths;
  logic [7:0] check;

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
  always_comb begin
    place.west_edge = 1'b0;
    place.east_edge = 1'b0;
    place.north_row = 1'b0;
    place.south_row = 1'b0;
    place.odd_row = 1'b0;
    place.qubit_north = '0;
    for (int k = 0; k < CHECKS; k++) begin
      if (check == 8'(k)) begin
        place.odd_row = ((k / 9) % 2) == 0;
        place.west_edge = (k % 9 == 0) && ((k / 9) % 2 == 1);
        place.east_edge = (k % 9 == 8) && ((k / 9) % 2 == 0);
        place.north_row = (k / 9) == 0;
        place.south_row = (k / 9) == 15;
        place.qubit_north = 9'(17 * (k / 9) + 2 * (k % 9) + (((k / 9) % 2) == 0 ? 1 : 0));
      end
    end
  end

  // slot bases by table
  always_comb begin
    place.space_base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (slot == 6'(s)) begin
        place.space_base = 14'(QUBITS * s);
      end
    end
  end

  // age in the window
  logic [6:0] age_raw;

  assign age_raw = {1'b0, slot} - {1'b0, base_slot};
  assign place.age = age_raw[6] ? 6'(age_raw + 7'd34) : age_raw[5:0];

  // neighbours in time
  assign place.past_vertex = (slot == 6'd0) ? 13'(vertex + 13'(VERTICES - CHECKS)) : 13'(vertex - 13'(CHECKS));
  assign place.future_vertex = (slot == 6'(SLOTS - 1)) ? 13'(check) : 13'(vertex + 13'(CHECKS));

  assign place.vertex = vertex;
  assign place.check = check;

endmodule

module ufd_graph_select
  import ufd_pkg::*;
(
  input  graph_place_t place,
  input  logic [2:0]   dir,
  output logic         exists,
  output logic         boundary,
  output logic         time_edge,
  output logic [12:0]  neighbour,
  output logic [13:0]  edge_index,
  output logic [8:0]   qubit,
  output logic [5:0]   edge_age,
  output logic [2:0]   reverse
);

  // direction select
  logic [4:0] offset;

  always_comb begin
    exists = 1'b0;
    boundary = 1'b0;
    time_edge = 1'b0;
    offset = '0;
    qubit = place.qubit_north;
    neighbour = place.vertex;
    edge_index = 14'(SPACE_EDGES) + 14'(place.vertex);
    edge_age = place.age;

    case (dir)
      DIR_NW: begin
        exists = !place.west_edge;
        boundary = place.north_row;
        offset = place.odd_row ? -5'sd9 : -5'sd10;
        qubit = place.qubit_north - 9'd1;
      end
      DIR_NE: begin
        exists = !place.east_edge;
        boundary = place.north_row;
        offset = place.odd_row ? -5'sd8 : -5'sd9;
        qubit = place.qubit_north;
      end
      DIR_SW: begin
        exists = !place.west_edge;
        boundary = place.south_row;
        offset = place.odd_row ? 5'sd9 : 5'sd8;
        qubit = place.qubit_north + 9'd16;
      end
      DIR_SE: begin
        exists = !place.east_edge;
        boundary = place.south_row;
        offset = place.odd_row ? 5'sd10 : 5'sd9;
        qubit = place.qubit_north + 9'd17;
      end
      DIR_PAST: begin
        exists = (place.age != 6'd0);
        time_edge = 1'b1;
        neighbour = place.past_vertex;
        edge_index = 14'(SPACE_EDGES) + 14'(place.past_vertex);
        edge_age = place.age - 6'd1;
      end
      DIR_FUTURE: begin
        exists = (place.age != 6'(SLOTS - 1));
        time_edge = 1'b1;
        neighbour = place.future_vertex;
      end
      default: begin
        exists = 1'b0;
      end
    endcase

    if (dir < DIR_PAST) begin
      neighbour = 13'(place.vertex + {{8{offset[4]}}, offset});
      edge_index = place.space_base + 14'(qubit);
    end
  end

  assign reverse = (dir < DIR_PAST) ? 3'd3 - dir : {dir[2:1], ~dir[0]};

endmodule
