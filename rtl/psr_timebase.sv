// Top copy of the time base, with time-base sync capture
module psr_timebase (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        timebase_sync,
  output logic [47:0] time_base,
  output logic [47:0] sync_time,
  output logic [31:0] sync_count,
  output logic        sync_event
);

  logic sync_pin;
  logic sync_previous;
  logic sync_rise;

  // free-running counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base <= '0;
    end else begin
      time_base <= time_base + 48'd1;
    end
  end

  // sync pin and rise detect
  always_ff @(posedge clk) begin
    sync_pin <= timebase_sync;
    sync_previous <= sync_pin;
  end

  assign sync_rise = sync_pin && !sync_previous;

  // The pin flop sampled the rise one edge ago, so the counter still shows that edge's value.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sync_time <= '0;
      sync_count <= '0;
      sync_event <= 1'b0;
    end else begin
      sync_event <= sync_rise;
      if (sync_rise) begin
        sync_time <= time_base;
        sync_count <= sync_count + 32'd1;
      end
    end
  end

endmodule
