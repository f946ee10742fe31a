// Last core reset edge against a standing histogram read: psr_clock_reset, psr_axi_slave and
// psr_access as wired in psr_top, with the mutated access beside the original.
module hist_read_reset #(
  parameter int MIN_LOW = 15,
  parameter bit CHECK_REQUEST = 1'b1,
  parameter bit CHECK_MUTANT = 1'b1
) (
  input  logic              rst_n_next,
  input  logic              axi_rst_n_next,
  input  logic              test_mode,

  input  logic              s_axi_awvalid,
  input  logic [11:0]       s_axi_awaddr,
  input  logic              s_axi_wvalid,
  input  logic [31:0]       s_axi_wdata,
  input  logic              s_axi_bready,
  input  logic              s_axi_arvalid,
  input  logic [11:0]       s_axi_araddr,
  input  logic              s_axi_rready,

  input  logic              pct_busy,
  input  logic [3:0]        clearing,
  input  logic [3:0]        pct_valid,
  input  logic [47:0]       sync_time,
  input  logic [31:0]       sync_count,
  input  logic [3:0][31:0]  pct_result,
  input  logic [3:0][31:0]  hist_count,
  input  logic [31:0]       trend_last,
  input  logic [5:0]        irq_status,
  input  logic [5:0]        irq_enable,
  input  logic [5:0]        core_event,

  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_rdata,
  input  logic              hist_read_done,
  input  logic [127:0]      hist_hold,
  input  logic              trend_read_done,
  input  logic [255:0]      trend_hold
);

  // core clock, one rise every second step
  logic clk;
  always @($global_clock) begin
    clk <= !clk;
  end

  // reset pins move right after a clk rise, both low from power-up
  logic       rst_n = 1'b0;
  logic       axi_rst_n = 1'b0;
  logic [5:0] core_low = 6'd0;
  logic [5:0] axi_low = 6'd0;
  logic [5:0] age = 6'd0;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_next;
    axi_rst_n <= axi_rst_n_next;
    core_low <= rst_n ? 6'd0 : ((core_low == 6'd63) ? core_low : core_low + 6'd1);
    axi_low <= axi_rst_n ? 6'd0 : ((axi_low == 6'd63) ? axi_low : axi_low + 6'd1);
    age <= (age == 6'd63) ? age : age + 6'd1;
  end

  // every low window of a pin, sampled at clk rises, is at least MIN_LOW long
  always_comb begin
    assume (!(rst_n && core_low != 6'd0 && core_low < 6'(MIN_LOW)));
    assume (!(axi_rst_n && axi_low != 6'd0 && axi_low < 6'(MIN_LOW)));
  end

  // design under check
  logic             axi_clk;
  logic             axi_phase;
  logic [3:0]       channel_rst_n;
  logic             core_rst_n;
  logic             axi_domain_rst_n;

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

  logic             request;
  logic             request_indirect;
  logic             request_percentile;
  logic             request_clear;
  logic             request_we;
  logic [14:0]      request_addr;
  logic [31:0]      request_wdata;
  logic             acknowledge;
  logic [31:0]      response_data;

  psr_axi_slave u_axi_slave (
    .axi_clk            (axi_clk),
    .rst_n              (axi_domain_rst_n),
    .s_axi_awvalid      (s_axi_awvalid),
    .s_axi_awready      (),
    .s_axi_awaddr       (s_axi_awaddr),
    .s_axi_wvalid       (s_axi_wvalid),
    .s_axi_wready       (),
    .s_axi_wdata        (s_axi_wdata),
    .s_axi_bvalid       (),
    .s_axi_bready       (s_axi_bready),
    .s_axi_bresp        (),
    .s_axi_arvalid      (s_axi_arvalid),
    .s_axi_arready      (),
    .s_axi_araddr       (s_axi_araddr),
    .s_axi_rvalid       (),
    .s_axi_rready       (s_axi_rready),
    .s_axi_rdata        (),
    .s_axi_rresp        (),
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
    .irq_status_write   (),
    .irq_enable_write   (),
    .irq_write_data     (),
    .bin_map            (),
    .pct_cfg            (),
    .trend_cfg          (),
    .trend_cfg_write    (),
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

  logic hist_read;
  logic hist_read_mutant;

  psr_access_pair u_access (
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
    .core_event_hold    (),
    .cfg_req            (),
    .cfg_we             (),
    .cfg_addr           (),
    .cfg_wdata          (),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .pct_start          (),
    .pct_channel        (),
    .hist_clear         (),
    .hist_read          (hist_read),
    .hist_read_mutant   (hist_read_mutant),
    .hist_read_channel  (),
    .hist_read_bin      (),
    .hist_read_done     (hist_read_done),
    .hist_hold          (hist_hold),
    .trend_read         (),
    .trend_read_word    (),
    .trend_read_done    (trend_read_done),
    .trend_hold         (trend_hold)
  );

  // a request standing at a core reset edge
  logic request_at_reset_edge;
  always_ff @(posedge clk) begin
    request_at_reset_edge <= !core_rst_n && request && axi_domain_rst_n;
  end

  // psr_hist samples host_read only at edges where core_rst_n is 1
  always_comb begin
    if (age >= 6'd6) begin
      if (CHECK_REQUEST) begin
        assert (!(request_at_reset_edge && core_rst_n));
      end
      if (CHECK_MUTANT && core_rst_n) begin
        assert (hist_read == hist_read_mutant);
      end
    end
  end

endmodule
