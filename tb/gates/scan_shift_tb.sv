`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 65536;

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
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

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
    .apb_psel(1'b0),
    .apb_penable(1'b0),
    .apb_pwrite(1'b0),
    .apb_paddr(12'd0),
    .apb_pwdata(32'd0),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int cycles;
  string pattern_path;
  string samples_path;
  logic [CHAINS-1:0] pclk_chains;
  logic [CHAINS-1:0] pattern [MAX_CYCLES];
  logic [CHAINS-1:0] clk_bits;
  logic [CHAINS-1:0] pclk_bits;
  int samples;
  int done;

  assign scan_in = (clk_bits & ~pclk_chains) | (pclk_bits & pclk_chains);

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_path) ||
        !$value$plusargs("samples=%s", samples_path) || !$value$plusargs("pclk_chains=%h", pclk_chains)) begin
      $display("FAIL missing plusargs");
      $fatal(1);
    end
    if (cycles > MAX_CYCLES) begin
      $display("FAIL %0d cycles, at most %0d", cycles, MAX_CYCLES);
      $fatal(1);
    end
    $readmemh(pattern_path, pattern, 0, cycles - 1);
    samples = $fopen(samples_path, "w");
  end

  // shift mode with both resets held inactive
  initial begin
    rst_n = 1'b1;
    presetn = 1'b1;
    clk_bits = '0;
    pclk_bits = '0;
  end

  // both clocks at 10 ns, pclk a quarter period behind
  initial begin
    clk = 1'b0;
    #5;
    forever begin
      clk = 1'b1;
      #5;
      clk = 1'b0;
      #5;
    end
  end

  initial begin
    pclk = 1'b0;
    #7.5;
    forever begin
      pclk = 1'b1;
      #5;
      pclk = 1'b0;
      #5;
    end
  end

  // each domain samples scan_out and then drives its next bit while its clock is low
  initial begin
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(samples, "clk %0d %b", cycle, scan_out);
      clk_bits = pattern[cycle];
      @(posedge clk);
      @(negedge clk);
    end
    done++;
  end

  initial begin
    #3.5;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(samples, "pclk %0d %b", cycle, scan_out);
      pclk_bits = pattern[cycle];
      @(posedge pclk);
      @(negedge pclk);
    end
    done++;
  end

  initial begin
    wait (done == 2);
    $fclose(samples);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
