// Scan shift through both chains of the dict_bank netlist
`timescale 1ns/1ps
module bank_scan_tb;

  localparam int CHAINS = 2;

  logic        clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  wire [CHAINS-1:0] passed;

  dict_bank dut (
    .clk          (clk),
    .rst_n        (1'b1),
    .req_valid    (1'b0),
    .req_key      (64'd0),
    .req_tag      (24'd0),
    .req_row      (8'd0),
    .req_rewrite  (1'b0),
    .req_credit   (),
    .rsp_valid    (),
    .rsp_tag      (),
    .rsp_local_id (),
    .rsp_miss     (),
    .rsp_credit   (1'b0),
    .ctl_clear    (1'b0),
    .sts_count    (),
    .sts_busy     (),
    .sts_overflow (),
    .sts_late     (),
    .scan_en      (1'b1),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    scan_chain_check #(.CHAIN(chain)) u_check (
      .clk      (clk),
      .scan_out (scan_out[chain]),
      .scan_in  (scan_in[chain]),
      .done     (done[chain]),
      .passed   (passed[chain])
    );
  end

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  initial begin
    wait (&done);
    $display("SCAN %s: %0d of %0d chains", &passed ? "PASS" : "FAIL", $countones(passed), CHAINS);
    $finish;
  end

endmodule
