// Input slice and the window and pass state machine. The two-entry slice
// keeps s_axis_tready registered, and the beat at its head either moves the
// state machine (a configuration packet) or enters the hash pipeline with its
// tag while a pass is open. Packets that need a quiet block wait at the head,
// which soon lowers s_axis_tready.
module stream_in (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,

  output logic         beat_valid,
  output logic [63:0]  beat_key0,
  output logic [63:0]  beat_key1,
  output logic [22:0]  beat_number,
  output logic         beat_rewrite,
  input  logic         advance,

  input  logic         power_ready,
  input  logic         iso_abort,
  input  logic         pipe_empty,
  input  logic         banks_drained,
  input  logic         merge_idle,
  input  logic         clear_done,

  output logic         flush,
  output logic         restart,
  output logic         rewrite_live,
  output logic         clear_request,
  output logic         base_load,
  output logic [31:0]  base_value,
  output logic         sum_start,
  output logic         sum_zero,
  output logic         status_request,
  output logic [1:0]   status_kind,
  output logic         status_zero
);

  localparam logic [1:0] NO_OPERATION = 2'd0;
  localparam logic [1:0] WINDOW_START = 2'd1;
  localparam logic [1:0] BUILD_START = 2'd2;
  localparam logic [1:0] REWRITE_START = 2'd3;

  localparam logic [1:0] KIND_BUILD = 2'd1;
  localparam logic [1:0] KIND_REWRITE = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;

  typedef enum logic [3:0] {
    NO_WINDOW,
    CLEAR_WAIT,
    CLEARING,
    READY,
    BUILD,
    SUMMING,
    BUILT,
    REWRITE,
    ENDING
  } window_state_t;

  window_state_t state;

  logic         ready;
  logic         head_valid;
  logic [127:0] head_data;
  logic         head_last;
  logic         head_user;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         spare_last;
  logic         spare_user;
  logic         accepted;
  logic         consume;
  logic         spare_next;

  logic [1:0]   opcode;
  logic         pass_open;
  logic         data_beat;
  logic         config_beat;
  logic         quiet_needed;
  logic         abort;
  logic         low_byte_full;

  // Input slice
  assign s_axis_tready = ready && power_ready && rst_n;
  assign accepted = s_axis_tvalid && s_axis_tready;
  assign spare_next = head_valid && !consume && (spare_valid || accepted);

  // An isolation abort empties the slice. Its beats were accepted no later
  // than the edge at which pwr_iso_en was first high, and a window start
  // among them would otherwise open a window after the power sequence.
  always_ff @(posedge clk) begin
    if (!rst_n || iso_abort) begin
      head_valid <= 1'b0;
      spare_valid <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (!head_valid || consume) begin
        head_valid <= spare_valid || accepted;
      end
      spare_valid <= spare_next;
      ready <= !spare_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!head_valid || consume) begin
      if (spare_valid) begin
        head_data <= spare_data;
        head_last <= spare_last;
        head_user <= spare_user;
      end else if (accepted) begin
        head_data <= s_axis_tdata;
        head_last <= s_axis_tlast;
        head_user <= s_axis_tuser;
      end
    end else if (accepted) begin
      spare_data <= s_axis_tdata;
      spare_last <= s_axis_tlast;
      spare_user <= s_axis_tuser;
    end
  end

  // Head of the slice
  assign opcode = head_data[1:0];
  assign pass_open = state == BUILD || state == REWRITE;
  assign data_beat = head_valid && !head_user;
  assign config_beat = head_valid && head_user;
  assign quiet_needed = state == READY || state == BUILT;

  always_comb begin
    consume = 1'b0;
    if (head_valid && power_ready) begin
      case (state)
        CLEAR_WAIT, CLEARING, SUMMING, ENDING: consume = 1'b0;
        default: begin
          if (!head_user) begin
            consume = !pass_open || advance;
          end else begin
            consume = !quiet_needed || merge_idle;
          end
        end
      endcase
    end
  end

  // Sequence errors: a build start outside the ready state and any pass
  // start while a pass is open. A window start aborts an open pass only.
  always_comb begin
    abort = 1'b0;
    if (consume && config_beat) begin
      case (opcode)
        WINDOW_START: abort = pass_open;
        BUILD_START: abort = pass_open || state == BUILT;
        REWRITE_START: abort = pass_open;
        NO_OPERATION: abort = 1'b0;
      endcase
    end
  end

  // To the hash pipeline
  assign beat_valid = consume && data_beat && pass_open;
  assign beat_key0 = head_data[63:0];
  assign beat_key1 = head_data[127:64];
  assign beat_rewrite = state == REWRITE;

  // Tag counter. The upper bits step on a registered flag that marks a full
  // low byte, which keeps the carry chain short behind the advance signal.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      beat_number <= '0;
      low_byte_full <= 1'b0;
    end else if (beat_valid) begin
      beat_number[7:0] <= beat_number[7:0] + 8'd1;
      if (low_byte_full) begin
        beat_number[22:8] <= beat_number[22:8] + 15'd1;
      end
      low_byte_full <= beat_number[7:0] == 8'hFE;
    end
  end

  // Window and pass state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= NO_WINDOW;
    end else if (iso_abort) begin
      state <= NO_WINDOW;
    end else begin
      case (state)
        CLEAR_WAIT: begin
          if (pipe_empty && banks_drained && merge_idle) begin
            state <= CLEARING;
          end
        end
        CLEARING: begin
          if (clear_done) begin
            state <= READY;
          end
        end
        SUMMING: begin
          if (pipe_empty && banks_drained) begin
            state <= BUILT;
          end
        end
        ENDING: begin
          if (pipe_empty && banks_drained && merge_idle) begin
            state <= BUILT;
          end
        end
        default: begin
          if (beat_valid && head_last && state == BUILD) begin
            state <= SUMMING;
          end else if (beat_valid && head_last) begin
            state <= ENDING;
          end else if (consume && config_beat) begin
            case (opcode)
              WINDOW_START: state <= CLEAR_WAIT;
              BUILD_START: begin
                if (state == READY) begin
                  state <= BUILD;
                end else if (abort) begin
                  state <= NO_WINDOW;
                end
              end
              REWRITE_START: begin
                if (state == READY || state == BUILT) begin
                  state <= REWRITE;
                end else if (abort) begin
                  state <= NO_WINDOW;
                end
              end
              NO_OPERATION: state <= state;
            endcase
          end
        end
      endcase
    end
  end

  assign rewrite_live = state == REWRITE || state == ENDING;

  // Pass and window starts
  assign restart = consume && config_beat && !abort && (
      opcode == WINDOW_START ||
      (opcode == BUILD_START && state == READY) ||
      (opcode == REWRITE_START && (state == READY || state == BUILT)));
  assign base_load = consume && config_beat && opcode == WINDOW_START;
  assign base_value = head_data[63:32];
  assign clear_request = state == CLEAR_WAIT && pipe_empty && banks_drained && merge_idle;

  // Bank status is captured for the build status beat, for an abort, and as
  // zero when a window opens
  assign sum_start = (state == SUMMING && pipe_empty && banks_drained) || abort || (state == CLEARING && clear_done);
  assign sum_zero = state == CLEARING;

  // Status beats
  always_comb begin
    status_request = 1'b0;
    status_kind = KIND_ABORT;
    status_zero = 1'b0;
    if (iso_abort) begin
      status_request = 1'b1;
      status_zero = 1'b1;
    end else if (abort) begin
      status_request = 1'b1;
    end else if (state == SUMMING && pipe_empty && banks_drained) begin
      status_request = 1'b1;
      status_kind = KIND_BUILD;
    end else if (state == ENDING && pipe_empty && banks_drained && merge_idle) begin
      status_request = 1'b1;
      status_kind = KIND_REWRITE;
    end
  end

  // The flush follows an abort by one cycle and reaches every stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flush <= 1'b0;
    end else begin
      flush <= abort || iso_abort;
    end
  end

endmodule
