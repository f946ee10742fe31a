// Per-channel histograms of the merged summaries, with the bin maps and the percentile unit
module psr_hist (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              in_valid,
  input  logic [1:0]        in_channel,
  input  logic [23:0]       in_power,
  input  logic [11:0]       in_vrms,
  input  logic [11:0]       in_irms,
  input  logic [9:0]        in_duty,

  input  logic [3:0][28:0]  bin_map,
  input  logic [31:0]       pct_cfg,
  input  logic [3:0]        clear_request,
  input  logic              pct_start,
  input  logic [1:0]        pct_channel,

  input  logic              host_read,
  input  logic [1:0]        host_channel,
  input  logic [7:0]        host_bin,
  output logic              host_read_done,
  output logic [127:0]      hold,

  output logic              pct_busy,
  output logic [3:0][31:0]  pct_result,
  output logic [3:0]        pct_valid,
  output logic [3:0]        pct_done,
  output logic [3:0]        clearing,
  output logic [3:0][31:0]  hist_count
);

  // bin map: offset removed, then scaled and clamped to 0..255
  logic             offset_valid;
  logic [1:0]       offset_channel;
  logic             bin_valid;
  logic [1:0]       bin_channel;
  logic [3:0][7:0]  bin_number;
  logic [3:0][24:0] metric_value;

  assign metric_value[0] = {in_power[23], in_power};
  assign metric_value[1] = {13'd0, in_vrms};
  assign metric_value[2] = {13'd0, in_irms};
  assign metric_value[3] = {15'd0, in_duty};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offset_valid <= 1'b0;
      bin_valid <= 1'b0;
    end else begin
      offset_valid <= in_valid;
      bin_valid <= offset_valid;
    end
  end

  always_ff @(posedge clk) begin
    offset_channel <= in_channel;
    bin_channel <= offset_channel;
  end

  for (genvar m = 0; m < 4; m++) begin : g_metric
    logic [24:0] offset_value;
    logic [23:0] scaled;

    always_ff @(posedge clk) begin
      offset_value <= metric_value[m] - {bin_map[m][23], bin_map[m][23:0]};
    end

    assign scaled = offset_value[23:0] >> bin_map[m][28:24];

    always_ff @(posedge clk) begin
      if (offset_value[24]) begin
        bin_number[m] <= 8'd0;
      end else if (|scaled[23:8]) begin
        bin_number[m] <= 8'd255;
      end else begin
        bin_number[m] <= scaled[7:0];
      end
    end
  end

  // channel units
  logic [3:0]        push;
  logic [3:0]        host_request;
  logic [3:0][127:0] word;
  logic [3:0]        host_done;
  logic [3:0]        scan_strobe;
  logic [3:0]        scan_ready;
  logic [3:0]        scan_request;
  logic [3:0]        scan_go;

  for (genvar c = 0; c < 4; c++) begin : g_channel
    assign push[c] = bin_valid && (bin_channel == 2'(c));
    assign host_request[c] = host_read && (host_channel == 2'(c));

    psr_hist_channel u_channel (
      .clk           (clk),
      .rst_n         (rst_n),
      .push          (push[c]),
      .push_bins     (bin_number),
      .clear_request (clear_request[c]),
      .host_request  (host_request[c]),
      .host_bin      (host_bin),
      .scan_request  (scan_request[c]),
      .scan_go       (scan_go[c]),
      .word          (word[c]),
      .host_done     (host_done[c]),
      .scan_strobe   (scan_strobe[c]),
      .scan_ready    (scan_ready[c]),
      .clearing      (clearing[c]),
      .hist_count    (hist_count[c])
    );
  end

  // holding register for host reads
  always_ff @(posedge clk) begin
    for (int c = 0; c < 4; c++) begin
      if (host_done[c]) begin
        hold <= word[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_read_done <= 1'b0;
    end else begin
      host_read_done <= |host_done;
    end
  end

  // percentile unit
  psr_percentile u_percentile (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (pct_start),
    .start_channel (pct_channel),
    .pct_cfg       (pct_cfg),
    .hist_count    (hist_count),
    .scan_ready    (scan_ready),
    .scan_strobe   (scan_strobe),
    .word          (word),
    .scan_request  (scan_request),
    .scan_go       (scan_go),
    .busy          (pct_busy),
    .result        (pct_result),
    .result_valid  (pct_valid),
    .done          (pct_done)
  );

endmodule
