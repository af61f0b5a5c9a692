module ufd_regs
  import ufd_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               req,
  input  logic               req_write,
  input  logic [9:0]         req_addr,
  input  logic [31:0]        req_wdata,
  output logic               ack,
  output logic [31:0]        ack_rdata,
  output logic               ack_error,
  output logic               irq_level,
  output logic               cfg_enable,
  output logic [ENGINES-1:0] cfg_engines,
  output logic               flush_pulse,
  input  logic               flush_busy,
  input  logic [6:0]         rounds_held,
  input  logic               round_accepted,
  input  logic               seq_error,
  input  logic               slide_busy,
  input  logic [2:0]         phase,
  input  logic               slide_done,
  input  logic [15:0]        slide_cycles,
  input  logic [15:0]        peel_cycles,
  input  logic [5:0]         grow_rounds,
  input  logic               grow_cap,
  input  logic               peel_error,
  input  logic [3:0]         hop_max [ENGINES],
  input  logic [7:0]         hop_banks [ENGINES]
);

  localparam logic [9:0] ADDR_ID = 10'd0;
  localparam logic [9:0] ADDR_CTRL = 10'd1;
  localparam logic [9:0] ADDR_STATUS = 10'd2;
  localparam logic [9:0] ADDR_ERRORS = 10'd3;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'd4;
  localparam logic [9:0] ADDR_SLIDES = 10'd5;
  localparam logic [9:0] ADDR_SLIDE_CYCLES = 10'd6;
  localparam logic [9:0] ADDR_GROW_ROUNDS = 10'd7;
  localparam logic [9:0] ADDR_OVERFLOWS = 10'd8;
  localparam logic [9:0] ADDR_HOP = 10'd9;
  localparam logic [9:0] ADDR_SEQ_ERRORS = 10'd10;
  localparam logic [9:0] ADDR_ROUNDS = 10'd11;
  localparam logic [31:0] ID_VALUE = 32'h5546_4431;
  localparam logic [6:0] GROWTH_LIMIT = 7'd64;
  localparam int COUNTERS = 3;

  logic        req_sync;
  logic        armed;
  logic        access;
  logic        write;
  logic        mapped;
  logic [31:0] read_data;

  logic [2:0]  errors;
  logic [2:0]  errors_set;
  logic [2:0]  errors_clear;
  logic [2:0]  irq_enable;
  logic [31:0] slides;
  logic [15:0] last_cycles;
  logic [15:0] last_peel;
  logic [6:0]  last_rounds;
  logic        capped;
  logic [31:0] seq_errors;
  logic [31:0] rounds;
  logic [COUNTERS-1:0] count_event;
  logic [COUNTERS-1:0][15:0] count_low;
  logic [COUNTERS-1:0][15:0] count_high;
  logic [COUNTERS-1:0] low_full;
  logic [3:0]  hop_longest;
  logic [7:0]  hop_reached;
  logic [3:0]  longest;
  logic [7:0]  reached;

  // request crossing from pclk
  ufd_sync #(
    .WIDTH (1)
  ) u_req_sync (
    .clk (clk),
    .d   (req),
    .q   (req_sync)
  );

  // a request still high from before the reset is not served
  always_ff @(posedge clk) begin
    if (rst) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end else if (access) begin
      armed <= 1'b0;
    end
  end

  assign access = req_sync & armed & ~ack;
  assign write = access & req_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      ack <= 1'b0;
    end else if (access) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // read mux
  always_comb begin
    read_data = 32'd0;
    mapped = 1'b1;
    case (req_addr)
      ADDR_ID: begin
        read_data = ID_VALUE;
      end
      ADDR_CTRL: begin
        read_data[0] = cfg_enable;
        read_data[1] = flush_busy;
        read_data[8 +: ENGINES] = cfg_engines;
      end
      ADDR_STATUS: begin
        read_data[0] = slide_busy;
        read_data[3:1] = phase;
        read_data[4] = flush_busy;
        read_data[14:8] = rounds_held;
      end
      ADDR_ERRORS: begin
        read_data[2:0] = errors;
      end
      ADDR_IRQ_ENABLE: begin
        read_data[2:0] = irq_enable;
      end
      ADDR_SLIDES: begin
        read_data = slides;
      end
      ADDR_SLIDE_CYCLES: begin
        read_data[15:0] = last_cycles;
        read_data[31:16] = last_peel;
      end
      ADDR_GROW_ROUNDS: begin
        read_data[6:0] = last_rounds;
      end
      // the frontier cannot overflow, so OVERFLOWS keeps its address and reads zero
      ADDR_OVERFLOWS: begin
      end
      ADDR_HOP: begin
        read_data[3:0] = hop_longest;
        read_data[15:8] = hop_reached;
      end
      ADDR_SEQ_ERRORS: begin
        read_data = seq_errors;
      end
      ADDR_ROUNDS: begin
        read_data = rounds;
      end
      default: begin
        mapped = 1'b0;
      end
    endcase
  end

  // not reset, so that an acknowledge in flight at a core reset still carries its data
  always_ff @(posedge clk) begin
    if (access) begin
      ack_rdata <= req_write ? 32'd0 : read_data;
      ack_error <= ~mapped;
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_enable <= 1'b1;
      cfg_engines <= '1;
      irq_enable <= 3'd0;
    end else if (write && req_addr == ADDR_CTRL) begin
      cfg_enable <= req_wdata[0];
      cfg_engines <= req_wdata[8 +: ENGINES];
    end else if (write && req_addr == ADDR_IRQ_ENABLE) begin
      irq_enable <= req_wdata[2:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pulse <= 1'b0;
    end else begin
      flush_pulse <= write & (req_addr == ADDR_CTRL) & req_wdata[1];
    end
  end

  // error flags, a set wins over a clear
  assign errors_set = {peel_error, grow_cap, seq_error};
  assign errors_clear = (write && req_addr == ADDR_ERRORS) ? req_wdata[2:0] : 3'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      errors <= 3'd0;
      irq_level <= 1'b0;
    end else begin
      errors <= (errors & ~errors_clear) | errors_set;
      irq_level <= |(errors & irq_enable);
    end
  end

  // event counters are split in halves so that no 32-bit carry chain sits in one
  // cycle, and low_full marks a low half of all ones so the high half steps with its wrap
  assign count_event = {round_accepted, seq_error, slide_done};

  always_ff @(posedge clk) begin
    if (rst) begin
      count_low <= '0;
      count_high <= '0;
      low_full <= '0;
    end else begin
      for (int counter = 0; counter < COUNTERS; counter++) begin
        if (count_event[counter]) begin
          count_low[counter] <= count_low[counter] + 16'd1;
          low_full[counter] <= count_low[counter] == 16'hfffe;
          if (low_full[counter]) begin
            count_high[counter] <= count_high[counter] + 16'd1;
          end
        end
      end
    end
  end

  assign slides = {count_high[0], count_low[0]};
  assign seq_errors = {count_high[1], count_low[1]};
  assign rounds = {count_high[2], count_low[2]};

  // last slide, where a capped slide reads the limit because grow_rounds wraps to 0
  always_ff @(posedge clk) begin
    if (rst) begin
      capped <= 1'b0;
    end else if (slide_done) begin
      capped <= 1'b0;
    end else if (grow_cap) begin
      capped <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      last_cycles <= 16'd0;
      last_peel <= 16'd0;
      last_rounds <= 7'd0;
    end else if (slide_done) begin
      last_cycles <= slide_cycles;
      last_peel <= peel_cycles;
      last_rounds <= (capped | grow_cap) ? GROWTH_LIMIT : {1'b0, grow_rounds};
    end
  end

  // hop figures over the engines
  always_comb begin
    longest = 4'd0;
    reached = 8'd0;
    for (int e = 0; e < ENGINES; e++) begin
      if (hop_max[e] > longest) begin
        longest = hop_max[e];
      end
      reached = reached | hop_banks[e];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hop_longest <= 4'd0;
      hop_reached <= 8'd0;
    end else begin
      hop_longest <= longest;
      hop_reached <= reached;
    end
  end

endmodule
