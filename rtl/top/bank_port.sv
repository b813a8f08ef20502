// Boundary registers, request credits and isolation clamps of one bank
module bank_port (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        iso_hold,
  input  logic        scan_en,

  input  logic        request_valid,
  input  logic [63:0] request_key,
  input  logic [23:0] request_tag,
  input  logic [7:0]  request_row,
  input  logic        request_rewrite,
  output logic [3:0]  credits,

  input  logic        result_credit,
  input  logic        clear_start,

  output logic        result_valid,
  output logic [23:0] result_tag,
  output logic [11:0] result_local_id,
  output logic        result_miss,
  output logic [11:0] count,
  output logic        busy,
  output logic        overflow,
  output logic [11:0] late,
  output logic        drained,
  output logic        request_pending,

  output logic        req_valid,
  output logic [63:0] req_key,
  output logic [23:0] req_tag,
  output logic [7:0]  req_row,
  output logic        req_rewrite,
  input  logic        req_credit,
  input  logic        rsp_valid,
  input  logic [23:0] rsp_tag,
  input  logic [11:0] rsp_local_id,
  input  logic        rsp_miss,
  output logic        rsp_credit,
  output logic        ctl_clear,
  input  logic [11:0] sts_count,
  input  logic        sts_busy,
  input  logic        sts_overflow,
  input  logic [11:0] sts_late,

  input  logic [1:0]  bank_scan_out,
  output logic [1:0]  scan_out
);

  localparam logic [3:0] CREDITS = 4'd8;

  logic open;
  logic credit_back;

  // Toward the bank
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
      rsp_credit <= 1'b0;
      ctl_clear <= 1'b0;
    end else begin
      req_valid <= request_valid;
      rsp_credit <= result_credit;
      ctl_clear <= clear_start;
    end
  end

  // Request fields read zero between requests, which costs less than an
  // enable and never passes an unknown word on
  always_ff @(posedge clk) begin
    req_key <= request_key & {64{request_valid}};
    req_tag <= request_tag & {24{request_valid}};
    req_row <= request_row & {8{request_valid}};
    req_rewrite <= request_rewrite && request_valid;
  end

  // Isolation clamps. Every bank output meets one AND gate before its
  // register, so an unknown value from a bank that is off stops there. The
  // clamps close on the registered iso_hold, one edge after pwr_iso_en is
  // sampled, because the port's 500 ps budget leaves too little time to fan
  // pwr_iso_en out to every bank across the die.
  assign open = !iso_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_back <= 1'b0;
      result_valid <= 1'b0;
      busy <= 1'b0;
      overflow <= 1'b0;
    end else begin
      credit_back <= req_credit && open;
      result_valid <= rsp_valid && open;
      busy <= sts_busy && open;
      overflow <= sts_overflow && open;
    end
  end

  // Data registers load every cycle, so a closed clamp leaves them at zero
  always_ff @(posedge clk) begin
    result_tag <= rsp_tag & {24{open}};
    result_local_id <= rsp_local_id & {12{open}};
    result_miss <= rsp_miss && open;
    count <= sts_count & {12{open}};
    late <= sts_late & {12{open}};
  end

  // Bank scan outputs pass only while scan_en is high. Scan runs with the
  // bank on, and in function the ports read low whether the bank is on or off.
  assign scan_out = bank_scan_out & {2{scan_en}};

  // Request credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits <= CREDITS;
    end else begin
      credits <= credits - 4'(request_valid) + 4'(credit_back);
    end
  end

  assign drained = credits == CREDITS && !busy;
  assign request_pending = req_valid;

endmodule
