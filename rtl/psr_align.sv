// delay line that pairs lane data with its marker
module psr_align #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 2
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             next_valid,
  output logic [WIDTH-1:0] out_data
);

  // The consumer takes the valid bit one clock ahead of the data, so the last
  // stage carries no valid flop.
  logic [DEPTH-2:0]            valid_pipe;
  logic [DEPTH-1:0][WIDTH-1:0] data_pipe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe[0] <= in_valid;
      for (int stage = 1; stage < DEPTH - 1; stage++) begin
        valid_pipe[stage] <= valid_pipe[stage-1];
      end
    end
  end

  // data moves only with a valid word
  always_ff @(posedge clk) begin
    if (in_valid) begin
      data_pipe[0] <= in_data;
    end
  end

  for (genvar stage = 1; stage < DEPTH; stage++) begin : g_stage
    always_ff @(posedge clk) begin
      if (valid_pipe[stage-1]) begin
        data_pipe[stage] <= data_pipe[stage-1];
      end
    end
  end

  assign next_valid = valid_pipe[DEPTH-2];
  assign out_data = data_pipe[DEPTH-1];

endmodule
