// Probe issue and the probe register of the read cycle.
// One SRAM operation is chosen each cycle, in this order: the insert write-back, a build chain
// continuation, a tracker retry, a new request and a clear step. A lookup whose row reads full goes on
// into the next row in the very next cycle, steered by the valid bits of the row being read, and that
// read is dropped when the row or the stash held the key.
module probe_issue #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  head_valid,
  input  logic [63:0]           head_key,
  input  logic [23:0]           head_tag,
  input  logic [7:0]            head_row,
  input  logic                  head_rewrite,
  output logic                  head_take,

  input  logic                  tracker_has_free,
  input  logic                  tracker_empty,
  input  logic [ENTRY_BITS-1:0] free_entry,
  input  logic                  park,
  output logic [7:0]            check_row,
  output logic                  allocate,

  input  logic                  retry_ready,
  input  logic [ENTRY_BITS-1:0] retry_entry,
  input  logic [63:0]           retry_key,
  input  logic [7:0]            retry_row,
  input  logic [7:0]            retry_index,
  output logic                  retry,

  input  logic                  write_now,
  input  logic [7:0]            write_row,
  input  logic [3:0]            write_key_macro,
  input  logic                  chain_continue,
  input  logic [ENTRY_BITS-1:0] chain_entry,
  input  logic [63:0]           chain_key,
  input  logic [7:0]            chain_row,
  input  logic [7:0]            chain_index,

  input  logic                  clearing,
  input  logic                  clear_step,
  input  logic [7:0]            clear_row,

  input  logic                  result_space,
  output logic                  lookup_issue,
  output logic                  lookup_done,

  input  logic                  row_full,
  input  logic                  hit,

  output logic [7:0]            sram_address,
  output logic [3:0]            key_enable,
  output logic [3:0]            key_write,
  output logic                  id_enable,
  output logic                  id_write,

  output logic                  probe_valid,
  output logic                  probe_lookup,
  output logic [63:0]           probe_key,
  output logic [23:0]           probe_tag,
  output logic [7:0]            probe_row,
  output logic [7:0]            probe_row_next,
  output logic [7:0]            probe_index,
  output logic [ENTRY_BITS-1:0] probe_entry
);

  logic                  probe_loaded;
  logic                  probe_dropped;
  logic                  probe_last;
  logic                  lookup_in_read;
  logic                  lookup_continue;
  logic                  insert_issue;
  logic                  read_issue;
  logic [7:0]            base_address;
  logic [63:0]           source_key;
  logic [7:0]            source_row;
  logic [7:0]            source_index;
  logic [ENTRY_BITS-1:0] source_entry;

  assign probe_valid = probe_loaded && !probe_dropped;
  assign probe_last = probe_index == 8'd255;
  assign lookup_in_read = probe_loaded && probe_lookup;

  // Rewrite continuation
  assign lookup_continue = probe_valid && probe_lookup && !probe_last && row_full;
  assign lookup_done = probe_valid && probe_lookup && (hit || !row_full || probe_last);

  // Grants
  // An insert waits while a lookup is in its read cycle, and a lookup waits for an empty tracker, so
  // the two passes never share the port and only lookups can take the rewrite continuation.
  assign retry = retry_ready && !write_now && !chain_continue;
  assign insert_issue = head_valid && !head_rewrite && tracker_has_free && !lookup_in_read
                        && !clearing && !write_now && !chain_continue && !retry_ready;
  assign lookup_issue = head_valid && head_rewrite && tracker_empty && result_space
                        && !clearing && !lookup_continue;
  assign allocate = insert_issue;
  assign head_take = insert_issue || lookup_issue;
  assign read_issue = lookup_continue || chain_continue || retry || head_take;

  assign check_row = chain_continue ? chain_row : head_row;

  // SRAM address and controls
  always_comb begin
    if (write_now) begin
      base_address = write_row;
    end else if (chain_continue) begin
      base_address = chain_row;
    end else if (retry_ready) begin
      base_address = retry_row;
    end else if (clearing) begin
      base_address = clear_row;
    end else begin
      base_address = head_row;
    end
  end

  assign sram_address = lookup_continue ? probe_row_next : base_address;
  assign key_enable = {4{read_issue}} | ({4{write_now}} & write_key_macro);
  assign key_write = {4{write_now}} & write_key_macro;
  assign id_enable = read_issue || write_now || clear_step;
  assign id_write = write_now || clear_step;

  // Probe source
  always_comb begin
    if (chain_continue) begin
      source_key = chain_key;
      source_row = chain_row;
      source_index = chain_index;
      source_entry = chain_entry;
    end else if (retry_ready) begin
      source_key = retry_key;
      source_row = retry_row;
      source_index = retry_index;
      source_entry = retry_entry;
    end else begin
      source_key = head_key;
      source_row = head_row;
      source_index = 8'd0;
      source_entry = free_entry;
    end
  end

  // Probe register
  // A parked key still reads its row, since the park decision would otherwise lengthen the enable
  // path. The read is simply not taken into the probe register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      probe_loaded <= 1'b0;
      probe_dropped <= 1'b0;
    end else begin
      probe_loaded <= lookup_continue || (chain_continue && !park) || retry
                      || (insert_issue && !park) || lookup_issue;
      probe_dropped <= lookup_continue && hit;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_continue) begin
      probe_row <= probe_row_next;
      probe_row_next <= probe_row_next + 8'd1;
      probe_index <= probe_index + 8'd1;
    end else begin
      probe_key <= source_key;
      probe_tag <= head_tag;
      probe_lookup <= head_rewrite && !chain_continue && !retry_ready;
      probe_row <= source_row;
      probe_row_next <= source_row + 8'd1;
      probe_index <= source_index;
      probe_entry <= source_entry;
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
      a_one_operation: assert (!(write_now && (read_issue || clear_step))
                               && !(clear_step && read_issue));
      a_passes_apart: assert (!lookup_continue || (tracker_empty && !write_now && !chain_continue));
    end
  end

endmodule
