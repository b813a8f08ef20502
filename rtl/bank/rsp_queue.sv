// Result queue, result credits and the result boundary registers
module rsp_queue (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        lookup_issue,
  output logic        space,
  output logic        pending,

  input  logic        result_write,
  input  logic        result_valid,
  input  logic [23:0] result_tag,
  input  logic [11:0] result_local_id,
  input  logic        result_miss,

  output logic        rsp_valid,
  output logic [23:0] rsp_tag,
  output logic [11:0] rsp_local_id,
  output logic        rsp_miss,
  input  logic        rsp_credit
);

  localparam int DEPTH = 4;
  localparam int CREDITS = 8;

  typedef struct packed {
    logic [23:0] tag;
    logic [11:0] local_id;
    logic        miss;
  } result_t;

  logic       credit_return;
  logic [3:0] credits;
  logic [2:0] unclaimed;
  logic [2:0] fill;
  logic [2:0] fill_sent;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic       have_credit;
  logic       bypass;
  logic       send_queued;
  logic       send;
  logic       enqueue;
  result_t    result;
  result_t    head;
  result_t    stored [DEPTH];

  assign result.tag = result_tag;
  assign result.local_id = result_local_id;
  assign result.miss = result_miss;

  // Credit boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= rsp_credit;
    end
  end

  // Send choice
  // A result sent in this cycle is taken off the credit count one cycle later, from the valid
  // register, so that the compare does not reach the counters.
  assign have_credit = credits != 4'd0 && !(credits == 4'd1 && rsp_valid);
  assign bypass = fill == 3'd0 && have_credit;
  assign send_queued = fill != 3'd0 && have_credit;
  assign send = send_queued || (bypass && result_valid);
  assign enqueue = result_valid && !bypass;

  // Queue storage
  // The entry at the write pointer takes every lookup result, and the pointer moves only when the
  // result has to wait. Issue keeps a slot free for every lookup in flight, so this entry is never live.
  always_ff @(posedge clk) begin
    if (result_write) begin
      stored[write_pointer] <= result;
    end
  end

  assign head = stored[read_pointer];

  // Pointers and counters
  assign fill_sent = fill - 3'(send_queued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      fill <= '0;
      credits <= 4'(CREDITS);
      unclaimed <= 3'(DEPTH);
    end else begin
      if (enqueue) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (send_queued) begin
        read_pointer <= read_pointer + 2'd1;
      end
      fill <= enqueue ? fill_sent + 3'd1 : fill_sent;
      credits <= credits - 4'(rsp_valid) + 4'(credit_return);
      unclaimed <= unclaimed - 3'(lookup_issue) + 3'(rsp_valid);
    end
  end

  assign space = unclaimed != 3'd0;
  assign pending = fill != 3'd0;

  // Result boundary registers
  // The data registers follow every lookup in its read cycle, whose macro data is always defined, and
  // hold otherwise. Only the valid bit waits for the compare.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      rsp_tag <= '0;
      rsp_local_id <= '0;
      rsp_miss <= 1'b0;
    end else begin
      rsp_valid <= send;
      if (send_queued) begin
        rsp_tag <= head.tag;
        rsp_local_id <= head.local_id;
        rsp_miss <= head.miss;
      end else if (result_write) begin
        rsp_tag <= result.tag;
        rsp_local_id <= result.local_id;
        rsp_miss <= result.miss;
      end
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
      a_credit_limit: assert (credits <= 4'(CREDITS)
                              && !(credits == 4'(CREDITS) && credit_return && !rsp_valid));
      a_queue_limit: assert (!(fill == 3'(DEPTH) && enqueue));
    end
  end

endmodule
