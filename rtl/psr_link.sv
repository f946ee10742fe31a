// Summary FIFO and the registered link to the top.
// The top's input FIFO keeps room for the beats that the registered round trip
// can still bring, so every beat put on the link is taken. A beat is put on the
// link only while the registered copy of sum_ready is high.
module psr_link (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [127:0] push_data,
  input  logic         sum_ready,
  output logic         sum_valid,
  output logic [127:0] sum_data
);

  logic         ready;
  logic [127:0] head;
  logic         empty;
  logic         full;
  logic         send;

  // port flop
  always_ff @(posedge clk) begin
    ready <= sum_ready;
  end

  assign send = ready && !empty;

  psr_fifo #(
    .WIDTH (128),
    .DEPTH (4)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_data),
    .pop       (send),
    .head      (head),
    .empty     (empty),
    .full      (full),
    .count     ()
  );

  // a full FIFO loses the summary
  always @(posedge clk) begin
    if (rst_n && push) begin
      assert (!full);
    end
  end

  // sum_data holds the last summary sent, which the registers read back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
      sum_data <= '0;
    end else begin
      sum_valid <= send;
      if (send) begin
        sum_data <= head;
      end
    end
  end

endmodule
