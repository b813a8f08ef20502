// Collects lookup results, repeats and status beats onto the output stream.
// Each bank's results wait in an eight-entry queue that matches its result
// credits, and an empty queue is passed by. Every cycle up to two results are
// picked (a repeat, the banks in turn, a second repeat) and packed with their
// global IDs into the output register, after any pending status beat. A lone
// result whose twin waits in the repeat queue takes the twin along in lane 1.
// Outside a rewrite pass bank results are dropped and their credits returned.
module result_merge (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         bank_rst_n,
  input  logic         rewrite_live,
  input  logic         restart,
  input  logic         scan_en,

  input  logic [3:0]   result_valid,
  input  logic [23:0]  result_tag [4],
  input  logic [11:0]  result_local_id [4],
  input  logic [3:0]   result_miss,
  output logic [3:0]   result_credit,

  output logic [12:0]  result_low_id [4],

  input  logic [1:0]   repeat_valid,
  input  logic [23:0]  repeat_tag [2],
  input  logic [1:0]   repeat_bank [2],
  input  logic [12:0]  repeat_low_id [2],
  input  logic [1:0]   repeat_miss,
  input  logic         repeat_empty,
  output logic [1:0]   repeat_pop,
  input  logic [3:0]   twin_match,
  output logic         twin_taken,

  input  logic [31:0]  bank_base [4],
  input  logic [19:0]  bank_base_next [4],
  input  logic         sum_busy,
  input  logic [11:0]  counts [4],
  input  logic [3:0]   overflow,
  input  logic [13:0]  distinct,
  input  logic [13:0]  late,

  input  logic         status_request,
  input  logic [1:0]   status_kind,
  input  logic         status_zero,
  output logic         merge_idle,
  output logic         abort_busy,

  output logic [127:0] m_axis_tdata,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         m_axis_tlast,
  output logic [15:0]  m_axis_tkeep,
  output logic         m_axis_tuser
);

  localparam logic [1:0] KIND_REWRITE = 2'd2;
  localparam logic [1:0] KIND_ABORT = 2'd3;
  localparam int CANDIDATES = 6;
  localparam int REPEAT_FIRST = 4;
  localparam int REPEAT_SECOND = 5;

  // Bank queues
  logic [23:0] queue_tag [4][8];
  logic [12:0] queue_low_id [4][8];
  logic        queue_miss [4][8];
  logic [2:0]  queue_write [4];
  logic [2:0]  queue_read [4];
  logic [3:0]  queue_count [4];
  logic [2:0]  queue_read_next [4];
  logic [3:0]  queue_count_more [4];
  logic [3:0]  queue_count_less [4];
  logic [3:0]  queue_empty;

  // Candidates: four banks, then the two repeat heads
  logic [CANDIDATES-1:0] candidate_valid;
  logic [23:0] candidate_tag [CANDIDATES];
  logic [31:0] candidate_id [CANDIDATES];
  logic        candidate_miss [CANDIDATES];
  logic [31:0] result_global_id [4];
  logic [31:0] head_global_id [4];

  logic [1:0]  first_bank;
  logic [2:0]  pick0;
  logic [2:0]  pick1;
  logic        found0;
  logic        found1;
  logic [CANDIDATES-1:0] picked;
  logic [3:0]  consumed;

  logic        take;
  logic        status_pending;
  logic [1:0]  pending_kind;
  logic        abort_pending;
  logic        abort_zero;
  logic [7:0]  abort_owed;
  logic [7:0]  abort_owed_more;
  logic [7:0]  abort_owed_less;
  logic        abort_owed_one;
  logic        abort_owed_full;
  logic        abort_request;
  logic        abort_sent;
  logic        send_status;
  logic        send_results;
  logic        twin_ready;
  logic        out_fresh;
  logic [1:0]  beat_misses;
  logic [23:0] misses;
  logic [7:0]  misses_low_next;
  logic        misses_low_last;
  logic        misses_low_near;
  logic        misses_carry;
  logic [63:0] lane0;
  logic [63:0] lane1;
  logic [127:0] status_word;
  logic        status_is_abort;

  logic         out_valid;
  logic [127:0] out_data;
  logic         out_status;
  logic         out_pair;

  assign take = !out_valid || m_axis_tready;

  // Global ID in two parts. The low part is the low 12 bits of the base plus
  // the local ID, as two 6-bit adds with carry select, and keeps the carry.
  // The upper 20 bits are those of the base or their increment, formed ahead
  // in the offset sum, so the carry only selects.
  function automatic logic [12:0] low_id(input logic [11:0] base, input logic [11:0] local_id);
    logic [6:0] low;
    logic [6:0] middle;
    logic [6:0] middle_carry;
    low = {1'b0, base[5:0]} + {1'b0, local_id[5:0]};
    middle = {1'b0, base[11:6]} + {1'b0, local_id[11:6]};
    middle_carry = {1'b0, base[11:6]} + {1'b0, local_id[11:6]} + 7'd1;
    if (low[6]) begin
      middle = middle_carry;
    end
    return {middle, low[5:0]};
  endfunction

  function automatic logic [31:0] global_id(input logic [31:0] base, input logic [19:0] base_next,
                                            input logic [12:0] low, input logic miss);
    return miss ? 32'd0 : {low[12] ? base_next : base[31:12], low[11:0]};
  endfunction

  // Global IDs of the results in the boundary registers and of the queue
  // heads. The queues and the repeat slots keep the low part.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      result_low_id[b] = low_id(bank_base[b][11:0], result_local_id[b]);
      result_global_id[b] = global_id(bank_base[b], bank_base_next[b], result_low_id[b], result_miss[b]);
      head_global_id[b] = global_id(bank_base[b], bank_base_next[b], queue_low_id[b][queue_read[b]],
                                    queue_miss[b][queue_read[b]]);
    end
  end

  // Head of each bank: the queue, or the boundary register when the queue is empty
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_empty[b] = queue_count[b] == 4'd0;
      candidate_valid[b] = !queue_empty[b] || result_valid[b];
      candidate_tag[b] = queue_empty[b] ? result_tag[b] : queue_tag[b][queue_read[b]];
      candidate_miss[b] = queue_empty[b] ? result_miss[b] : queue_miss[b][queue_read[b]];
      candidate_id[b] = queue_empty[b] ? result_global_id[b] : head_global_id[b];
    end
    for (int h = 0; h < 2; h++) begin
      candidate_valid[REPEAT_FIRST + h] = repeat_valid[h];
      candidate_tag[REPEAT_FIRST + h] = repeat_tag[h];
      candidate_miss[REPEAT_FIRST + h] = repeat_miss[h];
      candidate_id[REPEAT_FIRST + h] = global_id(bank_base[repeat_bank[h]], bank_base_next[repeat_bank[h]],
                                                 repeat_low_id[h], repeat_miss[h]);
    end
  end

  // Pick two: a repeat, the banks from first_bank on, then the second
  // repeat. The second repeat head is the repeat queue's second entry, so it
  // never leaves without the first.
  always_comb begin
    logic [2:0] index;
    pick0 = '0;
    pick1 = '0;
    found0 = 1'b0;
    found1 = 1'b0;
    for (int k = 0; k < CANDIDATES; k++) begin
      if (k == 0) begin
        index = 3'(REPEAT_FIRST);
      end else if (k == CANDIDATES - 1) begin
        index = 3'(REPEAT_SECOND);
      end else begin
        index = {1'b0, first_bank + 2'(k - 1)};
      end
      if (candidate_valid[index]) begin
        if (!found0) begin
          pick0 = index;
          found0 = 1'b1;
        end else if (!found1) begin
          pick1 = index;
          found1 = 1'b1;
        end
      end
    end
  end

  assign send_status = take && !sum_busy && (status_pending || abort_pending);
  assign send_results = take && rewrite_live && !status_pending && !abort_pending && found0;

  // A twin goes along only when its leader is the one candidate, which then
  // comes from its boundary register. This keeps the twin out of the picks
  // and the queue pointers.
  assign twin_ready = |(twin_match & queue_empty);
  assign twin_taken = send_results && !found1 && twin_ready;

  always_comb begin
    picked = '0;
    if (send_results) begin
      picked[pick0] = 1'b1;
      if (found1) begin
        picked[pick1] = 1'b1;
      end
    end
  end

  // A bank's head leaves when picked, or at once outside a rewrite pass.
  // Every result is written to its queue, also one that leaves in the same
  // cycle, which keeps the output handshake out of the write enables.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      consumed[b] = picked[b] || (!rewrite_live && candidate_valid[b]);
    end
  end

  assign result_credit = consumed;
  assign repeat_pop = picked[REPEAT_SECOND:REPEAT_FIRST];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!repeat_pop[1] || repeat_pop[0]);
    end
  end

  // Counts and pointers are formed ahead, so the output handshake only selects
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      queue_read_next[b] = queue_read[b] + 3'd1;
      queue_count_more[b] = queue_count[b] + 4'(result_valid[b]);
      queue_count_less[b] = queue_count_more[b] - 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!bank_rst_n) begin
        queue_write[b] <= '0;
        queue_read[b] <= '0;
        queue_count[b] <= '0;
      end else begin
        queue_write[b] <= queue_write[b] + 3'(result_valid[b]);
        if (consumed[b]) begin
          queue_read[b] <= queue_read_next[b];
          queue_count[b] <= queue_count_less[b];
        end else begin
          queue_count[b] <= queue_count_more[b];
        end
      end
    end
  end

  // Each queue entry loads once in eight results of its bank at most, so it
  // sits behind its own clock gate
  for (genvar b = 0; b < 4; b++) begin : g_queue
    for (genvar e = 0; e < 8; e++) begin : g_entry
      logic        entry_clk;
      logic [23:0] entry_tag;
      logic [12:0] entry_low_id;
      logic        entry_miss;

      clock_gate u_clock_gate (
        .clk         (clk),
        .enable      (result_valid[b] && queue_write[b] == 3'(e)),
        .test_enable (scan_en),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        entry_tag <= result_tag[b];
        entry_low_id <= result_low_id[b];
        entry_miss <= result_miss[b];
      end

      assign queue_tag[b][e] = entry_tag;
      assign queue_low_id[b][e] = entry_low_id;
      assign queue_miss[b][e] = entry_miss;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_bank <= '0;
    end else begin
      first_bank <= first_bank + 2'd1;
    end
  end

  // Status requests: one normal beat and a count of abort beats can wait
  // together. Each abort request owes one beat of its own. The first beat owed
  // carries the counts unless its request asked for zero, and every later one
  // carries zero. The count holds at 255 beats owed.
  assign abort_request = status_request && status_kind == KIND_ABORT;
  assign abort_sent = send_status && !status_pending;
  assign abort_owed_more = abort_owed_full ? abort_owed : abort_owed + 8'd1;
  assign abort_owed_less = abort_owed - 8'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_pending <= 1'b0;
      pending_kind <= KIND_REWRITE;
      abort_pending <= 1'b0;
      abort_zero <= 1'b0;
      abort_owed <= '0;
      abort_owed_one <= 1'b0;
      abort_owed_full <= 1'b0;
    end else begin
      if (status_request && status_kind != KIND_ABORT) begin
        status_pending <= 1'b1;
        pending_kind <= status_kind;
      end else if (send_status && status_pending) begin
        status_pending <= 1'b0;
      end
      if (abort_request && !abort_sent) begin
        abort_pending <= 1'b1;
        abort_owed <= abort_owed_more;
        abort_owed_one <= !abort_pending;
        abort_owed_full <= abort_owed_more == 8'hFF;
        if (!abort_pending) begin
          abort_zero <= status_zero;
        end
      end else if (abort_sent) begin
        if (!abort_request) begin
          abort_pending <= !abort_owed_one;
          abort_owed <= abort_owed_less;
          abort_owed_one <= abort_owed_less == 8'd1;
          abort_owed_full <= 1'b0;
        end
        abort_zero <= abort_owed_one ? status_zero : 1'b1;
      end
    end
  end

  // Misses are counted from the output register in the cycle after it loads,
  // since the rewrite status beat comes at least two cycles after the last
  // result. The upper bits step on registered flags for a low byte near its
  // end, which keeps the carry chain short.
  assign beat_misses = out_fresh ? 2'(out_data[56]) + 2'(out_data[120]) : 2'd0;
  assign misses_carry = (misses_low_last && beat_misses != 2'd0)
                     || (misses_low_near && beat_misses == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      out_fresh <= 1'b0;
      misses <= '0;
      misses_low_last <= 1'b0;
      misses_low_near <= 1'b0;
    end else begin
      out_fresh <= send_results;
      misses[7:0] <= misses_low_next;
      if (misses_carry) begin
        misses[23:8] <= misses[23:8] + 16'd1;
      end
      misses_low_last <= misses_low_next == 8'hFF;
      misses_low_near <= misses_low_next == 8'hFE;
    end
  end

  assign misses_low_next = misses[7:0] + 8'(beat_misses);

  // Beat contents
  assign lane0 = {7'd0, candidate_miss[pick0], candidate_tag[pick0], candidate_id[pick0]};
  always_comb begin
    if (found1) begin
      lane1 = {7'd0, candidate_miss[pick1], candidate_tag[pick1], candidate_id[pick1]};
    end else if (twin_ready) begin
      lane1 = {lane0[63:33], 1'b1, lane0[31:0]};
    end else begin
      lane1 = 64'd0;
    end
  end

  assign status_is_abort = !status_pending;
  always_comb begin
    status_word = '0;
    status_word[1:0] = status_is_abort ? KIND_ABORT : pending_kind;
    if (!(status_is_abort && abort_zero)) begin
      status_word[5:2] = overflow;
      status_word[45:32] = distinct;
      status_word[77:64] = late;
      status_word[91:80] = counts[0];
      status_word[103:92] = counts[1];
      status_word[115:104] = counts[2];
      status_word[127:116] = counts[3];
    end
    if (!status_is_abort && pending_kind == KIND_REWRITE) begin
      status_word[31:8] = misses;
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_status <= 1'b0;
      out_pair <= 1'b0;
    end else if (take) begin
      out_valid <= send_status || send_results;
      out_status <= send_status;
      out_pair <= send_status || found1 || twin_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (send_status) begin
      out_data <= status_word;
    end else if (send_results) begin
      out_data <= {lane1, lane0};
    end
  end

  assign m_axis_tdata = out_data;
  assign m_axis_tvalid = out_valid && rst_n;
  assign m_axis_tlast = out_status;
  assign m_axis_tuser = out_status;
  assign m_axis_tkeep = out_pair ? 16'hFFFF : 16'h00FF;

  // Idle and abort state for the sequencers
  assign merge_idle = (&queue_empty) && result_valid == 4'd0 && repeat_empty
                   && !status_pending && !abort_pending;
  assign abort_busy = abort_pending || (out_valid && out_status && out_data[1:0] == KIND_ABORT);

endmodule
