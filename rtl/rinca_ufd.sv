module rinca_ufd
  import ufd_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,

  input  logic         syn_valid,
  output logic         syn_ready,
  input  logic [143:0] syn_data,
  input  logic [7:0]   syn_round,

  output logic         cor_valid,
  input  logic         cor_ready,
  output logic [288:0] cor_flip,
  output logic [7:0]   cor_round,

  input  logic         ft_in_valid,
  input  logic [7:0]   ft_in_tag,
  input  logic [255:0] ft_in_data,
  output logic         ft_out_valid,
  output logic [7:0]   ft_out_tag,
  output logic [255:0] ft_out_data,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  output logic         apb_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int REQUESTERS = ENGINES + 10;
  localparam int ID_BITS = $clog2(REQUESTERS);
  localparam int REQ_INGEST = ENGINES;
  localparam int REQ_PEEL = ENGINES + 1;
  localparam int PEEL_PORTS = 2 * LANES + 1;
  localparam int APPENDERS = ENGINES + 1;

  // chains are stitched after placement
  assign scan_out = 16'd0;

  // resets
  logic core_rst;
  logic apb_rst;

  ufd_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (core_rst)
  );

  ufd_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n     (presetn),
    .test_mode (test_mode),
    .rst       (apb_rst)
  );

  // feedthrough
  ufd_feedthrough u_feedthrough (
    .clk          (clk),
    .scan_en      (scan_en),
    .in_valid     (ft_in_valid),
    .in_tag       (ft_in_tag),
    .in_data      (ft_in_data),
    .out_valid    (ft_out_valid),
    .out_tag      (ft_out_tag),
    .out_data     (ft_out_data)
  );

  // register access crossing
  logic        reg_req;
  logic        reg_write;
  logic [9:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_error;
  logic        irq_level;

  ufd_apb u_apb (
    .pclk        (pclk),
    .rst         (apb_rst),
    .core_rst    (core_rst),
    .psel        (apb_psel),
    .penable     (apb_penable),
    .pwrite      (apb_pwrite),
    .paddr       (apb_paddr),
    .pwdata      (apb_pwdata),
    .prdata      (apb_prdata),
    .pready      (apb_pready),
    .pslverr     (apb_pslverr),
    .irq         (apb_irq),
    .req         (reg_req),
    .req_write   (reg_write),
    .req_addr    (reg_addr),
    .req_wdata   (reg_wdata),
    .ack         (reg_ack),
    .ack_rdata   (reg_rdata),
    .ack_error   (reg_error),
    .irq_level   (irq_level)
  );

  // control and status
  logic               cfg_enable;
  logic [ENGINES-1:0] cfg_engines;
  logic               flush_pulse;
  logic               flush_busy;
  logic [6:0]         rounds_held;
  logic               seq_error;
  logic               round_accepted;
  logic               slide_busy;
  logic [2:0]         phase;
  logic               slide_done;
  logic [15:0]        slide_cycles;
  logic [15:0]        peel_cycles;
  logic [5:0]         grow_rounds;
  logic               grow_cap;
  logic               peel_error;
  logic [3:0]         hop_max [ENGINES];
  logic [7:0]         hop_banks [ENGINES];
  logic [ENGINES-1:0] engine_mask;

  ufd_regs #(
    .ENGINES (ENGINES)
  ) u_regs (
    .clk            (clk),
    .rst            (core_rst),
    .req            (reg_req),
    .req_write      (reg_write),
    .req_addr       (reg_addr),
    .req_wdata      (reg_wdata),
    .ack            (reg_ack),
    .ack_rdata      (reg_rdata),
    .ack_error      (reg_error),
    .irq_level      (irq_level),
    .cfg_enable     (cfg_enable),
    .cfg_engines    (cfg_engines),
    .flush_pulse    (flush_pulse),
    .flush_busy     (flush_busy),
    .rounds_held    (rounds_held),
    .round_accepted (round_accepted),
    .seq_error      (seq_error),
    .slide_busy     (slide_busy),
    .phase          (phase),
    .slide_done     (slide_done),
    .slide_cycles   (slide_cycles),
    .peel_cycles    (peel_cycles),
    .grow_rounds    (grow_rounds),
    .grow_cap       (grow_cap),
    .peel_error     (peel_error),
    .hop_max        (hop_max),
    .hop_banks      (hop_banks)
  );

  // slide sequencing
  logic window_ready;
  logic final_slide;
  logic out_free;
  logic load_start;
  logic load_done;
  logic pass_start;
  logic pass_grow;
  logic frontier_drained;
  logic frontier_idle;
  logic [ENGINES-1:0] engine_idle;
  logic [ENGINES-1:0] engine_kept;
  logic peel_start;
  logic peel_done;
  logic commit;
  logic acc_clear;

  ufd_sequencer #(
    .ENGINES (ENGINES)
  ) u_sequencer (
    .clk              (clk),
    .rst              (core_rst),
    .cfg_enable       (cfg_enable),
    .cfg_engines      (cfg_engines),
    .window_ready     (window_ready),
    .out_free         (out_free),
    .load_start       (load_start),
    .load_done        (load_done),
    .pass_start       (pass_start),
    .pass_grow        (pass_grow),
    .frontier_drained (frontier_drained),
    .frontier_idle    (frontier_idle),
    .engine_idle      (engine_idle),
    .engine_kept      (engine_kept),
    .peel_start       (peel_start),
    .peel_done        (peel_done),
    .commit           (commit),
    .acc_clear        (acc_clear),
    .engine_mask      (engine_mask),
    .slide_busy       (slide_busy),
    .phase            (phase),
    .slide_done       (slide_done),
    .slide_cycles     (slide_cycles),
    .peel_cycles      (peel_cycles),
    .grow_rounds      (grow_rounds),
    .grow_cap         (grow_cap)
  );

  // crossbar requesters: engines, ingest, peel dispatcher, two ports a peel lane
  logic [REQUESTERS-1:0]            req_valid;
  logic [REQUESTERS*OP_BITS-1:0]    req_op;
  logic [REQUESTERS*ADDR_BITS-1:0]  req_addr;
  logic [REQUESTERS*DATA_BITS-1:0]  req_data;
  logic [REQUESTERS-1:0]            req_grant;
  logic [REQUESTERS-1:0]            resp_valid;
  logic [REQUESTERS*RESP_BITS-1:0]  resp_data;

  // crossbar targets: eight vertex banks, then four edge banks
  logic [TARGETS-1:0]               st_valid;
  logic [TARGETS*OP_BITS-1:0]       st_op;
  logic [TARGETS*ADDR_BITS-1:0]     st_addr;
  logic [TARGETS*DATA_BITS-1:0]     st_data;
  logic [TARGETS*ID_BITS-1:0]       st_id;
  logic [TARGETS-1:0]               bank_ready;
  logic [TARGETS-1:0]               rd_valid;
  logic [TARGETS*RESP_BITS-1:0]     rd_data;
  logic [TARGETS*ID_BITS-1:0]       rd_id;

  ufd_xbar #(
    .REQUESTERS (REQUESTERS),
    .ID_BITS    (ID_BITS)
  ) u_xbar (
    .clk        (clk),
    .rst        (core_rst),
    .req_valid  (req_valid),
    .req_op     (req_op),
    .req_addr   (req_addr),
    .req_data   (req_data),
    .req_grant  (req_grant),
    .resp_valid (resp_valid),
    .resp_data  (resp_data),
    .st_valid   (st_valid),
    .st_op      (st_op),
    .st_addr    (st_addr),
    .st_data    (st_data),
    .st_id      (st_id),
    .bank_ready (bank_ready),
    .rd_valid   (rd_valid),
    .rd_data    (rd_data),
    .rd_id      (rd_id)
  );

  // vertex and edge banks
  logic                 bank_clear;
  logic [TARGETS-1:0]   bank_clear_busy;

  for (genvar b = 0; b < VERTEX_BANKS; b++) begin : g_vertex_bank
    ufd_vertex_bank #(
      .BANK    (b),
      .ID_BITS (ID_BITS)
    ) u_bank (
      .clk        (clk),
      .rst        (core_rst),
      .clear      (bank_clear),
      .clear_busy (bank_clear_busy[b]),
      .st_valid   (st_valid[b]),
      .st_op      (st_op[b*OP_BITS +: OP_BITS]),
      .st_addr    (st_addr[b*ADDR_BITS +: ADDR_BITS]),
      .st_data    (st_data[b*DATA_BITS +: DATA_BITS]),
      .st_id      (st_id[b*ID_BITS +: ID_BITS]),
      .ready      (bank_ready[b]),
      .rd_valid   (rd_valid[b]),
      .rd_data    (rd_data[b*RESP_BITS +: RESP_BITS]),
      .rd_id      (rd_id[b*ID_BITS +: ID_BITS])
    );
  end

  for (genvar b = 0; b < EDGE_BANKS; b++) begin : g_edge_bank
    localparam int T = VERTEX_BANKS + b;
    ufd_edge_bank #(
      .BANK    (b),
      .ID_BITS (ID_BITS)
    ) u_bank (
      .clk        (clk),
      .rst        (core_rst),
      .clear      (bank_clear),
      .clear_busy (bank_clear_busy[T]),
      .st_valid   (st_valid[T]),
      .st_op      (st_op[T*OP_BITS +: OP_BITS]),
      .st_addr    (st_addr[T*ADDR_BITS +: ADDR_BITS]),
      .st_data    (st_data[T*DATA_BITS +: DATA_BITS]),
      .st_id      (st_id[T*ID_BITS +: ID_BITS]),
      .ready      (bank_ready[T]),
      .rd_valid   (rd_valid[T]),
      .rd_data    (rd_data[T*RESP_BITS +: RESP_BITS]),
      .rd_id      (rd_id[T*ID_BITS +: ID_BITS])
    );
  end

  // frontier lists
  logic [ENGINES-1:0]              engine_want;
  logic [ENGINES-1:0]              entry_valid;
  logic [ENGINES*VERTEX_BITS-1:0]  entry_vertex;
  logic [APPENDERS-1:0]            app_valid;
  logic [APPENDERS*VERTEX_BITS-1:0] app_vertex;
  logic [APPENDERS-1:0]            app_keep;
  logic [APPENDERS-1:0]            app_ready;

  ufd_frontier #(
    .ENGINES (ENGINES)
  ) u_frontier (
    .clk            (clk),
    .rst            (core_rst),
    .load_start     (load_start),
    .pass_start     (pass_start),
    .pass_grow      (pass_grow),
    .drained        (frontier_drained),
    .idle           (frontier_idle),
    .engine_want    (engine_want & engine_mask),
    .entry_valid    (entry_valid),
    .entry_vertex   (entry_vertex),
    .app_valid      (app_valid),
    .app_vertex     (app_vertex),
    .app_keep       (app_keep),
    .app_ready      (app_ready)
  );

  // ingest and ring buffer
  logic [SLOT_BITS-1:0] base_slot;
  logic [7:0]           commit_round;
  logic                 cand_valid;
  logic [VERTEX_BITS-1:0] cand_vertex;
  logic                 cand_ready;
  logic                 cand_done;
  logic [LANES-1:0]     carry_valid;
  logic [LANES*CHECK_BITS-1:0] carry_check;

  ufd_ingest u_ingest (
    .clk             (clk),
    .rst             (core_rst),
    .syn_valid       (syn_valid),
    .syn_ready       (syn_ready),
    .syn_data        (syn_data),
    .syn_round       (syn_round),
    .flush_pulse     (flush_pulse),
    .flush_busy      (flush_busy),
    .rounds_held     (rounds_held),
    .round_accepted  (round_accepted),
    .seq_error       (seq_error),
    .window_ready    (window_ready),
    .final_slide     (final_slide),
    .base_slot       (base_slot),
    .commit_round    (commit_round),
    .load_start      (load_start),
    .load_done       (load_done),
    .bank_clear      (bank_clear),
    .bank_clear_busy (|bank_clear_busy),
    .req_valid       (req_valid[REQ_INGEST]),
    .req_op          (req_op[REQ_INGEST*OP_BITS +: OP_BITS]),
    .req_addr        (req_addr[REQ_INGEST*ADDR_BITS +: ADDR_BITS]),
    .req_data        (req_data[REQ_INGEST*DATA_BITS +: DATA_BITS]),
    .req_grant       (req_grant[REQ_INGEST]),
    .app_valid       (app_valid[ENGINES]),
    .app_vertex      (app_vertex[ENGINES*VERTEX_BITS +: VERTEX_BITS]),
    .app_keep        (app_keep[ENGINES]),
    .app_ready       (app_ready[ENGINES]),
    .peel_start      (peel_start),
    .cand_valid      (cand_valid),
    .cand_vertex     (cand_vertex),
    .cand_ready      (cand_ready),
    .cand_done       (cand_done),
    .carry_valid     (carry_valid),
    .carry_check     (carry_check),
    .commit          (commit)
  );

  // growth engines
  for (genvar e = 0; e < ENGINES; e++) begin : g_engine
    ufd_engine #(
      .INDEX (e)
    ) u_engine (
      .clk          (clk),
      .rst          (core_rst),
      .scan_en      (scan_en),
      .enable       (engine_mask[e]),
      .pass_grow    (pass_grow),
      .base_slot    (base_slot),
      .want         (engine_want[e]),
      .entry_valid  (entry_valid[e]),
      .entry_vertex (entry_vertex[e*VERTEX_BITS +: VERTEX_BITS]),
      .req_valid    (req_valid[e]),
      .req_op       (req_op[e*OP_BITS +: OP_BITS]),
      .req_addr     (req_addr[e*ADDR_BITS +: ADDR_BITS]),
      .req_data     (req_data[e*DATA_BITS +: DATA_BITS]),
      .req_grant    (req_grant[e]),
      .resp_valid   (resp_valid[e]),
      .resp_data    (resp_data[e*RESP_BITS +: RESP_BITS]),
      .app_valid    (app_valid[e]),
      .app_vertex   (app_vertex[e*VERTEX_BITS +: VERTEX_BITS]),
      .app_keep     (app_keep[e]),
      .app_ready    (app_ready[e]),
      .idle         (engine_idle[e]),
      .kept         (engine_kept[e]),
      .hop_max      (hop_max[e]),
      .hop_banks    (hop_banks[e])
    );
  end

  // peeler: dispatcher and four lanes
  logic [LANES-1:0]            flip_valid;
  logic [LANES*QUBIT_BITS-1:0] flip_qubit;

  ufd_peeler u_peeler (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .peel_start   (peel_start),
    .peel_done    (peel_done),
    .base_slot    (base_slot),
    .final_slide  (final_slide),
    .cand_valid   (cand_valid),
    .cand_vertex  (cand_vertex),
    .cand_ready   (cand_ready),
    .cand_done    (cand_done),
    .req_valid    (req_valid[REQ_PEEL +: PEEL_PORTS]),
    .req_op       (req_op[REQ_PEEL*OP_BITS +: PEEL_PORTS*OP_BITS]),
    .req_addr     (req_addr[REQ_PEEL*ADDR_BITS +: PEEL_PORTS*ADDR_BITS]),
    .req_data     (req_data[REQ_PEEL*DATA_BITS +: PEEL_PORTS*DATA_BITS]),
    .req_grant    (req_grant[REQ_PEEL +: PEEL_PORTS]),
    .resp_valid   (resp_valid[REQ_PEEL +: PEEL_PORTS]),
    .resp_data    (resp_data[REQ_PEEL*RESP_BITS +: PEEL_PORTS*RESP_BITS]),
    .flip_valid   (flip_valid),
    .flip_qubit   (flip_qubit),
    .carry_valid  (carry_valid),
    .carry_check  (carry_check),
    .peel_error   (peel_error)
  );

  // flip accumulator and correction port
  ufd_output u_output (
    .clk          (clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .acc_clear    (acc_clear),
    .flip_valid   (flip_valid),
    .flip_qubit   (flip_qubit),
    .commit       (commit),
    .commit_round (commit_round),
    .out_free     (out_free),
    .cor_valid    (cor_valid),
    .cor_ready    (cor_ready),
    .cor_flip     (cor_flip),
    .cor_round    (cor_round)
  );

endmodule
