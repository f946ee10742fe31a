// Dugong-PSR channel partition: one probe pair from samples to summaries.
// Word n's products are delayed so that they meet the selected marker for the
// word that arrived at the same edge, whichever channel produced that marker.
// Every port has its own flop, with only buffers between the flop and the pin.
module psr_channel #(
  parameter int LANES = psr_pkg::LANES
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 smp_valid,
  input  logic [LANES*24-1:0]  smp_data,
  output logic                 sum_valid,
  output logic [127:0]         sum_data,
  input  logic                 sum_ready,
  output logic [LANES-1:0]     mark_out,
  input  logic [4*LANES-1:0]   mark_in,
  input  logic [1:0]           chan_id,
  input  logic                 cfg_req,
  input  logic                 cfg_we,
  input  logic [11:0]          cfg_addr,
  input  logic [31:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [31:0]          cfg_rdata,
  input  logic                 scan_en,
  input  logic [3:0]           scan_in,
  output logic [3:0]           scan_out
);

  // Pipeline positions in clocks after a word's arrival edge. The marker
  // leaves in the mark_out flop, passes the relay flop in the top and comes
  // back through the mark_in flop, the same path for the channel's own marker.
  localparam int MARK_OUT_STAGE = 2;
  localparam int MARK_IN_STAGE = MARK_OUT_STAGE + 2;
  localparam int DECISION_STAGE = MARK_IN_STAGE + 1;
  localparam int CLOSE_STAGE = DECISION_STAGE + 1;
  localparam int PRODUCT_STAGE = 2;
  localparam int ALIGN_DEPTH = DECISION_STAGE - PRODUCT_STAGE;

  // scan chains are stitched in the netlist
  assign scan_out = '0;

  // Port flops. The reset pin has one too, so the channel's logic (and its
  // time base) leaves reset one clock after rst_n rises at the pin.
  logic                 reset_n;
  logic [1:0]           channel;
  logic [4*LANES-1:0]   marker_in;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    channel <= chan_id;
    marker_in <= mark_in;
  end

  // time base, as the arrival time of a word closing now
  logic [psr_pkg::TS_BITS-1:0] timestamp;

  psr_timestamp #(
    .LAG (CLOSE_STAGE)
  ) u_timestamp (
    .clk   (clk),
    .rst_n (reset_n),
    .count (timestamp)
  );

  // configuration
  logic        enable;
  logic        detect_curr;
  logic [1:0]  source;
  logic        freeze;
  logic [11:0] threshold_high;
  logic [11:0] threshold_low;
  logic [15:0] holdoff;
  logic [14:0] timeout;
  logic [11:0] duty_threshold;
  logic [31:0] record_count;
  logic [7:0]  write_pointer;
  logic        ring_read;
  logic [10:0] ring_address;
  logic        ring_ack;
  logic [31:0] ring_data;

  psr_config u_config (
    .clk            (clk),
    .rst_n          (reset_n),
    .cfg_req        (cfg_req),
    .cfg_we         (cfg_we),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .record_count   (record_count),
    .write_pointer  (write_pointer),
    .summary        (sum_data),
    .ring_read      (ring_read),
    .ring_address   (ring_address),
    .ring_ack       (ring_ack),
    .ring_data      (ring_data),
    .enable         (enable),
    .detect_curr    (detect_curr),
    .source         (source),
    .freeze         (freeze),
    .threshold_high (threshold_high),
    .threshold_low  (threshold_low),
    .holdoff        (holdoff),
    .timeout        (timeout),
    .duty_threshold (duty_threshold)
  );

  // samples
  logic                   word_valid;
  logic [LANES-1:0][11:0] volt;
  logic [LANES-1:0][11:0] curr;

  psr_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk        (clk),
    .smp_valid  (smp_valid),
    .smp_data   (smp_data),
    .word_valid (word_valid),
    .volt       (volt),
    .curr       (curr)
  );

  // edge detector
  psr_edge #(
    .LANES (LANES)
  ) u_edge (
    .clk            (clk),
    .rst_n          (reset_n),
    .word_valid     (word_valid),
    .volt           (volt),
    .curr           (curr),
    .detect_curr    (detect_curr),
    .threshold_high (threshold_high),
    .threshold_low  (threshold_low),
    .holdoff        (holdoff),
    .mark_out       (mark_out)
  );

  // products
  logic                   product_valid;
  logic [LANES-1:0][23:0] power;
  logic [LANES-1:0][22:0] volt_square;
  logic [LANES-1:0][22:0] curr_square;
  logic [LANES-1:0][11:0] volt_magnitude;
  logic [LANES-1:0][11:0] curr_magnitude;
  logic [LANES-1:0]       duty_high;

  psr_product #(
    .LANES (LANES)
  ) u_product (
    .clk            (clk),
    .rst_n          (reset_n),
    .word_valid     (word_valid),
    .volt           (volt),
    .curr           (curr),
    .duty_threshold (duty_threshold),
    .product_valid  (product_valid),
    .power          (power),
    .volt_square    (volt_square),
    .curr_square    (curr_square),
    .volt_magnitude (volt_magnitude),
    .curr_magnitude (curr_magnitude),
    .duty_high      (duty_high)
  );

  // alignment to the marker
  localparam int LANE_BITS = 24 + 23 + 23 + 12 + 12 + 1;

  logic [LANES-1:0][LANE_BITS-1:0] product_lanes;
  logic [LANES-1:0][LANE_BITS-1:0] aligned_lanes;
  logic                            aligned_next_valid;
  logic [LANES-1:0][23:0]          aligned_power;
  logic [LANES-1:0][22:0]          aligned_volt_square;
  logic [LANES-1:0][22:0]          aligned_curr_square;
  logic [LANES-1:0][11:0]          aligned_volt_magnitude;
  logic [LANES-1:0][11:0]          aligned_curr_magnitude;
  logic [LANES-1:0]                aligned_duty_high;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign product_lanes[lane] = {
      duty_high[lane],
      curr_magnitude[lane],
      volt_magnitude[lane],
      curr_square[lane],
      volt_square[lane],
      power[lane]
    };
    assign {
      aligned_duty_high[lane],
      aligned_curr_magnitude[lane],
      aligned_volt_magnitude[lane],
      aligned_curr_square[lane],
      aligned_volt_square[lane],
      aligned_power[lane]
    } = aligned_lanes[lane];
  end

  psr_align #(
    .WIDTH (LANES * LANE_BITS),
    .DEPTH (ALIGN_DEPTH)
  ) u_align (
    .clk        (clk),
    .rst_n      (reset_n),
    .in_valid   (product_valid),
    .in_data    (product_lanes),
    .next_valid (aligned_next_valid),
    .out_data   (aligned_lanes)
  );

  // cycle accounting
  logic        close;
  logic        close_timeout;
  logic        close_forced;
  logic [1:0]  close_source;
  logic [17:0] length;
  logic [47:0] sum_power;
  logic [47:0] sum_volt_square;
  logic [47:0] sum_curr_square;
  logic [11:0] peak_volt;
  logic [11:0] peak_curr;
  logic [17:0] duty_count;

  psr_accum #(
    .LANES (LANES)
  ) u_accum (
    .clk             (clk),
    .rst_n           (reset_n),
    .mark_in         (marker_in),
    .enable          (enable),
    .source          (source),
    .holdoff         (holdoff),
    .timeout         (timeout),
    .next_valid      (aligned_next_valid),
    .power           (aligned_power),
    .volt_square     (aligned_volt_square),
    .curr_square     (aligned_curr_square),
    .volt_magnitude  (aligned_volt_magnitude),
    .curr_magnitude  (aligned_curr_magnitude),
    .duty_high       (aligned_duty_high),
    .close           (close),
    .close_timeout   (close_timeout),
    .close_forced    (close_forced),
    .close_source    (close_source),
    .length          (length),
    .sum_power       (sum_power),
    .sum_volt_square (sum_volt_square),
    .sum_curr_square (sum_curr_square),
    .peak_volt       (peak_volt),
    .peak_curr       (peak_curr),
    .duty_count      (duty_count)
  );

  // raw record and ring
  logic         record_valid;
  logic [255:0] record;
  logic         ring_write;

  psr_record u_record (
    .clk             (clk),
    .rst_n           (reset_n),
    .timestamp       (timestamp),
    .freeze          (freeze),
    .close           (close),
    .close_timeout   (close_timeout),
    .close_forced    (close_forced),
    .close_source    (close_source),
    .length          (length),
    .sum_power       (sum_power),
    .sum_volt_square (sum_volt_square),
    .sum_curr_square (sum_curr_square),
    .peak_volt       (peak_volt),
    .peak_curr       (peak_curr),
    .duty_count      (duty_count),
    .record_valid    (record_valid),
    .record          (record),
    .ring_write      (ring_write),
    .write_pointer   (write_pointer),
    .record_count    (record_count)
  );

  psr_ring u_ring (
    .clk           (clk),
    .rst_n         (reset_n),
    .write         (ring_write),
    .write_address (write_pointer),
    .write_data    (record),
    .read          (ring_read),
    .read_address  (ring_address),
    .read_ack      (ring_ack),
    .read_data     (ring_data)
  );

  // summary
  logic         summary_valid;
  logic [127:0] summary;

  psr_normalize u_normalize (
    .clk           (clk),
    .rst_n         (reset_n),
    .channel       (channel),
    .start         (record_valid),
    .record        (record),
    .summary_valid (summary_valid),
    .summary       (summary)
  );

  psr_link u_link (
    .clk       (clk),
    .rst_n     (reset_n),
    .push      (summary_valid),
    .push_data (summary),
    .sum_ready (sum_ready),
    .sum_valid (sum_valid),
    .sum_data  (sum_data)
  );

endmodule
