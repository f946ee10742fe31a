// sample port flops and lane split
module psr_ingress #(
  parameter int LANES = psr_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   smp_valid,
  input  logic [LANES*24-1:0]    smp_data,
  output logic                   word_valid,
  output logic [LANES-1:0][11:0] volt,
  output logic [LANES-1:0][11:0] curr
);

  logic [LANES*24-1:0] data_q;

  // Plain port flops: reset and enables act on the next stage, so that only
  // buffers sit between these flops and the pins.
  always_ff @(posedge clk) begin
    word_valid <= smp_valid;
    data_q <= smp_data;
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    assign volt[lane] = data_q[24*lane +: 12];
    assign curr[lane] = data_q[24*lane+12 +: 12];
  end

endmodule
