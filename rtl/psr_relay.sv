// Edge-marker relay register shared by all channels
module psr_relay #(
  parameter int LANES = psr_pkg::LANES
) (
  input  logic               clk,
  input  logic [4*LANES-1:0] mark_out,
  output logic [4*LANES-1:0] mark_in
);

  always_ff @(posedge clk) begin
    mark_in <= mark_out;
  end

endmodule
