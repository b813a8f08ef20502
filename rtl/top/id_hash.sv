// Fold and multiplicative hash of one lane, two stages
module id_hash (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        advance,

  input  logic        in_valid,
  input  logic [63:0] in_key,
  input  logic [23:0] in_tag,
  input  logic        in_rewrite,

  output logic        stage1_valid,
  output logic [63:0] stage1_key,

  output logic        out_valid,
  output logic [63:0] out_key,
  output logic [23:0] out_tag,
  output logic        out_rewrite,
  output logic [1:0]  out_bank,
  output logic [7:0]  out_row
);

  // The product by 32'h9E3779B1 is taken in its signed-digit form
  // 2^31 + 2^29 - 2^25 + 2^22 - 2^19 - 2^15 - 2^11 + 2^9 - 2^6 - 2^4 + 1.
  // Each negative term is the inverted fold shifted, plus a one at its
  // position, and those ones make the constant operand. Stage 1 reduces the
  // twelve operands to a sum and a carry word, and stage 2 adds them.
  localparam logic [31:0] NEGATIVE_ONES = 32'h0208_8850;

  logic [31:0] fold;
  logic [31:0] term [12];
  logic [31:0] level1 [8];
  logic [31:0] level2 [6];
  logic [31:0] level3 [4];
  logic [31:0] level4 [3];
  logic [31:0] partial_sum;
  logic [31:0] stage1_sum;
  logic [31:0] stage1_carry;
  logic [31:0] partial_carry;
  logic [23:0] stage1_tag;
  logic        stage1_rewrite;
  logic [31:0] hash;

  function automatic logic [63:0] compress(input logic [31:0] a, input logic [31:0] b, input logic [31:0] c);
    logic [31:0] sum;
    logic [31:0] carry;
    sum = a ^ b ^ c;
    carry = (a & b) | (a & c) | (b & c);
    return {carry[30:0], 1'b0, sum};
  endfunction

  // Stage 1: fold and carry-save reduction
  assign fold = in_key[63:32] ^ in_key[31:0];

  assign term[0] = fold;
  assign term[1] = ~fold << 4;
  assign term[2] = ~fold << 6;
  assign term[3] = fold << 9;
  assign term[4] = ~fold << 11;
  assign term[5] = ~fold << 15;
  assign term[6] = ~fold << 19;
  assign term[7] = fold << 22;
  assign term[8] = ~fold << 25;
  assign term[9] = fold << 29;
  assign term[10] = fold << 31;
  assign term[11] = NEGATIVE_ONES;

  assign {level1[1], level1[0]} = compress(term[0], term[1], term[2]);
  assign {level1[3], level1[2]} = compress(term[3], term[4], term[5]);
  assign {level1[5], level1[4]} = compress(term[6], term[7], term[8]);
  assign {level1[7], level1[6]} = compress(term[9], term[10], term[11]);
  assign {level2[1], level2[0]} = compress(level1[0], level1[1], level1[2]);
  assign {level2[3], level2[2]} = compress(level1[3], level1[4], level1[5]);
  assign level2[4] = level1[6];
  assign level2[5] = level1[7];
  assign {level3[1], level3[0]} = compress(level2[0], level2[1], level2[2]);
  assign {level3[3], level3[2]} = compress(level2[3], level2[4], level2[5]);
  assign {level4[1], level4[0]} = compress(level3[0], level3[1], level3[2]);
  assign level4[2] = level3[3];
  assign {partial_carry, partial_sum} = compress(level4[0], level4[1], level4[2]);

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      stage1_valid <= 1'b0;
    end else if (advance) begin
      stage1_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && in_valid) begin
      stage1_key <= in_key;
      stage1_tag <= in_tag;
      stage1_rewrite <= in_rewrite;
      stage1_sum <= partial_sum;
      stage1_carry <= partial_carry;
    end
  end

  // Stage 2: carry-propagate add
  assign hash = stage1_sum + stage1_carry;

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      out_valid <= 1'b0;
    end else if (advance) begin
      out_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance && stage1_valid) begin
      out_key <= stage1_key;
      out_tag <= stage1_tag;
      out_rewrite <= stage1_rewrite;
      out_bank <= hash[31:30];
      out_row <= hash[29:22];
    end
  end

endmodule
