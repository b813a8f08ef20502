// Write stage of the build probes.
// The outcome of each build read is registered here and acted on in the next cycle. An insert writes
// the key macro of its slot with the new key beside the other slot's key from the registered read,
// and the valid and ID word with the next dense count. A key that found rows 0 to 5 of its chain full
// goes to the stash while it has room, a full row sends the probe on to the next row, and after 256
// rows the key is dropped.
module insert_write #(
  parameter int ENTRY_BITS = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  clearing,

  input  logic                  probe_build,
  input  logic [63:0]           probe_key,
  input  logic [7:0]            probe_row,
  input  logic [7:0]            probe_row_next,
  input  logic [7:0]            probe_index,
  input  logic [ENTRY_BITS-1:0] probe_entry,

  input  logic                  hit,
  input  logic                  row_full,
  input  logic [7:0]            first_empty,
  input  logic [3:0][127:0]     saved_key_words,
  input  logic [127:0]          saved_id_word,

  input  logic                  stash_open,
  input  logic [2:0]            stash_free_slot,
  output logic                  stash_reserve,
  output logic                  stash_write,
  output logic [2:0]            stash_write_slot,

  output logic                  stage_valid,
  output logic                  write_now,
  output logic [7:0]            write_row,
  output logic [3:0]            write_key_macro,
  output logic [3:0][127:0]     key_write_data,
  output logic [127:0]          id_write_data,

  output logic                  chain_continue,
  output logic                  chain_done,
  output logic [ENTRY_BITS-1:0] chain_entry,
  output logic [63:0]           chain_key,
  output logic [7:0]            chain_row,
  output logic [7:0]            chain_index,

  output logic [11:0]           count,
  output logic [11:0]           late,
  output logic                  overflow
);

  logic                  at_stash_row;
  logic                  at_last_row;
  logic                  to_stash;
  logic                  stage_insert;
  logic                  stage_stash;
  logic                  stage_continue;
  logic                  stage_drop;
  logic                  stage_late;
  logic [7:0]            stage_slot;
  logic [63:0]           stage_key;
  logic [7:0]            stage_row;
  logic [7:0]            stage_row_next;
  logic [7:0]            stage_index;
  logic [ENTRY_BITS-1:0] stage_entry;

  // Outcome of the read
  assign at_stash_row = probe_index == 8'd5;
  assign at_last_row = probe_index == 8'd255;
  assign to_stash = row_full && at_stash_row && stash_open;
  assign stash_reserve = probe_build && !hit && to_stash;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= probe_build;
    end
  end

  always_ff @(posedge clk) begin
    stage_insert <= !hit && !row_full;
    stage_stash <= !hit && to_stash;
    stage_continue <= !hit && row_full && !to_stash && !at_last_row;
    stage_drop <= !hit && row_full && at_last_row;
    stage_late <= probe_index > 8'd5;
    stage_slot <= first_empty;
    stage_key <= probe_key;
    stage_row <= probe_row;
    stage_row_next <= probe_row_next;
    stage_index <= probe_index;
    stage_entry <= probe_entry;
    stash_write_slot <= stash_free_slot;
  end

  // Table write
  assign write_now = stage_valid && stage_insert;
  assign write_row = stage_row;

  for (genvar macro = 0; macro < 4; macro++) begin : g_key_data
    logic odd_slot;

    assign odd_slot = stage_slot[2 * macro + 1];
    assign write_key_macro[macro] = stage_slot[2 * macro] || odd_slot;
    assign key_write_data[macro][63:0] = odd_slot ? saved_key_words[macro][63:0] : stage_key;
    assign key_write_data[macro][127:64] = odd_slot ? stage_key : saved_key_words[macro][127:64];
  end

  // The ID word is forced to zero outside an insert, which is also the data of a clear step.
  for (genvar slot = 0; slot < 8; slot++) begin : g_id_data
    logic [15:0] entry;

    assign entry = stage_slot[slot] ? {4'b1000, count} : saved_id_word[16 * slot +: 16];
    assign id_write_data[16 * slot +: 16] = {16{write_now}} & entry;
  end

  // Stash write
  assign stash_write = stage_valid && stage_stash;

  // Chain continuation and release
  assign chain_continue = stage_valid && stage_continue;
  assign chain_done = stage_valid && !stage_continue;
  assign chain_entry = stage_entry;
  assign chain_key = stage_key;
  assign chain_row = stage_row_next;
  assign chain_index = stage_index + 8'd1;

  // Dense count, late count and overflow
  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      count <= '0;
      late <= '0;
      overflow <= 1'b0;
    end else begin
      if (write_now || stash_write) begin
        count <= count + 12'd1;
      end
      if (write_now && stage_late) begin
        late <= late + 12'd1;
      end
      if (stage_valid && stage_drop) begin
        overflow <= 1'b1;
      end
    end
  end

endmodule
