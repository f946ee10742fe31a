// Percentile scan of one channel's histogram, all four metrics in one pass.
// The channel first drains its queue and holds, then the thresholds t = count * p / 256 are
// formed with an eight-step shift-and-add, then the 256 bin words stream in. Per metric, the
// result is the first bin whose running sum exceeds the threshold. Each word is registered
// before it is added, so the SRAM read and the channel select stay out of the adders' cycle.
module psr_percentile (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              start,
  input  logic [1:0]        start_channel,
  input  logic [31:0]       pct_cfg,
  input  logic [3:0][31:0]  hist_count,
  input  logic [3:0]        scan_ready,
  input  logic [3:0]        scan_strobe,
  input  logic [3:0][127:0] word,
  output logic [3:0]        scan_request,
  output logic [3:0]        scan_go,
  output logic              busy,
  output logic [3:0][31:0]  result,
  output logic [3:0]        result_valid,
  output logic [3:0]        done
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_WAIT = 3'd1;
  localparam logic [2:0] STATE_MULTIPLY = 3'd2;
  localparam logic [2:0] STATE_SCAN = 3'd3;
  localparam logic [2:0] STATE_FINISH = 3'd4;

  logic [2:0]       state;
  logic [1:0]       channel;
  logic [31:0]      count;
  logic [31:0]      percent;
  logic [2:0]       step;
  logic [39:0]      threshold [4];
  logic [31:0]      cumulative [4];
  logic [3:0]       found;
  logic [3:0][7:0]  bin_result;
  logic [7:0]       bin;
  logic             sum_valid;
  logic [7:0]       sum_bin;
  logic [127:0]     scan_word;
  logic             scan_take;
  logic [127:0]     word_held;
  logic             word_valid;
  logic [7:0]       word_bin;

  assign busy = (state != STATE_IDLE);
  assign scan_word = word[channel];
  assign scan_take = (state == STATE_SCAN) && scan_strobe[channel];

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      scan_request <= '0;
      scan_go <= '0;
      done <= '0;
      result <= '0;
      result_valid <= '0;
    end else begin
      scan_go <= '0;
      done <= '0;
      case (state)
        STATE_IDLE: begin
          if (start) begin
            state <= STATE_WAIT;
            scan_request[start_channel] <= 1'b1;
          end
        end
        STATE_WAIT: begin
          if (scan_ready[channel]) begin
            state <= STATE_MULTIPLY;
            scan_request <= '0;
          end
        end
        STATE_MULTIPLY: begin
          if (step == 3'd7) begin
            state <= STATE_SCAN;
            scan_go[channel] <= 1'b1;
          end
        end
        STATE_SCAN: begin
          if (sum_valid && sum_bin == 8'd255) begin
            state <= STATE_FINISH;
          end
        end
        default: begin
          state <= STATE_IDLE;
          result[channel] <= bin_result;
          result_valid[channel] <= (count != 32'd0);
          done[channel] <= 1'b1;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == STATE_IDLE && start) begin
      channel <= start_channel;
    end
  end

  // thresholds, most significant percent bit first
  always_ff @(posedge clk) begin
    if (state == STATE_WAIT) begin
      count <= hist_count[channel];
      percent <= pct_cfg;
      step <= 3'd0;
    end else if (state == STATE_MULTIPLY) begin
      step <= step + 3'd1;
      for (int m = 0; m < 4; m++) begin
        percent[8*m +: 8] <= {percent[8*m +: 7], 1'b0};
      end
    end
  end

  // bin words registered, then summed a clock later
  always_ff @(posedge clk) begin
    if (state == STATE_MULTIPLY) begin
      bin <= 8'd0;
      word_valid <= 1'b0;
      sum_valid <= 1'b0;
    end else begin
      word_valid <= scan_take;
      sum_valid <= word_valid;
      if (scan_take) begin
        word_held <= scan_word;
        word_bin <= bin;
        bin <= bin + 8'd1;
      end
      if (word_valid) begin
        sum_bin <= word_bin;
      end
    end
  end

  // per metric: threshold, running sum, then the compare one cycle later
  for (genvar m = 0; m < 4; m++) begin : g_metric
    always_ff @(posedge clk) begin
      if (state == STATE_WAIT) begin
        threshold[m] <= 40'd0;
      end else if (state == STATE_MULTIPLY) begin
        if (percent[8*m + 7]) begin
          threshold[m] <= {threshold[m][38:0], 1'b0} + {8'd0, count};
        end else begin
          threshold[m] <= {threshold[m][38:0], 1'b0};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (state == STATE_MULTIPLY) begin
        cumulative[m] <= 32'd0;
      end else if (word_valid) begin
        cumulative[m] <= cumulative[m] + word_held[32*m +: 32];
      end
    end

    always_ff @(posedge clk) begin
      if (state == STATE_MULTIPLY) begin
        found[m] <= 1'b0;
        bin_result[m] <= 8'd0;
      end else if (sum_valid && !found[m] && cumulative[m] > threshold[m][39:8]) begin
        found[m] <= 1'b1;
        bin_result[m] <= sum_bin;
      end
    end
  end

endmodule
