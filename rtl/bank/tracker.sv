// Row tracker of the build pass.
// Every build probe holds an entry from its issue until its write lands or it resolves, and every
// issue checks its row against all entries in the same cycle. On a match the key parks behind the
// youngest entry of that row (the tail) and waits until that entry leaves the row, so the keys of one
// row are read strictly one after the other, oldest first. A parked key that no longer waits is
// retried by probe issue, lowest entry first, and that choice is registered a cycle ahead.
module tracker #(
  parameter int TRACKER_DEPTH = 16,
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic [7:0]            check_row,
  output logic                  park,

  input  logic                  allocate,
  input  logic [63:0]           new_key,
  input  logic [7:0]            new_row,
  output logic [ENTRY_BITS-1:0] free_entry,
  output logic                  has_free,
  output logic                  empty,

  input  logic                  chain_continue,
  input  logic                  chain_done,
  input  logic [ENTRY_BITS-1:0] chain_entry,
  input  logic [63:0]           chain_key,
  input  logic [7:0]            chain_row,
  input  logic [7:0]            chain_index,

  input  logic                  retry,
  output logic                  retry_ready,
  output logic [ENTRY_BITS-1:0] retry_entry,
  output logic [63:0]           retry_key,
  output logic [7:0]            retry_row,
  output logic [7:0]            retry_index
);

  logic                                     leaving;
  logic                                     issue;
  logic [TRACKER_DEPTH-1:0]                 entry_valid;
  logic [TRACKER_DEPTH-1:0]                 entry_ready;
  logic [TRACKER_DEPTH-1:0]                 ready_next;
  logic [TRACKER_DEPTH-1:0]                 entry_tail;
  logic [TRACKER_DEPTH-1:0]                 row_match;
  logic [TRACKER_DEPTH-1:0]                 tail_match;
  logic [TRACKER_DEPTH-1:0]                 select_next;
  logic [TRACKER_DEPTH-1:0]                 retry_select;
  logic [ENTRY_BITS-1:0]                    entry_next;
  logic [TRACKER_DEPTH-1:0][63:0]           entry_key;
  logic [TRACKER_DEPTH-1:0][7:0]            entry_row;
  logic [TRACKER_DEPTH-1:0][7:0]            entry_index;
  logic [ENTRY_BITS-1:0]                    predecessor;

  // The probe in the write stage leaves its row in this cycle, either done or moving on.
  assign leaving = chain_continue || chain_done;
  assign issue = allocate || chain_continue;

  // Row check
  // The leaving entry is left out, because it no longer blocks its row after this cycle, and for a
  // continuation it is the issuing entry itself.
  for (genvar entry = 0; entry < TRACKER_DEPTH; entry++) begin : g_match
    assign row_match[entry] = entry_valid[entry] && entry_row[entry] == check_row
                              && !(leaving && chain_entry == ENTRY_BITS'(entry));
  end

  assign park = |row_match;
  assign tail_match = row_match & entry_tail;

  always_comb begin
    predecessor = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      if (tail_match[entry]) begin
        predecessor = predecessor | ENTRY_BITS'(entry);
      end
    end
  end

  // Free entry
  always_comb begin
    free_entry = '0;
    for (int entry = TRACKER_DEPTH - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        free_entry = ENTRY_BITS'(entry);
      end
    end
  end

  assign has_free = !(&entry_valid);
  assign empty = !(|entry_valid);

  // Entries
  for (genvar entry = 0; entry < TRACKER_DEPTH; entry++) begin : g_entry
    logic                  load;
    logic                  freed;
    logic                  retried;
    logic                  released;
    logic                  entry_clock;
    logic                  valid;
    logic                  parked;
    logic                  waiting;
    logic                  tail;
    logic [ENTRY_BITS-1:0] waits_for;
    logic [63:0]           key;
    logic [7:0]            row;
    logic [7:0]            index;

    assign load = (allocate && free_entry == ENTRY_BITS'(entry))
                  || (chain_continue && chain_entry == ENTRY_BITS'(entry));
    assign freed = chain_done && chain_entry == ENTRY_BITS'(entry);
    assign retried = retry && retry_entry == ENTRY_BITS'(entry);
    assign released = leaving && waits_for == chain_entry;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      key <= chain_continue ? chain_key : new_key;
      row <= chain_continue ? chain_row : new_row;
      index <= chain_continue ? chain_index : 8'd0;
      waits_for <= predecessor;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid <= 1'b0;
        parked <= 1'b0;
        waiting <= 1'b0;
        tail <= 1'b0;
      end else if (load) begin
        valid <= 1'b1;
        parked <= park;
        waiting <= park;
        tail <= 1'b1;
      end else begin
        if (freed) begin
          valid <= 1'b0;
        end
        if (retried) begin
          parked <= 1'b0;
        end
        if (released) begin
          waiting <= 1'b0;
        end
        if (issue && tail_match[entry]) begin
          tail <= 1'b0;
        end
      end
    end

    // Only an entry in flight is freed or loaded, and a parked entry is always valid.
    assign ready_next[entry] = parked && !retried && (!waiting || released);

    assign entry_valid[entry] = valid;
    assign entry_ready[entry] = parked && !waiting;
    assign entry_tail[entry] = tail;
    assign entry_key[entry] = key;
    assign entry_row[entry] = row;
    assign entry_index[entry] = index;
  end

  // Retry choice
  always_comb begin
    select_next = '0;
    entry_next = '0;
    for (int entry = TRACKER_DEPTH - 1; entry >= 0; entry--) begin
      if (ready_next[entry]) begin
        select_next = TRACKER_DEPTH'(1) << entry;
        entry_next = ENTRY_BITS'(entry);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_ready <= 1'b0;
      retry_select <= '0;
      retry_entry <= '0;
    end else begin
      retry_ready <= |ready_next;
      retry_select <= select_next;
      retry_entry <= entry_next;
    end
  end

  always_comb begin
    retry_key = '0;
    retry_row = '0;
    retry_index = '0;
    for (int entry = 0; entry < TRACKER_DEPTH; entry++) begin
      retry_key = retry_key | ({64{retry_select[entry]}} & entry_key[entry]);
      retry_row = retry_row | ({8{retry_select[entry]}} & entry_row[entry]);
      retry_index = retry_index | ({8{retry_select[entry]}} & entry_index[entry]);
    end
  end

  // Checks, armed by the first reset. At the top the bank reset comes from a register
  // that starts at random in gate-level runs, so the checks wait until it has acted.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (rst_n && checks_armed) begin
      a_single_tail: assert (!(issue && park)
                             || (tail_match != '0 && (tail_match & (tail_match - 1'b1)) == '0));
      a_allocate_free: assert (!allocate || (has_free && !chain_continue));
      a_retry_ready: assert (!retry || (retry_ready && !issue));
      a_retry_choice: assert (retry_ready == |entry_ready && (retry_select & ~entry_ready) == '0);
    end
  end

endmodule
