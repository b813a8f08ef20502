// AXI4-Stream handshake rules at one port
module axis_rules #(
  parameter string PORT = "stream"
) (
  input logic         clk,
  input logic         rst_n,
  input logic         valid,
  input logic         ready,
  input logic [127:0] data,
  input logic         last,
  input logic         user,
  input logic [15:0]  keep
);

  logic         armed = 1'b0;
  logic         stalled = 1'b0;
  logic         reset_before = 1'b0;
  logic [127:0] data_before = '0;
  logic         last_before = 1'b0;
  logic         user_before = 1'b0;
  logic [15:0]  keep_before = '0;

  task automatic fail(input string message);
    $display("ERROR %s: %s at %0.3f ns", PORT, message, $realtime);
    $display("BENCH FAIL");
    $finish;
  endtask

  // A reset may end a stalled beat, so the rules hold only between reset-free edges
  always @(posedge clk) begin
    if (armed && stalled && rst_n && reset_before) begin
      if (!valid) begin
        fail("tvalid withdrawn before the handshake");
      end
      if (data != data_before || last != last_before || user != user_before || keep != keep_before) begin
        fail("tdata, tlast, tuser or tkeep changed while stalled");
      end
    end

    armed = armed || !rst_n;
    reset_before = rst_n;
    stalled = valid && !ready;
    data_before = data;
    last_before = last;
    user_before = user;
    keep_before = keep;
  end

endmodule
