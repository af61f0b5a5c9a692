`timescale 1ns / 1ps

module four_state_tb;

  localparam int CORE_RESET_EDGES = 27;
  localparam int APB_RESET_EDGES = 3;
  localparam realtime RESET_TIME = 30ns;
  localparam int READ_DELAY = 8;
  localparam int READ_TIMEOUT = 64;
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [31:0] ID_VALUE = 32'h5546_4431;
  localparam int OUTPUTS = 6;

  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic syn_ready;
  logic cor_valid;
  logic [288:0] cor_flip;
  logic [7:0] cor_round;
  logic ft_out_valid;
  logic [7:0] ft_out_tag;
  logic [255:0] ft_out_data;
  logic apb_psel;
  logic apb_penable;
  logic [11:0] apb_paddr;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [15:0] scan_out;

  rinca_ufd dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .syn_valid(1'b0),
    .syn_ready(syn_ready),
    .syn_data(144'd0),
    .syn_round(8'd0),
    .cor_valid(cor_valid),
    .cor_ready(1'b0),
    .cor_flip(cor_flip),
    .cor_round(cor_round),
    .ft_in_valid(1'b0),
    .ft_in_tag(8'd0),
    .ft_in_data(256'd0),
    .ft_out_valid(ft_out_valid),
    .ft_out_tag(ft_out_tag),
    .ft_out_data(ft_out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(1'b0),
    .apb_paddr(apb_paddr),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'd0),
    .scan_out(scan_out)
  );

  int cycles;
  bit released;
  int core_reset_edges;
  int apb_reset_edges;
  int clk_checked;
  int pclk_checked;
  int unknown;
  string names [OUTPUTS];
  int counts [OUTPUTS];
  int read_cycles;
  bit read_done;
  logic [31:0] read_data;
  logic read_error;

  initial begin
    cycles = 600;
    names = '{"syn_ready", "cor_valid", "ft_out_valid", "apb_pready", "apb_pslverr", "apb_irq"};
    void'($value$plusargs("cycles=%d", cycles));
  end

  // clk at 1.111 ns and pclk at 10 ns on a phase of its own
  initial begin
    clk = 1'b0;
    #1ns;
    forever begin
      clk = 1'b1;
      #555ps;
      clk = 1'b0;
      #556ps;
    end
  end

  initial begin
    pclk = 1'b0;
    #3.3ns;
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // both resets at their minimum lengths
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    #(RESET_TIME);
    if (core_reset_edges < CORE_RESET_EDGES || apb_reset_edges < APB_RESET_EDGES) begin
      $display("FAIL the resets saw %0d clk and %0d pclk edges", core_reset_edges, apb_reset_edges);
    end
    rst_n = 1'b1;
    presetn = 1'b1;
    released = 1'b1;
  end

  always @(posedge clk) begin
    if (!rst_n) core_reset_edges++;
  end

  always @(posedge pclk) begin
    if (!presetn) apb_reset_edges++;
  end

  // the first unknown sample of each output is printed, the rest counted
  task automatic check(input int index, input logic value, input string domain, input int cycle);
    if ($isunknown(value)) begin
      if (counts[index] == 0) begin
        $display("FAIL %s is %b at %s cycle %0d after reset (%.3f ns)", names[index], value, domain, cycle,
                 $realtime);
      end
      counts[index]++;
      unknown++;
    end
  endtask

  // control outputs at every cycle of their own clock once both resets are released
  always @(negedge clk) begin
    if (released && clk_checked < cycles) begin
      check(0, syn_ready, "clk", clk_checked);
      check(1, cor_valid, "clk", clk_checked);
      check(2, ft_out_valid, "clk", clk_checked);
      clk_checked++;
    end
  end

  always @(negedge pclk) begin
    if (released && clk_checked < cycles) begin
      check(3, apb_pready, "pclk", pclk_checked);
      check(4, apb_pslverr, "pclk", pclk_checked);
      check(5, apb_irq, "pclk", pclk_checked);
      pclk_checked++;
    end
  end

  function automatic int unknown_bits(input logic [288:0] value);
    int count = 0;
    foreach (value[bit_index]) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  // one read of ID, driven on the falling edge of pclk and sampled shortly after it
  initial begin
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_paddr = '0;
    wait (released);
    repeat (READ_DELAY) @(negedge pclk);
    apb_psel = 1'b1;
    apb_paddr = ADDRESS_ID;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (read_cycles = 2; read_cycles <= READ_TIMEOUT; read_cycles++) begin
      #100ps;
      if (apb_pready === 1'b1) begin
        read_done = 1'b1;
        read_data = apb_prdata;
        read_error = apb_pslverr;
        break;
      end
      @(negedge pclk);
    end
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  end

  initial begin
    wait (clk_checked == cycles);
    if (!read_done) begin
      $display("FAIL the read of ID did not end within %0d pclk cycles", READ_TIMEOUT);
    end else if (read_error !== 1'b0 || read_data !== ID_VALUE) begin
      $display("FAIL ID reads %h with apb_pslverr %b, expected %h", read_data, read_error, ID_VALUE);
    end
    $display("DATA unknown bits at the end: cor_flip %0d, cor_round %0d, apb_prdata %0d,", unknown_bits(cor_flip),
             unknown_bits(cor_round), unknown_bits(apb_prdata), " ft_out_tag %0d, ft_out_data %0d, scan_out %0d",
             unknown_bits(ft_out_tag), unknown_bits(ft_out_data), unknown_bits(scan_out));
    for (int index = 0; index < OUTPUTS; index++) begin
      if (counts[index]) begin
        $display("UNKNOWN %s %0d", names[index], counts[index]);
      end
    end
    $display("SUMMARY core_reset_edges=%0d apb_reset_edges=%0d clk_cycles=%0d pclk_cycles=%0d unknown=%0d",
             core_reset_edges, apb_reset_edges, clk_checked, pclk_checked, unknown,
             " read_done=%0d read_cycles=%0d id=%h error=%b", read_done, read_cycles, read_data, read_error);
    $finish;
  end

endmodule
