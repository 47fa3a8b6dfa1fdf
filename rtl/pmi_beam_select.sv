// Strongest four beams of each group and the best group of the selection.
// Beam powers arrive in ascending beam order, one every three cycles at most. A new power
// displaces an entry only if strictly larger, so equal powers keep the earlier beam. At the end
// of a group the four powers are summed in two stages and compared with the best metric.
module pmi_beam_select (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clear,

  input  logic             insert,
  input  logic [37:0]      insert_power,
  input  logic [3:0]       insert_beam,
  input  logic             group_end,
  input  logic             selection_end,

  output logic [3:0][3:0]  best_beams,
  output logic [3:0]       best_group,
  output logic             selected
);

  logic [3:0][37:0] kept_power;
  logic [3:0][3:0]  kept_beam;
  logic [3:0]       kept_valid;

  logic             place_valid;
  logic [3:0]       place_above;
  logic [37:0]      place_power;
  logic [3:0]       place_beam;
  logic             place_end;
  logic             place_final;

  logic             ended;
  logic             ended_final;
  logic             sum_valid;
  logic             sum_final;
  logic [38:0]      sum_high;
  logic [38:0]      sum_low;
  logic [3:0][3:0]  sum_beams;

  logic             metric_valid;
  logic             metric_final;
  logic [39:0]      metric;
  logic [3:0][3:0]  metric_beams;

  logic             compare_valid;
  logic             compare_final;
  logic             compare_better;
  logic [39:0]      compare_metric;
  logic [3:0][3:0]  compare_beams;

  logic             best_valid;
  logic [39:0]      best_metric;
  logic [3:0]       group_count;

  // Compare with the kept entries
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= insert;
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      place_above[j] <= ~kept_valid[j] | (insert_power > kept_power[j]);
    end
    place_power <= insert_power;
    place_beam <= insert_beam;
    place_end <= group_end;
    place_final <= selection_end;
  end

  // Shift in below the last entry that stays
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      kept_valid <= '0;
    end else if (place_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (place_above[j]) begin
          if (j > 0 && place_above[j-1]) begin
            kept_valid[j] <= kept_valid[j-1];
          end else begin
            kept_valid[j] <= 1'b1;
          end
        end
      end
    end else if (ended) begin
      kept_valid <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (place_valid) begin
      for (int j = 0; j < 4; j++) begin
        if (place_above[j]) begin
          if (j > 0 && place_above[j-1]) begin
            kept_power[j] <= kept_power[j-1];
            kept_beam[j] <= kept_beam[j-1];
          end else begin
            kept_power[j] <= place_power;
            kept_beam[j] <= place_beam;
          end
        end
      end
    end
  end

  // Group metric
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      ended <= 1'b0;
      sum_valid <= 1'b0;
      metric_valid <= 1'b0;
      compare_valid <= 1'b0;
    end else begin
      ended <= place_valid & place_end;
      sum_valid <= ended;
      metric_valid <= sum_valid;
      compare_valid <= metric_valid;
    end
  end

  // The sums take the list one cycle after its last update.
  always_ff @(posedge clk) begin
    ended_final <= place_final;

    sum_high <= 39'(kept_power[0]) + 39'(kept_power[1]);
    sum_low <= 39'(kept_power[2]) + 39'(kept_power[3]);
    sum_beams <= kept_beam;
    sum_final <= ended_final;

    metric <= 40'(sum_high) + 40'(sum_low);
    metric_beams <= sum_beams;
    metric_final <= sum_final;

    compare_better <= ~best_valid | (metric > best_metric);
    compare_metric <= metric;
    compare_beams <= metric_beams;
    compare_final <= metric_final;
  end

  // Best group
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      best_valid <= 1'b0;
      group_count <= '0;
      selected <= 1'b0;
    end else if (compare_valid) begin
      if (compare_better) begin
        best_valid <= 1'b1;
      end
      group_count <= group_count + 1'b1;
      if (compare_final) begin
        selected <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (compare_valid && compare_better) begin
      best_metric <= compare_metric;
      best_beams <= compare_beams;
      best_group <= group_count;
    end
  end

endmodule
