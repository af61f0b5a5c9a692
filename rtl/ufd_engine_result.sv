module ufd_engine_result
  import ufd_pkg::*;
  import ufd_engine_pkg::*;
(
  input  logic [RESP_BITS-1:0] resp_data,
  input  logic                 root,
  input  logic [3:0]           state,
  input  logic [1:0]           goal,
  input  logic                 boundary,
  input  logic                 path_empty,
  input  logic                 root_contact,
  input  logic                 increment,
  input  logic                 path_clear,
  input  logic                 known,
  input  logic                 known_parity,
  input  logic                 known_contact,

  output logic [3:0]           next_state,
  output logic [2:0]           address_source,
  output logic                 step,
  output logic                 root_found,
  output logic                 other_write,
  output logic                 goal_write,
  output logic [1:0]           goal_next,
  output logic                 keep_write,
  output logic                 keep_next,
  output logic                 regrow,
  output logic                 advance,
  output logic                 parity_write,
  output logic                 parity_next,
  output logic                 contact_next,
  output logic                 increment_clear,
  output logic                 append,
  output logic                 far,
  output logic                 kept
);

  logic       flag;
  logic       parity;
  logic       contact;
  logic [1:0] edge_state;
  logic       find;
  logic       found;
  logic       dropped;

  assign flag = resp_data[RESP_FLAG];
  assign parity = resp_data[REC_PARITY];
  assign contact = resp_data[REC_CONTACT];
  assign edge_state = resp_data[1:0];

  // responses that carry a record on the path of a find
  always_comb begin
    case (state)
      S_READ: find = 1'b1;
      S_MERGE: find = !flag;
      default: find = 1'b0;
    endcase
  end

  // the find is over at its root, or at the response to its last compress
  assign found = (find && root && path_empty) || (state == S_FOUND);

  // a cluster with boundary contact never grows again, so its entries are dropped
  assign dropped = (state == S_FOUND) ? root_contact : contact;

  always_comb begin
    next_state = state;
    address_source = A_HOLD;
    goal_write = 1'b0;
    goal_next = goal;
    keep_write = 1'b0;
    keep_next = 1'b0;
    regrow = 1'b0;
    advance = 1'b0;
    parity_write = 1'b0;
    parity_next = 1'b0;
    contact_next = 1'b0;
    increment_clear = 1'b0;
    append = 1'b0;
    far = 1'b0;
    other_write = 1'b0;
    kept = 1'b0;

    // operation
    case (state)
      S_GROW: begin
        if (edge_state != 2'd1) begin
          regrow = edge_state == 2'd0;
          advance = 1'b1;
        end else if (boundary) begin
          address_source = A_ROOT;
          goal_write = 1'b1;
          goal_next = GOAL_MERGE;
          parity_write = 1'b1;
          contact_next = 1'b1;
          increment_clear = 1'b1;
          next_state = S_READ;
        end else begin
          address_source = A_NEIGHBOUR;
          goal_write = 1'b1;
          goal_next = GOAL_FIRST;
          far = 1'b1;
          next_state = S_READ;
        end
      end
      S_LINK: begin
        goal_write = 1'b1;
        // a merge of even parity, no contact and no rank change is left out
        if (flag && !parity && !contact && !increment) begin
          advance = 1'b1;
        end else if (flag) begin
          parity_write = 1'b1;
          parity_next = parity;
          contact_next = contact;
          address_source = A_OTHER;
          goal_next = GOAL_MERGE;
          next_state = S_MERGE;
        end else begin
          address_source = A_NEIGHBOUR;
          goal_next = GOAL_FIRST;
          next_state = S_READ;
        end
      end
      S_MERGE: begin
        if (flag) begin
          advance = 1'b1;
        end
      end
      default: begin
      end
    endcase

    // find
    if (find && !root) begin
      address_source = A_PARENT;
      next_state = S_READ;
    end
    if (find && root) begin
      next_state = S_FOUND;
      if (goal == GOAL_CHECK) begin
        keep_write = 1'b1;
        keep_next = parity && !contact;
        kept = parity && !contact;
        parity_write = 1'b1;
        parity_next = parity;
        contact_next = contact;
      end
    end

    // the parent is a root already seen in this check pass, so it is not read
    if (find && !root && known) begin
      keep_write = 1'b1;
      keep_next = known_parity && !known_contact;
      kept = known_parity && !known_contact;
      parity_write = 1'b1;
      parity_next = known_parity;
      contact_next = known_contact;
      if (!path_clear) begin
        next_state = S_FOUND;
      end else if (known_contact) begin
        address_source = A_VERTEX;
        next_state = S_FREE;
      end else begin
        address_source = A_VERTEX;
        append = 1'b1;
        next_state = S_FINISH;
      end
    end

    // root found and path compressed
    if (found) begin
      case (goal)
        GOAL_CHECK: begin
          address_source = A_VERTEX;
          append = !dropped;
          next_state = dropped ? S_FREE : S_FINISH;
        end
        GOAL_FIRST: begin
          other_write = 1'b1;
          address_source = A_ROOT;
          goal_write = 1'b1;
          goal_next = GOAL_SECOND;
          next_state = S_READ;
        end
        GOAL_SECOND: begin
          next_state = S_DECIDE;
        end
        default: begin
          next_state = S_MERGE;
        end
      endcase
    end

    // next direction
    if (advance) begin
      next_state = S_GRAPH;
    end
  end

  assign step = find && !root && !known;
  assign root_found = find && root;

endmodule
