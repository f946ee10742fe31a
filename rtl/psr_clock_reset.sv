// Core and AXI clocks and the reset trees.
// axi_clk is clk through a clock gate whose enable toggles every cycle, so it passes every
// other pulse. Both reset pins are synchronized on clk and then go through pipelines. Each
// channel registers rst_n at its port, so the top's own core reset takes one more flop here,
// and the channels and the top's core logic leave reset at the same edge.
module psr_clock_reset (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       axi_rst_n,
  input  logic       test_mode,
  output logic       axi_clk,
  output logic       axi_phase,
  output logic [3:0] channel_rst_n,
  output logic       core_rst_n,
  output logic       axi_domain_rst_n
);

  logic core_sync_n;
  logic axi_sync_n;
  logic core_stage_n;
  logic core_port_stage_n;
  logic axi_stage_n;
  logic both_in_reset;

  // synchronizers
  psr_sync u_core_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (core_sync_n)
  );

  psr_sync u_axi_sync (
    .clk (clk),
    .d   (axi_rst_n),
    .q   (axi_sync_n)
  );

  // reset pipelines, one depth for every leaf
  always_ff @(posedge clk) begin
    core_stage_n <= core_sync_n;
    axi_stage_n <= axi_sync_n;
  end

  always_ff @(posedge clk) begin
    channel_rst_n <= {4{core_stage_n}};
    core_port_stage_n <= core_stage_n;
    core_rst_n <= core_port_stage_n;
    axi_domain_rst_n <= axi_stage_n;
  end

  // divider phase
  // The phase is forced to 1 only while both domains are in reset, which makes the gate pass
  // every pulse. A reset of one domain alone leaves it running so axi_clk keeps its phase.
  assign both_in_reset = !core_rst_n && !axi_domain_rst_n;

  always_ff @(posedge clk) begin
    if (both_in_reset) begin
      axi_phase <= 1'b1;
    end else begin
      axi_phase <= !axi_phase;
    end
  end

  psr_clock_gate u_axi_gate (
    .clk         (clk),
    .enable      (axi_phase),
    .test_enable (test_mode),
    .gated_clk   (axi_clk)
  );

endmodule
