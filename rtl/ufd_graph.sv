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

  // slot and check from the vertex index
  logic [5:0]  slot;
  logic [12:0] slot_base;

  always_comb begin
    slot = '0;
    for (int s = 1; s < SLOTS; s++) begin
      if (vertex >= 13'(s * CHECKS)) begin
        slot = 6'(s);
      end
    end
  end

  assign slot_base = 13'(slot) * 13'd144;
  assign check = 8'(vertex - slot_base);

  // check row and column
  logic [3:0] row;
  logic [3:0] column;
  logic       odd_row;

  always_comb begin
    row = '0;
    for (int r = 1; r < 16; r++) begin
      if (check >= 8'(r * 9)) begin
        row = 4'(r);
      end
    end
  end

  assign column = 4'(check - 8'(row) * 8'd9);
  assign odd_row = ~row[0];

  // age in the window
  logic [6:0] age_raw;

  assign age_raw = {1'b0, slot} - {1'b0, base_slot};
  assign age = age_raw[6] ? 6'(age_raw + 7'd34) : age_raw[5:0];

  // space directions
  logic west_edge;
  logic east_edge;
  logic north_row;
  logic south_row;
  logic [8:0] qubit_north;

  assign west_edge = (column == 4'd0) && !odd_row;
  assign east_edge = (column == 4'd8) && odd_row;
  assign north_row = (row == 4'd0);
  assign south_row = (row == 4'd15);
  assign qubit_north = 9'(row) * 9'd17 + 9'({column, 1'b0}) + 9'(odd_row);

  logic signed [5:0] offset;

  always_comb begin
    exists = 1'b0;
    boundary = 1'b0;
    time_edge = 1'b0;
    offset = '0;
    qubit = '0;
    neighbour = vertex;
    edge_index = '0;
    edge_age = age;

    case (dir)
      DIR_NW: begin
        exists = !west_edge;
        boundary = north_row;
        offset = -6'sd10 + 6'(odd_row);
        qubit = qubit_north - 9'd1;
      end
      DIR_NE: begin
        exists = !east_edge;
        boundary = north_row;
        offset = -6'sd9 + 6'(odd_row);
        qubit = qubit_north;
      end
      DIR_SW: begin
        exists = !west_edge;
        boundary = south_row;
        offset = 6'sd8 + 6'(odd_row);
        qubit = qubit_north + 9'd16;
      end
      DIR_SE: begin
        exists = !east_edge;
        boundary = south_row;
        offset = 6'sd9 + 6'(odd_row);
        qubit = qubit_north + 9'd17;
      end
      DIR_PAST: begin
        exists = (age != 6'd0);
        time_edge = 1'b1;
        edge_age = age - 6'd1;
      end
      DIR_FUTURE: begin
        exists = (age != 6'(SLOTS - 1));
        time_edge = 1'b1;
      end
      default: begin
        exists = 1'b0;
      end
    endcase

    if (dir < DIR_PAST) begin
      neighbour = 13'(vertex + 13'(signed'(offset)));
      edge_index = 14'(slot) * 14'd289 + 14'(qubit);
    end

    if (dir == DIR_PAST) begin
      neighbour = (slot == 6'd0) ? 13'(vertex + 13'd4752) : 13'(vertex - 13'd144);
      edge_index = 14'd9826 + 14'(neighbour);
    end

    if (dir == DIR_FUTURE) begin
      neighbour = (slot == 6'(SLOTS - 1)) ? 13'(check) : 13'(vertex + 13'd144);
      edge_index = 14'd9826 + 14'(vertex);
    end
  end

  assign reverse = (dir < DIR_PAST) ? 3'd3 - dir : {dir[2:1], ~dir[0]};

endmodule
