// Dugong-PSR top: four channel partitions, merge, histograms, trend and AXI4-Lite registers
module psr_top (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           axi_rst_n,

  input  logic                           s_axi_awvalid,
  output logic                           s_axi_awready,
  input  logic [11:0]                    s_axi_awaddr,
  input  logic                           s_axi_wvalid,
  output logic                           s_axi_wready,
  input  logic [31:0]                    s_axi_wdata,
  output logic                           s_axi_bvalid,
  input  logic                           s_axi_bready,
  output logic [1:0]                     s_axi_bresp,
  input  logic                           s_axi_arvalid,
  output logic                           s_axi_arready,
  input  logic [11:0]                    s_axi_araddr,
  output logic                           s_axi_rvalid,
  input  logic                           s_axi_rready,
  output logic [31:0]                    s_axi_rdata,
  output logic [1:0]                     s_axi_rresp,

  output logic                           irq,
  output logic                           axi_phase,
  input  logic                           timebase_sync,

  input  logic                           scan_en,
  input  logic                           test_mode,
  input  logic [19:0]                    scan_in,
  output logic [19:0]                    scan_out,

  input  logic                           smp0_valid,
  input  logic [psr_pkg::WORD_BITS-1:0]  smp0_data,
  input  logic                           smp1_valid,
  input  logic [psr_pkg::WORD_BITS-1:0]  smp1_data,
  input  logic                           smp2_valid,
  input  logic [psr_pkg::WORD_BITS-1:0]  smp2_data,
  input  logic                           smp3_valid,
  input  logic [psr_pkg::WORD_BITS-1:0]  smp3_data
);

  localparam int LANES = psr_pkg::LANES;

  // clocks and resets
  logic       axi_clk;
  logic [3:0] channel_rst_n;
  logic       core_rst_n;
  logic       axi_domain_rst_n;

  psr_clock_reset u_clock_reset (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_rst_n        (axi_rst_n),
    .test_mode        (test_mode),
    .axi_clk          (axi_clk),
    .axi_phase        (axi_phase),
    .channel_rst_n    (channel_rst_n),
    .core_rst_n       (core_rst_n),
    .axi_domain_rst_n (axi_domain_rst_n)
  );

  // channels
  logic [3:0]             sum_valid;
  logic [3:0][127:0]      sum_data;
  logic [3:0]             sum_ready;
  logic [4*LANES-1:0]     mark_out;
  logic [4*LANES-1:0]     mark_in;
  logic [3:0]             cfg_req;
  logic                   cfg_we;
  logic [11:0]            cfg_addr;
  logic [31:0]            cfg_wdata;
  logic [3:0]             cfg_ack;
  logic [3:0][31:0]       cfg_rdata;

  psr_channel u_ch0 (
    .clk       (clk),
    .rst_n     (channel_rst_n[0]),
    .smp_valid (smp0_valid),
    .smp_data  (smp0_data),
    .sum_valid (sum_valid[0]),
    .sum_data  (sum_data[0]),
    .sum_ready (sum_ready[0]),
    .mark_out  (mark_out[0*LANES +: LANES]),
    .mark_in   (mark_in),
    .chan_id   (2'd0),
    .cfg_req   (cfg_req[0]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[0]),
    .cfg_rdata (cfg_rdata[0]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0])
  );

  psr_channel u_ch1 (
    .clk       (clk),
    .rst_n     (channel_rst_n[1]),
    .smp_valid (smp1_valid),
    .smp_data  (smp1_data),
    .sum_valid (sum_valid[1]),
    .sum_data  (sum_data[1]),
    .sum_ready (sum_ready[1]),
    .mark_out  (mark_out[1*LANES +: LANES]),
    .mark_in   (mark_in),
    .chan_id   (2'd1),
    .cfg_req   (cfg_req[1]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[1]),
    .cfg_rdata (cfg_rdata[1]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4])
  );

  psr_channel u_ch2 (
    .clk       (clk),
    .rst_n     (channel_rst_n[2]),
    .smp_valid (smp2_valid),
    .smp_data  (smp2_data),
    .sum_valid (sum_valid[2]),
    .sum_data  (sum_data[2]),
    .sum_ready (sum_ready[2]),
    .mark_out  (mark_out[2*LANES +: LANES]),
    .mark_in   (mark_in),
    .chan_id   (2'd2),
    .cfg_req   (cfg_req[2]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[2]),
    .cfg_rdata (cfg_rdata[2]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8])
  );

  psr_channel u_ch3 (
    .clk       (clk),
    .rst_n     (channel_rst_n[3]),
    .smp_valid (smp3_valid),
    .smp_data  (smp3_data),
    .sum_valid (sum_valid[3]),
    .sum_data  (sum_data[3]),
    .sum_ready (sum_ready[3]),
    .mark_out  (mark_out[3*LANES +: LANES]),
    .mark_in   (mark_in),
    .chan_id   (2'd3),
    .cfg_req   (cfg_req[3]),
    .cfg_we    (cfg_we),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack[3]),
    .cfg_rdata (cfg_rdata[3]),
    .scan_en   (scan_en),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12])
  );

  // The top's own four chains are stitched in the flow.
  assign scan_out[19:16] = 4'd0;

  // marker relay
  psr_relay #(
    .LANES (LANES)
  ) u_relay (
    .clk      (clk),
    .mark_out (mark_out),
    .mark_in  (mark_in)
  );

  // time base
  logic [47:0] time_base;
  logic [47:0] sync_time;
  logic [31:0] sync_count;
  logic        sync_event;

  psr_timebase u_timebase (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .timebase_sync (timebase_sync),
    .time_base     (time_base),
    .sync_time     (sync_time),
    .sync_count    (sync_count),
    .sync_event    (sync_event)
  );

  // merge
  logic        merged_valid;
  logic [1:0]  merged_channel;
  logic [47:0] merged_ts;
  logic [23:0] merged_power;
  logic [11:0] merged_vrms;
  logic [11:0] merged_irms;
  logic [9:0]  merged_duty;

  psr_merge u_merge (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .time_base   (time_base),
    .sum_valid   (sum_valid),
    .sum_data    (sum_data),
    .sum_ready   (sum_ready),
    .out_valid   (merged_valid),
    .out_channel (merged_channel),
    .out_ts      (merged_ts),
    .out_power   (merged_power),
    .out_vrms    (merged_vrms),
    .out_irms    (merged_irms),
    .out_duty    (merged_duty)
  );

  // register bank and access engine
  logic             request;
  logic             request_indirect;
  logic             request_percentile;
  logic             request_clear;
  logic             request_we;
  logic [14:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      response_data;
  logic [3:0][28:0] bin_map;
  logic [31:0]      pct_cfg;
  logic [4:0]       trend_cfg;
  logic             trend_cfg_write;
  logic [5:0]       core_event;
  logic [5:0]       core_event_hold;
  logic [5:0]       irq_status;
  logic [5:0]       irq_enable;
  logic             irq_status_write;
  logic             irq_enable_write;
  logic [5:0]       irq_write_data;

  logic             pct_start;
  logic [1:0]       pct_channel;
  logic [3:0]       hist_clear;
  logic             hist_read;
  logic [1:0]       hist_read_channel;
  logic [7:0]       hist_read_bin;
  logic             hist_read_done;
  logic [127:0]     hist_hold;
  logic             trend_read;
  logic [8:0]       trend_read_word;
  logic             trend_read_done;
  logic [255:0]     trend_hold;
  logic             pct_busy;
  logic [3:0][31:0] pct_result;
  logic [3:0]       pct_valid;
  logic [3:0]       pct_done;
  logic [3:0]       clearing;
  logic [3:0][31:0] hist_count;
  logic [31:0]      trend_last;
  logic             trend_close;

  psr_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .rst_n              (axi_domain_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (s_axi_awready),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (s_axi_wready),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bvalid       (s_axi_bvalid),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (s_axi_bresp),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (s_axi_arready),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (s_axi_rvalid),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (s_axi_rdata),
    .s_axi_rresp        (s_axi_rresp),
    .core_ready         (core_rst_n),
    .pct_busy           (pct_busy),
    .clearing           (clearing),
    .pct_valid          (pct_valid),
    .sync_time          (sync_time),
    .sync_count         (sync_count),
    .pct_result         (pct_result),
    .hist_count         (hist_count),
    .trend_last         (trend_last),
    .irq_status         (irq_status),
    .irq_enable         (irq_enable),
    .irq_status_write   (irq_status_write),
    .irq_enable_write   (irq_enable_write),
    .irq_write_data     (irq_write_data),
    .bin_map            (bin_map),
    .pct_cfg            (pct_cfg),
    .trend_cfg          (trend_cfg),
    .trend_cfg_write    (trend_cfg_write),
    .request            (request),
    .request_indirect   (request_indirect),
    .request_percentile (request_percentile),
    .request_clear      (request_clear),
    .request_we         (request_we),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_data      (response_data)
  );

  psr_irq u_irq (
    .axi_clk      (axi_clk),
    .rst_n        (axi_domain_rst_n),
    .core_event   (core_event_hold),
    .status_write (irq_status_write),
    .enable_write (irq_enable_write),
    .write_data   (irq_write_data),
    .status       (irq_status),
    .enable       (irq_enable),
    .irq          (irq)
  );

  assign core_event = {sync_event, trend_close, pct_done};

  psr_access u_access (
    .clk                (clk),
    .rst_n              (core_rst_n),
    .axi_rst_n          (axi_domain_rst_n),
    .axi_phase          (axi_phase),
    .request            (request),
    .request_indirect   (request_indirect),
    .request_percentile (request_percentile),
    .request_clear      (request_clear),
    .request_we         (request_we),
    .request_addr       (request_addr),
    .request_wdata      (request_wdata),
    .acknowledge        (acknowledge),
    .response_data      (response_data),
    .core_event         (core_event),
    .core_event_hold    (core_event_hold),
    .cfg_req            (cfg_req),
    .cfg_we             (cfg_we),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .pct_start          (pct_start),
    .pct_channel        (pct_channel),
    .hist_clear         (hist_clear),
    .hist_read          (hist_read),
    .hist_read_channel  (hist_read_channel),
    .hist_read_bin      (hist_read_bin),
    .hist_read_done     (hist_read_done),
    .hist_hold          (hist_hold),
    .trend_read         (trend_read),
    .trend_read_word    (trend_read_word),
    .trend_read_done    (trend_read_done),
    .trend_hold         (trend_hold)
  );

  // histograms and percentiles
  psr_hist u_hist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .in_valid       (merged_valid),
    .in_channel     (merged_channel),
    .in_power       (merged_power),
    .in_vrms        (merged_vrms),
    .in_irms        (merged_irms),
    .in_duty        (merged_duty),
    .bin_map        (bin_map),
    .pct_cfg        (pct_cfg),
    .clear_request  (hist_clear),
    .pct_start      (pct_start),
    .pct_channel    (pct_channel),
    .host_read      (hist_read),
    .host_channel   (hist_read_channel),
    .host_bin       (hist_read_bin),
    .host_read_done (hist_read_done),
    .hold           (hist_hold),
    .pct_busy       (pct_busy),
    .pct_result     (pct_result),
    .pct_valid      (pct_valid),
    .pct_done       (pct_done),
    .clearing       (clearing),
    .hist_count     (hist_count)
  );

  // trend ring
  psr_trend u_trend (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .axi_phase       (axi_phase),
    .time_base       (time_base),
    .in_valid        (merged_valid),
    .in_channel      (merged_channel),
    .in_ts           (merged_ts),
    .in_power        (merged_power),
    .trend_cfg       (trend_cfg),
    .trend_cfg_write (trend_cfg_write),
    .host_read       (trend_read),
    .host_word       (trend_read_word),
    .host_read_done  (trend_read_done),
    .hold            (trend_hold),
    .trend_last      (trend_last),
    .close_event     (trend_close)
  );

endmodule
