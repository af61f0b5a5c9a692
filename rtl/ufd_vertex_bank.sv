module ufd_vertex_bank
  import ufd_pkg::*;
#(
  parameter int BANK = 0,
  parameter int ID_BITS = 4
) (
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 clear,
  output logic                 clear_busy,
  input  logic                 st_valid,
  input  logic [OP_BITS-1:0]   st_op,
  input  logic [ADDR_BITS-1:0] st_addr,
  input  logic [DATA_BITS-1:0] st_data,
  input  logic [ID_BITS-1:0]   st_id,
  output logic                 ready,
  output logic                 rd_valid,
  output logic [RESP_BITS-1:0] rd_data,
  output logic [ID_BITS-1:0]   rd_id
);

  localparam int WORD_BITS = 64;
  localparam int LANES_PER_WORD = 3;
  localparam int LAST_WORD = BANK_WORDS - 1;
  localparam logic [2:0] BANK_BITS = 3'(BANK);

  // bank index to word and lane: quotient and remainder of a division by three
  function automatic logic [9:0] divide_by_three(input logic [9:0] dividend);
    logic [1:0] remainder;
    logic [2:0] partial;
    logic [9:0] quotient;
    remainder = 2'd0;
    for (int i = 9; i >= 0; i--) begin
      partial = {remainder, dividend[i]};
      quotient[i] = partial >= 3'd3;
      remainder = quotient[i] ? 2'(partial - 3'd3) : partial[1:0];
    end
    return {quotient[7:0], remainder};
  endfunction

  logic [9:0] station_index;
  logic [9:0] station_division;
  logic [7:0] station_word;

  assign station_index = st_addr[VERTEX_BITS-1:3];
  assign station_division = divide_by_three(station_index);
  assign station_word = station_division[9:2];

  // clear sequence
  logic       clearing;
  logic       clearing_next;
  logic [7:0] clear_word;
  logic [9:0] clear_index;
  logic       clear_write;
  logic [WORD_BITS-1:0] clear_data;

  always_comb begin
    clear_data = '0;
    if (clear_word < 8'(RECORD_WORDS)) begin
      for (int lane = 0; lane < LANES_PER_WORD; lane++) begin
        clear_data[RECORD_BITS*lane +: VERTEX_BITS] = {clear_index + 10'(lane), BANK_BITS};
      end
    end
  end

  // read stage registers
  logic                 read_valid;
  logic [OP_BITS-1:0]   read_op;
  logic [7:0]           read_word;
  logic [1:0]           read_lane;
  logic [VERTEX_BITS-1:0] read_vertex;
  logic [DATA_BITS-1:0] read_data;
  logic [ID_BITS-1:0]   read_id;
  logic                 forward;

  // write buffer
  logic                 buffer_valid;
  logic [7:0]           buffer_word;
  logic [WORD_BITS-1:0] buffer_data;

  // sram port: write buffer, then station read, then clear
  logic                 sram_ce;
  logic                 sram_we;
  logic [7:0]           sram_addr;
  logic [WORD_BITS-1:0] sram_wdata;
  logic [WORD_BITS-1:0] sram_rdata;

  assign clear_write = clearing && !buffer_valid && !st_valid;

  always_comb begin
    sram_ce = buffer_valid || st_valid || clearing;
    sram_we = !st_valid || buffer_valid;
    sram_addr = clear_word;
    sram_wdata = clear_data;
    if (buffer_valid) begin
      sram_addr = buffer_word;
      sram_wdata = buffer_data;
    end else if (st_valid) begin
      sram_addr = station_word;
    end
  end

  ufd_sram_256x64 u_sram (
    .clk   (clk),
    .ce    (sram_ce),
    .we    (sram_we),
    .addr  (sram_addr),
    .wdata (sram_wdata),
    .rdata (sram_rdata)
  );

  always_comb begin
    clearing_next = clearing;
    if (clear) begin
      clearing_next = 1'b1;
    end else if (clear_write && clear_word == 8'(LAST_WORD)) begin
      clearing_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      clearing <= 1'b0;
    end else begin
      clearing <= clearing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      clear_word <= 8'd0;
      clear_index <= 10'd0;
    end else if (clear_write) begin
      clear_word <= clear_word + 8'd1;
      clear_index <= clear_index + 10'd3;
    end
  end

  assign clear_busy = clearing;

  // not ready while the read stage holds a writing op
  always_ff @(posedge clk) begin
    if (rst) begin
      ready <= 1'b1;
    end else begin
      ready <= !(st_valid && op_writes(st_op)) && !clearing_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= st_valid;
    end
  end

  // the station op reads the word before the write buffer lands in it
  always_ff @(posedge clk) begin
    if (rst) begin
      forward <= 1'b0;
    end else begin
      forward <= st_valid && read_valid && op_writes(read_op) && station_word == read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      read_op <= st_op;
      read_word <= station_word;
      read_lane <= station_division[1:0];
      read_vertex <= {st_addr[VERTEX_BITS-1:3], BANK_BITS};
      read_data <= st_data;
      read_id <= st_id;
    end
  end

  // lane select
  logic [WORD_BITS-1:0]   word;
  logic [RECORD_BITS-1:0] record;

  assign word = forward ? buffer_data : sram_rdata;

  always_comb begin
    case (read_lane)
      2'd1:    record = word[RECORD_BITS +: RECORD_BITS];
      2'd2:    record = word[2*RECORD_BITS +: RECORD_BITS];
      default: record = word[0 +: RECORD_BITS];
    endcase
  end

  // modify
  logic [VERTEX_BITS-1:0] parent;
  logic [3:0]             rank;
  logic                   root;
  logic                   rank_match;
  logic [3:0]             rank_merged;
  logic [RECORD_BITS-1:0] record_next;
  logic                   flag;
  logic [WORD_BITS-1:0]   word_next;

  assign parent = record[REC_PARENT_LSB +: VERTEX_BITS];
  assign rank = record[REC_RANK_LSB +: 4];
  assign root = parent == read_vertex;
  assign rank_match = rank == read_data[REC_RANK_LSB +: 4];
  assign rank_merged = (read_data[2] && rank != 4'd15) ? rank + 4'd1 : rank;

  always_comb begin
    record_next = record;
    flag = 1'b0;
    case (read_op)
      OP_COMPRESS: begin
        if (!root) begin
          record_next[REC_PARENT_LSB +: VERTEX_BITS] = read_data[VERTEX_BITS-1:0];
        end
      end
      OP_LINK: begin
        flag = root && rank_match;
        if (flag) begin
          record_next[REC_PARENT_LSB +: VERTEX_BITS] = read_data[VERTEX_BITS-1:0];
        end
      end
      OP_MERGE: begin
        flag = root;
        if (root) begin
          record_next[REC_PARITY] = record[REC_PARITY] ^ read_data[0];
          record_next[REC_CONTACT] = record[REC_CONTACT] | read_data[1];
          record_next[REC_RANK_LSB +: 4] = rank_merged;
        end
      end
      OP_SETDEF: begin
        record_next[REC_DEFECT] = 1'b1;
        record_next[REC_PARITY] = 1'b1;
      end
      OP_TOGGLE: begin
        record_next[REC_DEFECT] = !record[REC_DEFECT];
      end
      OP_VISIT: begin
        flag = !record[REC_MARK];
        if (flag) begin
          record_next[REC_MARK] = 1'b1;
          record_next[REC_RANK_LSB +: 4] = {1'b0, read_data[2:0]};
        end
      end
      default: begin
      end
    endcase
  end

  always_comb begin
    word_next = word;
    case (read_lane)
      2'd1:    word_next[RECORD_BITS +: RECORD_BITS] = record_next;
      2'd2:    word_next[2*RECORD_BITS +: RECORD_BITS] = record_next;
      default: word_next[0 +: RECORD_BITS] = record_next;
    endcase
  end

  // read register and write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      rd_valid <= read_valid;
      buffer_valid <= read_valid && op_writes(read_op);
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rd_id <= read_id;
      rd_data[RESP_FLAG] <= flag;
      rd_data[RECORD_BITS-1:0] <= record;
      buffer_word <= read_word;
      buffer_data <= word_next;
    end
  end

  // the single sram port never sees a station read and a write-back together
  assert property (@(posedge clk) disable iff (rst) !(st_valid && buffer_valid));

endmodule
