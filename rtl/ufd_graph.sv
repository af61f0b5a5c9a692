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
  output logic [12:0] neighbour_base,
  output logic [4:0]  neighbour_offset,
  output logic [13:0] edge_base,
  output logic [8:0]  edge_offset,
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
    .neighbour        (neighbour),
    .edge_index       (edge_index),
    .neighbour_base   (neighbour_base),
    .neighbour_offset (neighbour_offset),
    .edge_base        (edge_base),
    .edge_offset      (edge_offset),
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

  // vertex = 144 slot + check and 144 = 16 x 9, so vertex[12:4] = 9 slot + check[7:4]
  logic [8:0] upper;
  logic [3:0] low;

  assign upper = vertex[12:4];
  assign low = vertex[3:0];

  // Slot and sixteenths are decoded one-hot, so that the check table and the slot bases
  // read them in parallel. Upper values past the window decode as slot 0 and sixteenths 0.
  logic             in_window;
  logic [SLOTS-1:0] slot_hot;
  logic [8:0]       sixteenths_hot;
  logic [5:0]       slot;
  logic [3:0]       sixteenths;
  logic [7:0]       check;

  assign in_window = upper < 9'(VERTICES / 16);

  always_comb begin
    slot_hot = '0;
    for (int value = 0; value < VERTICES / 16; value++) begin
      slot_hot[value / 9] |= upper == 9'(value);
    end
    slot_hot[0] |= !in_window;
  end

  // upper = 64 a + 8 b + c, and modulo 9 64 is 1 and 8 is -1, so the sixteenths are
  // a + (c - b) modulo 9, from three small decoders
  logic [7:0] a_hot;
  logic [7:0] b_hot;
  logic [7:0] c_hot;
  logic [8:0] difference_hot;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      a_hot[i] = upper[8:6] == 3'(i);
      b_hot[i] = upper[5:3] == 3'(i);
      c_hot[i] = upper[2:0] == 3'(i);
    end
    difference_hot = '0;
    for (int b = 0; b < 8; b++) begin
      for (int c = 0; c < 8; c++) begin
        difference_hot[(c - b + 9) % 9] |= b_hot[b] && c_hot[c];
      end
    end
    sixteenths_hot = '0;
    for (int a = 0; a < 8; a++) begin
      for (int d = 0; d < 9; d++) begin
        sixteenths_hot[(a + d) % 9] |= in_window && a_hot[a] && difference_hot[d];
      end
    end
    sixteenths_hot[0] |= !in_window;
  end

  always_comb begin
    slot = '0;
    for (int s = 0; s < SLOTS; s++) begin
      slot |= slot_hot[s] ? 6'(s) : 6'd0;
    end
    sixteenths = '0;
    for (int j = 0; j < 9; j++) begin
      sixteenths |= sixteenths_hot[j] ? 4'(j) : 4'd0;
    end
  end

  assign check = {sixteenths, low};

  // check position by table
  always_comb begin
    place.west_edge = 1'b0;
    place.east_edge = 1'b0;
    place.north_row = 1'b0;
    place.south_row = 1'b0;
    place.odd_row = 1'b0;
    place.qubit_north = '0;
    for (int k = 0; k < CHECKS; k++) begin
      logic hit;
      hit = sixteenths_hot[k / 16] && (low == 4'(k % 16));
      place.odd_row |= hit && ((k / 9) % 2 == 0);
      place.west_edge |= hit && (k % 9 == 0) && ((k / 9) % 2 == 1);
      place.east_edge |= hit && (k % 9 == 8) && ((k / 9) % 2 == 0);
      place.north_row |= hit && (k / 9 == 0);
      place.south_row |= hit && (k / 9 == 15);
      place.qubit_north |= hit ? 9'(17 * (k / 9) + 2 * (k % 9) + ((k / 9) % 2 == 0 ? 1 : 0)) : 9'd0;
    end
  end

  // slot bases by table
  always_comb begin
    place.space_base = '0;
    for (int s = 0; s < SLOTS; s++) begin
      place.space_base |= slot_hot[s] ? 14'(QUBITS * s) : 14'd0;
    end
  end

  // age in the window, with the wrapped difference formed beside the plain one
  logic [6:0] age_raw;
  logic [6:0] age_wrapped;

  assign age_raw = {1'b0, slot} - {1'b0, base_slot};
  assign age_wrapped = {1'b0, slot} + (7'd34 - {1'b0, base_slot});
  assign place.age = age_raw[6] ? age_wrapped[5:0] : age_raw[5:0];

  // neighbours in time, nine steps of the upper bits
  logic [8:0] upper_past;
  logic [8:0] upper_future;

  assign upper_past = slot_hot[0] ? upper + 9'(VERTICES / 16 - 9) : upper - 9'd9;
  assign upper_future = upper + 9'd9;
  assign place.past_vertex = {upper_past, low};
  assign place.future_vertex = slot_hot[SLOTS - 1] ? 13'(check) : {upper_future, low};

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
  output logic [12:0]  neighbour_base,
  output logic [4:0]   neighbour_offset,
  output logic [13:0]  edge_base,
  output logic [8:0]   edge_offset,
  output logic [8:0]   qubit,
  output logic [5:0]   edge_age,
  output logic [2:0]   reverse
);

  // Space neighbours are formed for both row parities, so that the late row parity only
  // picks one, and the space edge index is one three-input sum. The sum needs no 9-bit
  // wrap of the qubit, because the north qubit of every check lies between 1 and 271.
  logic [4:0]  offset_odd;
  logic [4:0]  offset_even;
  logic [8:0]  qubit_step;
  logic [12:0] neighbour_odd;
  logic [12:0] neighbour_even;
  logic [13:0] space_edge;

  always_comb begin
    case (dir)
      DIR_NW: begin
        offset_odd = -5'sd9;
        offset_even = -5'sd10;
        qubit_step = -9'sd1;
      end
      DIR_NE: begin
        offset_odd = -5'sd8;
        offset_even = -5'sd9;
        qubit_step = 9'd0;
      end
      DIR_SW: begin
        offset_odd = 5'sd9;
        offset_even = 5'sd8;
        qubit_step = 9'd16;
      end
      default: begin
        offset_odd = 5'sd10;
        offset_even = 5'sd9;
        qubit_step = 9'd17;
      end
    endcase
  end

  assign neighbour_odd = place.vertex + {{8{offset_odd[4]}}, offset_odd};
  assign neighbour_even = place.vertex + {{8{offset_even[4]}}, offset_even};

  assign space_edge = place.space_base + 14'(place.qubit_north) + {{5{qubit_step[8]}}, qubit_step};

  // direction select
  always_comb begin
    exists = 1'b0;
    boundary = 1'b0;
    time_edge = 1'b0;
    qubit = place.qubit_north + qubit_step;
    neighbour = place.odd_row ? neighbour_odd : neighbour_even;
    edge_index = space_edge;
    edge_age = place.age;

    case (dir)
      DIR_NW: begin
        exists = !place.west_edge;
        boundary = place.north_row;
      end
      DIR_NE: begin
        exists = !place.east_edge;
        boundary = place.north_row;
      end
      DIR_SW: begin
        exists = !place.west_edge;
        boundary = place.south_row;
      end
      DIR_SE: begin
        exists = !place.east_edge;
        boundary = place.south_row;
      end
      DIR_PAST: begin
        exists = (place.age != 6'd0);
        time_edge = 1'b1;
        qubit = place.qubit_north;
        neighbour = place.past_vertex;
        edge_index = 14'(SPACE_EDGES) + 14'(place.past_vertex);
        edge_age = place.age - 6'd1;
      end
      DIR_FUTURE: begin
        exists = (place.age != 6'(SLOTS - 1));
        time_edge = 1'b1;
        qubit = place.qubit_north;
        neighbour = place.future_vertex;
        edge_index = 14'(SPACE_EDGES) + 14'(place.vertex);
      end
      default: begin
        exists = 1'b0;
        qubit = place.qubit_north;
        neighbour = place.vertex;
        edge_index = 14'(SPACE_EDGES) + 14'(place.vertex);
      end
    endcase
  end

  assign reverse = (dir < DIR_PAST) ? 3'd3 - dir : {dir[2:1], ~dir[0]};

  // the same neighbour and edge index in two parts each, for a user that adds them behind
  // a register. The late row parity and north qubit then enter no carry chain ahead of it.
  logic space_dir;

  assign space_dir = dir < DIR_PAST;
  assign neighbour_base = (dir == DIR_PAST) ? place.past_vertex
                        : ((dir == DIR_FUTURE) ? place.future_vertex : place.vertex);
  assign neighbour_offset = !space_dir ? 5'd0 : (place.odd_row ? offset_odd : offset_even);
  assign edge_base = space_dir ? place.space_base + {{5{qubit_step[8]}}, qubit_step}
                   : 14'(SPACE_EDGES) + 14'((dir == DIR_PAST) ? place.past_vertex : place.vertex);
  assign edge_offset = space_dir ? place.qubit_north : 9'd0;

endmodule
