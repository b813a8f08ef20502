// Row compare of the read cycle.
// The eight slot keys of the row are compared with the probe key under their valid bits and the
// stash result is merged in. The matching slot selects the local ID, and the first empty slot is where
// an insert will go. The read words are registered here as well, because the insert writes them back
// in the next cycle and the macro output is not held.
module row_compare (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  input  logic [3:0][127:0] key_words,
  input  logic [127:0]      id_word,
  input  logic [63:0]       probe_key,
  input  logic              probe_build,

  input  logic              stash_hit,
  input  logic [11:0]       stash_id,

  output logic              hit,
  output logic              row_full,
  output logic [7:0]        first_empty,
  output logic [11:0]       local_id,

  output logic [3:0][127:0] saved_key_words,
  output logic [127:0]      saved_id_word
);

  logic [7:0]  slot_valid;
  logic [7:0]  slot_match;
  logic [7:0]  valid_below;
  logic [11:0] row_id;
  logic        id_word_clock;

  // Slot compares
  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    assign slot_valid[slot] = id_word[16 * slot + 15];
    assign slot_match[slot] = slot_valid[slot]
                              && key_words[slot / 2][64 * (slot % 2) +: 64] == probe_key;
  end

  // First empty slot
  assign valid_below[0] = 1'b1;

  for (genvar slot = 1; slot < 8; slot++) begin : g_below
    assign valid_below[slot] = &slot_valid[slot-1:0];
  end

  assign first_empty = ~slot_valid & valid_below;
  assign row_full = &slot_valid;

  // Local ID
  // A key is held at most once in the row and the stash together, so the matches are ORed without
  // a priority chain, which keeps the compare path short.
  always_comb begin
    row_id = '0;
    for (int slot = 0; slot < 8; slot++) begin
      row_id = row_id | ({12{slot_match[slot]}} & id_word[16 * slot +: 12]);
    end
  end

  assign hit = |slot_match || stash_hit;
  assign local_id = row_id | stash_id;

  // Read words for the write-back
  for (genvar macro = 0; macro < 4; macro++) begin : g_key_word
    logic         word_clock;
    logic [127:0] word;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (probe_build),
      .test_enable (scan_en),
      .gated_clk   (word_clock)
    );

    always_ff @(posedge word_clock) begin
      word <= key_words[macro];
    end

    assign saved_key_words[macro] = word;
  end

  clock_gate u_id_clock_gate (
    .clk         (clk),
    .enable      (probe_build),
    .test_enable (scan_en),
    .gated_clk   (id_word_clock)
  );

  always_ff @(posedge id_word_clock) begin
    saved_id_word <= id_word;
  end

  // Checks, armed by the first reset. At the top the bank reset comes from a register
  // that starts at random in gate-level runs, so the checks wait until it has acted.
  logic checks_armed = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      checks_armed <= 1'b1;
    end
    if (probe_build && checks_armed) begin
      a_single_match: assert (({stash_hit, slot_match} & ({stash_hit, slot_match} - 9'd1)) == 9'd0);
    end
  end

endmodule
