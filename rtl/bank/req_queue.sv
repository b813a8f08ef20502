// Request boundary registers and the input queue.
// The oldest waiting request sits in a head register, later ones in a seven-entry store. With the
// queue empty a request is taken straight from the boundary register, so probe issue always sees its
// head through one register-selected mux.
module req_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        req_valid,
  input  logic [63:0] req_key,
  input  logic [23:0] req_tag,
  input  logic [7:0]  req_row,
  input  logic        req_rewrite,
  output logic        req_credit,

  output logic        head_valid,
  output logic [63:0] head_key,
  output logic [23:0] head_tag,
  output logic [7:0]  head_row,
  output logic        head_rewrite,
  input  logic        head_take
);

  localparam int DEPTH = 7;

  typedef struct packed {
    logic [63:0] key;
    logic [23:0] tag;
    logic [7:0]  row;
    logic        rewrite;
  } request_t;

  logic       port_valid;
  request_t   port_request;
  logic       waiting;
  request_t   waiting_request;
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [2:0] fill;
  logic       store_empty;
  logic       store_push;
  logic       store_pop;
  logic       reload;
  request_t   stored [DEPTH];
  request_t   head;

  // Boundary registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= req_valid;
    end
  end

  always_ff @(posedge clk) begin
    port_request.key <= req_key;
    port_request.tag <= req_tag;
    port_request.row <= req_row;
    port_request.rewrite <= req_rewrite;
  end

  // Head
  assign head = waiting ? waiting_request : port_request;
  assign head_valid = waiting || port_valid;
  assign head_key = head.key;
  assign head_tag = head.tag;
  assign head_row = head.row;
  assign head_rewrite = head.rewrite;

  // Moves
  // The store is only used behind a waiting head, so it is empty whenever nothing waits. The head
  // register reloads when its request leaves, or when a request in the boundary register is not taken
  // directly, and it takes the oldest request left.
  assign store_empty = fill == 3'd0;
  assign reload = waiting ? head_take : !head_take;
  assign store_pop = reload && !store_empty;
  assign store_push = port_valid && waiting && !(head_take && store_empty);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting <= 1'b0;
    end else if (reload) begin
      waiting <= !store_empty || port_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (reload) begin
      waiting_request <= store_empty ? port_request : stored[read_pointer];
    end
  end

  // Store
  // Every arriving request is written at the write pointer, also when it does not stay there, so the
  // entry enables depend on registers alone.
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic     entry_clock;
    request_t entry_request;

    clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (port_valid && write_pointer == 3'(entry)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_request <= port_request;
    end

    assign stored[entry] = entry_request;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
    end else begin
      if (store_push) begin
        write_pointer <= write_pointer == 3'(DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
      end
      if (store_pop) begin
        read_pointer <= read_pointer == 3'(DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
      end
      fill <= fill + 3'(store_push) - 3'(store_pop);
    end
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_credit <= 1'b0;
    end else begin
      req_credit <= head_take;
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
      a_no_overflow: assert (!(fill == 3'(DEPTH) && store_push && !store_pop));
      a_take_valid: assert (!head_take || head_valid);
      a_store_behind_head: assert (waiting || store_empty);
    end
  end

endmodule
