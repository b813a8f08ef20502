// Bank reset, isolation hold and table clears. A top reset or a rise of
// pwr_iso_en closes the clamps and holds the banks in reset while either is
// active and for 16 cycles after, then releases them, lets them settle for 4
// cycles, opens the clamps and clears the tables. The block is ready once
// that clear has finished and any abort beat has left, and the same clear
// engine serves window starts.
module power_seq (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       pwr_iso_en,

  input  logic       clear_request,
  input  logic [3:0] bank_busy,
  input  logic [3:0] bank_drained,
  input  logic       abort_busy,

  output logic       bank_rst_n,
  output logic       iso_hold,
  output logic       clear_start,
  output logic       clear_done,
  output logic       iso_abort,
  output logic       power_ready,
  output logic       pwr_dict_ready,
  output logic       pwr_dict_idle
);

  localparam logic [3:0] HOLD_CYCLES = 4'd15;
  localparam logic [3:0] SETTLE_CYCLES = 4'd3;

  typedef enum logic [1:0] {
    HOLD,
    SETTLE,
    CLEAR,
    DONE
  } power_state_t;

  power_state_t state;

  logic [3:0] wait_count;
  logic [3:0] busy_seen;
  logic       clear_finished;
  logic       iso_sampled;
  logic       iso_before;

  // Rise of pwr_iso_en. The input is sampled during reset too, and the
  // earlier sample comes out of reset high, so an input that was already high
  // in reset starts no abort and a rise at the first edge after it does.
  always_ff @(posedge clk) begin
    iso_sampled <= pwr_iso_en;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iso_before <= 1'b1;
    end else begin
      iso_before <= iso_sampled;
    end
  end

  assign iso_abort = iso_sampled && !iso_before;

  // Sequence. A clear has finished once every bank has shown sts_busy and
  // dropped it again, since the delay from ctl_clear to sts_busy is the bank's.
  assign clear_start = (state == SETTLE && wait_count == SETTLE_CYCLES)
                    || (state == DONE && clear_request);
  assign clear_finished = state == CLEAR && (&busy_seen) && bank_busy == 4'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || pwr_iso_en) begin
      state <= HOLD;
      wait_count <= '0;
      bank_rst_n <= 1'b0;
      iso_hold <= 1'b1;
      busy_seen <= '0;
    end else begin
      case (state)
        HOLD: begin
          if (wait_count == HOLD_CYCLES) begin
            state <= SETTLE;
            wait_count <= '0;
            bank_rst_n <= 1'b1;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        SETTLE: begin
          if (wait_count == SETTLE_CYCLES) begin
            state <= CLEAR;
            iso_hold <= 1'b0;
            busy_seen <= '0;
          end else begin
            wait_count <= wait_count + 4'd1;
          end
        end
        CLEAR: begin
          busy_seen <= busy_seen | bank_busy;
          if (clear_finished) begin
            state <= DONE;
          end
        end
        default: begin
          if (clear_request) begin
            state <= CLEAR;
            busy_seen <= '0;
          end
        end
      endcase
    end
  end

  // The first clear after the sequence makes the block ready; a window
  // clear leaves it ready.
  always_ff @(posedge clk) begin
    if (!rst_n || pwr_iso_en) begin
      power_ready <= 1'b0;
    end else if (state == DONE && !abort_busy) begin
      power_ready <= 1'b1;
    end
  end

  assign clear_done = clear_finished;

  // Gated with the registered reset, so that it is low from the cycle after
  // the first edge at which the rst_n port is low
  assign pwr_dict_ready = power_ready && rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pwr_dict_idle <= 1'b1;
    end else begin
      pwr_dict_idle <= iso_sampled || ((&bank_drained) && state != CLEAR);
    end
  end

endmodule
