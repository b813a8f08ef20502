// Rewrite repeats waiting for the result of their first copy. Each key that
// the rewrite pass sends to a bank holds a leader slot, which picks the low
// part of the leader's global ID and its miss bit out of its bank's results.
// Repeats of one lane in consecutive beats have tags two apart and are kept
// as runs (next tag, count, slot), which move one repeat a cycle each into a
// four-entry output queue once their slot holds the result. A lane 1 repeat of
// lane 0 in the same beat (a twin) can instead leave beside its leader.
module repeat_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        restart,

  input  logic        beat_take,
  input  logic [1:0]  lane_repeat,
  input  logic        lane1_from_lane0,
  input  logic [23:0] beat_tag0,
  input  logic [23:0] beat_tag1,
  input  logic [1:0]  beat_bank0,
  input  logic [1:0]  beat_bank1,
  output logic        room,

  input  logic        snoop_enable,
  input  logic [3:0]  result_valid,
  input  logic [23:0] result_tag [4],
  input  logic [12:0] result_low_id [4],
  input  logic [3:0]  result_miss,

  output logic [3:0]  twin_match,
  input  logic        twin_taken,

  output logic [1:0]  head_valid,
  output logic [23:0] head_tag [2],
  output logic [1:0]  head_bank [2],
  output logic [12:0] head_low_id [2],
  output logic [1:0]  head_miss,
  input  logic [1:0]  pop,
  output logic        empty
);

  localparam int SLOTS = 6;
  localparam int RUNS = 4;
  localparam logic [5:0] RUN_FULL = 6'd63;

  // Leader slots
  logic [23:0] slot_tag [SLOTS];
  logic [1:0]  slot_bank [SLOTS];
  logic [12:0] slot_low_id [SLOTS];
  logic        slot_miss [SLOTS];
  logic [SLOTS-1:0] slot_done;
  logic [SLOTS-1:0] slot_busy;
  logic [3:0]  bank_match [SLOTS];
  logic [SLOTS-1:0] slot_match;
  logic [SLOTS-1:0] allocate_lane0;
  logic [SLOTS-1:0] allocate_lane1;
  logic [2:0]  current [2];
  logic [1:0]  current_valid;
  logic [2:0]  free_slot_first;
  logic [2:0]  free_slot_second;
  logic [2:0]  free_slots;
  logic [2:0]  slot_lane0;
  logic [2:0]  slot_lane1;
  logic [2:0]  new_slot_lane1;
  logic [1:0]  slots_needed;
  logic [SLOTS-1:0] slot_twin;
  logic [1:0]  slot_twin_run [SLOTS];
  logic [1:0]  twin_run;
  logic        paired;
  logic [1:0]  paired_run;

  // Runs of repeats
  logic [RUNS-1:0] run_valid;
  logic [2:0]  run_slot [RUNS];
  logic [23:0] run_tag [RUNS];
  logic [5:0]  run_count [RUNS];
  logic [RUNS-1:0] run_ready;
  logic [RUNS-1:0] run_started;
  logic [RUNS-1:0] run_added;
  logic [RUNS-1:0] run_taken;
  logic [RUNS-1:0] run_paired;
  logic [RUNS-1:0] run_removed;
  logic [RUNS-1:0] run_low_full;
  logic [1:0]  open_run [2];
  logic [1:0]  open_valid;
  logic [1:0]  free_run_first;
  logic [1:0]  free_run_second;
  logic [2:0]  free_runs;
  logic [1:0]  extend;
  logic [1:0]  start_run;
  logic [1:0]  runs_needed;
  logic [1:0]  run_lane0;
  logic [1:0]  run_lane1;
  logic [1:0]  first_run;
  logic [1:0]  ready_first;
  logic [1:0]  ready_second;
  logic [1:0]  ready_count;

  // Moves into the output queue
  logic [1:0]  move;
  logic [1:0]  move_run [2];
  logic [23:0] move_tag [2];
  logic [23:0] out_tag [4];
  logic [2:0]  out_slot [4];
  logic [3:0]  out_valid;
  logic [1:0]  out_read;
  logic [1:0]  out_write;
  logic [2:0]  out_count;
  logic [2:0]  out_filled;

  // Free slots and runs, lowest two of each
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      slot_busy[i] = (current_valid[0] && current[0] == 3'(i))
                  || (current_valid[1] && current[1] == 3'(i));
      for (int r = 0; r < RUNS; r++) begin
        slot_busy[i] = slot_busy[i] || (run_valid[r] && run_slot[r] == 3'(i));
      end
      for (int e = 0; e < 4; e++) begin
        slot_busy[i] = slot_busy[i] || (out_valid[e] && out_slot[e] == 3'(i));
      end
    end
  end

  always_comb begin
    free_slot_first = '0;
    free_slot_second = '0;
    free_slots = '0;
    free_run_first = '0;
    free_run_second = '0;
    free_runs = '0;
    for (int i = SLOTS - 1; i >= 0; i--) begin
      if (!slot_busy[i]) begin
        free_slot_second = free_slot_first;
        free_slot_first = 3'(i);
        free_slots = free_slots + 3'd1;
      end
    end
    for (int r = RUNS - 1; r >= 0; r--) begin
      if (!run_valid[r]) begin
        free_run_second = free_run_first;
        free_run_first = 2'(r);
        free_runs = free_runs + 3'd1;
      end
    end
  end

  // Slot of each lane's key in this beat
  assign slot_lane0 = lane_repeat[0] ? current[0] : free_slot_first;
  assign new_slot_lane1 = lane_repeat[0] ? free_slot_first : free_slot_second;

  always_comb begin
    if (!lane_repeat[1]) begin
      slot_lane1 = new_slot_lane1;
    end else if (lane1_from_lane0) begin
      slot_lane1 = slot_lane0;
    end else begin
      slot_lane1 = current[1];
    end
  end

  // A repeat extends its lane's open run, or starts a new one when the run
  // is closed, full or waits on another slot. An open lane 1 run always
  // waits on current[1], so only a repeat of lane 0 needs the compare.
  assign extend[0] = lane_repeat[0] && open_valid[0] && run_count[open_run[0]] != RUN_FULL;
  assign extend[1] = lane_repeat[1] && open_valid[1] && run_count[open_run[1]] != RUN_FULL
                  && (!lane1_from_lane0 || (lane_repeat[0] && run_slot[open_run[1]] == current[0]));
  assign start_run = lane_repeat & ~extend;
  assign run_lane0 = extend[0] ? open_run[0] : free_run_first;
  assign run_lane1 = extend[1] ? open_run[1] : (start_run[0] ? free_run_second : free_run_first);

  // Room for the next beat is registered, so that the repeat state stays out
  // of the pipeline's advance path. It counts what this beat takes and not
  // what is freed, which at worst stalls one beat.
  assign slots_needed = {1'b0, !lane_repeat[0]} + {1'b0, !lane_repeat[1]};
  assign runs_needed = {1'b0, start_run[0]} + {1'b0, start_run[1]};

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      room <= 1'b1;
    end else begin
      room <= free_slots >= 3'd2 + (beat_take ? {1'b0, slots_needed} : 3'd0)
           && free_runs >= 3'd2 + (beat_take ? {1'b0, runs_needed} : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || restart) begin
      current_valid <= 2'b00;
    end else if (beat_take) begin
      current_valid <= 2'b11;
      current[0] <= slot_lane0;
      current[1] <= slot_lane1;
    end
  end

  // Slot contents, and the leader's result taken from the bank's boundary
  // register. Each slot tag meets all four result tags directly, which keeps
  // the bank select out of the compare on the way to the output register.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      for (int b = 0; b < 4; b++) begin
        bank_match[i][b] = result_valid[b] && slot_bank[i] == 2'(b) && result_tag[b] == slot_tag[i];
      end
      slot_match[i] = snoop_enable && !slot_done[i] && (|bank_match[i]);
      allocate_lane0[i] = beat_take && !lane_repeat[0] && free_slot_first == 3'(i);
      allocate_lane1[i] = beat_take && !lane_repeat[1] && new_slot_lane1 == 3'(i);
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (allocate_lane0[i]) begin
        slot_tag[i] <= beat_tag0;
        slot_bank[i] <= beat_bank0;
      end else if (allocate_lane1[i]) begin
        slot_tag[i] <= beat_tag1;
        slot_bank[i] <= beat_bank1;
      end
      if (slot_match[i]) begin
        slot_low_id[i] <= result_low_id[slot_bank[i]];
        slot_miss[i] <= result_miss[slot_bank[i]];
      end
    end
  end

  // A slot without a leader reads as done, so that it watches no results
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n) begin
        slot_done[i] <= 1'b1;
      end else if (allocate_lane0[i] || allocate_lane1[i]) begin
        slot_done[i] <= 1'b0;
      end else if (slot_match[i]) begin
        slot_done[i] <= 1'b1;
      end
    end
  end

  // Twins. A leader in lane 0 with a twin in lane 1 notes the run that the
  // twin starts. When the leader's result is in its bank's boundary register,
  // twin_match tells the result merge, which may send the twin in lane 1 of
  // the leader's beat.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (!rst_n || flush || restart) begin
        slot_twin[i] <= 1'b0;
      end else if (allocate_lane0[i]) begin
        slot_twin[i] <= lane1_from_lane0;
      end else if (allocate_lane1[i]) begin
        slot_twin[i] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLOTS; i++) begin
      if (allocate_lane0[i]) begin
        slot_twin_run[i] <= free_run_first;
      end
    end
  end

  always_comb begin
    twin_match = '0;
    twin_run = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (slot_match[i] && slot_twin[i]) begin
        twin_match = twin_match | bank_match[i];
        twin_run = twin_run | slot_twin_run[i];
      end
    end
  end

  // A twin that left is taken from its run one cycle later. Its run cannot
  // move in that cycle, because run_ready still follows the slot's old state.
  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      paired <= 1'b0;
    end else begin
      paired <= twin_taken;
    end
  end

  always_ff @(posedge clk) begin
    paired_run <= twin_run;
  end

  // Runs that can leave: the first two from a turning start, which turns so
  // that a long run never holds back another. Readiness is registered and so
  // a cycle late. A run started in this cycle reads as not ready, because its
  // register still holds the last run's state.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_run <= '0;
    end else begin
      first_run <= first_run + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RUNS; r++) begin
      if (!rst_n || flush || run_started[r]) begin
        run_ready[r] <= 1'b0;
      end else begin
        run_ready[r] <= run_valid[r] && slot_done[run_slot[r]];
      end
    end
  end

  always_comb begin
    logic [1:0] r;
    ready_first = '0;
    ready_second = '0;
    ready_count = '0;
    for (int k = RUNS - 1; k >= 0; k--) begin
      r = first_run + 2'(k);
      if (run_ready[r] && run_valid[r]) begin
        ready_second = ready_first;
        ready_first = r;
        ready_count = ready_count == 2'd2 ? 2'd2 : ready_count + 2'd1;
      end
    end
  end

  assign move[0] = ready_count != 2'd0 && out_count <= 3'd2;
  assign move[1] = ready_count == 2'd2 && out_count <= 3'd2;
  assign move_run[0] = ready_first;
  assign move_run[1] = ready_second;
  assign move_tag[0] = run_tag[ready_first];
  assign move_tag[1] = run_tag[ready_second];

  // Output queue. The result merge takes the second head only with the
  // first, and the count after the moves is formed ahead of the pops.
  assign out_filled = out_count + 3'(move[0]) + 3'(move[1]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_read <= '0;
      out_write <= '0;
      out_count <= '0;
    end else begin
      out_write <= out_write + 2'(move[0]) + 2'(move[1]);
      case (pop)
        2'b01: begin
          out_read <= out_read + 2'd1;
          out_count <= out_filled - 3'd1;
        end
        2'b11: begin
          out_read <= out_read + 2'd2;
          out_count <= out_filled - 3'd2;
        end
        default: out_count <= out_filled;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      if (move[m]) begin
        out_tag[out_write + 2'(m)] <= move_tag[m];
        out_slot[out_write + 2'(m)] <= run_slot[move_run[m]];
      end
    end
  end

  // Entries in use, which keep their slots busy
  always_ff @(posedge clk) begin
    for (int e = 0; e < 4; e++) begin
      if (!rst_n || flush) begin
        out_valid[e] <= 1'b0;
      end else if ((move[0] && out_write == 2'(e)) || (move[1] && out_write + 2'd1 == 2'(e))) begin
        out_valid[e] <= 1'b1;
      end else if ((pop[0] && out_read == 2'(e)) || (pop[1] && out_read + 2'd1 == 2'(e))) begin
        out_valid[e] <= 1'b0;
      end
    end
  end

  assign head_valid[0] = out_count != 3'd0;
  assign head_valid[1] = out_count >= 3'd2;

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      head_tag[h] = out_tag[out_read + 2'(h)];
      head_bank[h] = slot_bank[out_slot[out_read + 2'(h)]];
      head_low_id[h] = slot_low_id[out_slot[out_read + 2'(h)]];
      head_miss[h] = slot_miss[out_slot[out_read + 2'(h)]];
    end
  end

  // Run bookkeeping
  always_comb begin
    for (int r = 0; r < RUNS; r++) begin
      run_started[r] = beat_take && ((start_run[0] && free_run_first == 2'(r))
                                  || (start_run[1] && run_lane1 == 2'(r)));
      run_added[r] = beat_take && ((lane_repeat[0] && run_lane0 == 2'(r))
                                || (lane_repeat[1] && run_lane1 == 2'(r)));
      run_taken[r] = (move[0] && move_run[0] == 2'(r)) || (move[1] && move_run[1] == 2'(r));
      run_paired[r] = paired && paired_run == 2'(r);
      run_removed[r] = run_taken[r] || run_paired[r];
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RUNS; r++) begin
      if (!rst_n || flush) begin
        run_valid[r] <= 1'b0;
      end else if (beat_take && start_run[0] && free_run_first == 2'(r)) begin
        run_valid[r] <= 1'b1;
      end else if (beat_take && start_run[1] && run_lane1 == 2'(r)) begin
        run_valid[r] <= 1'b1;
      end else if (!run_added[r] && run_removed[r] && run_count[r] == 6'd1) begin
        run_valid[r] <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RUNS; r++) begin
      if (beat_take && start_run[0] && free_run_first == 2'(r)) begin
        run_slot[r] <= slot_lane0;
        run_tag[r] <= beat_tag0;
        run_count[r] <= 6'd1;
      end else if (beat_take && start_run[1] && run_lane1 == 2'(r)) begin
        run_slot[r] <= slot_lane1;
        run_tag[r] <= beat_tag1;
        run_count[r] <= 6'd1;
      end else begin
        if (run_removed[r]) begin
          run_tag[r][8:1] <= run_tag[r][8:1] + 8'd1;
          if (run_low_full[r]) begin
            run_tag[r][23:9] <= run_tag[r][23:9] + 15'd1;
          end
        end
        run_count[r] <= run_count[r] + 6'(run_added[r]) - 6'(run_removed[r]);
      end
    end
  end

  // The upper tag bits of a run step on a registered flag for a full low
  // byte, which keeps the carry chain short behind the move decision
  always_ff @(posedge clk) begin
    for (int r = 0; r < RUNS; r++) begin
      if (beat_take && start_run[0] && free_run_first == 2'(r)) begin
        run_low_full[r] <= beat_tag0[8:1] == 8'hFF;
      end else if (beat_take && start_run[1] && run_lane1 == 2'(r)) begin
        run_low_full[r] <= beat_tag1[8:1] == 8'hFF;
      end else if (run_removed[r]) begin
        run_low_full[r] <= run_tag[r][8:1] == 8'hFE;
      end
    end
  end

  // Open runs close when their lane has no repeat or the run empties
  always_ff @(posedge clk) begin
    if (!rst_n || flush || restart) begin
      open_valid <= 2'b00;
    end else begin
      if (beat_take) begin
        open_valid <= lane_repeat;
        open_run[0] <= run_lane0;
        open_run[1] <= run_lane1;
      end
      for (int l = 0; l < 2; l++) begin
        if (!(beat_take && lane_repeat[l]) && open_valid[l]
            && run_removed[open_run[l]] && run_count[open_run[l]] == 6'd1) begin
          open_valid[l] <= 1'b0;
        end
      end
    end
  end

  assign empty = run_valid == '0 && out_count == 3'd0;

endmodule
