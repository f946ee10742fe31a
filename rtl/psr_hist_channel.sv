// Histogram of one channel in a 256 x 128 SRAM: four 32-bit counters per bin word.
// Each summary is queued as four bin numbers and applied as four read-modify-writes, one
// started every second cycle, with the word forwarded from the write register when the
// previous operation wrote it. A clear writes zeros for 256 cycles and a percentile scan reads
// all 256 words, and the queue waits during either. A clear waits for the update in flight,
// for a scan commanded before it, and for the summaries and host read that waited through the
// last scan or clear.
module psr_hist_channel (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         push,
  input  logic [31:0]  push_bins,
  input  logic         clear_request,
  input  logic         host_request,
  input  logic [7:0]   host_bin,
  input  logic         scan_request,
  input  logic         scan_go,
  output logic [127:0] word,
  output logic         host_done,
  output logic         scan_strobe,
  output logic         scan_ready,
  output logic         clearing,
  output logic [31:0]  hist_count
);

  localparam logic [1:0] KIND_UPDATE = 2'd0;
  localparam logic [1:0] KIND_HOST = 2'd1;
  localparam logic [1:0] KIND_SCAN = 2'd2;

  // update queue
  logic        queue_pop;
  logic [31:0] queue_head;
  logic        queue_empty;
  logic        queue_full;
  logic [4:0]  queue_count;

  psr_fifo #(
    .WIDTH (32),
    .DEPTH (16)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (push),
    .push_data (push_bins),
    .pop       (queue_pop),
    .head      (queue_head),
    .empty     (queue_empty),
    .full      (queue_full),
    .count     (queue_count)
  );

  // SRAM port, driven from flops
  logic         ram_ce;
  logic         ram_we;
  logic [7:0]   ram_addr;
  logic [127:0] ram_wdata;
  logic [127:0] ram_rdata;
  logic [127:0] read_data;

  psr_sram_256x128 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  always_ff @(posedge clk) begin
    read_data <= ram_rdata;
  end

  // operation pipeline: SRAM read, SRAM output, registered data
  logic       read_valid;
  logic [1:0] read_kind;
  logic [1:0] read_metric;
  logic       output_valid;
  logic [1:0] output_kind;
  logic [1:0] output_metric;
  logic [7:0] output_addr;
  logic       data_valid;
  logic [1:0] data_kind;
  logic [1:0] data_metric;
  logic [7:0] data_addr;

  // control state
  logic        issue_slot;
  logic        host_pending;
  logic        update_active;
  logic [1:0]  update_metric;
  logic [31:0] update_bins;
  logic        clear_pending;
  logic        clear_active;
  logic        clear_behind_scan;
  logic [4:0]  backlog;
  logic        host_held;
  logic [7:0]  clear_addr;
  logic        scan_active;
  logic [7:0]  scan_addr;
  logic        last_write_valid;
  logic [7:0]  last_write_addr;

  logic        pipeline_empty;
  logic        issue_open;
  logic        clear_hold;
  logic        hold_end;
  logic        issue_host;
  logic        issue_update;
  logic        issue_dequeue;
  logic        write_back;
  logic        clear_start;
  logic        scan_hold;
  logic        forward;
  logic [127:0] incremented;

  assign pipeline_empty = !read_valid && !output_valid && !data_valid && !update_active;

  // Reads start only in even slots, so every write-back three cycles later falls in an odd one.
  // Once the backlog is served, a pending clear stops host reads and the queue, but never the
  // rest of an update in flight, since the clear itself waits for that update. A clear behind
  // a waiting scan holds nothing, so the queue drains for the scan.
  assign issue_open = !issue_slot && !clear_active && !scan_ready && !scan_active;
  assign clear_hold = clear_pending && !clear_behind_scan && (backlog == 5'd0) && !host_held;
  assign issue_host = issue_open && !clear_hold && host_pending;
  assign issue_update = issue_open && !issue_host && update_active;
  assign issue_dequeue = issue_open && !clear_hold && !host_pending && !update_active && !queue_empty;
  assign queue_pop = issue_dequeue;

  assign write_back = data_valid && (data_kind == KIND_UPDATE);
  assign clear_start = clear_hold && pipeline_empty && !scan_ready && !scan_active;
  assign hold_end = (clear_active && clear_addr == 8'd255) || (scan_active && scan_addr == 8'd255);
  assign scan_hold = scan_request && !scan_ready && !scan_active && (!clearing || clear_behind_scan)
                  && pipeline_empty && queue_empty;

  // forwarding and increment
  assign forward = last_write_valid && (last_write_addr == data_addr);
  assign word = forward ? ram_wdata : read_data;

  always_comb begin
    incremented = word;
    case (data_metric)
      2'd0: incremented[31:0] = word[31:0] + 32'd1;
      2'd1: incremented[63:32] = word[63:32] + 32'd1;
      2'd2: incremented[95:64] = word[95:64] + 32'd1;
      default: incremented[127:96] = word[127:96] + 32'd1;
    endcase
  end

  assign host_done = data_valid && (data_kind == KIND_HOST);
  assign scan_strobe = data_valid && (data_kind == KIND_SCAN);
  assign clearing = clear_pending || clear_active;

  // SRAM port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= write_back || clear_active || scan_active || issue_host || issue_update || issue_dequeue;
      ram_we <= write_back || clear_active;
    end
  end

  always_ff @(posedge clk) begin
    if (write_back) begin
      ram_addr <= data_addr;
      ram_wdata <= incremented;
    end else if (clear_active) begin
      ram_addr <= clear_addr;
      ram_wdata <= '0;
    end else if (scan_active) begin
      ram_addr <= scan_addr;
    end else if (issue_host) begin
      ram_addr <= host_bin;
    end else if (issue_update) begin
      ram_addr <= update_bins[8*update_metric +: 8];
    end else if (issue_dequeue) begin
      ram_addr <= queue_head[7:0];
    end
  end

  // operation descriptors
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      output_valid <= 1'b0;
      data_valid <= 1'b0;
    end else begin
      read_valid <= scan_active || issue_host || issue_update || issue_dequeue;
      output_valid <= read_valid;
      data_valid <= output_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (scan_active) begin
      read_kind <= KIND_SCAN;
    end else if (issue_host) begin
      read_kind <= KIND_HOST;
    end else begin
      read_kind <= KIND_UPDATE;
    end
    if (issue_update) begin
      read_metric <= update_metric;
    end else begin
      read_metric <= 2'd0;
    end
    output_kind <= read_kind;
    output_metric <= read_metric;
    output_addr <= ram_addr;
    data_kind <= output_kind;
    data_metric <= output_metric;
    data_addr <= output_addr;
  end

  // sequencing
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_slot <= 1'b0;
      host_pending <= 1'b0;
      update_active <= 1'b0;
      update_metric <= 2'd0;
      clear_pending <= 1'b1;
      clear_active <= 1'b0;
      clear_behind_scan <= 1'b0;
      clear_addr <= 8'd0;
      backlog <= 5'd0;
      host_held <= 1'b0;
      scan_ready <= 1'b0;
      scan_active <= 1'b0;
      scan_addr <= 8'd0;
      last_write_valid <= 1'b0;
      hist_count <= 32'd0;
    end else begin
      issue_slot <= !issue_slot;

      if (host_request) begin
        host_pending <= 1'b1;
      end else if (issue_host) begin
        host_pending <= 1'b0;
      end

      if (issue_dequeue) begin
        update_active <= 1'b1;
        update_metric <= 2'd1;
        hist_count <= hist_count + 32'd1;
      end else if (issue_update) begin
        update_metric <= update_metric + 2'd1;
        if (update_metric == 2'd3) begin
          update_active <= 1'b0;
        end
      end

      // Between a scan and a clear the one commanded first goes first. Once the scan is ready,
      // the clear waits for its end and its backlog as after any pass.
      if (clear_request && !clearing) begin
        clear_behind_scan <= scan_request;
      end else if (!scan_request) begin
        clear_behind_scan <= 1'b0;
      end

      if (clear_request && !clearing) begin
        clear_pending <= 1'b1;
      end else if (clear_start) begin
        clear_pending <= 1'b0;
        clear_active <= 1'b1;
        clear_addr <= 8'd0;
        hist_count <= 32'd0;
      end else if (clear_active) begin
        clear_addr <= clear_addr + 8'd1;
        if (clear_addr == 8'd255) begin
          clear_active <= 1'b0;
        end
      end

      // What waited through a scan or a clear goes before the next clear. Holding the queue
      // for two passes back to back would take more than its 16 entries, and a waiting host
      // read would miss its answer bound.
      if (hold_end) begin
        backlog <= queue_count;
        host_held <= host_pending;
      end else begin
        if (issue_dequeue && backlog != 5'd0) begin
          backlog <= backlog - 5'd1;
        end
        if (issue_host) begin
          host_held <= 1'b0;
        end
      end

      if (scan_hold) begin
        scan_ready <= 1'b1;
      end else if (scan_ready && scan_go) begin
        scan_ready <= 1'b0;
        scan_active <= 1'b1;
        scan_addr <= 8'd0;
      end else if (scan_active) begin
        scan_addr <= scan_addr + 8'd1;
        if (scan_addr == 8'd255) begin
          scan_active <= 1'b0;
        end
      end

      if (write_back) begin
        last_write_valid <= 1'b1;
      end else if (clear_active) begin
        last_write_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue_dequeue) begin
      update_bins <= queue_head;
    end
    if (write_back) begin
      last_write_addr <= data_addr;
    end
  end

  // checks
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && queue_full));
      assert (backlog <= queue_count);
    end
  end

endmodule
