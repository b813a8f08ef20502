// Scan shift through the ten chains of id_dict, the bank chains through the bank netlists
`timescale 1ns/1ps
module top_scan_tb;

  localparam int CHAINS = 10;

  logic        clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire [CHAINS-1:0] scan_out;
  wire [CHAINS-1:0] done;
  wire [CHAINS-1:0] passed;

  id_dict dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_axis_tdata   (128'd0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (),
    .s_axis_tlast   (1'b0),
    .s_axis_tuser   (1'b0),
    .m_axis_tdata   (),
    .m_axis_tvalid  (),
    .m_axis_tready  (1'b1),
    .m_axis_tlast   (),
    .m_axis_tkeep   (),
    .m_axis_tuser   (),
    .pwr_iso_en     (1'b0),
    .pwr_dict_ready (),
    .pwr_dict_idle  (),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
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
