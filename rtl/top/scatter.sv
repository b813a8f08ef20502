// Spreads the two keys of a beat over the four bank queues. Each key is
// compared with the previous key of its lane, and lane 1 also with lane 0,
// one stage early against the beat ahead. Keys that are not repeats wait in a
// staging entry of their bank and lane until the bucket buffer takes them,
// oldest first and lane 0 first within a beat. A beat moves on only when
// every key has room, so this unit drives the pipeline's advance signal.
module scatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,
  input  logic        restart,

  input  logic [63:0] stage1_key0,
  input  logic [63:0] stage1_key1,

  input  logic        beat_valid,
  input  logic [63:0] beat_key0,
  input  logic [63:0] beat_key1,
  input  logic [23:0] beat_tag0,
  input  logic [23:0] beat_tag1,
  input  logic        beat_rewrite,
  input  logic [1:0]  beat_bank0,
  input  logic [1:0]  beat_bank1,
  input  logic [7:0]  beat_row0,
  input  logic [7:0]  beat_row1,
  output logic        advance,

  output logic        repeat_take,
  output logic [1:0]  lane_repeat,
  output logic        lane1_from_lane0,
  input  logic        repeat_room,

  output logic [3:0]  stage_valid,
  output logic [63:0] stage_key [4],
  output logic [23:0] stage_tag [4],
  output logic [7:0]  stage_row [4],
  output logic [3:0]  stage_rewrite,
  input  logic [3:0]  stage_take,
  output logic        staging_empty
);

  logic [63:0] previous_key0;
  logic [63:0] previous_key1;
  logic        previous_valid;
  logic [63:0] ahead_key0;
  logic [63:0] ahead_key1;
  logic        ahead_valid;
  logic        same_as_previous0;
  logic        same_as_previous1;
  logic        same_lanes;

  logic [1:0]  send;
  logic [3:0]  fits;
  logic        accept;

  logic [63:0] entry_key [4][2];
  logic [23:0] entry_tag [4][2];
  logic [7:0]  entry_row [4][2];
  logic        entry_rewrite [4][2];
  logic [1:0]  entry_valid [4];
  logic [3:0]  lane1_older;
  logic [3:0]  head_lane;
  logic [1:0]  load [4];
  logic [1:0]  leaves [4];

  // Repeat compares, one stage ahead
  assign ahead_key0 = beat_valid ? beat_key0 : previous_key0;
  assign ahead_key1 = beat_valid ? beat_key1 : previous_key1;
  assign ahead_valid = beat_valid || previous_valid;

  always_ff @(posedge clk) begin
    if (advance) begin
      same_as_previous0 <= ahead_valid && stage1_key0 == ahead_key0;
      same_as_previous1 <= ahead_valid && stage1_key1 == ahead_key1;
      same_lanes <= stage1_key0 == stage1_key1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush || restart) begin
      previous_valid <= 1'b0;
    end else if (accept) begin
      previous_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      previous_key0 <= beat_key0;
      previous_key1 <= beat_key1;
    end
  end

  // Lane 1 repeats lane 0 before it repeats its own previous key, so that
  // it takes the same first copy as lane 0.
  assign lane_repeat[0] = same_as_previous0;
  assign lane_repeat[1] = same_lanes || same_as_previous1;
  assign lane1_from_lane0 = same_lanes;
  assign send = ~lane_repeat;

  // Room for the beat: each key needs its own entry free after this cycle
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      fits[b] = 1'b1;
      if (send[0] && beat_bank0 == 2'(b)) begin
        fits[b] = fits[b] && (!entry_valid[b][0] || (stage_take[b] && !head_lane[b]));
      end
      if (send[1] && beat_bank1 == 2'(b)) begin
        fits[b] = fits[b] && (!entry_valid[b][1] || (stage_take[b] && head_lane[b]));
      end
    end
  end

  assign accept = beat_valid && !flush && (&fits) && (!beat_rewrite || repeat_room);
  assign advance = !beat_valid || accept;
  assign repeat_take = accept && beat_rewrite;

  // Staging entries
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      head_lane[b] = entry_valid[b][1] && (!entry_valid[b][0] || lane1_older[b]);
      load[b][0] = accept && send[0] && beat_bank0 == 2'(b);
      load[b][1] = accept && send[1] && beat_bank1 == 2'(b);
      leaves[b][0] = stage_take[b] && !head_lane[b];
      leaves[b][1] = stage_take[b] && head_lane[b];
      stage_valid[b] = |entry_valid[b];
      stage_key[b] = entry_key[b][head_lane[b]];
      stage_tag[b] = entry_tag[b][head_lane[b]];
      stage_row[b] = entry_row[b][head_lane[b]];
      stage_rewrite[b] = entry_rewrite[b][head_lane[b]];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n || flush) begin
        entry_valid[b] <= 2'b00;
        lane1_older[b] <= 1'b0;
      end else begin
        for (int l = 0; l < 2; l++) begin
          if (load[b][l]) begin
            entry_valid[b][l] <= 1'b1;
          end else if (leaves[b][l]) begin
            entry_valid[b][l] <= 1'b0;
          end
        end
        if (load[b][0] && !load[b][1] && entry_valid[b][1] && !leaves[b][1]) begin
          lane1_older[b] <= 1'b1;
        end else if (load[b][0] || load[b][1]) begin
          lane1_older[b] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (load[b][0]) begin
        entry_key[b][0] <= beat_key0;
        entry_tag[b][0] <= beat_tag0;
        entry_row[b][0] <= beat_row0;
        entry_rewrite[b][0] <= beat_rewrite;
      end
      if (load[b][1]) begin
        entry_key[b][1] <= beat_key1;
        entry_tag[b][1] <= beat_tag1;
        entry_row[b][1] <= beat_row1;
        entry_rewrite[b][1] <= beat_rewrite;
      end
    end
  end

  assign staging_empty = !(|stage_valid);

endmodule
