// Interrupt status and enables on axi_clk
module psr_irq (
  input  logic       axi_clk,
  input  logic       rst_n,
  input  logic [5:0] core_event,
  input  logic       status_write,
  input  logic       enable_write,
  input  logic [5:0] write_data,
  output logic [5:0] status,
  output logic [5:0] enable,
  output logic       irq
);

  logic [5:0] status_clear;

  assign status_clear = status_write ? write_data : 6'd0;

  // An event in the same cycle as a W1C of its bit wins.
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      status <= '0;
      enable <= '0;
      irq <= 1'b0;
    end else begin
      status <= (status & ~status_clear) | core_event;
      if (enable_write) begin
        enable <= write_data;
      end
      irq <= |(status & enable);
    end
  end

endmodule
