// Four-state run of the id_dict RTL: no control output unknown once the reset has acted
`timescale 1ns/1ps
module xprop_tb;

  localparam int BEATS = 24;
  localparam int CYCLE_LIMIT = 3000;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [127:0] s_axis_tdata = 'x;
  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tuser = 1'bx;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'b1;
  wire          m_axis_tlast;
  wire  [15:0]  m_axis_tkeep;
  wire          m_axis_tuser;
  logic         pwr_iso_en = 1'b0;
  wire          pwr_dict_ready;
  wire          pwr_dict_idle;
  logic [9:0]   scan_in = 'x;
  wire  [9:0]   scan_out;

  id_dict dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (m_axis_tready),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tuser   (m_axis_tuser),
    .pwr_iso_en     (pwr_iso_en),
    .pwr_dict_ready (pwr_dict_ready),
    .pwr_dict_idle  (pwr_dict_idle),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Control outputs of the top, then of each bank
  wire [5:0] top_control = {s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pwr_dict_ready, pwr_dict_idle};
  wire [15:0] bank_control = {
    dut.u_bank0.req_credit, dut.u_bank0.rsp_valid, dut.u_bank0.sts_busy, dut.u_bank0.sts_overflow,
    dut.u_bank1.req_credit, dut.u_bank1.rsp_valid, dut.u_bank1.sts_busy, dut.u_bank1.sts_overflow,
    dut.u_bank2.req_credit, dut.u_bank2.rsp_valid, dut.u_bank2.sts_busy, dut.u_bank2.sts_overflow,
    dut.u_bank3.req_credit, dut.u_bank3.rsp_valid, dut.u_bank3.sts_busy, dut.u_bank3.sts_overflow};

  int unsigned edges_in_reset = 0;
  int unsigned cycle = 0;
  int unsigned checked = 0;
  int unsigned results = 0;
  int unsigned statuses = 0;

  task automatic fail(input string message);
    $display("ERROR %s at cycle %0d", message, cycle);
    $display("XPROP FAIL");
    $finish;
  endtask

  always #0.4545 clk = ~clk;

  // The top reset acts at the second edge with rst_n low and the bank reset one edge
  // later, so top outputs are checked from the second edge and bank outputs from the third
  always @(posedge clk) begin
    cycle++;
    if (cycle > CYCLE_LIMIT) begin
      fail("run did not finish");
    end
    if (!rst_n) begin
      edges_in_reset++;
    end
    if (m_axis_tvalid && m_axis_tready) begin
      if (m_axis_tuser) begin
        statuses++;
      end else begin
        results++;
      end
    end
  end

  always @(negedge clk) begin
    if (edges_in_reset >= 2) begin
      checked++;
      if ($isunknown(top_control)) begin
        fail($sformatf("top control output unknown: tready %b tvalid %b tlast %b tuser %b ready %b idle %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, m_axis_tuser, pwr_dict_ready, pwr_dict_idle));
      end
    end
    if (edges_in_reset >= 3 && $isunknown(bank_control)) begin
      fail($sformatf("bank control output unknown: %b (req_credit, rsp_valid, sts_busy, sts_overflow of banks 0 to 3)",
                     bank_control));
    end
  end

  // Beats are offered after a falling edge; data, tlast and tuser are unknown between them
  task automatic offer(input logic [127:0] data, input logic user, input logic last);
    @(negedge clk);
    s_axis_tdata = data;
    s_axis_tuser = user;
    s_axis_tlast = last;
    s_axis_tvalid = 1'b1;
    do begin
      @(posedge clk);
    end while (!s_axis_tready);
    @(negedge clk);
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tuser = 1'bx;
    s_axis_tlast = 1'bx;
  endtask

  task automatic wait_ready();
    int unsigned waited = 0;
    while (!pwr_dict_ready) begin
      @(negedge clk);
      waited++;
      if (waited > 1000) begin
        fail("pwr_dict_ready never rose");
      end
    end
  endtask

  logic [63:0] keys [BEATS][2];

  initial begin
    for (int beat = 0; beat < BEATS; beat++) begin
      keys[beat][0] = {$urandom, $urandom};
      keys[beat][1] = {$urandom, $urandom};
    end

    // Reset at its minimum of two cycles, from an unknown start
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    wait_ready();

    // One window: build pass, rewrite pass
    offer({64'd0, 32'h0001_0000, 32'd1}, 1'b1, 1'b0);
    wait_ready();
    offer(128'd2, 1'b1, 1'b0);
    for (int beat = 0; beat < BEATS; beat++) begin
      offer({keys[beat][1], keys[beat][0]}, 1'b0, beat == BEATS - 1);
    end
    offer(128'd3, 1'b1, 1'b0);
    for (int beat = 0; beat < BEATS; beat++) begin
      offer({keys[beat][1], keys[beat][0]}, 1'b0, beat == BEATS - 1);
    end
    repeat (100) @(negedge clk);

    // One-cycle isolation pulse and the sequence after it
    pwr_iso_en = 1'b1;
    @(negedge clk);
    pwr_iso_en = 1'b0;
    repeat (4) @(negedge clk);
    wait_ready();
    repeat (20) @(negedge clk);

    if (statuses != 3 || results == 0) begin
      fail($sformatf("expected a build, a rewrite and an abort status beat and some results, saw %0d and %0d",
                     statuses, results));
    end
    $display("FIGURE cycles_checked %0d", checked);
    $display("XPROP PASS");
    $finish;
  end

endmodule
