// Drives one scan chain with a pseudo-random stream and compares what leaves it
module scan_chain_check #(
  parameter int CHAIN = 0,
  parameter int DEPTH = 8192
) (
  input  logic clk,
  input  logic scan_out,
  output logic scan_in,
  output logic done,
  output logic passed
);

  int unsigned length = 0;
  int unsigned invert = 0;
  int unsigned compare = 256;
  logic [DEPTH-1:0] sent;
  logic [31:0] state;
  int unsigned cycle = 0;
  int unsigned matched = 0;
  int unsigned mismatched = 0;
  int unsigned unknown = 0;
  logic expected;

  initial begin
    done = 1'b0;
    passed = 1'b0;
    scan_in = 1'b0;
    state = 32'h1234_5678 ^ (32'(CHAIN) * 32'h9E37_79B9);
    if (!$value$plusargs($sformatf("length%0d=%%d", CHAIN), length) ||
        !$value$plusargs($sformatf("invert%0d=%%d", CHAIN), invert)) begin
      $display("SCAN chain %0d: no length or inversion given", CHAIN);
      done = 1'b1;
    end else if (length < 1 || length + compare >= DEPTH) begin
      $display("SCAN chain %0d: length %0d outside the bench's depth", CHAIN, length);
      done = 1'b1;
    end
  end

  // New bit after each falling edge, output read before it
  always @(negedge clk) begin
    if (!done && length > 0) begin
      if (cycle == length + compare) begin
        passed = matched == compare && mismatched == 0 && unknown == 0;
        $display("SCAN chain %0d: %0d flops, %0d of %0d bits out as sent, inverted %0d, %0d wrong, %0d unknown", CHAIN,
                 length, matched, compare, invert, mismatched, unknown);
        done = 1'b1;
      end else begin
        if (cycle >= length) begin
          expected = sent[cycle - length] ^ invert[0];
          if (scan_out !== 1'b0 && scan_out !== 1'b1) begin
            unknown++;
          end else if (scan_out == expected) begin
            matched++;
          end else begin
            mismatched++;
          end
        end
        state = state ^ (state << 13);
        state = state ^ (state >> 17);
        state = state ^ (state << 5);
        scan_in = state[0];
        sent[cycle] = state[0];
        cycle++;
      end
    end
  end

endmodule
