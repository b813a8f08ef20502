// Stash of eight keys whose first six rows are full, filled in order and emptied by the clear
module stash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clearing,

  input  logic [63:0] probe_key,
  output logic        hit,
  output logic [11:0] hit_id,

  output logic        open,
  output logic [2:0]  free_slot,
  input  logic        reserve,

  input  logic        write,
  input  logic [2:0]  write_slot,
  input  logic [63:0] write_key,
  input  logic [11:0] write_id
);

  logic [3:0]       reserved;
  logic [7:0]       entry_valid;
  logic [7:0]       entry_match;
  logic [7:0][11:0] entry_id;

  // A slot is reserved in the read cycle and written one cycle later, so a probe read right behind
  // it already sees the slot as taken.
  assign open = !reserved[3];
  assign free_slot = reserved[2:0];

  always_ff @(posedge clk) begin
    if (!rst_n || clearing) begin
      reserved <= '0;
      entry_valid <= '0;
    end else begin
      if (reserve) begin
        reserved <= reserved + 4'd1;
      end
      if (write) begin
        entry_valid[write_slot] <= 1'b1;
      end
    end
  end

  // Entries and compare
  for (genvar entry = 0; entry < 8; entry++) begin : g_entry
    logic        entry_clock;
    logic [63:0] key;
    logic [11:0] id;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (write && write_slot == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      key <= write_key;
      id <= write_id;
    end

    assign entry_match[entry] = entry_valid[entry] && key == probe_key;
    assign entry_id[entry] = id;
  end

  assign hit = |entry_match;

  always_comb begin
    hit_id = '0;
    for (int entry = 0; entry < 8; entry++) begin
      hit_id = hit_id | ({12{entry_match[entry]}} & entry_id[entry]);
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
      a_reserve_open: assert (!reserve || open);
    end
  end

endmodule
