module ufd_apb (
  input  logic        pclk,
  input  logic        rst,
  input  logic        core_rst,
  input  logic        psel,
  input  logic        penable,
  input  logic        pwrite,
  input  logic [11:0] paddr,
  input  logic [31:0] pwdata,
  output logic [31:0] prdata,
  output logic        pready,
  output logic        pslverr,
  output logic        irq,
  output logic        req,
  output logic        req_write,
  output logic [9:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack,
  input  logic [31:0] ack_rdata,
  input  logic        ack_error,
  input  logic        irq_level
);

  logic core_rst_sync;
  logic ack_sync;
  logic irq_sync;
  logic access;

  // crossings from clk
  ufd_sync #(
    .WIDTH (1)
  ) u_core_rst_sync (
    .clk (pclk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  ufd_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk (pclk),
    .d   (ack),
    .q   (ack_sync)
  );

  ufd_sync #(
    .WIDTH (1)
  ) u_irq_sync (
    .clk (pclk),
    .d   (irq_level),
    .q   (irq_sync)
  );

  assign access = psel & penable & ~pready;

  // a core in reset ends a transfer from its setup phase on, while a request goes
  // out only in the access phase
  always_ff @(posedge pclk) begin
    if (rst) begin
      req <= 1'b0;
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (pready) begin
      pready <= 1'b0;
      pslverr <= 1'b0;
      prdata <= 32'd0;
    end else if (psel && core_rst_sync) begin
      req <= 1'b0;
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= 32'd0;
    end else if (access && paddr[1:0] != 2'd0) begin
      // a byte address off a word boundary names no register
      pready <= 1'b1;
      pslverr <= 1'b1;
      prdata <= 32'd0;
    end else if (access && req && ack_sync) begin
      req <= 1'b0;
      pready <= 1'b1;
      pslverr <= ack_error;
      prdata <= ack_rdata;
    end else if (access && !req && !ack_sync) begin
      req <= 1'b1;
    end
  end

  // request fields, held while req is high
  always_ff @(posedge pclk) begin
    if (access && !req && !ack_sync) begin
      req_write <= pwrite;
      req_addr <= paddr[11:2];
      req_wdata <= pwdata;
    end
  end

  always_ff @(posedge pclk) begin
    if (rst) begin
      irq <= 1'b0;
    end else begin
      irq <= irq_sync;
    end
  end

endmodule
