// Min/max trend of the merged stream in buckets of 2^shift clocks, kept in a ring of 512 words.
// The open bucket is tracked by its index and its start and end times. It closes when the
// lagged time base passes its end, or when a summary of a later bucket arrives, which waits
// meanwhile. A close writes the four channels' accumulators into word (index mod 512).
module psr_trend (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         axi_phase,
  input  logic [47:0]  time_base,

  input  logic         in_valid,
  input  logic [1:0]   in_channel,
  input  logic [47:0]  in_ts,
  input  logic [23:0]  in_power,

  input  logic [4:0]   trend_cfg,
  input  logic         trend_cfg_write,

  input  logic         host_read,
  input  logic [8:0]   host_word,
  output logic         host_read_done,
  output logic [255:0] hold,

  output logic [31:0]  trend_last,
  output logic         close_event
);

  import psr_pkg::*;

  // The merge may emit a summary a few tens of cycles after the time base has passed its
  // timestamp by MERGE_BOUND. Buckets close 32 cycles later than that, so none is closed
  // before every summary that belongs to it has arrived.
  localparam logic [47:0] TREND_LAG = 48'(MERGE_BOUND + 32);
  localparam int ENTRY_BITS = 2 + POWER_BITS + TS_BITS;

  // input queue
  logic                  fifo_pop;
  logic [ENTRY_BITS-1:0] fifo_head;
  logic                  fifo_empty;
  logic                  fifo_full;
  logic [2:0]            fifo_count;

  psr_fifo #(
    .WIDTH (ENTRY_BITS),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid),
    .push_data ({in_channel, in_power, in_ts}),
    .pop       (fifo_pop),
    .head      (fifo_head),
    .empty     (fifo_empty),
    .full      (fifo_full),
    .count     (fifo_count)
  );

  // bucket length
  logic [4:0]  shift_setting;
  logic [4:0]  shift;
  logic [47:0] step;
  logic [47:0] time_lag;
  logic        restart;
  logic [1:0]  restart_stage;

  assign shift_setting = (trend_cfg < 5'd5) ? 5'd5 : trend_cfg;
  assign step = 48'd1 << shift;

  // A TREND_CFG write is held for two clk cycles, so it is taken in the first one only.
  assign restart = (shift_setting != shift) || (trend_cfg_write && !axi_phase);

  always_ff @(posedge clk) begin
    if (time_base >= TREND_LAG) begin
      time_lag <= time_base - TREND_LAG;
    end else begin
      time_lag <= '0;
    end
  end

  // summary under test
  logic        summary_valid;
  logic [1:0]  summary_channel;
  logic [23:0] summary_power;
  logic [47:0] summary_ts;

  logic [31:0] bucket;
  logic [47:0] bucket_start;
  logic [47:0] bucket_end;
  logic        running;
  logic        time_close;
  logic        summary_ahead;
  logic        summary_late;
  logic        close;
  logic        accept;
  logic        count_in;

  // A restart opens the bucket after the lagged time, or the first one that starts at or after
  // the end of the last closed bucket if that is later, since buckets can close early on
  // summaries of later buckets and their words must stay. The open bucket's own start is no
  // guide, because after a restart at a long shift it can lie far ahead of the time base.
  logic [47:0] closed_end;
  logic [47:0] kept_start;

  assign kept_start = (closed_end + step - 48'd1) & ~(step - 48'd1);
  assign running = (restart_stage == 2'd0) && !restart;
  assign time_close = time_lag >= bucket_end;
  assign summary_ahead = summary_valid && (summary_ts >= bucket_end);
  assign summary_late = summary_ts < bucket_start;
  assign close = running && (time_close || summary_ahead);
  assign accept = running && summary_valid && !summary_ahead;
  assign count_in = accept && !summary_late;
  assign fifo_pop = !fifo_empty && (!summary_valid || accept);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
    end else if (fifo_pop) begin
      summary_valid <= 1'b1;
    end else if (accept) begin
      summary_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fifo_pop) begin
      {summary_channel, summary_power, summary_ts} <= fifo_head;
    end
  end

  // open bucket
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      shift <= shift_setting;
      restart_stage <= 2'd0;
      bucket <= 32'd0;
      bucket_start <= 48'd0;
      bucket_end <= 48'd1 << shift_setting;
      closed_end <= 48'd0;
      trend_last <= 32'd0;
      close_event <= 1'b0;
    end else begin
      close_event <= close;
      if (restart) begin
        shift <= shift_setting;
        restart_stage <= 2'd1;
      end else if (restart_stage == 2'd1) begin
        bucket_end <= (time_lag | (step - 48'd1)) + 48'd1;
        restart_stage <= 2'd2;
      end else if (restart_stage == 2'd2) begin
        if (kept_start > bucket_end) begin
          bucket_end <= kept_start;
        end
        restart_stage <= 2'd3;
      end else if (restart_stage == 2'd3) begin
        bucket <= 32'(bucket_end >> shift);
        bucket_start <= bucket_end;
        bucket_end <= bucket_end + step;
        restart_stage <= 2'd0;
      end else if (close) begin
        bucket <= bucket + 32'd1;
        bucket_start <= bucket_end;
        bucket_end <= bucket_end + step;
        closed_end <= bucket_end;
        trend_last <= bucket;
      end
    end
  end

  // accumulators, {count, max, min} per channel
  // After a close the accumulators still feed the SRAM write for one cycle and are cleared
  // at the next edge.
  logic [3:0][63:0] accumulator;
  logic             written;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written <= 1'b0;
    end else begin
      written <= close;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_channel
    logic        take;
    logic [15:0] count;
    logic [23:0] maximum;
    logic [23:0] minimum;

    assign take = count_in && (summary_channel == 2'(c));
    assign {count, maximum, minimum} = accumulator[c];

    always_ff @(posedge clk) begin
      if (!rst_n || restart) begin
        accumulator[c] <= '0;
      end else if (take && (written || count == 16'd0)) begin
        accumulator[c] <= {16'd1, summary_power, summary_power};
      end else if (take) begin
        if (count != 16'hFFFF) begin
          accumulator[c][63:48] <= count + 16'd1;
        end
        if ($signed(summary_power) > $signed(maximum)) begin
          accumulator[c][47:24] <= summary_power;
        end
        if ($signed(summary_power) < $signed(minimum)) begin
          accumulator[c][23:0] <= summary_power;
        end
      end else if (written) begin
        accumulator[c] <= '0;
      end
    end
  end

  // SRAM ports, driven from flops; a close write goes ahead of a host read
  logic        host_pending;
  logic        host_issue;
  logic [1:0]  ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic        read_issued;
  logic        read_output;
  logic        read_select;
  logic [1:0][255:0] ram_rdata;

  assign host_issue = host_pending && !close;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      ram_ce <= 2'd0;
      ram_we <= 1'b0;
      read_issued <= 1'b0;
      read_output <= 1'b0;
      host_read_done <= 1'b0;
    end else begin
      if (host_read) begin
        host_pending <= 1'b1;
      end else if (host_issue) begin
        host_pending <= 1'b0;
      end
      ram_ce[0] <= (close && !bucket[8]) || (host_issue && !host_word[8]);
      ram_ce[1] <= (close && bucket[8]) || (host_issue && host_word[8]);
      ram_we <= close;
      read_issued <= host_issue;
      read_output <= read_issued;
      host_read_done <= read_output;
    end
  end

  always_ff @(posedge clk) begin
    if (close) begin
      ram_addr <= bucket[7:0];
    end else if (host_issue) begin
      ram_addr <= host_word[7:0];
      read_select <= host_word[8];
    end
    if (read_output) begin
      hold <= ram_rdata[read_select];
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_ram
    psr_sram_256x256 u_ram (
      .clk   (clk),
      .ce    (ram_ce[s]),
      .we    (ram_we),
      .addr  (ram_addr),
      .wdata (accumulator),
      .rdata (ram_rdata[s])
    );
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(in_valid && fifo_full));
    end
  end

endmodule
