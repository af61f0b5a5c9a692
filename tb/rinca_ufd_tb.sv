module rinca_ufd_tb;

  localparam int ENGINES = 4;
  localparam int QUBITS = 289;
  localparam int WINDOW = 34;
  localparam int COMMIT = 17;
  localparam int HELD_LIMIT = 64;
  localparam int CORE_RESET_EDGES = 27;
  localparam int APB_RESET_EDGES = 3;
  localparam int APB_MIN_CYCLES = 6;
  localparam int APB_TIMEOUT = 80;
  localparam int FT_LATENCY = 2;
  localparam int HOP_CYCLES = 5;

  // a slide with no detection event, as SLIDE_CYCLES counts it
  localparam int BANK_WORDS = 224;
  localparam int SETTLE_CYCLES = 3;
  localparam int QUIET_LOAD_CYCLES = BANK_WORDS + WINDOW + 6;
  localparam int QUIET_CHECK_CYCLES = SETTLE_CYCLES + 2;
  localparam int QUIET_PEEL_CYCLES = WINDOW + 5;
  localparam int QUIET_SLIDE_CYCLES = QUIET_LOAD_CYCLES + QUIET_CHECK_CYCLES + QUIET_PEEL_CYCLES;
  localparam int QUIET_SLIDE_BOUND = QUIET_SLIDE_CYCLES + QUIET_SLIDE_CYCLES / 100;

  // the peel of a slide whose newest round holds one pair of neighbouring defects
  localparam int PAIR_PEEL_CYCLES = WINDOW + 8 * HOP_CYCLES + 40;
  localparam int PAIR_PEEL_BOUND = PAIR_PEEL_CYCLES + PAIR_PEEL_CYCLES / 100;

  // the peel and commit of the workload's steady slides, by the model's phase estimate
  localparam int WORKLOAD_PEEL_ESTIMATE = 7415;
  localparam int WORKLOAD_PEEL_BOUND = WORKLOAD_PEEL_ESTIMATE + WORKLOAD_PEEL_ESTIMATE / 50;

  // a slide releases its rounds and offers its mask at nearly the same time, in either order
  localparam int RELEASE_SLACK = 64;

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CTRL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_ERRORS = 12'h00C;
  localparam logic [11:0] ADDRESS_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDRESS_SLIDES = 12'h014;
  localparam logic [11:0] ADDRESS_SLIDE_CYCLES = 12'h018;
  localparam logic [11:0] ADDRESS_GROW_ROUNDS = 12'h01C;
  localparam logic [11:0] ADDRESS_OVERFLOWS = 12'h020;
  localparam logic [11:0] ADDRESS_HOP = 12'h024;
  localparam logic [11:0] ADDRESS_SEQ_ERRORS = 12'h028;
  localparam logic [11:0] ADDRESS_ROUNDS = 12'h02C;
  localparam int REGISTERS = 12;

  localparam logic [31:0] ID_VALUE = 32'h5546_4431;
  localparam logic [7:0] ENGINE_MASK = 8'((1 << ENGINES) - 1);
  localparam logic [7:0] HALF_ENGINE_MASK = 8'((1 << (ENGINES / 2)) - 1);
  localparam logic [31:0] CTRL_RESET = {16'h0000, ENGINE_MASK, 8'h01};
  localparam logic [31:0] CTRL_FLUSH = 32'h0000_0002;
  localparam logic [31:0] CTRL_FIELDS = {16'h0000, ENGINE_MASK, 8'h03};

  localparam int COR_READY = 0;
  localparam int COR_STRETCHES = 1;
  localparam int COR_HOLD = 2;
  localparam int COR_RANDOM = 3;

  localparam int FT_IDLE = 0;
  localparam int FT_RANDOM = 1;
  localparam int FT_PULSES = 2;
  localparam int FT_CONTINUOUS = 3;

  typedef struct {
    bit flush;
    logic [7:0] round;
    logic [143:0] data;
  } item_t;

  typedef struct {
    logic [7:0] round;
    logic [288:0] mask;
    string origin;
  } slide_t;

  typedef struct {
    bit flush;
    int rounds;
  } due_t;

  typedef struct {
    longint cycle;
    int rounds;
  } release_t;

  typedef struct {
    logic [7:0] tag;
    logic [255:0] data;
    longint cycle;
  } beat_t;

  // ports
  logic clk;
  logic rst_n;
  logic pclk;
  logic presetn;
  logic syn_valid;
  logic syn_ready;
  logic [143:0] syn_data;
  logic [7:0] syn_round;
  logic cor_valid;
  logic cor_ready;
  logic [288:0] cor_flip;
  logic [7:0] cor_round;
  logic ft_in_valid;
  logic [7:0] ft_in_tag;
  logic [255:0] ft_in_data;
  logic ft_out_valid;
  logic [7:0] ft_out_tag;
  logic [255:0] ft_out_data;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic apb_pready;
  logic apb_pslverr;
  logic apb_irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  rinca_ufd dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .syn_valid(syn_valid),
    .syn_ready(syn_ready),
    .syn_data(syn_data),
    .syn_round(syn_round),
    .cor_valid(cor_valid),
    .cor_ready(cor_ready),
    .cor_flip(cor_flip),
    .cor_round(cor_round),
    .ft_in_valid(ft_in_valid),
    .ft_in_tag(ft_in_tag),
    .ft_in_data(ft_in_data),
    .ft_out_valid(ft_out_valid),
    .ft_out_tag(ft_out_tag),
    .ft_out_data(ft_out_data),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .apb_irq(apb_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run settings
  string test_name;
  int seed;
  int max_errors;
  real period_ns;
  int clk_high_ps;
  int clk_low_ps;
  int pclk_phase_ps;

  initial begin
    test_name = "workload";
    seed = 0;
    max_errors = 12;
    period_ns = 1.111;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("seed=%d", seed)) begin
      for (int i = 0; i < test_name.len(); i++) begin
        seed = seed * 31 + test_name[i];
      end
    end
    void'($urandom(seed));
    clk_high_ps = $rtoi(period_ns * 500.0);
    clk_low_ps = $rtoi(period_ns * 1000.0 + 0.5) - clk_high_ps;
    pclk_phase_ps = 1000 + (seed * 7919 % 8000 + 8000) % 8000;
  end

  // clocks
  initial begin
    clk = 1'b0;
    #1ns;
    forever begin
      clk = 1'b1;
      #(clk_high_ps * 1ps);
      clk = 1'b0;
      #(clk_low_ps * 1ps);
    end
  end

  initial begin
    pclk = 1'b0;
    #(pclk_phase_ps * 1ps);
    forever begin
      pclk = 1'b1;
      #5ns;
      pclk = 1'b0;
      #5ns;
    end
  end

  // core reset tracking, at the rising edge of clk
  longint cycle;
  int reset_low_edges;
  int reset_high_edges;
  bit core_reset_acted;
  bit core_resetting;
  bit core_running;
  bit core_live;
  realtime reset_rise_time;

  // stimulus state shared by the drivers and the tests
  item_t syn_queue [$];
  int syn_gap_percent;
  int syn_gap;
  bit syn_taken;
  bit random_inputs;
  int cor_mode;
  int cor_count;
  int ft_mode;
  int ft_gap;
  logic [31:0] ctrl_shadow;
  logic [31:0] irq_enable_shadow;

  // slide ledger
  slide_t expected_slides [$];
  due_t slides_due [$];
  release_t releases [$];
  int model_held;
  int accepted;
  int committed_offered;
  int committed_settled;
  int offers;
  int transfers;
  bit offer_open;
  longint transfer_cycles [$];
  bit transfer_flush [$];
  longint offer_cycle;
  bit flush_window;
  bit flush_pending;
  longint flush_window_until;
  longint flush_ready_cycle;
  int mismatches;
  int stalls;
  longint first_accept_edge;
  longint accept_cycles [$];

  // negedge samples of the clk-domain outputs
  bit sampled;
  logic sample_syn_ready;
  logic sample_cor_valid;
  logic [288:0] sample_cor_flip;
  logic [7:0] sample_cor_round;
  logic sample_ft_valid;
  logic [7:0] sample_ft_tag;
  logic [255:0] sample_ft_data;

  // previous rising edge
  logic previous_cor_valid;
  logic previous_cor_ready;
  logic [288:0] previous_cor_flip;
  logic [7:0] previous_cor_round;
  bit previous_live;

  // feedthrough reference
  beat_t ft_sent [$];
  logic ft_valid_delayed [FT_LATENCY];
  longint ft_edges;
  bit ft_seen;
  logic [7:0] ft_last_tag;
  logic [255:0] ft_last_data;
  int ft_beats_in;
  int ft_beats_out;
  longint ft_max_latency;

  // reporting
  int errors;
  int passes;
  int monitor_errors [string];
  bit finishing;

  function automatic void pass(string what);
    if (finishing) begin
      return;
    end
    passes++;
    $display("ok    %s", what);
  endfunction

  task automatic finish_run();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    if (errors == 0 && passes > 0) begin
      $display("%0d items checked", passes);
      $display("BENCH PASS");
    end else begin
      $display("%0d items checked, %0d failed", passes + errors, errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
    end
    $finish;
  endtask

  function automatic void fail(string what);
    errors++;
    if (finishing) begin
      return;
    end
    $display("FAIL  %s (cycle %0d)", what, cycle);
    if (errors >= max_errors) begin
      finishing = 1'b1;
      $display("%0d items checked, %0d failed, stopped at the error limit", passes + errors, errors);
      $display("BENCH FAIL");
      $error("test %s failed", test_name);
      $finish;
    end
  endfunction

  // monitors report each kind of violation a few times and count the rest
  function automatic void monitor_fail(string kind, string what);
    if (!monitor_errors.exists(kind)) begin
      monitor_errors[kind] = 0;
    end
    monitor_errors[kind]++;
    if (monitor_errors[kind] <= 3) begin
      fail($sformatf("%s: %s", kind, what));
    end else begin
      errors++;
    end
  endfunction

  function automatic string hex_diff(logic [288:0] got, logic [288:0] expected);
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int q = 0; q < QUBITS; q++) begin
      if (got[q] !== expected[q] && shown < 12) begin
        text = {text, $sformatf(" %0d", q)};
        shown++;
      end
    end
    return text;
  endfunction

  initial begin
    cycle = 0;
    reset_low_edges = 0;
    reset_high_edges = 0;
    core_reset_acted = 1'b0;
    core_resetting = 1'b0;
    core_running = 1'b0;
    core_live = 1'b0;
    reset_rise_time = 0;
    syn_gap_percent = 0;
    syn_gap = 0;
    syn_taken = 1'b0;
    random_inputs = 1'b0;
    cor_mode = COR_READY;
    cor_count = 0;
    ft_mode = FT_IDLE;
    ft_gap = 0;
    ctrl_shadow = CTRL_RESET;
    irq_enable_shadow = '0;
    model_held = 0;
    accepted = 0;
    committed_offered = 0;
    committed_settled = 0;
    offers = 0;
    transfers = 0;
    offer_open = 1'b0;
    offer_cycle = 0;
    flush_window = 1'b0;
    flush_pending = 1'b0;
    flush_window_until = 0;
    flush_ready_cycle = -1;
    mismatches = 0;
    stalls = 0;
    first_accept_edge = -1;
    sampled = 1'b0;
    previous_cor_valid = 1'b0;
    previous_cor_ready = 1'b0;
    previous_cor_flip = '0;
    previous_cor_round = '0;
    previous_live = 1'b0;
    ft_edges = 0;
    ft_seen = 1'b0;
    ft_last_tag = '0;
    ft_last_data = '0;
    ft_beats_in = 0;
    ft_beats_out = 0;
    ft_max_latency = 0;
    errors = 0;
    passes = 0;
    finishing = 1'b0;
    for (int i = 0; i < FT_LATENCY; i++) begin
      ft_valid_delayed[i] = 1'b0;
    end
  end

  function automatic void clear_ledger();
    slides_due.delete();
    accept_cycles.delete();
    releases.delete();
    transfer_cycles.delete();
    transfer_flush.delete();
    model_held = 0;
    accepted = 0;
    committed_offered = 0;
    committed_settled = 0;
    offers = 0;
    transfers = 0;
    offer_open = 1'b0;
    flush_window = 1'b0;
    flush_pending = 1'b0;
    flush_ready_cycle = -1;
  endfunction

  // clk-domain inputs change at the falling edge
  always @(negedge clk) begin
    sample_syn_ready = syn_ready;
    sample_cor_valid = cor_valid;
    sample_cor_flip = cor_flip;
    sample_cor_round = cor_round;
    sample_ft_valid = ft_out_valid;
    sample_ft_tag = ft_out_tag;
    sample_ft_data = ft_out_data;
    sampled = 1'b1;

    if (random_inputs) begin
      syn_valid = 1'($urandom);
      syn_round = 8'($urandom);
      syn_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
      cor_ready = 1'($urandom);
    end else begin
      if (syn_queue.size() == 0 || (syn_gap > 0 && (!syn_valid || syn_taken))) begin
        syn_valid = 1'b0;
        syn_round = 8'($urandom);
        syn_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
        syn_gap = syn_gap > 0 ? syn_gap - 1 : 0;
      end else if (syn_valid && !syn_taken) begin
        syn_round = syn_queue[0].round;
        syn_data = syn_queue[0].data;
      end else if ($urandom_range(99) < syn_gap_percent) begin
        syn_valid = 1'b0;
        syn_round = 8'($urandom);
        syn_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
        syn_gap = $urandom_range(49) == 0 ? $urandom_range(200, 1) : 0;
      end else begin
        syn_valid = 1'b1;
        syn_round = syn_queue[0].round;
        syn_data = syn_queue[0].data;
      end

      case (cor_mode)
        COR_READY: cor_ready = 1'b1;
        COR_HOLD: cor_ready = 1'b0;
        COR_RANDOM: cor_ready = 1'($urandom);
        default: begin
          if (cor_count == 0) begin
            cor_ready = !cor_ready;
            cor_count = cor_ready ? $urandom_range(40, 1) : $urandom_range(400, 1);
          end
          cor_count--;
        end
      endcase
    end
    syn_taken = 1'b0;

    ft_in_tag = 8'($urandom);
    ft_in_data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    case (ft_mode)
      FT_RANDOM: ft_in_valid = 1'($urandom);
      FT_CONTINUOUS: ft_in_valid = 1'b1;
      FT_PULSES: begin
        if (ft_in_valid || ft_gap > 0) begin
          ft_in_valid = 1'b0;
          ft_gap = ft_gap > 0 ? ft_gap - 1 : $urandom_range(5, 0);
        end else begin
          ft_in_valid = 1'b1;
        end
      end
      default: ft_in_valid = random_inputs ? 1'($urandom) : 1'b0;
    endcase
  end

  // core monitor
  always @(posedge clk) begin
    cycle++;

    if (!rst_n) begin
      reset_low_edges++;
      reset_high_edges = 0;
      if (reset_low_edges >= 4) begin
        core_reset_acted = 1'b1;
      end
    end else begin
      reset_low_edges = 0;
      reset_high_edges++;
    end
    core_resetting = core_reset_acted && (reset_low_edges >= 4 || (rst_n && reset_high_edges <= 2));
    core_running = core_reset_acted && rst_n && reset_high_edges >= 4;
    core_live = core_reset_acted && (rst_n ? reset_high_edges >= 3 : reset_low_edges <= 2);

    // outputs change only at the rising edge
    if (sampled && cycle > 2) begin
      if (syn_ready !== sample_syn_ready) begin
        monitor_fail("syn_ready between edges", "changed after the falling edge of clk");
      end
      if (cor_valid !== sample_cor_valid || cor_flip !== sample_cor_flip || cor_round !== sample_cor_round) begin
        monitor_fail("cor between edges", "cor_valid, cor_flip or cor_round changed after the falling edge of clk");
      end
      if (ft_out_valid !== sample_ft_valid || ft_out_tag !== sample_ft_tag || ft_out_data !== sample_ft_data) begin
        monitor_fail("ft_out between edges", "ft_out changed after the falling edge of clk");
      end
    end

    // known control outputs
    if (core_running && ($isunknown(syn_ready) || $isunknown(cor_valid))) begin
      monitor_fail("control outputs known", $sformatf("syn_ready %b cor_valid %b", syn_ready, cor_valid));
    end
    if (core_running && cor_valid === 1'b1 && ($isunknown(cor_flip) || $isunknown(cor_round))) begin
      monitor_fail("mask known", "cor_flip or cor_round unknown while cor_valid");
    end

    // nothing is accepted or offered in reset
    if (core_resetting && syn_ready !== 1'b0) begin
      monitor_fail("syn_ready in reset", $sformatf("syn_ready %b while the core is in reset", syn_ready));
    end
    if (core_resetting && cor_valid !== 1'b0) begin
      monitor_fail("cor_valid in reset", $sformatf("cor_valid %b while the core is in reset", cor_valid));
    end

    // a stalled mask holds
    if (previous_live && previous_cor_valid === 1'b1 && previous_cor_ready === 1'b0 && (rst_n || reset_low_edges <= 2)) begin
      stalls++;
      if (cor_valid !== 1'b1) begin
        monitor_fail("cor_valid held", "cor_valid fell before the transfer");
      end else if (cor_flip !== previous_cor_flip || cor_round !== previous_cor_round) begin
        monitor_fail("cor held", "cor_flip or cor_round changed before the transfer");
      end
    end

    // a new mask on offer
    if (core_live && cor_valid === 1'b1 && !offer_open) begin
      offer_open = 1'b1;
      offer_cycle = cycle;
      if (offers >= slides_due.size()) begin
        monitor_fail("mask without a window", $sformatf("cor_valid rose with %0d rounds accepted and %0d slides due", accepted, slides_due.size()));
      end else begin
        if (slides_due[offers].flush) begin
          slides_due[offers].rounds = accepted - committed_offered;
          if (flush_pending && flush_ready_cycle >= 0 && flush_ready_cycle + RELEASE_SLACK < cycle) begin
            monitor_fail("syn_ready in flush", $sformatf("syn_ready high at cycle %0d while the flush was pending", flush_ready_cycle));
          end
          flush_pending = 1'b0;
          flush_window_until = cycle + RELEASE_SLACK;
        end
        committed_offered += slides_due[offers].rounds;
        releases.push_back('{cycle: cycle, rounds: slides_due[offers].rounds});
      end
      offers++;
    end

    // mask transfer
    if (core_live && cor_valid === 1'b1 && cor_ready === 1'b1) begin
      transfer_cycles.push_back(cycle);
      transfer_flush.push_back(transfers < slides_due.size() ? slides_due[transfers].flush : 1'b0);
      if (expected_slides.size() == 0) begin
        monitor_fail("unexpected mask", $sformatf("round %02h taken with no model slide left", cor_round));
      end else begin
        slide_t model;
        model = expected_slides.pop_front();
        if (cor_round === model.round && cor_flip === model.mask) begin
          pass($sformatf("mask of %s, round %02h", model.origin, cor_round));
        end else begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("mask of slide %0d (%s): round %02h mask %073h, model round %02h mask %073h, differing qubits%s",
                           transfers, model.origin, cor_round, cor_flip, model.round, model.mask, hex_diff(cor_flip, model.mask)));
          end else begin
            errors++;
          end
        end
      end
      transfers++;
      offer_open = 1'b0;
    end

    // rounds accepted
    if (syn_valid === 1'b1 && syn_ready === 1'b1) begin
      syn_taken = 1'b1;
      if (!random_inputs && syn_queue.size() > 0) begin
        void'(syn_queue.pop_front());
      end
      if (core_live) begin
        accepted++;
        model_held++;
        accept_cycles.push_back(cycle);
        if (first_accept_edge < 0) begin
          first_accept_edge = reset_high_edges;
        end
        if (model_held == WINDOW) begin
          slides_due.push_back('{flush: 1'b0, rounds: COMMIT});
          model_held = WINDOW - COMMIT;
        end
        if (accepted - committed_offered > HELD_LIMIT + (cor_valid === 1'b1 ? 0 : COMMIT)) begin
          monitor_fail("ring buffer bound", $sformatf("%0d rounds accepted with %0d committed", accepted, committed_offered));
        end
      end
    end

    // the ring accepts while it has room
    while (releases.size() > 0 && releases[0].cycle + RELEASE_SLACK <= cycle) begin
      committed_settled += releases[0].rounds;
      void'(releases.pop_front());
    end
    if (flush_window && !flush_pending && cycle >= flush_window_until) begin
      flush_window = 1'b0;
    end
    if (flush_pending && syn_ready === 1'b1 && flush_ready_cycle < 0) begin
      flush_ready_cycle = cycle;
    end
    if (core_running && !flush_window && accepted - committed_settled < HELD_LIMIT && syn_ready !== 1'b1) begin
      monitor_fail("syn_ready with room", $sformatf("syn_ready %b with at most %0d rounds held", syn_ready, accepted - committed_settled));
    end

    previous_cor_valid = cor_valid;
    previous_cor_ready = cor_ready;
    previous_cor_flip = cor_flip;
    previous_cor_round = cor_round;
    previous_live = core_live;

    if (!rst_n && reset_low_edges >= 3) begin
      clear_ledger();
    end
  end

  // feedthrough monitor
  always @(posedge clk) begin
    ft_edges++;
    if (ft_edges > FT_LATENCY) begin
      if (ft_out_valid !== ft_valid_delayed[FT_LATENCY - 1]) begin
        monitor_fail("ft_out_valid", $sformatf("ft_out_valid %b, ft_in_valid two cycles earlier %b", ft_out_valid, ft_valid_delayed[FT_LATENCY - 1]));
      end
      if (ft_out_valid === 1'b1) begin
        if (ft_sent.size() == 0) begin
          monitor_fail("ft beat", "a beat came out that never went in");
        end else begin
          beat_t beat;
          beat = ft_sent.pop_front();
          ft_beats_out++;
          if (cycle - beat.cycle > ft_max_latency) begin
            ft_max_latency = cycle - beat.cycle;
          end
          if (cycle - beat.cycle != FT_LATENCY) begin
            monitor_fail("ft latency", $sformatf("beat %02h out after %0d cycles", beat.tag, cycle - beat.cycle));
          end
          if (ft_out_tag !== beat.tag || ft_out_data !== beat.data) begin
            monitor_fail("ft beat", $sformatf("tag %02h data %064h, sent tag %02h data %064h", ft_out_tag, ft_out_data, beat.tag, beat.data));
          end
          ft_seen = 1'b1;
          ft_last_tag = beat.tag;
          ft_last_data = beat.data;
        end
      end else if (ft_seen && (ft_out_tag !== ft_last_tag || ft_out_data !== ft_last_data)) begin
        monitor_fail("ft held", "ft_out_tag or ft_out_data changed while not valid");
      end
    end
    for (int i = FT_LATENCY - 1; i > 0; i--) begin
      ft_valid_delayed[i] = ft_valid_delayed[i - 1];
    end
    ft_valid_delayed[0] = ft_in_valid;
    if (ft_in_valid === 1'b1) begin
      ft_sent.push_back('{tag: ft_in_tag, data: ft_in_data, cycle: cycle});
      ft_beats_in++;
    end
    while (ft_sent.size() > FT_LATENCY + 1) begin
      void'(ft_sent.pop_front());
    end
  end

  // apb side
  longint pclk_cycle;
  int apb_low_edges;
  int apb_high_edges;
  bit apb_reset_acted;
  bit apb_running;
  bit apb_done;
  bit apb_aborted;
  bit apb_reset_in_access;
  logic [31:0] apb_read_data;
  logic apb_error;
  int apb_edges;
  int irq_quiet_edges;
  int apb_abort_edges;

  initial begin
    pclk_cycle = 0;
    apb_low_edges = 0;
    apb_high_edges = 0;
    apb_reset_acted = 1'b0;
    apb_running = 1'b0;
    apb_done = 1'b0;
    apb_aborted = 1'b0;
    apb_reset_in_access = 1'b0;
    apb_read_data = '0;
    apb_error = 1'b0;
    apb_edges = 0;
    irq_quiet_edges = 0;
    apb_abort_edges = APB_RESET_EDGES;
  end

  always @(posedge pclk) begin
    pclk_cycle++;
    if (!presetn) begin
      apb_low_edges++;
      apb_high_edges = 0;
      if (apb_low_edges >= APB_RESET_EDGES) begin
        apb_reset_acted = 1'b1;
      end
    end else begin
      apb_low_edges = 0;
      apb_high_edges++;
    end
    apb_running = apb_reset_acted && presetn && apb_high_edges >= 3;

    if (apb_psel === 1'b1) begin
      apb_edges++;
      if (!presetn) begin
        apb_reset_in_access = 1'b1;
      end
    end
    if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1) begin
      if (!presetn && apb_low_edges >= 4) begin
        monitor_fail("apb in reset", "apb_pready while presetn has reset the slave");
      end
      apb_done = 1'b1;
      apb_read_data = apb_prdata;
      apb_error = apb_pslverr;
    end

    if (apb_running && core_reset_acted) begin
      if ($isunknown(apb_pready) || $isunknown(apb_pslverr) || $isunknown(apb_irq)) begin
        monitor_fail("apb outputs known", $sformatf("pready %b pslverr %b irq %b", apb_pready, apb_pslverr, apb_irq));
      end
    end

    // the interrupt is low while no flag is enabled
    if (irq_enable_shadow[2:0] == 3'b000) begin
      irq_quiet_edges++;
    end else begin
      irq_quiet_edges = 0;
    end
    if (apb_running && core_reset_acted && irq_quiet_edges > 4 && apb_irq !== 1'b0) begin
      monitor_fail("apb_irq", "apb_irq high with IRQ_ENABLE clear");
    end
  end

  function automatic bit mapped(logic [11:0] address);
    return address[1:0] == 2'b00 && address[11:2] < REGISTERS;
  endfunction

  function automatic string register_name(logic [11:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CTRL: return "CTRL";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_ERRORS: return "ERRORS";
      ADDRESS_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDRESS_SLIDES: return "SLIDES";
      ADDRESS_SLIDE_CYCLES: return "SLIDE_CYCLES";
      ADDRESS_GROW_ROUNDS: return "GROW_ROUNDS";
      ADDRESS_OVERFLOWS: return "OVERFLOWS";
      ADDRESS_HOP: return "HOP";
      ADDRESS_SEQ_ERRORS: return "SEQ_ERRORS";
      ADDRESS_ROUNDS: return "ROUNDS";
      default: return $sformatf("address %03h", address);
    endcase
  endfunction

  function automatic void drive_apb_idle();
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'($urandom);
    apb_paddr = 12'($urandom);
    apb_pwdata = $urandom;
  endfunction

  // apb master, one process for every transfer
  bit apb_call;
  bit apb_call_write;
  logic [11:0] apb_call_address;
  logic [31:0] apb_call_data;
  logic [31:0] apb_call_read_data;
  logic apb_call_error;
  int apb_call_cycles;

  // the phase sampler shares the master with the test, so callers take turns in the order they came
  int apb_tickets;
  int apb_turn;

  // an unmapped address, or any address while the core was recently in reset, may end with an error
  initial begin
    realtime start;
    bit reset_free;
    int waited;
    apb_call = 1'b0;
    apb_tickets = 0;
    apb_turn = 0;
    forever begin
      wait (apb_call);
      @(negedge pclk);
      if (apb_call_write && apb_call_address[11:2] == ADDRESS_CTRL[11:2] && apb_call_data[1]) begin
        flush_window = 1'b1;
        flush_window_until = cycle + APB_TIMEOUT * 20;
      end
      apb_psel = 1'b1;
      apb_penable = 1'b0;
      apb_pwrite = apb_call_write;
      apb_paddr = apb_call_address;
      apb_pwdata = apb_call_write ? apb_call_data : $urandom;
      apb_done = 1'b0;
      apb_aborted = 1'b0;
      apb_reset_in_access = 1'b0;
      apb_edges = 0;
      start = $realtime;
      reset_free = rst_n && presetn && core_reset_acted && ($realtime - reset_rise_time >= 50ns);

      @(negedge pclk);
      apb_penable = 1'b1;
      waited = 0;
      while (!apb_done) begin
        @(negedge pclk);
        waited++;
        // the master holds the access into the slave's reset, and drops it before presetn rises
        if (apb_reset_in_access && (presetn || apb_low_edges >= apb_abort_edges)) begin
          apb_aborted = 1'b1;
          break;
        end
        if (waited > APB_TIMEOUT) begin
          fail($sformatf("apb %s of %s never ended", apb_call_write ? "write" : "read", register_name(apb_call_address)));
          break;
        end
      end
      apb_call_cycles = apb_edges;
      apb_call_read_data = apb_read_data;
      apb_call_error = apb_aborted ? 1'b1 : apb_error;
      drive_apb_idle();

      if (!rst_n || $realtime - reset_rise_time < 50ns + ($realtime - start) || !presetn || apb_reset_in_access) begin
        reset_free = 1'b0;
      end
      if (apb_done && $isunknown(apb_call_error)) begin
        fail($sformatf("apb_pslverr unknown at the end of an access to %s", register_name(apb_call_address)));
      end
      if (apb_done && reset_free) begin
        if (mapped(apb_call_address) && apb_call_error !== 1'b0) begin
          fail($sformatf("apb %s of %s ended with apb_pslverr", apb_call_write ? "write" : "read", register_name(apb_call_address)));
        end
        if (!mapped(apb_call_address) && apb_call_error !== 1'b1) begin
          fail($sformatf("apb %s of unmapped %s ended without apb_pslverr", apb_call_write ? "write" : "read",
                         register_name(apb_call_address)));
        end
        if (mapped(apb_call_address) && apb_call_cycles < APB_MIN_CYCLES) begin
          fail($sformatf("apb access to %s took %0d pclk cycles, fewer than %0d", register_name(apb_call_address),
                         apb_call_cycles, APB_MIN_CYCLES));
        end
        if (mapped(apb_call_address) && !apb_call_write && $isunknown(apb_call_read_data)) begin
          fail($sformatf("apb read of %s returned unknown bits %08h", register_name(apb_call_address), apb_call_read_data));
        end
      end
      if (apb_call_write && apb_call_address[11:2] == ADDRESS_CTRL[11:2] && apb_call_data[1]) begin
        flush_window_until = cycle + RELEASE_SLACK;
      end
      if (apb_done && !apb_call_error && apb_call_write) begin
        if (apb_call_address == ADDRESS_CTRL) begin
          ctrl_shadow = apb_call_data & CTRL_FIELDS & ~CTRL_FLUSH;
        end
        if (apb_call_address == ADDRESS_IRQ_ENABLE) begin
          irq_enable_shadow = apb_call_data & 32'h7;
        end
      end
      apb_call = 1'b0;
    end
  end

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, output int cycles);
    int ticket;
    ticket = apb_tickets;
    apb_tickets++;
    wait (apb_turn == ticket);
    apb_call_write = write;
    apb_call_address = address;
    apb_call_data = data;
    apb_call = 1'b1;
    wait (!apb_call);
    read_data = apb_call_read_data;
    error = apb_call_error;
    cycles = apb_call_cycles;
    apb_turn++;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data, output logic error);
    int cycles;
    apb_access(1'b0, address, '0, data, error, cycles);
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data, output logic error);
    logic [31:0] ignored;
    int cycles;
    apb_access(1'b1, address, data, ignored, error, cycles);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    logic error;
    apb_read(address, data, error);
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic error;
    apb_write(address, data, error);
  endtask

  // register read against an expected value
  bit expect_call;
  string expect_what;
  logic [11:0] expect_address;
  logic [31:0] expect_value;
  logic [31:0] expect_mask;

  initial begin
    logic [31:0] data;
    logic error;
    expect_call = 1'b0;
    forever begin
      wait (expect_call);
      apb_read(expect_address, data, error);
      if (error === 1'b0 && (data & expect_mask) === (expect_value & expect_mask)) begin
        pass($sformatf("%s: %s reads %08h", expect_what, register_name(expect_address), data));
      end else begin
        fail($sformatf("%s: %s reads %08h with apb_pslverr %b, expected %08h under mask %08h",
                       expect_what, register_name(expect_address), data, error, expect_value, expect_mask));
      end
      expect_call = 1'b0;
    end
  end

  task automatic expect_register(input string what, input logic [11:0] address, input logic [31:0] expected,
                                 input logic [31:0] mask = 32'hFFFF_FFFF);
    expect_what = what;
    expect_address = address;
    expect_value = expected;
    expect_mask = mask;
    expect_call = 1'b1;
    wait (!expect_call);
  endtask

  // waits
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_pclk(input int count);
    repeat (count) @(posedge pclk);
  endtask

  task automatic wait_accepted(input longint limit);
    longint start;
    start = cycle;
    while (syn_queue.size() > 0 || syn_valid === 1'b1) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d rounds still waiting after %0d cycles", syn_queue.size(), limit));
        syn_queue.delete();
        break;
      end
    end
    @(negedge clk);
  endtask

  task automatic wait_transfers(input int count, input longint limit);
    longint start;
    start = cycle;
    while (transfers < count) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d of %0d masks taken after %0d cycles", transfers, count, limit));
        break;
      end
    end
  endtask

  task automatic wait_stalled(input int count, input longint limit);
    longint start;
    start = cycle;
    while (!(offers >= count && offer_open && cor_ready === 1'b0 && cycle - offer_cycle > RELEASE_SLACK)) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("mask %0d not on offer after %0d cycles", count, limit));
        break;
      end
    end
  endtask

  // timed meetings at the register file
  function automatic longint clk_edges_until(input realtime at);
    longint ps;
    ps = longint'(at * 1000.0 + 0.5);
    return ps < 1000 ? 0 : (ps - 1000) / (clk_high_ps + clk_low_ps) + 1;
  endfunction

  // The request rises at the pclk edge that opens the access phase, 15 ns after psel, crosses two clk flops,
  // and the register file acts in the cycle after, so a write takes effect at the third clk edge after it.
  task automatic watch_access(output longint write_edge);
    realtime setup;
    @(posedge apb_psel);
    setup = $realtime;
    write_edge = clk_edges_until(setup + 15ns) + 3;
  endtask

  // a round offered so that it is accepted at a given clk edge
  task automatic accept_at(input longint accept_edge, input item_t item);
    if (cycle >= accept_edge - 1 || syn_queue.size() > 0) begin
      fail($sformatf("round %02h cannot be offered for clk edge %0d at edge %0d", item.round, accept_edge, cycle));
      return;
    end
    wait (cycle >= accept_edge - 1);
    #1ps;
    syn_queue.push_back(item);
    @(posedge clk);
    @(negedge clk);
    if (accept_cycles.size() == 0 || accept_cycles[$] != accept_edge) begin
      fail($sformatf("round %02h planned for clk edge %0d, accepted at %0d", item.round, accept_edge,
                     accept_cycles.size() == 0 ? -1 : accept_cycles[$]));
    end
  endtask

  // A flush with nothing held ends at once, and syn_ready is low for the one cycle after the flush
  // reaches the ingest, which shows the edge at which the write acted.
  task automatic check_access_edge();
    longint write_edge;
    logic ready [4];
    fork
      request_flush();
      begin
        watch_access(write_edge);
        wait (cycle >= write_edge);
        for (int i = 0; i < 4; i++) begin
          @(negedge clk);
          ready[i] = syn_ready;
        end
      end
    join
    if (ready[0] === 1'b1 && ready[1] === 1'b0 && ready[2] === 1'b1 && ready[3] === 1'b1) begin
      pass($sformatf("a flush write acts at clk edge %0d, as its pclk edge gives", write_edge));
    end else begin
      fail($sformatf("syn_ready %b%b%b%b after clk edge %0d, where a flush write should act", ready[0], ready[1], ready[2],
                     ready[3], write_edge));
    end
  endtask

  int phases_seen [8];

  task automatic poll_status(output logic [31:0] status, output logic error);
    apb_read(ADDRESS_STATUS, status, error);
    if (error !== 1'b0) begin
      return;
    end
    phases_seen[status[3:1]]++;
    if (status[0] !== (status[3:1] != 3'd0) || status[3:1] > 3'd5 || status[14:8] > 7'(HELD_LIMIT)) begin
      fail($sformatf("STATUS %08h: busy %b phase %0d held %0d", status, status[0], status[3:1], status[14:8]));
    end
  endtask

  // phases of the workload, sampled through STATUS
  bit sampling;
  bit sampler_running;
  longint sample_cycles [$];
  logic [2:0] sample_phases [$];
  int slide_busy [int];
  int slide_peel [int];

  task automatic sample_phases_loop();
    logic [31:0] status;
    logic [31:0] value;
    logic error;
    longint at;
    int read_for;
    read_for = 0;
    sampler_running = 1'b1;
    while (sampling) begin
      at = cycle;
      poll_status(status, error);
      if (error !== 1'b0) begin
        continue;
      end
      sample_cycles.push_back(at);
      sample_phases.push_back(status[3:1]);

      // SLIDE_CYCLES of the slide before, read inside a grow pass so that the gap in the samples falls within one phase
      if (status[3:1] == 3'd3 && offers > read_for) begin
        read_register(ADDRESS_SLIDE_CYCLES, value);
        slide_busy[offers - 1] = int'(value[15:0]);
        slide_peel[offers - 1] = int'(value[31:16]);
        read_for = offers;
      end
    end
    sampler_running = 1'b0;
  endtask

  // Each sample stands for the cycles from halfway after the one before to halfway before the one after.
  // SLIDE_CYCLES leaves out the commit cycle, which is added back. The peel and commit figure is
  // counted, and the rest of the busy time is shared out over load, check and grow by the samples.
  task automatic phase_figures(input int slide_cycles);
    real weight [6];
    real busy_weight;
    real busy;
    real peel;
    int slides;
    int idle;
    int load_cycles;
    int check_cycles;
    int grow_cycles;
    int peel_cycles;
    int sampled_idle;
    int difference;
    real spacing;

    foreach (weight[phase]) begin
      weight[phase] = 0.0;
    end
    busy = 0.0;
    peel = 0.0;
    slides = 0;
    for (int i = 1; i < transfer_cycles.size(); i++) begin
      if (transfer_flush[i] || transfer_flush[i - 1]) begin
        continue;
      end
      if (!slide_busy.exists(i)) begin
        fail($sformatf("SLIDE_CYCLES of workload slide %0d was not read", i));
        return;
      end
      busy += slide_busy[i] + 1;
      peel += slide_peel[i] + 1;
      slides++;
      for (int j = 0; j < sample_cycles.size(); j++) begin
        real low;
        real high;
        low = j == 0 ? sample_cycles[j] : (sample_cycles[j - 1] + sample_cycles[j]) / 2.0;
        high = j == sample_cycles.size() - 1 ? sample_cycles[j] : (sample_cycles[j] + sample_cycles[j + 1]) / 2.0;
        if (low < transfer_cycles[i - 1]) begin
          low = transfer_cycles[i - 1];
        end
        if (high > transfer_cycles[i]) begin
          high = transfer_cycles[i];
        end
        if (high > low && sample_phases[j] <= 3'd5) begin
          weight[sample_phases[j]] += high - low;
        end
      end
    end
    if (slides == 0) begin
      fail("no steady slides for the phase figures");
      return;
    end
    busy = busy / slides;
    peel = peel / slides;
    busy_weight = weight[1] + weight[2] + weight[3] + weight[4] + weight[5];
    if (weight[1] + weight[2] + weight[3] == 0.0) begin
      fail("no STATUS sample inside a slide before its peel");
      return;
    end
    peel_cycles = int'(peel);
    load_cycles = int'((busy - peel) * weight[1] / (weight[1] + weight[2] + weight[3]));
    check_cycles = int'((busy - peel) * weight[2] / (weight[1] + weight[2] + weight[3]));
    grow_cycles = int'((busy - peel) * weight[3] / (weight[1] + weight[2] + weight[3]));
    idle = slide_cycles - int'(busy);
    $display("FIGURE load_cycles %0d", load_cycles);
    $display("FIGURE check_cycles %0d", check_cycles);
    $display("FIGURE grow_cycles %0d", grow_cycles);
    $display("FIGURE peel_cycles %0d", peel_cycles);
    if (idle != 0) begin
      $display("FIGURE idle_cycles %0d", idle);
    end

    if (peel_cycles <= WORKLOAD_PEEL_BOUND) begin
      pass($sformatf("peel and commit in %0d cycles a slide, at most %0d", peel_cycles, WORKLOAD_PEEL_BOUND));
    end else begin
      fail($sformatf("peel and commit in %0d cycles a slide, more than %0d", peel_cycles, WORKLOAD_PEEL_BOUND));
    end

    difference = load_cycles + check_cycles + grow_cycles + peel_cycles + idle - slide_cycles;
    if (idle >= 0 && difference >= -2 && difference <= 2) begin
      pass($sformatf("phases %0d + %0d + %0d + %0d and %0d idle cycles make up the %0d-cycle slide", load_cycles,
                     check_cycles, grow_cycles, peel_cycles, idle, slide_cycles));
    end else begin
      fail($sformatf("phases %0d + %0d + %0d + %0d and %0d idle cycles against a %0d-cycle slide", load_cycles,
                     check_cycles, grow_cycles, peel_cycles, idle, slide_cycles));
    end

    // STATUS and SLIDE_CYCLES agree on the idle time to within a sample spacing
    spacing = (weight[0] + busy_weight) / sample_cycles.size();
    sampled_idle = int'(weight[0] / slides);
    if (sampled_idle - idle <= spacing && idle - sampled_idle <= spacing) begin
      pass($sformatf("%0d idle cycles a slide in %0d STATUS samples, %0d from SLIDE_CYCLES", sampled_idle,
                     sample_cycles.size(), idle));
    end else begin
      fail($sformatf("%0d idle cycles a slide in STATUS samples, %0d from SLIDE_CYCLES, samples %0.0f cycles apart",
                     sampled_idle, idle, spacing));
    end
  endtask

  // vector files
  item_t case_items [$];
  slide_t case_slides [$];
  int case_stats [string];

  function automatic string trim(string text);
    int first;
    int last;
    first = 0;
    last = text.len() - 1;
    while (first <= last && (text[first] == " " || text[first] == "\t")) begin
      first++;
    end
    while (last >= first && (text[last] == " " || text[last] == "\t" || text[last] == "\n" || text[last] == "\r")) begin
      last--;
    end
    return first > last ? "" : text.substr(first, last);
  endfunction

  function automatic bit hex_field(string text, int digits);
    if (text.len() != digits) begin
      return 1'b0;
    end
    for (int i = 0; i < digits; i++) begin
      if (!((text[i] >= "0" && text[i] <= "9") || (text[i] >= "a" && text[i] <= "f") || (text[i] >= "A" && text[i] <= "F"))) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic bit decimal_field(string text);
    if (text.len() == 0) begin
      return 1'b0;
    end
    for (int i = 0; i < text.len(); i++) begin
      if (text[i] < "0" || text[i] > "9") begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  task automatic load_vectors(input string name);
    int handle;
    string line;
    string first;
    string second;
    int fields;
    int lines;
    int first_item;
    item_t item;
    slide_t slide;
    string stat_names [7];

    stat_names = '{"rounds", "flushes", "slides", "seq_errors", "overflow_slides", "growth_limit_slides", "peel_errors"};

    // syndrome stream
    handle = $fopen({"tests/cases/", name, ".syn"}, "r");
    if (handle == 0) begin
      fail($sformatf("tests/cases/%s.syn cannot be opened", name));
      return;
    end
    lines = 0;
    first_item = case_items.size();
    while ($fgets(line, handle) > 0) begin
      lines++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      if (line == "flush") begin
        item.flush = 1'b1;
        item.round = '0;
        item.data = '0;
        case_items.push_back(item);
        continue;
      end
      fields = $sscanf(line, "%s %s", first, second);
      if (fields != 2 || line != {first, " ", second} || !hex_field(first, 2) || !hex_field(second, 36)) begin
        fail($sformatf("tests/cases/%s.syn line %0d not read: %s", name, lines, line));
        continue;
      end
      item.flush = 1'b0;
      void'($sscanf(first, "%h", item.round));
      void'($sscanf(second, "%h", item.data));
      case_items.push_back(item);
    end
    $fclose(handle);

    // model slides
    handle = $fopen({"tests/cases/", name, ".cor"}, "r");
    if (handle == 0) begin
      fail($sformatf("tests/cases/%s.cor cannot be opened", name));
      return;
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      lines++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      fields = $sscanf(line, "%s %s", first, second);
      if (fields != 2 || line != {first, " ", second} || !hex_field(first, 2) || !hex_field(second, 73)) begin
        fail($sformatf("tests/cases/%s.cor line %0d not read: %s", name, lines, line));
        continue;
      end
      void'($sscanf(first, "%h", slide.round));
      void'($sscanf(second, "%h", slide.mask));
      slide.origin = $sformatf("%s slide %0d", name, case_slides.size());
      case_slides.push_back(slide);
    end
    $fclose(handle);

    // model statistics
    handle = $fopen({"tests/cases/", name, ".txt"}, "r");
    if (handle == 0) begin
      fail($sformatf("tests/cases/%s.txt cannot be opened", name));
      return;
    end
    lines = 0;
    while ($fgets(line, handle) > 0) begin
      int equals;
      string key;
      string value;
      lines++;
      line = trim(line);
      if (line.len() == 0 || line[0] == "#") begin
        continue;
      end
      equals = -1;
      for (int i = 0; i < line.len(); i++) begin
        if (line[i] == "=" && equals < 0) begin
          equals = i;
        end
      end
      if (equals > 0 && equals < line.len() - 1) begin
        key = line.substr(0, equals - 1);
        value = line.substr(equals + 1, line.len() - 1);
      end
      if (equals <= 0 || equals >= line.len() - 1 || !decimal_field(value)) begin
        fail($sformatf("tests/cases/%s.txt line %0d not read: %s", name, lines, line));
        continue;
      end
      if (!case_stats.exists(key)) begin
        case_stats[key] = 0;
      end
      case_stats[key] += value.atoi();
    end
    $fclose(handle);
    foreach (stat_names[i]) begin
      if (!case_stats.exists(stat_names[i])) begin
        fail($sformatf("tests/cases/%s.txt gives no %s", name, stat_names[i]));
        case_stats[stat_names[i]] = 0;
      end
    end
    pass($sformatf("vectors %s read: %0d items, %0d model slides", name, case_items.size() - first_item, case_slides.size()));
  endtask

  bit load_call;
  string load_name;

  initial begin
    load_call = 1'b0;
    forever begin
      wait (load_call);
      load_vectors(load_name);
      load_call = 1'b0;
    end
  end

  task automatic load_case(input string name);
    load_name = name;
    load_call = 1'b1;
    wait (!load_call);
  endtask

  function automatic void clear_case();
    case_items.delete();
    case_slides.delete();
    case_stats.delete();
  endfunction

  function automatic int stat(string key);
    return case_stats.exists(key) ? case_stats[key] : 0;
  endfunction

  function automatic int slides_of(int rounds);
    return rounds >= WINDOW ? (rounds - WINDOW) / COMMIT + 1 : 0;
  endfunction

  // counters at the start of a case
  logic [31:0] start_rounds;
  logic [31:0] start_slides;
  logic [31:0] start_seq_errors;
  logic [31:0] start_overflows;

  task automatic read_counters();
    read_register(ADDRESS_ROUNDS, start_rounds);
    read_register(ADDRESS_SLIDES, start_slides);
    read_register(ADDRESS_SEQ_ERRORS, start_seq_errors);
    read_register(ADDRESS_OVERFLOWS, start_overflows);
  endtask

  task automatic request_flush();
    logic error;
    apb_write(ADDRESS_CTRL, ctrl_shadow | CTRL_FLUSH, error);
    if (error !== 1'b0) begin
      fail("flush write ended with apb_pslverr");
    end
    if (model_held > 0) begin
      slides_due.push_back('{flush: 1'b1, rounds: 0});
      flush_pending = 1'b1;
      flush_ready_cycle = -1;
    end
    model_held = 0;
  endtask

  // the vectors loaded, offered in order, a flush where the stream has one
  task automatic play(input longint slide_limit, input bit stall_at_flush = 1'b0);
    int flushes;
    int base;
    base = transfers;
    foreach (case_slides[i]) begin
      expected_slides.push_back(case_slides[i]);
    end
    flushes = 0;
    foreach (case_items[i]) begin
      if (!case_items[i].flush) begin
        syn_queue.push_back(case_items[i]);
        continue;
      end
      wait_accepted(slide_limit * (syn_queue.size() / COMMIT + slides_due.size() - transfers + 2));
      if (stall_at_flush && flushes == 0) begin
        flush_with_stall(slide_limit);
      end else begin
        request_flush();
      end
      flushes++;
    end
    wait_accepted(slide_limit * (syn_queue.size() / COMMIT + slides_due.size() - transfers + 2));
    wait_transfers(base + case_slides.size(), slide_limit * (case_slides.size() + 1));
    if (expected_slides.size() == 0 && transfers == base + case_slides.size()) begin
      pass($sformatf("%0d masks and round tags equal to the model's", case_slides.size()));
    end
  endtask

  // the first rounds of the vectors with no flush, for a test that resets the core after
  task automatic play_prefix(input int rounds, input longint slide_limit);
    int count;
    int base;
    base = transfers;
    count = slides_of(rounds);
    for (int i = 0; i < count; i++) begin
      expected_slides.push_back(case_slides[i]);
    end
    for (int i = 0; i < rounds; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_accepted(slide_limit * (count + 2));
    wait_transfers(base + count, slide_limit * (count + 1));
    if (expected_slides.size() == 0 && transfers == base + count) begin
      pass($sformatf("%0d masks of the first %0d rounds equal to the model's", count, rounds));
    end
  endtask

  // counters and flags after a whole case, from the model's statistics
  task automatic check_counters(input string name);
    logic [31:0] value;
    logic [31:0] expected_errors;
    read_register(ADDRESS_ROUNDS, value);
    if (value - start_rounds == stat("rounds")) begin
      pass($sformatf("%s: ROUNDS counts %0d rounds", name, value - start_rounds));
    end else begin
      fail($sformatf("%s: ROUNDS counts %0d rounds, the vectors hold %0d", name, value - start_rounds, stat("rounds")));
    end
    read_register(ADDRESS_SLIDES, value);
    if (value - start_slides == stat("slides")) begin
      pass($sformatf("%s: SLIDES counts %0d slides", name, value - start_slides));
    end else begin
      fail($sformatf("%s: SLIDES counts %0d slides, the model %0d", name, value - start_slides, stat("slides")));
    end
    read_register(ADDRESS_SEQ_ERRORS, value);
    if (value - start_seq_errors == stat("seq_errors")) begin
      pass($sformatf("%s: SEQ_ERRORS counts %0d", name, value - start_seq_errors));
    end else begin
      fail($sformatf("%s: SEQ_ERRORS counts %0d, the model %0d", name, value - start_seq_errors, stat("seq_errors")));
    end
    read_register(ADDRESS_OVERFLOWS, value);
    if (stat("overflow_slides") == 0 && value - start_overflows == 0) begin
      pass($sformatf("%s: OVERFLOWS stays at zero, as in the model", name));
    end else if (stat("overflow_slides") > 0 && value - start_overflows > 0 && value - start_overflows >= stat("overflows")) begin
      pass($sformatf("%s: OVERFLOWS counts %0d, the model overflows in %0d passes", name, value - start_overflows, stat("overflows")));
    end else begin
      fail($sformatf("%s: OVERFLOWS counts %0d, the model overflows in %0d passes of %0d slides", name, value - start_overflows,
                     stat("overflows"), stat("overflow_slides")));
    end
    expected_errors = {29'd0, stat("peel_errors") > 0, stat("growth_limit_slides") > 0, stat("seq_errors") > 0};
    expect_register($sformatf("%s: error flags", name), ADDRESS_ERRORS, expected_errors);
    expect_register($sformatf("%s: idle, nothing held", name), ADDRESS_STATUS, 32'h0, 32'h7F1F);
    expect_register($sformatf("%s: no flush pending", name), ADDRESS_CTRL, ctrl_shadow, CTRL_FIELDS);
  endtask

  bit counters_call;
  string counters_name;

  initial begin
    counters_call = 1'b0;
    forever begin
      wait (counters_call);
      check_counters(counters_name);
      counters_call = 1'b0;
    end
  end

  task automatic check_case_counters(input string name);
    counters_name = name;
    counters_call = 1'b1;
    wait (!counters_call);
  endtask

  task automatic play_names(input string names [$], input longint slide_limit, input bit stall_at_flush);
    string label;
    clear_case();
    label = "";
    foreach (names[i]) begin
      load_case(names[i]);
      label = i == 0 ? names[i] : {label, "+", names[i]};
    end
    write_register(ADDRESS_ERRORS, 32'h7);
    read_counters();
    play(slide_limit, stall_at_flush);
    check_case_counters(label);
  endtask

  bit play_call;
  string play_list [$];
  longint play_limit;
  bit play_stall;

  initial begin
    play_call = 1'b0;
    forever begin
      wait (play_call);
      play_names(play_list, play_limit, play_stall);
      play_call = 1'b0;
    end
  end

  task automatic play_cases(input string names [$], input longint slide_limit, input bit stall_at_flush = 1'b0);
    play_list = names;
    play_limit = slide_limit;
    play_stall = stall_at_flush;
    play_call = 1'b1;
    wait (!play_call);
  endtask

  // stimulus set-up
  task automatic core_reset_pulse(input bit align_pclk, input realtime hold);
    realtime fall;
    @(negedge clk);
    rst_n = 1'b0;
    fall = $realtime;
    repeat (CORE_RESET_EDGES) @(posedge clk);
    if ($realtime < fall + 30ns) begin
      #(fall + 30ns - $realtime);
    end
    if ($realtime < fall + hold) begin
      #(fall + hold - $realtime);
    end
    // released just after a pclk edge, an access can start in the first pclk cycle
    if (align_pclk) begin
      @(posedge pclk);
    end
    #1ps;
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    ctrl_shadow = CTRL_RESET;
    irq_enable_shadow = '0;
  endtask

  bit reset_call;
  bit reset_align;
  realtime reset_hold;

  initial begin
    reset_call = 1'b0;
    forever begin
      wait (reset_call);
      core_reset_pulse(reset_align, reset_hold);
      reset_call = 1'b0;
    end
  end

  task automatic core_reset(input bit align_pclk = 1'b0, input realtime hold = 0);
    reset_align = align_pclk;
    reset_hold = hold;
    reset_call = 1'b1;
    wait (!reset_call);
  endtask

  task automatic apb_reset(input int edges = APB_RESET_EDGES);
    @(posedge pclk);
    #1ps;
    presetn = 1'b0;
    repeat (edges) @(posedge pclk);
    #1ps;
    presetn = 1'b1;
  endtask

  task automatic start_up();
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    syn_valid = 1'b0;
    syn_round = '0;
    syn_data = '0;
    cor_ready = 1'b1;
    ft_in_valid = 1'b0;
    ft_in_tag = '0;
    ft_in_data = '0;
    drive_apb_idle();
    repeat (40) @(posedge clk);
    repeat (APB_RESET_EDGES) @(posedge pclk);
    @(negedge pclk);
    presetn = 1'b1;
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    wait_pclk(6);
  endtask

  task automatic abandon_stream();
    syn_queue.delete();
    expected_slides.delete();
  endtask

  function automatic int mean_interval(input bit normal_only, input int first, input int last);
    longint total;
    int count;
    total = 0;
    count = 0;
    for (int i = first + 1; i <= last && i < transfer_cycles.size(); i++) begin
      if (!normal_only || (!transfer_flush[i] && !transfer_flush[i - 1])) begin
        total += transfer_cycles[i] - transfer_cycles[i - 1];
        count++;
      end
    end
    return count == 0 ? -1 : int'((total + count / 2) / count);
  endfunction

  // tests
  task automatic test_workload();
    logic [31:0] value;
    int slide_cycles;
    int half_cycles;
    string names [$];

    start_up();
    ft_mode = FT_RANDOM;
    names = '{"workload"};
    // the sampler starts with the stream, because the slide times follow the cycle at which the first slide starts
    sampling = 1'b1;
    fork
      begin
        wait (accepted > 0);
        sample_phases_loop();
      end
    join_none
    play_cases(names, 120000);
    sampling = 1'b0;
    wait (!sampler_running);

    // saturated slide time
    slide_cycles = mean_interval(1'b1, 0, transfer_cycles.size() - 1);
    if (slide_cycles > 0) begin
      $display("FIGURE slide_cycles %0d", slide_cycles);
      pass($sformatf("slide time measured over %0d steady slides", transfer_cycles.size() - 2));
    end else begin
      fail("no steady slides to measure");
    end
    begin
      string seen;
      int polls;
      seen = "";
      polls = 0;
      for (int phase = 0; phase < 8; phase++) begin
        polls += phases_seen[phase];
        if (phases_seen[phase] > 0) begin
          seen = {seen, $sformatf(" %0d", phase)};
        end
      end
      pass($sformatf("STATUS consistent in %0d polls, phases seen:%s", polls, seen));
    end
    phase_figures(slide_cycles);

    // find hop
    read_register(ADDRESS_HOP, value);
    $display("FIGURE hop_cycles %0d", value[3:0]);
    if (value[15:8] == 8'hFF && value[3:0] == 4'(HOP_CYCLES)) begin
      pass($sformatf("HOP %08h: every vertex bank reached, hop %0d cycles", value, value[3:0]));
    end else begin
      fail($sformatf("HOP %08h: banks reached %08b, hop %0d cycles, an uncontended hop takes %0d", value, value[15:8],
                     value[3:0], HOP_CYCLES));
    end

    read_register(ADDRESS_SLIDE_CYCLES, value);
    if (value[31:16] > 16'd0 && value[31:16] < value[15:0]) begin
      pass($sformatf("SLIDE_CYCLES %0d for the last slide, %0d of them in its peel", value[15:0], value[31:16]));
    end else begin
      fail($sformatf("SLIDE_CYCLES %08h, a slide of %0d cycles with a peel of %0d", value, value[15:0],
                     value[31:16]));
    end
    read_register(ADDRESS_GROW_ROUNDS, value);
    if (value[6:0] > 0 && value[6:0] <= 64 && value[31:7] == 25'd0) begin
      pass($sformatf("GROW_ROUNDS %0d for the last slide", value[6:0]));
    end else begin
      fail($sformatf("GROW_ROUNDS %08h", value));
    end

    ft_mode = FT_IDLE;
    wait_cycles(4);
    check_feedthrough();

    // the same stream on the lower half of the engines
    core_reset();
    wait_pclk(6);
    write_register(ADDRESS_CTRL, {16'h0, HALF_ENGINE_MASK, 8'h01});
    expect_register($sformatf("engine mask %02h", HALF_ENGINE_MASK), ADDRESS_CTRL, {16'h0, HALF_ENGINE_MASK, 8'h01});
    play_cases(names, 120000);
    half_cycles = mean_interval(1'b1, 0, transfer_cycles.size() - 1);
    if (half_cycles > 0 && slide_cycles > 0) begin
      $display("FIGURE half_engine_slide_cycles %0d", half_cycles);
      $display("FIGURE half_engine_slide_ratio %0.3f", real'(half_cycles) / real'(slide_cycles));
      pass($sformatf("slide time on %0d engines measured over %0d steady slides", ENGINES / 2, transfer_cycles.size() - 2));
    end else begin
      fail("no steady slides to measure on half the engines");
    end
  endtask

  task automatic check_feedthrough();
    if (ft_beats_in == ft_beats_out && ft_beats_in > 0) begin
      pass($sformatf("%0d feedthrough beats each out once, %0d cycles later", ft_beats_in, FT_LATENCY));
    end else begin
      fail($sformatf("%0d feedthrough beats in, %0d out", ft_beats_in, ft_beats_out));
    end
    $display("FIGURE ft_cycles %0d", ft_max_latency);
  endtask

  task automatic test_case_run(input string name, input string figure);
    int slide_cycles;
    string names [$];
    start_up();
    ft_mode = FT_RANDOM;
    names = '{name};
    play_cases(names, 120000);
    if (figure != "") begin
      slide_cycles = mean_interval(1'b1, 0, transfer_cycles.size() - 1);
      $display("FIGURE %s %0d", figure, slide_cycles);
    end
  endtask

  // two slides from round 230, the second committing rounds 247 to 7
  task automatic test_wrap();
    start_up();
    ft_mode = FT_RANDOM;
    clear_case();
    load_case("wrap");
    play_prefix(WINDOW + COMMIT, 200000);
    expect_register("no sequence error across the index wrap", ADDRESS_SEQ_ERRORS, 32'h0);
    expect_register("no error flag across the index wrap", ADDRESS_ERRORS, 32'h0);
    expect_register("rounds", ADDRESS_ROUNDS, 32'(WINDOW + COMMIT));
    expect_register("slides", ADDRESS_SLIDES, 32'h2);
  endtask

  task automatic test_engines();
    logic [7:0] masks [3];
    int counts [3];
    logic [31:0] alone_cycles;
    logic [31:0] engine_cycles;
    logic [31:0] hop;
    logic [31:0] zero_cycles;
    string alone_cases [2];
    string alone_figures [2];

    masks = '{8'h01, 8'h03, ENGINE_MASK};
    alone_cases = '{"pheno", "workload"};
    alone_figures = '{"alone_slide_cycles", "alone_workload_slide_cycles"};
    counts = '{1, 2, ENGINES};
    start_up();
    ft_mode = FT_RANDOM;
    clear_case();
    load_case("pheno");

    // two slides at each engine count, the second started as the first is taken
    foreach (masks[i]) begin
      if (i > 0) begin
        core_reset();
        wait_pclk(6);
      end
      write_register(ADDRESS_CTRL, {16'h0, masks[i], 8'h01});
      expect_register($sformatf("engine mask %02h", masks[i]), ADDRESS_CTRL, {16'h0, masks[i], 8'h01});
      play_prefix(WINDOW + COMMIT, 400000);
      $display("FIGURE slide_cycles_engines%0d %0d", counts[i], mean_interval(1'b0, 0, transfer_cycles.size() - 1));
      abandon_stream();
    end

    // each engine alone decodes a window, so a mask bit that never reaches its engine hangs.
    // the engines are copies and a lone engine meets no other requester at the banks or the
    // frontier, so every engine takes exactly as long as engine 0. The denser workload window
    // is played as well, because it shows a fault in one context of one engine that pheno does not.
    foreach (alone_cases[k]) begin
      clear_case();
      load_case(alone_cases[k]);
      for (int engine = 0; engine < ENGINES; engine++) begin
        core_reset();
        wait_pclk(6);
        write_register(ADDRESS_CTRL, {16'h0, 8'(1 << engine), 8'h01});
        play_prefix(WINDOW, 400000);
        read_register(ADDRESS_SLIDE_CYCLES, engine_cycles);
        read_register(ADDRESS_HOP, hop);
        if (engine == 0) begin
          alone_cycles = engine_cycles;
          $display("FIGURE %s %0d", alone_figures[k], alone_cycles[15:0]);
        end else if (engine_cycles == alone_cycles && engine_cycles[15:0] != 16'd0) begin
          pass($sformatf("engine %0d alone decodes the %s window in %0d cycles with a %0d-cycle peel, as engine 0",
                         engine, alone_cases[k], engine_cycles[15:0], engine_cycles[31:16]));
        end else begin
          fail($sformatf("engine %0d alone decodes the %s window in %0d cycles with a %0d-cycle peel, engine 0 in %0d and %0d",
                         engine, alone_cases[k], engine_cycles[15:0], engine_cycles[31:16], alone_cycles[15:0],
                         alone_cycles[31:16]));
        end
        if (hop[3:0] == 4'(HOP_CYCLES)) begin
          pass($sformatf("HOP %08h with engine %0d alone", hop, engine));
        end else begin
          fail($sformatf("HOP %08h with engine %0d alone, an uncontended hop takes %0d cycles", hop, engine, HOP_CYCLES));
        end
        abandon_stream();
      end
    end

    // an all-zero mask falls back to engine 0, so the window takes exactly as long as with engine 0 alone
    core_reset();
    wait_pclk(6);
    write_register(ADDRESS_CTRL, 32'h0000_0001);
    expect_register("an all-zero engine mask reads zero", ADDRESS_CTRL, 32'h0000_0001);
    play_prefix(WINDOW, 400000);
    read_register(ADDRESS_SLIDE_CYCLES, zero_cycles);
    if (zero_cycles == alone_cycles && zero_cycles[15:0] != 16'd0) begin
      pass($sformatf("an all-zero engine mask decodes in %0d cycles, as engine 0 alone", zero_cycles[15:0]));
    end else begin
      fail($sformatf("an all-zero engine mask decodes in %0d cycles with a %0d-cycle peel, engine 0 alone in %0d and %0d",
                     zero_cycles[15:0], zero_cycles[31:16], alone_cycles[15:0], alone_cycles[31:16]));
    end
    abandon_stream();
    write_register(ADDRESS_CTRL, 32'h0000_FF01);
    expect_register("engine bits above ENGINES read zero", ADDRESS_CTRL, CTRL_RESET);
  endtask

  task automatic test_flush();
    string names [$];
    int base;
    int flush_at;
    longint write_edge;

    start_up();
    ft_mode = FT_RANDOM;
    names = '{"flush", "flush_edge"};
    play_cases(names, 120000, 1'b1);

    // a flush requested by the write that clears enable waits for enable
    clear_case();
    load_case("boundary_rows");
    write_register(ADDRESS_ERRORS, 32'h7);
    read_counters();
    base = transfers;
    foreach (case_slides[i]) begin
      expected_slides.push_back(case_slides[i]);
    end
    write_register(ADDRESS_CTRL, {16'h0, ENGINE_MASK, 8'h00});
    foreach (case_items[i]) begin
      if (!case_items[i].flush) begin
        syn_queue.push_back(case_items[i]);
      end
    end
    wait_accepted(10000);
    request_flush();
    wait_cycles(2000);
    if (offers == base && syn_ready === 1'b0) begin
      pass("a flush with enable clear starts no slide and holds syn_ready low");
    end else begin
      fail($sformatf("flush with enable clear: %0d masks offered, syn_ready %b", offers - base, syn_ready));
    end
    expect_register("flush pending with enable clear", ADDRESS_CTRL, {16'h0, ENGINE_MASK, 8'h02}, CTRL_FIELDS);
    expect_register("flushing, idle, a window held", ADDRESS_STATUS, {17'd0, 7'(WINDOW), 3'd0, 1'b1, 3'd0, 1'b0}, 32'h7F1F);
    write_register(ADDRESS_CTRL, CTRL_RESET);
    wait_transfers(base + case_slides.size(), 120000);
    if (expected_slides.size() == 0 && transfers == base + case_slides.size()) begin
      pass("the flush runs once enable is set, masks equal to the model's");
    end
    check_case_counters("boundary_rows, flush with enable clear");

    // the round accepted in the cycle the flush reaches the ingest is flushed, the next one waits
    clear_case();
    load_case("boundary_rows");
    load_case("three_clusters");
    write_register(ADDRESS_ERRORS, 32'h7);
    read_counters();
    base = transfers;
    foreach (case_slides[i]) begin
      expected_slides.push_back(case_slides[i]);
    end
    flush_at = 0;
    while (!case_items[flush_at].flush) begin
      flush_at++;
    end
    for (int i = 0; i < flush_at - 1; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_accepted(200000);
    fork
      request_flush();
      begin
        watch_access(write_edge);
        accept_at(write_edge + 1, case_items[flush_at - 1]);
        syn_queue.push_back(case_items[flush_at + 1]);
      end
    join
    for (int i = flush_at + 2; i < case_items.size(); i++) begin
      if (case_items[i].flush) begin
        wait_accepted(400000);
        request_flush();
      end else begin
        syn_queue.push_back(case_items[i]);
      end
    end
    wait_accepted(400000);
    wait_transfers(base + case_slides.size(), 400000);
    if (expected_slides.size() == 0 && transfers == base + case_slides.size()) begin
      pass($sformatf("round %02h accepted as the flush arrived is in the flush, masks equal to the model's",
                     case_items[flush_at - 1].round));
    end
    check_case_counters("boundary_rows+three_clusters, a round in the flush cycle");
  endtask

  // the first flush of the stream waits behind a mask that nobody takes
  task automatic flush_with_stall(input longint slide_limit);
    int held;
    wait_transfers(slides_due.size() - 1, slide_limit * (slides_due.size() - transfers + 2));
    cor_mode = COR_HOLD;
    wait_stalled(slides_due.size(), slide_limit * 2);
    held = accepted - committed_offered;
    request_flush();
    expect_register("flush pending behind a stalled mask", ADDRESS_CTRL, ctrl_shadow | CTRL_FLUSH, CTRL_FIELDS);
    expect_register("flushing, idle, rounds held", ADDRESS_STATUS, {17'd0, 7'(held), 3'd0, 1'b1, 3'd0, 1'b0}, 32'h7F1F);
    write_register(ADDRESS_CTRL, ctrl_shadow | CTRL_FLUSH);
    wait_cycles(50);
    if (syn_ready === 1'b0) begin
      pass("syn_ready low while the flush is pending");
    end else begin
      fail("syn_ready high while the flush is pending");
    end
    cor_mode = COR_READY;
  endtask

  task automatic test_dense();
    string names [$];
    start_up();
    ft_mode = FT_RANDOM;
    names = '{"dense"};
    play_cases(names, 120000);

    // engine 0 alone and from a core reset, so that the finds past the path registers do not depend
    // on the engine hand-out order, which follows the cycle count since reset
    core_reset();
    wait_pclk(6);
    write_register(ADDRESS_CTRL, 32'h0000_0101);
    names = '{"deep_finds"};
    play_cases(names, 120000);
  endtask

  task automatic test_directed();
    string names [$];
    logic [31:0] value;
    logic [31:0] bank_cycles [2];
    logic [7:0] race_masks [2];
    race_masks = '{8'h03, ENGINE_MASK};
    start_up();
    ft_mode = FT_RANDOM;
    names = '{"boundary_rows"};
    play_cases(names, 60000);
    names = '{"carry"};
    play_cases(names, 60000);
    names = '{"grow_sides"};
    play_cases(names, 60000);
    names = '{"three_clusters"};
    play_cases(names, 60000);

    // slide time, engine 0 alone from a core reset
    core_reset();
    wait_pclk(6);
    write_register(ADDRESS_CTRL, 32'h0000_0101);
    clear_case();
    load_case("carry");
    play_prefix(WINDOW + COMMIT, 60000);
    read_register(ADDRESS_SLIDE_CYCLES, value);
    $display("FIGURE carry_slide_cycles %0d", value[15:0]);
    $display("FIGURE carry_peel_cycles %0d", value[31:16]);

    // the flush slide after it holds no detection event
    expected_slides.push_back(case_slides[2]);
    request_flush();
    wait_transfers(transfers + 1, 60000);
    read_register(ADDRESS_SLIDE_CYCLES, value);
    $display("FIGURE quiet_slide_cycles %0d", value[15:0]);
    if (value[15:0] >= 16'(QUIET_SLIDE_CYCLES) && value[15:0] <= 16'(QUIET_SLIDE_BOUND)) begin
      pass($sformatf("carry flush slide in %0d cycles, %0d to %0d for a slide with no event", value[15:0],
                     QUIET_SLIDE_CYCLES, QUIET_SLIDE_BOUND));
    end else begin
      fail($sformatf("carry flush slide in %0d cycles, a slide with no event takes %0d to %0d", value[15:0],
                     QUIET_SLIDE_CYCLES, QUIET_SLIDE_BOUND));
    end
    if (value[31:16] == 16'(QUIET_PEEL_CYCLES)) begin
      pass($sformatf("carry flush slide peels in %0d cycles, as a slide with no event", value[31:16]));
    end else begin
      fail($sformatf("carry flush slide peels in %0d cycles, a slide with no event in %0d", value[31:16],
                     QUIET_PEEL_CYCLES));
    end
    if (expected_slides.size() == 0) begin
      pass("carry flush slide equal to the model's");
    end
    abandon_stream();

    // peel of one pair in the newest round, engine 0 alone from a core reset
    core_reset();
    wait_pclk(6);
    write_register(ADDRESS_CTRL, 32'h0000_0101);
    clear_case();
    load_case("pair");
    play_prefix(WINDOW, 60000);
    read_register(ADDRESS_SLIDE_CYCLES, value);
    $display("FIGURE pair_peel_cycles %0d", value[31:16]);
    if (value[31:16] >= 16'(PAIR_PEEL_CYCLES) && value[31:16] <= 16'(PAIR_PEEL_BOUND)) begin
      pass($sformatf("pair slide peels in %0d cycles, %0d to %0d for one pair in the newest round", value[31:16],
                     PAIR_PEEL_CYCLES, PAIR_PEEL_BOUND));
    end else begin
      fail($sformatf("pair slide peels in %0d cycles, one pair in the newest round takes %0d to %0d", value[31:16],
                     PAIR_PEEL_CYCLES, PAIR_PEEL_BOUND));
    end
    abandon_stream();

    // Clearing bit 2 of every vertex index turns bank_pairs_N into bank_pairs_(N-4), with each vertex at the
    // same bank index, bitmap word, quarter and place in the order, so both slides must take the same cycles.
    // Engine 0 alone READs the four vertices of the first check pass in consecutive cycles, one bank each time.
    for (int bank = 4; bank < 8; bank++) begin
      for (int copy = 0; copy < 2; copy++) begin
        core_reset();
        wait_pclk(6);
        write_register(ADDRESS_CTRL, 32'h0000_0101);
        clear_case();
        load_case($sformatf("bank_pairs_%0d", bank - 4 * copy));
        play_prefix(WINDOW, 60000);
        read_register(ADDRESS_SLIDE_CYCLES, bank_cycles[copy]);
        abandon_stream();
      end
      if (bank_cycles[0] == bank_cycles[1] && bank_cycles[0][15:0] != 16'd0) begin
        pass($sformatf("bank_pairs_%0d and bank_pairs_%0d slides in %0d cycles with a %0d-cycle peel", bank, bank - 4,
                       bank_cycles[0][15:0], bank_cycles[0][31:16]));
      end else begin
        fail($sformatf("bank_pairs_%0d slides in %0d cycles with a %0d-cycle peel, bank_pairs_%0d in %0d and %0d", bank,
                       bank_cycles[0][15:0], bank_cycles[0][31:16], bank - 4, bank_cycles[1][15:0],
                       bank_cycles[1][31:16]));
      end
    end

    // unions racing on one root, two engines and then four, each from a core reset
    foreach (race_masks[i]) begin
      core_reset();
      wait_pclk(6);
      write_register(ADDRESS_CTRL, {16'h0, race_masks[i], 8'h01});
      names = '{"link_race"};
      play_cases(names, 60000);
    end
  endtask

  task automatic test_backpressure();
    string names [$];
    longint window_cycle;
    longint lead;

    start_up();
    ft_mode = FT_RANDOM;
    clear_case();
    load_case("pheno");
    write_register(ADDRESS_ERRORS, 32'h7);
    read_counters();

    // fill the ring behind the first mask
    cor_mode = COR_HOLD;
    foreach (case_slides[i]) begin
      expected_slides.push_back(case_slides[i]);
    end
    for (int i = 0; i < WINDOW + COMMIT + 40; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_stalled(1, 200000);
    wait_cycles(100);
    if (accepted == HELD_LIMIT + COMMIT && syn_ready === 1'b0 && syn_valid === 1'b1) begin
      pass("syndrome input stalls with 64 rounds held behind an untaken mask");
    end else begin
      fail($sformatf("%0d rounds accepted behind an untaken mask, syn_ready %b", accepted, syn_ready));
    end
    expect_register("ring buffer full", ADDRESS_STATUS, {17'd0, 7'(HELD_LIMIT), 8'd0}, 32'h7F1F);
    expect_register("rounds accepted", ADDRESS_ROUNDS, start_rounds + HELD_LIMIT + COMMIT);
    expect_register("one slide committed", ADDRESS_SLIDES, start_slides + 1);

    // random stretches from here on
    syn_queue.delete();
    cor_mode = COR_STRETCHES;
    syn_gap_percent = 30;
    for (int i = accepted; i < case_items.size(); i++) begin
      if (!case_items[i].flush) begin
        syn_queue.push_back(case_items[i]);
      end
    end
    fork
      wait_accepted(2000000);
      read_moving_rounds();
    join
    request_flush();
    wait_transfers(case_slides.size(), 2000000);
    if (expected_slides.size() == 0 && transfers == case_slides.size()) begin
      pass($sformatf("%0d masks equal to the model's under backpressure, %0d stalled cycles held", transfers, stalls));
    end
    cor_mode = COR_READY;
    syn_gap_percent = 0;
    check_case_counters("pheno under backpressure");

    // a round written to the ring in the commit cycle, while the carried events wait to be merged. The
    // first run of a window times its mask, offered the cycle after the commit, and in the second run
    // nine rounds arrive from four cycles before that commit to four after it. Engine 0 decodes alone,
    // because with more engines the slide time follows the cycle count since reset.
    core_reset();
    wait_pclk(6);
    write_register(ADDRESS_CTRL, 32'h0000_0101);
    expected_slides.push_back(case_slides[0]);
    for (int i = 0; i < WINDOW; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_accepted(200000);
    window_cycle = cycle;
    wait_transfers(1, 200000);
    lead = offer_cycle - window_cycle;

    core_reset();
    wait_pclk(6);
    write_register(ADDRESS_CTRL, 32'h0000_0101);
    expected_slides.push_back(case_slides[0]);
    expected_slides.push_back(case_slides[1]);
    for (int i = 0; i < WINDOW; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_accepted(200000);
    window_cycle = cycle;
    wait_cycles(int'(lead) - 6);
    #1ps;
    accept_cycles.delete();
    for (int i = WINDOW; i < WINDOW + 9; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_transfers(1, 200000);
    if (offer_cycle == window_cycle + lead && offer_cycle - 1 inside {accept_cycles}) begin
      pass($sformatf("a round accepted in the commit cycle, %0d cycles after the window", lead - 1));
    end else begin
      fail($sformatf("mask offered %0d cycles after the window, %0d in the first run, rounds accepted in cycles %p",
                     offer_cycle - window_cycle, lead, accept_cycles));
    end
    wait_accepted(200000);
    for (int i = WINDOW + 9; i < WINDOW + COMMIT; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_accepted(200000);
    wait_transfers(2, 200000);
    if (expected_slides.size() == 0 && transfers == 2) begin
      pass("the window after it equal to the model's");
    end
  endtask

  // ROUNDS read while rounds are accepted holds a count from within the read
  task automatic read_moving_rounds();
    logic [31:0] value;
    logic [31:0] last;
    int accepted_before;
    int accepted_after;
    int reads;
    int moving;
    bit ordered;
    last = '0;
    reads = 0;
    moving = 0;
    ordered = 1'b1;
    while (syn_queue.size() > 0) begin
      accepted_before = accepted;
      read_register(ADDRESS_ROUNDS, value);
      accepted_after = accepted;
      reads++;
      if (accepted_after != accepted_before) begin
        moving++;
      end
      if (value < accepted_before || value > accepted_after || value < last) begin
        ordered = 1'b0;
        fail($sformatf("ROUNDS reads %0d, %0d rounds accepted before the read and %0d after it", value, accepted_before,
                       accepted_after));
        break;
      end
      last = value;
    end
    if (ordered && moving > 0) begin
      pass($sformatf("%0d reads of ROUNDS, %0d while rounds arrived, each within its read", reads, moving));
    end else if (ordered) begin
      fail($sformatf("no round arrived during %0d reads of ROUNDS", reads));
    end
  endtask

  task automatic test_seqerr();
    int jumps;
    bit irq_early;
    string names [$];

    start_up();
    ft_mode = FT_RANDOM;
    clear_case();
    load_case("seqerr");
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    expect_register("sequence flag enabled", ADDRESS_IRQ_ENABLE, 32'h1);
    read_counters();

    // up to the first jump
    jumps = 0;
    foreach (case_slides[i]) begin
      expected_slides.push_back(case_slides[i]);
    end
    for (int i = 0; i < case_items.size(); i++) begin
      if (case_items[i].flush || i == 0 || case_items[i].round == case_items[i - 1].round + 8'd1 || case_items[i - 1].flush) begin
        continue;
      end
      jumps = i;
      break;
    end
    for (int i = 0; i < jumps; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_accepted(200000);
    irq_early = 1'b0;
    repeat (20) begin
      @(posedge pclk);
      irq_early |= apb_irq === 1'b1;
    end
    if (!irq_early) begin
      pass("apb_irq low before the first round index jump");
    end else begin
      fail("apb_irq high before any round index jump");
    end
    expect_register("no flag before the jump", ADDRESS_ERRORS, 32'h0);

    // the jump
    syn_queue.push_back(case_items[jumps]);
    wait_accepted(200000);
    repeat (30) @(posedge pclk);
    if (apb_irq === 1'b1) begin
      pass("apb_irq high after a round index jump");
    end else begin
      fail("apb_irq low 30 pclk cycles after a round index jump");
    end
    expect_register("sequence flag set", ADDRESS_ERRORS, 32'h1);
    expect_register("one sequence error", ADDRESS_SEQ_ERRORS, start_seq_errors + 1);

    // mask and clear
    write_register(ADDRESS_IRQ_ENABLE, 32'h6);
    wait_pclk(4);
    if (apb_irq === 1'b0) begin
      pass("apb_irq low with the sequence flag disabled");
    end else begin
      fail("apb_irq high with the sequence flag disabled");
    end
    write_register(ADDRESS_IRQ_ENABLE, 32'h1);
    wait_pclk(4);
    if (apb_irq === 1'b1) begin
      pass("apb_irq high again with the sequence flag enabled");
    end else begin
      fail("apb_irq low with the sequence flag set and enabled");
    end
    write_register(ADDRESS_ERRORS, 32'hFFFF_FFFE);
    expect_register("writing zero to the flag keeps it", ADDRESS_ERRORS, 32'h1);
    write_register(ADDRESS_ERRORS, 32'h1);
    wait_pclk(4);
    if (apb_irq === 1'b0) begin
      pass("apb_irq low after the flag is cleared");
    end else begin
      fail("apb_irq high after the flag is cleared");
    end
    expect_register("flag cleared by writing one", ADDRESS_ERRORS, 32'h0);

    // the rest of the stream
    for (int i = jumps + 1; i < case_items.size(); i++) begin
      if (case_items[i].flush) begin
        wait_accepted(400000);
        request_flush();
      end else begin
        syn_queue.push_back(case_items[i]);
      end
    end
    wait_accepted(400000);
    wait_transfers(case_slides.size(), 400000);
    if (expected_slides.size() == 0 && transfers == case_slides.size()) begin
      pass($sformatf("%0d masks and round tags equal to the model's across the jumps", transfers));
    end
    if (apb_irq === 1'b1) begin
      pass("apb_irq high after the second jump");
    end else begin
      fail("apb_irq low after the second jump");
    end
    check_case_counters("seqerr");
    write_register(ADDRESS_ERRORS, 32'h7);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);

    // a write of one to the sequence flag in the cycle that sets it again, and a cycle on either side
    core_reset();
    wait_pclk(6);
    abandon_stream();
    check_access_edge();
    syn_queue.push_back('{flush: 1'b0, round: 8'h00, data: case_items[0].data});
    wait_accepted(1000);
    for (int offset = -2; offset <= 2; offset++) begin
      longint write_edge;
      logic [31:0] value;
      write_register(ADDRESS_ERRORS, 32'h1);
      wait_pclk(4);
      fork
        write_register(ADDRESS_ERRORS, 32'h1);
        begin
          watch_access(write_edge);
          accept_at(write_edge - 1 + offset, item_t'{flush: 1'b0, round: 8'h00, data: case_items[1].data});
        end
      join
      read_register(ADDRESS_ERRORS, value);
      if (value === 32'(offset >= 0)) begin
        pass($sformatf("sequence error set %0d cycles after the clear: ERRORS %08h", offset, value));
      end else begin
        fail($sformatf("sequence error set %0d cycles after the clear: ERRORS %08h, expected %08h", offset, value,
                       32'(offset >= 0)));
      end
    end
    expect_register("every round after the first out of sequence", ADDRESS_SEQ_ERRORS, 32'd5);
    core_reset();
    wait_pclk(6);
  endtask

  task automatic test_apb();
    logic [11:0] addresses [REGISTERS];
    logic [31:0] resets [REGISTERS];
    logic [11:0] unmapped [8];
    logic [31:0] value;
    logic error;
    int cycles;

    start_up();
    ft_mode = FT_RANDOM;

    // reset values
    addresses = '{ADDRESS_ID, ADDRESS_CTRL, ADDRESS_STATUS, ADDRESS_ERRORS, ADDRESS_IRQ_ENABLE, ADDRESS_SLIDES,
                  ADDRESS_SLIDE_CYCLES, ADDRESS_GROW_ROUNDS, ADDRESS_OVERFLOWS, ADDRESS_HOP, ADDRESS_SEQ_ERRORS,
                  ADDRESS_ROUNDS};
    resets = '{ID_VALUE, CTRL_RESET, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    foreach (addresses[i]) begin
      expect_register("reset value", addresses[i], resets[i]);
    end

    // read-only registers ignore writes
    foreach (addresses[i]) begin
      if (addresses[i] == ADDRESS_CTRL || addresses[i] == ADDRESS_IRQ_ENABLE || addresses[i] == ADDRESS_ERRORS) begin
        continue;
      end
      write_register(addresses[i], 32'hFFFF_FFFF);
      expect_register("read-only after writing ones", addresses[i], resets[i]);
    end

    // read-write fields
    write_register(ADDRESS_IRQ_ENABLE, 32'hFFFF_FFFF);
    expect_register("IRQ_ENABLE fields", ADDRESS_IRQ_ENABLE, 32'h7);
    write_register(ADDRESS_IRQ_ENABLE, 32'h5);
    expect_register("IRQ_ENABLE written", ADDRESS_IRQ_ENABLE, 32'h5);
    write_register(ADDRESS_IRQ_ENABLE, 32'h0);
    expect_register("IRQ_ENABLE cleared", ADDRESS_IRQ_ENABLE, 32'h0);
    write_register(ADDRESS_CTRL, 32'hFFFF_FFFF);
    expect_register("CTRL fields, a flush with nothing held ends at once", ADDRESS_CTRL, CTRL_RESET);
    write_register(ADDRESS_CTRL, 32'h0000_0000);
    expect_register("CTRL cleared", ADDRESS_CTRL, 32'h0);
    write_register(ADDRESS_CTRL, 32'h0000_0A01);
    expect_register("CTRL engines 1 and 3", ADDRESS_CTRL, 32'h0000_0A01 & CTRL_FIELDS);
    write_register(ADDRESS_CTRL, 32'h0000_F401);
    expect_register("CTRL engine bits above ENGINES", ADDRESS_CTRL, 32'h0000_F401 & CTRL_FIELDS);
    write_register(ADDRESS_CTRL, CTRL_RESET);
    expect_register("CTRL restored", ADDRESS_CTRL, CTRL_RESET);

    // unmapped addresses
    unmapped = '{12'h030, 12'h034, 12'h0FC, 12'h100, 12'h400, 12'h800, 12'hFFC, 12'h006};
    foreach (unmapped[i]) begin
      apb_access(1'b0, unmapped[i], '0, value, error, cycles);
      if (error === 1'b1) begin
        pass($sformatf("read of unmapped address %03h ends with apb_pslverr", unmapped[i]));
      end else begin
        fail($sformatf("read of unmapped address %03h ended without apb_pslverr", unmapped[i]));
      end
      apb_access(1'b1, unmapped[i], 32'hFFFF_FFFF, value, error, cycles);
      if (error === 1'b1) begin
        pass($sformatf("write of unmapped address %03h ends with apb_pslverr", unmapped[i]));
      end else begin
        fail($sformatf("write of unmapped address %03h ended without apb_pslverr", unmapped[i]));
      end
    end
    foreach (addresses[i]) begin
      expect_register("unchanged by unmapped writes", addresses[i], resets[i]);
    end

    // enable holds slides back
    clear_case();
    load_case("pheno");
    write_register(ADDRESS_CTRL, {16'h0, ENGINE_MASK, 8'h00});
    foreach (case_slides[i]) begin
      if (i < 3) begin
        expected_slides.push_back(case_slides[i]);
      end
    end
    for (int i = 0; i < WINDOW + 2 * COMMIT; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    wait_cycles(3000);
    if (offers == 0 && accepted == HELD_LIMIT && syn_ready === 1'b0) begin
      pass("no slide with enable clear, input stalls with 64 rounds held");
    end else begin
      fail($sformatf("enable clear: %0d masks offered, %0d rounds accepted, syn_ready %b", offers, accepted, syn_ready));
    end
    expect_register("idle with 64 rounds held", ADDRESS_STATUS, {17'd0, 7'(HELD_LIMIT), 8'd0}, 32'h7F1F);

    // clear enable while the first slide runs, set it again for the second
    write_register(ADDRESS_CTRL, CTRL_RESET);
    write_register(ADDRESS_CTRL, {16'h0, ENGINE_MASK, 8'h00});
    wait_transfers(1, 400000);
    wait_cycles(3000);
    if (offers == 1) begin
      pass("clearing enable lets the running slide end and starts no other");
    end else begin
      fail($sformatf("%0d masks offered after enable was cleared during the first slide", offers));
    end
    expect_register("held after one slide", ADDRESS_STATUS, {17'd0, 7'(WINDOW + 2 * COMMIT - COMMIT), 8'd0}, 32'h7F1F);
    expect_register("one slide", ADDRESS_SLIDES, 32'd1);
    expect_register("rounds", ADDRESS_ROUNDS, 32'(WINDOW + 2 * COMMIT));
    write_register(ADDRESS_CTRL, CTRL_RESET);
    wait_transfers(2, 400000);
    if (transfers == 2 && expected_slides.size() <= 1) begin
      pass("masks equal to the model's around enable");
    end

    // write one to clear, on a sequence flag from two rounds
    core_reset();
    wait_pclk(6);
    abandon_stream();
    syn_queue.push_back('{flush: 1'b0, round: 8'h10, data: case_items[0].data});
    syn_queue.push_back('{flush: 1'b0, round: 8'h20, data: case_items[1].data});
    wait_accepted(1000);
    wait_cycles(50);
    expect_register("sequence flag", ADDRESS_ERRORS, 32'h1);
    expect_register("sequence errors", ADDRESS_SEQ_ERRORS, 32'h1);
    expect_register("two rounds", ADDRESS_ROUNDS, 32'h2);
    expect_register("two rounds held", ADDRESS_STATUS, {17'd0, 7'd2, 8'd0}, 32'h7F1F);
    write_register(ADDRESS_ERRORS, 32'h0);
    expect_register("writing zero keeps the flag", ADDRESS_ERRORS, 32'h1);
    write_register(ADDRESS_ERRORS, 32'hFFFF_FFFE);
    expect_register("writing other bits keeps the flag", ADDRESS_ERRORS, 32'h1);
    write_register(ADDRESS_ERRORS, 32'h1);
    expect_register("writing one clears the flag", ADDRESS_ERRORS, 32'h0);
    write_register(ADDRESS_ERRORS, 32'hFFFF_FFFF);
    expect_register("writing ones to clear flags", ADDRESS_ERRORS, 32'h0);
    expect_register("sequence errors kept", ADDRESS_SEQ_ERRORS, 32'h1);
    core_reset();
    wait_pclk(6);
    expect_register("rounds after a core reset", ADDRESS_ROUNDS, 32'h0);
    expect_register("sequence errors after a core reset", ADDRESS_SEQ_ERRORS, 32'h0);
    expect_register("nothing held after a core reset", ADDRESS_STATUS, 32'h0, 32'h7F1F);
  endtask

  task automatic expect_error_in_reset(input string what, input bit write, input logic [11:0] address);
    logic [31:0] value;
    logic error;
    int cycles;
    string access;
    access = write ? "write" : "read";
    apb_access(write, address, 32'h0000_0000, value, error, cycles);
    if (error === 1'b1 && value === 32'h0) begin
      pass($sformatf("%s: %s of %s ends with apb_pslverr and zero data", what, access, register_name(address)));
    end else begin
      fail($sformatf("%s: %s of %s ended with apb_pslverr %b, apb_prdata %08h", what, access, register_name(address), error, value));
    end
  endtask

  task automatic test_resets();
    logic [31:0] value;
    logic error;
    int cycles;
    logic ready_before;

    // random start
    rst_n = 1'b1;
    presetn = 1'b1;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'($urandom);
    random_inputs = 1'b1;
    fork
      repeat (40) begin
        @(negedge pclk);
        apb_psel = 1'($urandom);
        apb_penable = 1'($urandom);
        apb_pwrite = 1'($urandom);
        apb_paddr = 12'($urandom);
        apb_pwdata = $urandom;
      end
      wait_cycles(300);
    join
    ft_mode = FT_RANDOM;

    // both resets together at their minimum lengths, a round waiting
    clear_case();
    load_case("pheno");
    @(posedge pclk);
    #1ps;
    rst_n = 1'b0;
    presetn = 1'b0;
    drive_apb_idle();
    repeat (2) @(posedge clk);
    random_inputs = 1'b0;
    syn_valid = 1'b0;
    syn_queue.push_back(case_items[0]);
    repeat (CORE_RESET_EDGES - 2) @(posedge clk);
    @(posedge pclk);
    #1ps;
    first_accept_edge = -1;
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_rise_time = $realtime;
    // the core's reset asks for an error and the slave's for a normal end, so either is taken
    apb_access(1'b0, ADDRESS_ID, '0, value, error, cycles);
    if ((error === 1'b1 && value === 32'h0) || (error === 1'b0 && value === ID_VALUE)) begin
      pass($sformatf("a read in the first pclk cycle after both resets ends with apb_pslverr %b, apb_prdata %08h", error, value));
    end else begin
      fail($sformatf("a read in the first pclk cycle after both resets: apb_pslverr %b, apb_prdata %08h", error, value));
    end
    if (first_accept_edge == 3 || first_accept_edge == 4) begin
      pass($sformatf("the round offered in reset is accepted at clk edge %0d after rst_n rises", first_accept_edge));
    end else begin
      fail($sformatf("the round offered in reset was accepted at clk edge %0d after rst_n rose", first_accept_edge));
    end
    wait_pclk(5);
    expect_register("five pclk cycles after the resets", ADDRESS_ID, ID_VALUE);
    expect_register("reset value after both resets", ADDRESS_CTRL, CTRL_RESET);
    expect_register("one round taken", ADDRESS_ROUNDS, 32'h1);
    for (int i = 1; i < WINDOW + COMMIT + 10; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    expected_slides.push_back(case_slides[0]);

    // core reset alone with a mask stalled and rounds arriving
    cor_mode = COR_HOLD;
    write_register(ADDRESS_IRQ_ENABLE, 32'h5);
    wait_stalled(1, 400000);
    abandon_stream();
    request_flush();
    for (int i = 0; i < 20; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    core_reset();
    syn_queue.delete();
    cor_mode = COR_READY;
    wait_cycles(40);
    if (offers == 0 && cor_valid === 1'b0) begin
      pass("the stalled mask is dropped by the core reset");
    end else begin
      fail("a mask is offered after the core reset with no round held");
    end
    wait_pclk(5);
    expect_register("nothing held after the core reset", ADDRESS_STATUS, 32'h0, 32'h7F1F);
    expect_register("the pending flush dropped by the core reset", ADDRESS_CTRL, CTRL_RESET);
    expect_register("IRQ_ENABLE back to its reset value", ADDRESS_IRQ_ENABLE, 32'h0);
    expect_register("SLIDES back to zero", ADDRESS_SLIDES, 32'h0);
    expect_register("ROUNDS back to zero", ADDRESS_ROUNDS, 32'h0);
    for (int i = 0; i < WINDOW; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    expected_slides.push_back(case_slides[0]);
    write_register(ADDRESS_IRQ_ENABLE, 32'h3);
    write_register(ADDRESS_CTRL, {16'h0, 8'h03, 8'h01});

    // apb reset alone during the slide, in the middle of a write
    apb_abort_edges = 5;
    fork
      apb_access(1'b1, ADDRESS_IRQ_ENABLE, 32'h6, value, error, cycles);
      begin
        wait_pclk(1);
        apb_reset(6);
      end
    join
    apb_abort_edges = APB_RESET_EDGES;
    if (apb_aborted) begin
      pass("a write in progress at presetn ends without apb_pready");
    end else begin
      fail("a write in progress at presetn ended with apb_pready");
    end
    apb_access(1'b1, ADDRESS_IRQ_ENABLE, 32'h4, value, error, cycles);
    if (error === 1'b0) begin
      pass($sformatf("a write in the first pclk cycle after presetn completes in %0d cycles", cycles));
    end else begin
      fail("a write in the first pclk cycle after presetn ended with apb_pslverr");
    end
    expect_register("kept across presetn", ADDRESS_CTRL, {16'h0, 8'h03, 8'h01});
    expect_register("the aborted write is not repeated", ADDRESS_IRQ_ENABLE, 32'h4);
    wait_pclk(20);
    expect_register("the aborted write is not repeated later", ADDRESS_IRQ_ENABLE, 32'h4);

    // an apb reset at its minimum length in every pclk cycle of a write, which may land or not but never twice
    for (int offset = -3; offset < 10; offset++) begin
      logic [31:0] kept;
      logic [31:0] written;
      read_register(ADDRESS_IRQ_ENABLE, kept);
      written = kept ^ 32'h7;
      fork
        begin
          repeat (-offset) @(negedge pclk);
          apb_access(1'b1, ADDRESS_IRQ_ENABLE, written, value, error, cycles);
        end
        begin
          repeat (offset) @(negedge pclk);
          apb_reset();
        end
      join
      wait_pclk(2);
      read_register(ADDRESS_IRQ_ENABLE, value);
      if (value === kept || value === written) begin
        pass($sformatf("apb reset %0d pclk cycles after a write starts: IRQ_ENABLE %08h, written %08h over %08h",
                       offset, value, written, kept));
      end else begin
        fail($sformatf("apb reset %0d pclk cycles after a write starts: IRQ_ENABLE %08h, written %08h over %08h",
                       offset, value, written, kept));
      end
      write_register(ADDRESS_IRQ_ENABLE, kept);
      wait_pclk(12);
      expect_register($sformatf("the write cut at pclk cycle %0d is not repeated", offset), ADDRESS_IRQ_ENABLE, kept);
    end

    // apb reset alone at its minimum length, with no access
    apb_reset();
    wait_pclk(1);
    expect_register("kept across a short presetn", ADDRESS_IRQ_ENABLE, 32'h4);
    if (transfers == 0) begin
      pass("the slide was still running across presetn");
    end
    wait_transfers(1, 400000);
    if (expected_slides.size() == 0 && transfers == 1) begin
      pass("decoding goes on across presetn, mask equal to the model's");
    end
    expect_register("counters kept across presetn", ADDRESS_ROUNDS, 32'(WINDOW));
    expect_register("counters kept across presetn", ADDRESS_SLIDES, 32'h1);

    // a long core reset: every access errors and has no effect
    abandon_stream();
    fork
      core_reset(1'b0, 300ns);
      begin
        wait_pclk(5);
        expect_error_in_reset("core in reset", 1'b1, ADDRESS_CTRL);
        expect_error_in_reset("core in reset", 1'b0, ADDRESS_ID);
        expect_error_in_reset("core in reset", 1'b1, ADDRESS_IRQ_ENABLE);
      end
    join
    wait_pclk(6);
    expect_register("writes in reset have no effect", ADDRESS_CTRL, CTRL_RESET);
    expect_register("writes in reset have no effect", ADDRESS_IRQ_ENABLE, 32'h0);

    // a core reset at every pclk cycle of a write
    for (int offset = 0; offset < 12; offset++) begin
      logic write_error;
      fork
        apb_access(1'b1, ADDRESS_CTRL, {16'h0, 8'h05, 8'h00}, value, write_error, cycles);
        begin
          repeat (offset) @(negedge pclk);
          core_reset();
        end
      join
      wait_pclk(8);
      apb_read(ADDRESS_CTRL, value, error);
      if (error === 1'b0 && value === CTRL_RESET) begin
        pass($sformatf("core reset %0d pclk cycles into a write: apb_pslverr %b, CTRL %08h after", offset, write_error, value));
      end else begin
        fail($sformatf("core reset %0d pclk cycles into a write: CTRL %08h with apb_pslverr %b after", offset, value, error));
      end
    end

    // and of a read
    for (int offset = 0; offset < 12; offset += 3) begin
      fork
        apb_access(1'b0, ADDRESS_ID, '0, value, error, cycles);
        begin
          repeat (offset) @(negedge pclk);
          core_reset();
        end
      join
      if ((error === 1'b0 && value === ID_VALUE) || (error === 1'b1 && value === 32'h0)) begin
        pass($sformatf("core reset %0d pclk cycles into a read: apb_pslverr %b, apb_prdata %08h", offset, error, value));
      end else begin
        fail($sformatf("core reset %0d pclk cycles into a read: apb_pslverr %b, apb_prdata %08h", offset, error, value));
      end
      wait_pclk(8);
    end

    // a short core reset, then a fresh stream
    core_reset(1'b1);
    apb_access(1'b1, ADDRESS_CTRL, 32'h0, value, error, cycles);
    if (error === 1'b1) begin
      pass("a write in the first pclk cycle after rst_n rises ends with apb_pslverr");
    end else begin
      fail("a write in the first pclk cycle after rst_n rises completed");
    end
    wait_pclk(5);
    expect_register("that write had no effect", ADDRESS_CTRL, CTRL_RESET);
    for (int i = 0; i < WINDOW; i++) begin
      syn_queue.push_back(case_items[i]);
    end
    expected_slides.push_back(case_slides[0]);
    wait_transfers(1, 400000);
    if (expected_slides.size() == 0 && transfers == 1) begin
      pass("a fresh stream after the core resets decodes equal to the model");
    end

    // test_mode takes rst_n past the synchronizer, so syn_ready falls with the port and not two edges later
    @(posedge clk);
    #1ps;
    test_mode = 1'b1;
    wait_cycles(4);
    expect_register("test_mode alone resets nothing", ADDRESS_ROUNDS, 32'(WINDOW));
    @(posedge clk);
    #1ps;
    ready_before = syn_ready;
    rst_n = 1'b0;
    #100ps;
    if (ready_before === 1'b1 && syn_ready === 1'b0) begin
      pass("with test_mode high, syn_ready falls with rst_n, ahead of any clk edge");
    end else begin
      fail($sformatf("with test_mode high, syn_ready %b before rst_n fell and %b after", ready_before, syn_ready));
    end

    // test_mode falls before rst_n rises, so the release goes through the synchronizer as usual
    repeat (CORE_RESET_EDGES) @(posedge clk);
    #1ps;
    test_mode = 1'b0;
    @(posedge clk);
    #1ps;
    rst_n = 1'b1;
    reset_rise_time = $realtime;
    ctrl_shadow = CTRL_RESET;
    irq_enable_shadow = '0;
    wait_pclk(6);
    expect_register("ROUNDS back to zero after the reset in test_mode", ADDRESS_ROUNDS, 32'h0);
    expect_register("nothing held after the reset in test_mode", ADDRESS_STATUS, 32'h0, 32'h7F1F);
  endtask

  task automatic test_feedthrough();
    int beats;

    // from the first clock edges, before any reset
    rst_n = 1'b0;
    presetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    syn_valid = 1'b0;
    cor_ready = 1'b1;
    drive_apb_idle();
    ft_mode = FT_PULSES;
    wait_cycles(600);
    rst_n = 1'b1;
    presetn = 1'b1;
    reset_rise_time = $realtime;
    wait_cycles(10);
    ft_mode = FT_IDLE;
    wait_cycles(4);
    if (ft_beats_in == ft_beats_out && ft_beats_in > 50) begin
      pass($sformatf("%0d single-beat pulses each out once, two cycles later", ft_beats_in));
    end else begin
      fail($sformatf("%0d single-beat pulses in, %0d out", ft_beats_in, ft_beats_out));
    end

    // continuous beats across core and apb resets
    beats = ft_beats_in;
    ft_mode = FT_CONTINUOUS;
    wait_cycles(20);
    core_reset();
    wait_cycles(20);
    apb_reset();
    wait_cycles(20);
    core_reset(1'b0, 100ns);
    wait_cycles(20);
    ft_mode = FT_RANDOM;
    wait_cycles(200);
    ft_mode = FT_CONTINUOUS;
    core_reset();
    ft_mode = FT_IDLE;
    wait_cycles(4);
    if (ft_beats_in == ft_beats_out && ft_beats_in - beats > 200) begin
      pass($sformatf("%0d continuous beats across core and apb resets each out once", ft_beats_in - beats));
    end else begin
      fail($sformatf("%0d beats in, %0d out across resets", ft_beats_in, ft_beats_out));
    end
    wait_cycles(100);
    check_feedthrough();
  endtask

  // sequence
  initial begin
    longint watchdog_cycles;
    #0;
    for (int i = 0; i < 8; i++) begin
      phases_seen[i] = 0;
    end
    watchdog_cycles = 2000000;
    case (test_name)
      "workload", "wrap", "pheno": watchdog_cycles = 1500000;
      "backpressure": watchdog_cycles = 2500000;
      "engines": watchdog_cycles = 2000000;
      default: watchdog_cycles = 1000000;
    endcase
    fork
      begin
        while (cycle < watchdog_cycles) begin
          @(posedge clk);
        end
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    join_none
    $display("test %s, seed %0d, clk %0d+%0d ps, pclk phase %0d ps", test_name, seed, clk_high_ps, clk_low_ps, pclk_phase_ps);
    case (test_name)
      "workload": test_workload();
      "wrap": test_wrap();
      "pheno": test_case_run("pheno", "pheno_slide_cycles");
      "engines": test_engines();
      "dense": test_dense();
      "flush": test_flush();
      "directed": test_directed();
      "backpressure": test_backpressure();
      "seqerr": test_seqerr();
      "apb": test_apb();
      "resets": test_resets();
      "feedthrough": test_feedthrough();
      default: fail($sformatf("no test named %s", test_name));
    endcase
    foreach (monitor_errors[kind]) begin
      if (monitor_errors[kind] > 3) begin
        $display("FAIL  %s: %0d times in all", kind, monitor_errors[kind]);
      end
    end
    finish_run();
  end

endmodule
