// Bank partition of the hash ID dictionary.
// A request passes the input queue to probe issue, which reads one table row a cycle from the four
// key macros and the valid and ID macro. The row compare resolves the probe in the read cycle, lookups
// leave through the result queue, and build probes go on to the write stage, with the tracker keeping
// probes of one row apart and the stash taking keys with long chains.
module dict_bank #(
  parameter int TRACKER_DEPTH = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        req_valid,
  input  logic [63:0] req_key,
  input  logic [23:0] req_tag,
  input  logic [7:0]  req_row,
  input  logic        req_rewrite,
  output logic        req_credit,

  output logic        rsp_valid,
  output logic [23:0] rsp_tag,
  output logic [11:0] rsp_local_id,
  output logic        rsp_miss,
  input  logic        rsp_credit,

  input  logic        ctl_clear,
  output logic [11:0] sts_count,
  output logic        sts_busy,
  output logic        sts_overflow,
  output logic [11:0] sts_late,

  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [1:0]  scan_out
);

  localparam int ENTRY_BITS = $clog2(TRACKER_DEPTH);

  // Request queue head
  logic                  head_valid;
  logic [63:0]           head_key;
  logic [23:0]           head_tag;
  logic [7:0]            head_row;
  logic                  head_rewrite;
  logic                  head_take;

  // Tracker
  logic [7:0]            check_row;
  logic                  park;
  logic                  allocate;
  logic [ENTRY_BITS-1:0] free_entry;
  logic                  tracker_has_free;
  logic                  tracker_empty;
  logic                  retry;
  logic                  retry_ready;
  logic [ENTRY_BITS-1:0] retry_entry;
  logic [63:0]           retry_key;
  logic [7:0]            retry_row;
  logic [7:0]            retry_index;

  // Probe in its read cycle
  logic                  probe_valid;
  logic                  probe_lookup;
  logic                  probe_build;
  logic [63:0]           probe_key;
  logic [23:0]           probe_tag;
  logic [7:0]            probe_row;
  logic [7:0]            probe_row_next;
  logic [7:0]            probe_index;
  logic [ENTRY_BITS-1:0] probe_entry;
  logic                  lookup_issue;
  logic                  lookup_done;

  // Row compare
  logic                  hit;
  logic                  row_full;
  logic [7:0]            first_empty;
  logic [11:0]           local_id;
  logic [3:0][127:0]     saved_key_words;
  logic [127:0]          saved_id_word;

  // Stash
  logic                  stash_hit;
  logic [11:0]           stash_id;
  logic                  stash_open;
  logic [2:0]            stash_free_slot;
  logic                  stash_reserve;
  logic                  stash_write;
  logic [2:0]            stash_write_slot;

  // Write stage
  logic                  stage_valid;
  logic                  write_now;
  logic [7:0]            write_row;
  logic [3:0]            write_key_macro;
  logic                  chain_continue;
  logic                  chain_done;
  logic [ENTRY_BITS-1:0] chain_entry;
  logic [63:0]           chain_key;
  logic [7:0]            chain_row;
  logic [7:0]            chain_index;

  // Results and clear
  logic                  result_space;
  logic                  result_pending;
  logic                  clearing;
  logic                  clear_step;
  logic [7:0]            clear_row;
  logic                  clear_busy;

  // SRAM pins
  logic [7:0]            sram_address;
  logic [3:0]            key_enable;
  logic [3:0]            key_write;
  logic                  id_enable;
  logic                  id_write;
  logic [3:0][127:0]     key_write_data;
  logic [3:0][127:0]     key_read_data;
  logic [127:0]          id_write_data;
  logic [127:0]          id_read_data;

  assign probe_build = probe_valid && !probe_lookup;

  req_queue u_req_queue (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .req_valid    (req_valid),
    .req_key      (req_key),
    .req_tag      (req_tag),
    .req_row      (req_row),
    .req_rewrite  (req_rewrite),
    .req_credit   (req_credit),
    .head_valid   (head_valid),
    .head_key     (head_key),
    .head_tag     (head_tag),
    .head_row     (head_row),
    .head_rewrite (head_rewrite),
    .head_take    (head_take)
  );

  probe_issue #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_probe_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .head_valid       (head_valid),
    .head_key         (head_key),
    .head_tag         (head_tag),
    .head_row         (head_row),
    .head_rewrite     (head_rewrite),
    .head_take        (head_take),
    .tracker_has_free (tracker_has_free),
    .tracker_empty    (tracker_empty),
    .free_entry       (free_entry),
    .park             (park),
    .check_row        (check_row),
    .allocate         (allocate),
    .retry_ready      (retry_ready),
    .retry_entry      (retry_entry),
    .retry_key        (retry_key),
    .retry_row        (retry_row),
    .retry_index      (retry_index),
    .retry            (retry),
    .write_now        (write_now),
    .write_row        (write_row),
    .write_key_macro  (write_key_macro),
    .chain_continue   (chain_continue),
    .chain_entry      (chain_entry),
    .chain_key        (chain_key),
    .chain_row        (chain_row),
    .chain_index      (chain_index),
    .clearing         (clearing),
    .clear_step       (clear_step),
    .clear_row        (clear_row),
    .result_space     (result_space),
    .lookup_issue     (lookup_issue),
    .lookup_done      (lookup_done),
    .row_full         (row_full),
    .hit              (hit),
    .sram_address     (sram_address),
    .key_enable       (key_enable),
    .key_write        (key_write),
    .id_enable        (id_enable),
    .id_write         (id_write),
    .probe_valid      (probe_valid),
    .probe_lookup     (probe_lookup),
    .probe_key        (probe_key),
    .probe_tag        (probe_tag),
    .probe_row        (probe_row),
    .probe_row_next   (probe_row_next),
    .probe_index      (probe_index),
    .probe_entry      (probe_entry)
  );

  tracker #(
    .TRACKER_DEPTH (TRACKER_DEPTH),
    .ENTRY_BITS    (ENTRY_BITS)
  ) u_tracker (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .check_row      (check_row),
    .park           (park),
    .allocate       (allocate),
    .new_key        (head_key),
    .new_row        (head_row),
    .free_entry     (free_entry),
    .has_free       (tracker_has_free),
    .empty          (tracker_empty),
    .chain_continue (chain_continue),
    .chain_done     (chain_done),
    .chain_entry    (chain_entry),
    .chain_key      (chain_key),
    .chain_row      (chain_row),
    .chain_index    (chain_index),
    .retry          (retry),
    .retry_ready    (retry_ready),
    .retry_entry    (retry_entry),
    .retry_key      (retry_key),
    .retry_row      (retry_row),
    .retry_index    (retry_index)
  );

  // Table macros
  // Key macro k holds slots 2k and 2k+1 of a row; the fifth macro holds the valid bits and local IDs.
  sram_256x128 u_key_sram0 (
    .clk        (clk),
    .enable     (key_enable[0]),
    .write      (key_write[0]),
    .address    (sram_address),
    .write_data (key_write_data[0]),
    .read_data  (key_read_data[0])
  );

  sram_256x128 u_key_sram1 (
    .clk        (clk),
    .enable     (key_enable[1]),
    .write      (key_write[1]),
    .address    (sram_address),
    .write_data (key_write_data[1]),
    .read_data  (key_read_data[1])
  );

  sram_256x128 u_key_sram2 (
    .clk        (clk),
    .enable     (key_enable[2]),
    .write      (key_write[2]),
    .address    (sram_address),
    .write_data (key_write_data[2]),
    .read_data  (key_read_data[2])
  );

  sram_256x128 u_key_sram3 (
    .clk        (clk),
    .enable     (key_enable[3]),
    .write      (key_write[3]),
    .address    (sram_address),
    .write_data (key_write_data[3]),
    .read_data  (key_read_data[3])
  );

  sram_256x128 u_id_sram (
    .clk        (clk),
    .enable     (id_enable),
    .write      (id_write),
    .address    (sram_address),
    .write_data (id_write_data),
    .read_data  (id_read_data)
  );

  row_compare u_row_compare (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .key_words       (key_read_data),
    .id_word         (id_read_data),
    .probe_key       (probe_key),
    .probe_build     (probe_build),
    .stash_hit       (stash_hit),
    .stash_id        (stash_id),
    .hit             (hit),
    .row_full        (row_full),
    .first_empty     (first_empty),
    .local_id        (local_id),
    .saved_key_words (saved_key_words),
    .saved_id_word   (saved_id_word)
  );

  stash u_stash (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .clearing   (clearing),
    .probe_key  (probe_key),
    .hit        (stash_hit),
    .hit_id     (stash_id),
    .open       (stash_open),
    .free_slot  (stash_free_slot),
    .reserve    (stash_reserve),
    .write      (stash_write),
    .write_slot (stash_write_slot),
    .write_key  (chain_key),
    .write_id   (sts_count)
  );

  insert_write #(
    .ENTRY_BITS (ENTRY_BITS)
  ) u_insert_write (
    .clk              (clk),
    .rst_n            (rst_n),
    .clearing         (clearing),
    .probe_build      (probe_build),
    .probe_key        (probe_key),
    .probe_row        (probe_row),
    .probe_row_next   (probe_row_next),
    .probe_index      (probe_index),
    .probe_entry      (probe_entry),
    .hit              (hit),
    .row_full         (row_full),
    .first_empty      (first_empty),
    .saved_key_words  (saved_key_words),
    .saved_id_word    (saved_id_word),
    .stash_open       (stash_open),
    .stash_free_slot  (stash_free_slot),
    .stash_reserve    (stash_reserve),
    .stash_write      (stash_write),
    .stash_write_slot (stash_write_slot),
    .stage_valid      (stage_valid),
    .write_now        (write_now),
    .write_row        (write_row),
    .write_key_macro  (write_key_macro),
    .key_write_data   (key_write_data),
    .id_write_data    (id_write_data),
    .chain_continue   (chain_continue),
    .chain_done       (chain_done),
    .chain_entry      (chain_entry),
    .chain_key        (chain_key),
    .chain_row        (chain_row),
    .chain_index      (chain_index),
    .count            (sts_count),
    .late             (sts_late),
    .overflow         (sts_overflow)
  );

  rsp_queue u_rsp_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .lookup_issue    (lookup_issue),
    .space           (result_space),
    .pending         (result_pending),
    .result_write    (probe_valid && probe_lookup),
    .result_valid    (lookup_done),
    .result_tag      (probe_tag),
    .result_local_id (local_id),
    .result_miss     (!hit),
    .rsp_valid       (rsp_valid),
    .rsp_tag         (rsp_tag),
    .rsp_local_id    (rsp_local_id),
    .rsp_miss        (rsp_miss),
    .rsp_credit      (rsp_credit)
  );

  table_clear u_table_clear (
    .clk        (clk),
    .rst_n      (rst_n),
    .ctl_clear  (ctl_clear),
    .idle       (!probe_valid && !stage_valid && tracker_empty),
    .clearing   (clearing),
    .clear_step (clear_step),
    .clear_row  (clear_row),
    .busy       (clear_busy)
  );

  // Busy
  // Busy rises with the request credit, in the cycle after a request leaves the queue, and stays
  // high until the last write, result or clear step of the bank is done.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sts_busy <= 1'b0;
    end else begin
      sts_busy <= head_take || probe_valid || stage_valid || !tracker_empty
                  || result_pending || clear_busy;
    end
  end

  // Scan outputs stay low until the chains are stitched in the flow.
  assign scan_out = 2'b00;

endmodule
