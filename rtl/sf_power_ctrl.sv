// ============================================================================
// sf_power_ctrl.sv
// Slice power sequencing, drain and sweep check
// ============================================================================

module sf_power_ctrl
  import sf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // ---------------------------------------------------------------- commands
  input  logic                          cmd_valid,
  input  logic [2:0]                    cmd_code,

  // ---------------------------------------------------------------- traffic
  input  logic                          fill_waiting,
  input  logic [SLICES-1:0][PORTS-1:0]  sent,
  input  logic [SLICES-1:0][PORTS-1:0]  answered,

  // ---------------------------------------------------------------- slices, after the clamps
  input  logic [SLICES-1:0]             bi_idle,
  input  logic [SLICES-1:0]             sweep_done,

  // ---------------------------------------------------------------- regulator, synchronised
  input  logic                          pwr_ack,

  // ---------------------------------------------------------------- control
  output logic                          pass_all,
  output logic                          pass_lookups,
  output logic                          answer_off,
  output logic [SLICES-1:0]             clamp,
  output logic [SLICES-1:0]             isolated,
  output logic                          slice_rst_n,
  output logic                          pwr_level,

  // ---------------------------------------------------------------- status and events
  output logic [2:0]                    state,
  output logic                          slices_on,
  output logic                          slices_off,
  output logic                          ev_sleep_done,
  output logic                          ev_wake_done,
  output logic                          ev_cancelled,
  output logic                          ev_sweep_error
);

  // ---------------------------------------------------------------- states
  localparam logic [2:0] S_ON    = 3'd0;
  localparam logic [2:0] S_HOLD  = 3'd1;
  localparam logic [2:0] S_DRAIN = 3'd2;
  localparam logic [2:0] S_DOWN  = 3'd3;
  localparam logic [2:0] S_OFF   = 3'd4;
  localparam logic [2:0] S_UP    = 3'd5;
  localparam logic [2:0] S_SWEEP = 3'd6;

  localparam logic [2:0] CMD_HOLD     = 3'd1;
  localparam logic [2:0] CMD_SLEEP    = 3'd2;
  localparam logic [2:0] CMD_WAKE     = 3'd3;

  localparam int TIMER_W       = $clog2(SWEEP_BOUND + 2);
  localparam int OUTSTANDING_W = 8;

  // Clamps open at the end of the sweep count, their outputs reach the
  // slice flags here two cycles later, and the check is made then.
  localparam int CLAMP_OPEN  = SWEEP_BOUND - 1;
  localparam int SWEEP_CHECK = SWEEP_BOUND + 1;

  logic [TIMER_W-1:0]                          timer;
  logic [SLICES-1:0][OUTSTANDING_W-1:0]        outstanding;
  logic [SLICES-1:0]                           idle_seen;
  logic [SLICES-1:0]                           done_seen;
  logic                                        drained;
  logic [SLICES-1:0]                           failed;

  // ---------------------------------------------------------------- outstanding requests
  for (genvar s = 0; s < SLICES; s++) begin : g_outstanding
    logic [2:0] sent_count;
    logic [2:0] answered_count;

    always_comb begin
      sent_count     = '0;
      answered_count = '0;
      for (int p = 0; p < PORTS; p++) begin
        sent_count     = sent_count + 3'(sent[s][p]);
        answered_count = answered_count + 3'(answered[s][p]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[s] <= '0;
      end else begin
        outstanding[s] <= outstanding[s]
                          + OUTSTANDING_W'(sent_count)
                          - OUTSTANDING_W'(answered_count);
      end
    end
  end

  // ---------------------------------------------------------------- slice flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_seen <= '0;
      done_seen <= '0;
    end else begin
      idle_seen <= bi_idle;
      done_seen <= sweep_done;
    end
  end

  always_comb begin
    drained = &idle_seen;
    for (int s = 0; s < SLICES; s++) begin
      drained = drained & (outstanding[s] == '0);
    end
  end

  assign failed = ~isolated & ~done_seen;

  // ---------------------------------------------------------------- rail request in reset
  // The rail request changes only while the acknowledge equals it. In reset
  // it rises whenever the acknowledge is low, and falls only while it has
  // not yet been low in this reset, so a rail that was on is switched off
  // and on once however long the reset lasts. The rise needs no history, so
  // the request is known at power-on once the acknowledge is.
  logic low_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      low_seen <= low_seen | ~pwr_level;
    end else begin
      low_seen <= 1'b0;
    end
  end

  // ---------------------------------------------------------------- sequence
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state          <= S_UP;
      timer          <= '0;
      pass_all       <= 1'b0;
      pass_lookups   <= 1'b0;
      answer_off     <= 1'b0;
      clamp          <= '1;
      isolated       <= '0;
      slice_rst_n    <= 1'b0;
      pwr_level      <= ~pwr_ack | (pwr_level & low_seen);
      ev_sleep_done  <= 1'b0;
      ev_wake_done   <= 1'b0;
      ev_cancelled   <= 1'b0;
      ev_sweep_error <= 1'b0;
    end else begin
      ev_sleep_done  <= 1'b0;
      ev_wake_done   <= 1'b0;
      ev_cancelled   <= 1'b0;
      ev_sweep_error <= 1'b0;

      case (state)
        S_ON: begin
          if (cmd_valid && cmd_code == CMD_HOLD) begin
            state    <= S_HOLD;
            pass_all <= 1'b0;
          end
        end

        S_HOLD: begin
          if (fill_waiting) begin
            state        <= S_ON;
            pass_all     <= 1'b1;
            ev_cancelled <= 1'b1;
          end else if (cmd_valid && cmd_code == CMD_SLEEP) begin
            state        <= S_DRAIN;
            pass_lookups <= 1'b0;
            timer        <= '0;
          end
        end

        // The flags count only after they have stayed clear for the settling time
        S_DRAIN: begin
          if (!drained) begin
            timer <= '0;
          end else if (timer == TIMER_W'(SETTLE_CYCLES - 1)) begin
            state <= S_DOWN;
            clamp <= '1;
          end else begin
            timer <= timer + 1'b1;
          end
        end

        // Clamps closed one cycle before the reset and the rail request fall
        S_DOWN: begin
          slice_rst_n <= 1'b0;
          pwr_level   <= 1'b0;
          if (!pwr_level && !pwr_ack) begin
            state         <= S_OFF;
            answer_off    <= 1'b1;
            ev_sleep_done <= 1'b1;
          end
        end

        S_OFF: begin
          if (fill_waiting || (cmd_valid && cmd_code == CMD_WAKE)) begin
            state      <= S_UP;
            answer_off <= 1'b0;
            pwr_level  <= 1'b1;
            timer      <= '0;
          end
        end

        // After rst_sf_n the request may be low while the rail is still on,
        // so it is raised only once the acknowledge has fallen to match it.
        S_UP: begin
          if (!pwr_level) begin
            timer     <= '0;
            pwr_level <= ~pwr_ack;
          end else if (!pwr_ack) begin
            timer <= '0;
          end else if (timer == TIMER_W'(SLICE_RST_CYCLES - 1)) begin
            state       <= S_SWEEP;
            slice_rst_n <= 1'b1;
            timer       <= '0;
          end else begin
            timer <= timer + 1'b1;
          end
        end

        S_SWEEP: begin
          timer <= timer + 1'b1;
          if (timer == TIMER_W'(CLAMP_OPEN)) begin
            clamp <= isolated;
          end
          if (timer == TIMER_W'(SWEEP_CHECK)) begin
            state          <= S_ON;
            pass_all       <= 1'b1;
            pass_lookups   <= 1'b1;
            isolated       <= isolated | failed;
            clamp          <= isolated | failed;
            ev_wake_done   <= 1'b1;
            ev_sweep_error <= |failed;
          end
        end

        default: begin
          state <= S_UP;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------- status
  assign slices_on  = pass_lookups;
  assign slices_off = answer_off;

endmodule
