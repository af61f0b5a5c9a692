module ufd_edge_bank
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
  localparam int WORDS = 128;
  localparam int LAST_WORD = WORDS - 1;

  // edge index to word and lane
  logic [6:0] station_word;
  logic [4:0] station_lane;

  assign station_word = st_addr[13:7];
  assign station_lane = st_addr[6:2];

  // clear sequence
  logic       clearing;
  logic       clearing_next;
  logic [6:0] clear_word;
  logic       clear_write;

  // read stage registers
  logic               read_valid;
  logic               read_grow;
  logic [6:0]         read_word;
  logic [4:0]         read_lane;
  logic [ID_BITS-1:0] read_id;
  logic               forward;

  // write buffer
  logic                 buffer_valid;
  logic [6:0]           buffer_word;
  logic [WORD_BITS-1:0] buffer_data;

  // sram port: write buffer, then station read, then clear
  logic                 sram_ce;
  logic                 sram_we;
  logic [6:0]           sram_addr;
  logic [WORD_BITS-1:0] sram_wdata;
  logic [WORD_BITS-1:0] sram_rdata;

  assign clear_write = clearing && !buffer_valid && !st_valid;

  always_comb begin
    sram_ce = buffer_valid || st_valid || clearing;
    sram_we = !st_valid || buffer_valid;
    sram_addr = clear_word;
    sram_wdata = '0;
    if (buffer_valid) begin
      sram_addr = buffer_word;
      sram_wdata = buffer_data;
    end else if (st_valid) begin
      sram_addr = station_word;
    end
  end

  ufd_sram_128x64 u_sram (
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
    end else if (clear_write && clear_word == 7'(LAST_WORD)) begin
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
      clear_word <= 7'd0;
    end else if (clear_write) begin
      clear_word <= clear_word + 7'd1;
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
      forward <= st_valid && read_valid && read_grow && station_word == read_word;
    end
  end

  always_ff @(posedge clk) begin
    if (st_valid) begin
      read_grow <= st_op == OP_GROW;
      read_word <= station_word;
      read_lane <= station_lane;
      read_id <= st_id;
    end
  end

  // lane select
  logic [WORD_BITS-1:0] word;
  logic [1:0]           state;
  logic [1:0]           state_next;
  logic [WORD_BITS-1:0] word_next;

  assign word = forward ? buffer_data : sram_rdata;
  assign state = word[2*read_lane +: 2];

  // grow by one half up to full
  always_comb begin
    state_next = state;
    if (read_grow && !state[1]) begin
      state_next = state + 2'd1;
    end
  end

  always_comb begin
    word_next = word;
    for (int lane = 0; lane < 32; lane++) begin
      if (read_lane == 5'(lane)) begin
        word_next[2*lane +: 2] = state_next;
      end
    end
  end

  // read register and write buffer
  always_ff @(posedge clk) begin
    if (rst) begin
      rd_valid <= 1'b0;
      buffer_valid <= 1'b0;
    end else begin
      rd_valid <= read_valid;
      buffer_valid <= read_valid && read_grow;
    end
  end

  always_ff @(posedge clk) begin
    if (read_valid) begin
      rd_id <= read_id;
      rd_data <= {20'd0, state};
      buffer_word <= read_word;
      buffer_data <= word_next;
    end
  end

  // the single sram port never sees a station read and a write-back together
  assert property (@(posedge clk) disable iff (rst) !(st_valid && buffer_valid));

endmodule
