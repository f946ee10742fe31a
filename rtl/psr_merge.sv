// Timestamp-ordered merge of the four summary links.
// Each link lands in an input flop and a FIFO, whose head is moved into a slot. The slots are
// compared pairwise (end timestamp modulo 2^48, then channel) one cycle, and the smallest is
// emitted the next, when every slot is full or when the time base shows that no older summary
// can still arrive. Emission waits while a slot changes or is being refilled, so one summary
// leaves every two or three cycles at most, far above the four links' combined rate.
// The FIFOs keep only the low 16 bits of the timestamp. A summary in the top is never more
// than a few hundred clocks old, so the full value is rebuilt from the time base on loading.
module psr_merge #(
  parameter int DEPTH = 12
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic [47:0]        time_base,
  input  logic [3:0]         sum_valid,
  input  logic [3:0][127:0]  sum_data,
  output logic [3:0]         sum_ready,
  output logic               out_valid,
  output logic [1:0]         out_channel,
  output logic [47:0]        out_ts,
  output logic [23:0]        out_power,
  output logic [11:0]        out_vrms,
  output logic [11:0]        out_irms,
  output logic [9:0]         out_duty
);

  import psr_pkg::*;

  localparam int METRIC_BITS = POWER_BITS + 2 * RMS_BITS + DUTY_BITS;
  localparam int SHORT_TS_BITS = 16;
  localparam int FIFO_BITS = SHORT_TS_BITS + METRIC_BITS;
  localparam int ENTRY_BITS = TS_BITS + METRIC_BITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [COUNT_BITS:0] READY_LIMIT = (COUNT_BITS + 1)'(DEPTH - 4);
  localparam logic [47:0] BOUND = 48'(MERGE_BOUND);

  logic [3:0]                  link_valid;
  logic [FIFO_BITS-1:0]        link_entry [4];
  logic [FIFO_BITS-1:0]        fifo_head [4];
  logic [ENTRY_BITS-1:0]       head_entry [4];
  logic [3:0]                  fifo_empty;
  logic [3:0]                  fifo_full;
  logic [COUNT_BITS-1:0]       fifo_count [4];
  logic [3:0]                  ready_next;

  logic [3:0]                  slot_valid;
  logic [ENTRY_BITS-1:0]       slot_entry [4];
  logic [3:0]                  load;
  logic [2:0][3:0]             earlier_pair;
  logic [3:0][3:0]             earlier;
  logic [3:0]                  old_head;
  logic                        changed;

  logic [3:0]                  smallest;
  logic [3:0]                  emit;
  logic                        emit_allowed;
  logic [ENTRY_BITS-1:0]       emit_entry;
  logic [1:0]                  emit_channel;

  // input flops at the link boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= '0;
    end else begin
      link_valid <= sum_valid;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_link
    logic [15:0] short_ts;
    logic [47:0] head_ts;

    always_ff @(posedge clk) begin
      link_entry[c] <= {sum_data[c][SUM_DUTY_LSB +: DUTY_BITS],
                        sum_data[c][SUM_IRMS_LSB +: RMS_BITS],
                        sum_data[c][SUM_VRMS_LSB +: RMS_BITS],
                        sum_data[c][SUM_POWER_LSB +: POWER_BITS],
                        sum_data[c][SUM_TS_LSB +: SHORT_TS_BITS]};
    end

    // full timestamp again, taking the latest time not after the time base
    assign short_ts = fifo_head[c][SHORT_TS_BITS-1:0];
    assign head_ts = {time_base[47:16], short_ts} - ((short_ts > time_base[15:0]) ? 48'h1_0000 : 48'd0);
    assign head_entry[c] = {fifo_head[c][FIFO_BITS-1:SHORT_TS_BITS], head_ts};

    always_ff @(posedge clk) begin
      if (rst_n && sum_valid[c]) begin
        assert ((time_base - sum_data[c][SUM_TS_LSB +: TS_BITS]) < 48'h8000);
      end
    end

    psr_fifo #(
      .WIDTH (FIFO_BITS),
      .DEPTH (DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .push      (link_valid[c]),
      .push_data (link_entry[c]),
      .pop       (load[c]),
      .head      (fifo_head[c]),
      .empty     (fifo_empty[c]),
      .full      (fifo_full[c]),
      .count     (fifo_count[c])
    );

    // Up to three beats already on the registered link still land after sum_ready falls, so
    // it falls as soon as three or fewer entries would be free.
    assign ready_next[c] = ({1'b0, fifo_count[c]} + {{COUNT_BITS{1'b0}}, link_valid[c]}
                            - {{COUNT_BITS{1'b0}}, load[c]}) <= READY_LIMIT;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_ready <= '0;
    end else begin
      sum_ready <= ready_next;
    end
  end

  // head slots
  assign load = ~slot_valid & ~fifo_empty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= (slot_valid & ~emit) | load;
    end
  end

  for (genvar c = 0; c < 4; c++) begin : g_slot
    always_ff @(posedge clk) begin
      if (load[c]) begin
        slot_entry[c] <= head_entry[c];
      end
    end
  end

  // pairwise order and age, one cycle behind the slots
  // Slot i is earlier than slot j (i < j) when ts_j - ts_i modulo 2^48 is below 2^47, equal
  // included.
  for (genvar i = 0; i < 4; i++) begin : g_order
    logic [47:0] head_age;

    assign head_age = time_base - slot_entry[i][TS_BITS-1:0];

    always_ff @(posedge clk) begin
      old_head[i] <= head_age >= BOUND;
    end

    for (genvar j = 0; j < 4; j++) begin : g_pair
      if (i < j) begin : g_compare
        logic [47:0] ts_difference;

        assign ts_difference = slot_entry[j][TS_BITS-1:0] - slot_entry[i][TS_BITS-1:0];

        always_ff @(posedge clk) begin
          earlier_pair[i][j] <= !ts_difference[TS_BITS-1];
        end

        assign earlier[i][j] = earlier_pair[i][j];
      end else if (i > j) begin : g_mirror
        assign earlier[i][j] = !earlier_pair[j][i];
      end else begin : g_self
        assign earlier[i][j] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      changed <= 1'b1;
    end else begin
      changed <= |load || |emit;
    end
  end

  // selection
  for (genvar i = 0; i < 4; i++) begin : g_smallest
    assign smallest[i] = slot_valid[i] && &(earlier[i] | ~slot_valid);
  end

  // A slot that is changing or about to be refilled may hold the oldest summary.
  assign emit_allowed = !changed && !(|load);
  assign emit = (emit_allowed && ((&slot_valid) || |(smallest & old_head))) ? smallest : 4'd0;

  always_comb begin
    emit_entry = slot_entry[0];
    emit_channel = 2'd0;
    for (int i = 1; i < 4; i++) begin
      if (smallest[i]) begin
        emit_entry = slot_entry[i];
        emit_channel = 2'(i);
      end
    end
  end

  // merged output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= |emit;
    end
  end

  always_ff @(posedge clk) begin
    if (|emit) begin
      out_channel <= emit_channel;
      {out_duty, out_irms, out_vrms, out_power, out_ts} <= emit_entry;
    end
  end

  // checks
  logic        last_valid;
  logic [47:0] last_ts;
  logic [1:0]  last_channel;
  logic [47:0] ts_step;

  assign ts_step = out_ts - last_ts;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else if (out_valid) begin
      last_valid <= 1'b1;
      last_ts <= out_ts;
      last_channel <= out_channel;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (&ready_next);
      assert (!(|(link_valid & fifo_full)));
      if (out_valid && last_valid) begin
        assert ((ts_step != 48'd0 && !ts_step[47]) || (ts_step == 48'd0 && out_channel > last_channel));
      end
    end
  end

endmodule
