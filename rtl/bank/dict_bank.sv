module dict_bank #(
  parameter int TRACKER_DEPTH = 16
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
  input  logic [1:0]  scan_in,
  output logic [1:0]  scan_out
);

endmodule
