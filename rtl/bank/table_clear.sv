// Table clear: zero writes to the 256 rows of the valid and ID macro once the bank is idle
module table_clear (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       ctl_clear,
  input  logic       idle,

  output logic       clearing,
  output logic       clear_step,
  output logic [7:0] clear_row,
  output logic       busy
);

  logic start;

  // Clear boundary register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start <= 1'b0;
    end else begin
      start <= ctl_clear;
    end
  end

  // Row steps
  // Requests are held while clearing, so once the bank is idle the 256 steps run back to back.
  assign clear_step = clearing && idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_row <= '0;
    end else if (start) begin
      clearing <= 1'b1;
      clear_row <= '0;
    end else if (clear_step) begin
      clearing <= clear_row != 8'd255;
      clear_row <= clear_row + 8'd1;
    end
  end

  assign busy = start || clearing;

endmodule
