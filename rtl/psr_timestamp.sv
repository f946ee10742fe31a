// Channel copy of the time base, held back by the close lag.
// It counts every clock like the top's time base and leaves reset in the same
// cycle, but starts at -LAG, so it always shows T - LAG. In the clock where a
// close flag is seen, that is the arrival time of the closing word, and the
// record takes it without a 48-bit subtract.
module psr_timestamp #(
  parameter int LAG = 0
) (
  input  logic                        clk,
  input  logic                        rst_n,
  output logic [psr_pkg::TS_BITS-1:0] count
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= -psr_pkg::TS_BITS'(LAG);
    end else begin
      count <= count + 1'b1;
    end
  end

endmodule
