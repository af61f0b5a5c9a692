module ufd_sequencer
  import ufd_pkg::*;
#(
  parameter int ENGINES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               cfg_enable,
  input  logic [ENGINES-1:0] cfg_engines,
  input  logic               window_ready,
  input  logic               out_free,
  output logic               load_start,
  input  logic               load_done,
  output logic               pass_start,
  output logic               pass_grow,
  input  logic               frontier_drained,
  input  logic               frontier_idle,
  input  logic [ENGINES-1:0] engine_idle,
  input  logic [ENGINES-1:0] engine_kept,
  output logic               peel_start,
  input  logic               peel_done,
  output logic               commit,
  output logic               acc_clear,
  output logic [ENGINES-1:0] engine_mask,
  output logic               slide_busy,
  output logic [2:0]         phase,
  output logic               slide_done,
  output logic [15:0]        slide_cycles,
  output logic [15:0]        peel_cycles,
  output logic [5:0]         grow_rounds,
  output logic               grow_cap
);

  localparam logic [2:0] PHASE_IDLE = 3'd0;
  localparam logic [2:0] PHASE_LOAD = 3'd1;
  localparam logic [2:0] PHASE_CHECK = 3'd2;
  localparam logic [2:0] PHASE_GROW = 3'd3;
  localparam logic [2:0] PHASE_PEEL = 3'd4;
  localparam logic [2:0] PHASE_COMMIT = 3'd5;
  localparam int GROWTH_LIMIT = 64;

  logic       start;
  logic       load_seen;
  logic       load_end;
  logic       pass_end;
  logic       check_end;
  logic       grow_end;
  logic       grow_next;
  logic       kept_any;
  logic       barrier;
  logic [1:0] settle;
  logic [6:0] round_count;
  logic [15:0] cycle_count;
  logic [15:0] peel_count;

  // growth barrier
  always_ff @(posedge clk) begin
    if (rst) begin
      barrier <= 1'b0;
    end else begin
      barrier <= frontier_drained & frontier_idle & (&engine_idle);
    end
  end

  // the barrier is tested only once the units have seen pass_start
  always_ff @(posedge clk) begin
    if (rst || pass_start) begin
      settle <= 2'd0;
    end else if (settle != 2'd3) begin
      settle <= settle + 2'd1;
    end
  end

  assign start = (phase == PHASE_IDLE) & cfg_enable & window_ready & out_free;

  // the first check pass waits until the load's appends have reached the ping list
  always_ff @(posedge clk) begin
    if (rst || start) begin
      load_seen <= 1'b0;
    end else if (load_done) begin
      load_seen <= 1'b1;
    end
  end

  assign load_end = (phase == PHASE_LOAD) & (load_done | load_seen) & frontier_idle;
  assign pass_end = (settle == 2'd3) & barrier & ~pass_start;
  assign check_end = (phase == PHASE_CHECK) & pass_end;
  assign grow_end = (phase == PHASE_GROW) & pass_end;
  assign grow_next = kept_any & (round_count < 7'(GROWTH_LIMIT));

  // phases
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= PHASE_IDLE;
    end else begin
      case (phase)
        PHASE_IDLE: begin
          if (start) begin
            phase <= PHASE_LOAD;
          end
        end
        PHASE_LOAD: begin
          if (load_end) begin
            phase <= PHASE_CHECK;
          end
        end
        PHASE_CHECK: begin
          if (check_end) begin
            phase <= grow_next ? PHASE_GROW : PHASE_PEEL;
          end
        end
        PHASE_GROW: begin
          if (grow_end) begin
            phase <= PHASE_CHECK;
          end
        end
        PHASE_PEEL: begin
          if (peel_done) begin
            phase <= PHASE_COMMIT;
          end
        end
        PHASE_COMMIT: begin
          phase <= PHASE_IDLE;
        end
        default: begin
          phase <= PHASE_IDLE;
        end
      endcase
    end
  end

  // pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      load_start <= 1'b0;
      acc_clear <= 1'b0;
      pass_start <= 1'b0;
      peel_start <= 1'b0;
      commit <= 1'b0;
      slide_done <= 1'b0;
      grow_cap <= 1'b0;
    end else begin
      load_start <= start;
      acc_clear <= start;
      pass_start <= load_end | (check_end & grow_next) | grow_end;
      peel_start <= check_end & ~grow_next;
      commit <= (phase == PHASE_PEEL) & peel_done;
      slide_done <= (phase == PHASE_PEEL) & peel_done;
      grow_cap <= check_end & kept_any & ~grow_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pass_grow <= 1'b0;
    end else if (load_end) begin
      pass_grow <= 1'b0;
    end else if (check_end) begin
      pass_grow <= grow_next;
    end else if (grow_end) begin
      pass_grow <= 1'b0;
    end
  end

  // kept entries of the check pass
  always_ff @(posedge clk) begin
    if (rst) begin
      kept_any <= 1'b0;
    end else if (pass_start) begin
      kept_any <= 1'b0;
    end else if ((phase == PHASE_CHECK) & (|(engine_kept & engine_mask))) begin
      kept_any <= 1'b1;
    end
  end

  // growth rounds of the slide
  always_ff @(posedge clk) begin
    if (rst || start) begin
      round_count <= 7'd0;
    end else if (grow_end) begin
      round_count <= round_count + 7'd1;
    end
  end

  // grow_rounds wraps to 0 at the limit, and grow_cap tells that case apart
  assign grow_rounds = round_count[5:0];

  // slide length, load_start to commit
  always_ff @(posedge clk) begin
    if (rst || load_start) begin
      cycle_count <= 16'd1;
    end else if (cycle_count != 16'hffff) begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      slide_cycles <= 16'd0;
    end else if ((phase == PHASE_PEEL) & peel_done) begin
      slide_cycles <= (cycle_count == 16'hffff) ? cycle_count : cycle_count + 16'd1;
    end
  end

  // peel length, first peel cycle to the cycle of peel_done
  always_ff @(posedge clk) begin
    if (rst || (phase != PHASE_PEEL)) begin
      peel_count <= 16'd1;
    end else if (peel_count != 16'hffff) begin
      peel_count <= peel_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peel_cycles <= 16'd0;
    end else if ((phase == PHASE_PEEL) & peel_done) begin
      peel_cycles <= peel_count;
    end
  end

  // engine mask, held for the slide
  always_ff @(posedge clk) begin
    if (rst) begin
      engine_mask <= ENGINES'(1);
    end else if (start) begin
      engine_mask <= (cfg_engines == '0) ? ENGINES'(1) : cfg_engines;
    end
  end

  assign slide_busy = phase != PHASE_IDLE;

endmodule
