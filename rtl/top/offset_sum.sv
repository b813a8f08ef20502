// Window base, bank offsets and the bank figures of the status beat. A
// capture takes the bank counts, late counts and overflow bits (or zero when a
// window opens), and the following cycles form the prefix sums, add the window
// base in two parts and form the upper ID bits plus one. The registers load
// only on these events, so each group sits behind its own clock gate.
module offset_sum (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        base_load,
  input  logic [31:0] base_value,
  input  logic        capture,
  input  logic        zero,
  input  logic [11:0] bank_count [4],
  input  logic [11:0] bank_late [4],
  input  logic [3:0]  bank_overflow,

  output logic        busy,
  output logic [31:0] bank_base [4],
  output logic [19:0] bank_base_next [4],
  output logic [11:0] counts [4],
  output logic [3:0]  overflow,
  output logic [13:0] distinct,
  output logic [13:0] late
);

  logic        base_clk;
  logic        capture_clk;
  logic        prefix_clk;
  logic        low_clk;
  logic        high_clk;
  logic        next_clk;
  logic        prefix_step;
  logic        low_step;
  logic        high_step;
  logic        next_step;
  logic [31:0] base;
  logic [17:0] base_high_next;
  logic [13:0] prefix [1:3];
  logic [13:0] prefix_sum [1:3];
  logic [14:0] low_sum [1:3];
  logic [13:0] late_sum;

  // One gate per register group
  clock_gate u_base_gate (
    .clk         (clk),
    .enable      (base_load),
    .test_enable (scan_en),
    .gated_clk   (base_clk)
  );

  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  clock_gate u_prefix_gate (
    .clk         (clk),
    .enable      (prefix_step),
    .test_enable (scan_en),
    .gated_clk   (prefix_clk)
  );

  clock_gate u_low_gate (
    .clk         (clk),
    .enable      (low_step),
    .test_enable (scan_en),
    .gated_clk   (low_clk)
  );

  clock_gate u_high_gate (
    .clk         (clk),
    .enable      (high_step),
    .test_enable (scan_en),
    .gated_clk   (high_clk)
  );

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_step),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  // Steps after a capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefix_step <= 1'b0;
      low_step <= 1'b0;
      high_step <= 1'b0;
      next_step <= 1'b0;
    end else begin
      prefix_step <= capture;
      low_step <= prefix_step;
      high_step <= low_step;
      next_step <= high_step;
    end
  end

  assign busy = prefix_step || low_step || high_step || next_step;

  // Window base and bank figures
  always_ff @(posedge base_clk) begin
    base <= base_value;
  end

  assign late_sum = {2'd0, bank_late[0]} + {2'd0, bank_late[1]}
                  + {2'd0, bank_late[2]} + {2'd0, bank_late[3]};

  always_ff @(posedge capture_clk) begin
    for (int b = 0; b < 4; b++) begin
      counts[b] <= bank_count[b] & {12{!zero}};
    end
    overflow <= bank_overflow & {4{!zero}};
    late <= late_sum & {14{!zero}};
  end

  // Prefix sums
  assign prefix[1] = {2'd0, counts[0]};
  assign prefix[2] = prefix[1] + {2'd0, counts[1]};
  assign prefix[3] = prefix[2] + {2'd0, counts[2]};

  always_ff @(posedge prefix_clk) begin
    for (int b = 1; b < 4; b++) begin
      prefix_sum[b] <= prefix[b];
    end
  end

  // Base plus prefix, low bits first, then the upper bits or their increment
  always_ff @(posedge low_clk) begin
    for (int b = 1; b < 4; b++) begin
      low_sum[b] <= {1'b0, base[13:0]} + {1'b0, prefix_sum[b]};
    end
    distinct <= prefix_sum[3] + {2'd0, counts[3]};
  end

  assign base_high_next = base[31:14] + 18'd1;

  always_ff @(posedge high_clk) begin
    bank_base[0] <= base;
    for (int b = 1; b < 4; b++) begin
      bank_base[b] <= {low_sum[b][14] ? base_high_next : base[31:14], low_sum[b][13:0]};
    end
  end

  // Upper 20 bits plus one, for the global ID adds of the result merge
  always_ff @(posedge next_clk) begin
    for (int b = 0; b < 4; b++) begin
      bank_base_next[b] <= bank_base[b][31:12] + 20'd1;
    end
  end

endmodule
