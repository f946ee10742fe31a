// Edge detector with hysteresis on the channel's own samples.
// The first stage compares every lane against both thresholds. The second runs
// the hysteresis state through the lanes in order, picks the first rising
// crossing in the word and, outside the holdoff, drives it one-hot on mark_out.
module psr_edge #(
  parameter int LANES = psr_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   word_valid,
  input  logic [LANES-1:0][11:0] volt,
  input  logic [LANES-1:0][11:0] curr,
  input  logic                   detect_curr,
  input  logic [11:0]            threshold_high,
  input  logic [11:0]            threshold_low,
  input  logic [15:0]            holdoff,
  output logic [LANES-1:0]       mark_out
);

  // threshold compares
  logic             compare_valid;
  logic [LANES-1:0] above_high;
  logic [LANES-1:0] below_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= word_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_compare
    logic [11:0] sample;

    assign sample = detect_curr ? curr[lane] : volt[lane];

    always_ff @(posedge clk) begin
      if (word_valid) begin
        above_high[lane] <= $signed(sample) >= $signed(threshold_high);
        below_low[lane] <= $signed(sample) < $signed(threshold_low);
      end
    end
  end

  // hysteresis through the lanes
  logic             armed;
  logic [LANES:0]   state;
  logic [LANES-1:0] rising;
  logic [LANES:0]   rose_before;
  logic [LANES-1:0] first_rising;

  assign state[0] = armed;
  assign rose_before[0] = 1'b0;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_chain
    assign state[lane+1] = state[lane] ? !below_low[lane] : above_high[lane];
    assign rising[lane] = !state[lane] && above_high[lane];
    assign rose_before[lane+1] = rose_before[lane] || rising[lane];
    assign first_rising[lane] = rising[lane] && !rose_before[lane];
  end

  // holdoff and marker
  logic [15:0] since_marker;
  logic        fire;

  assign fire = compare_valid && rose_before[LANES] && (since_marker >= holdoff);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed <= 1'b0;
      since_marker <= '1;
      mark_out <= '0;
    end else begin
      if (compare_valid) begin
        armed <= state[LANES];
      end
      if (fire) begin
        since_marker <= 16'd1;
      end else if (since_marker != '1) begin
        since_marker <= since_marker + 1'b1;
      end
      mark_out <= fire ? first_rising : '0;
    end
  end

endmodule
