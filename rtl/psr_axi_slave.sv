// AXI4-Lite slave and register bank on axi_clk.
// One transaction is served at a time. A read and a write that are accepted at the same edge
// are served read first. Accesses to IND_DATA, PCT_CMD and HIST_CLEAR become one request to
// the core side, held until the core acknowledges it or core_ready falls (SLVERR).
module psr_axi_slave (
  input  logic             axi_clk,
  input  logic             rst_n,

  input  logic             s_axi_awvalid,
  output logic             s_axi_awready,
  input  logic [11:0]      s_axi_awaddr,
  input  logic             s_axi_wvalid,
  output logic             s_axi_wready,
  input  logic [31:0]      s_axi_wdata,
  output logic             s_axi_bvalid,
  input  logic             s_axi_bready,
  output logic [1:0]       s_axi_bresp,
  input  logic             s_axi_arvalid,
  output logic             s_axi_arready,
  input  logic [11:0]      s_axi_araddr,
  output logic             s_axi_rvalid,
  input  logic             s_axi_rready,
  output logic [31:0]      s_axi_rdata,
  output logic [1:0]       s_axi_rresp,

  input  logic             core_ready,
  input  logic             pct_busy,
  input  logic [3:0]       clearing,
  input  logic [3:0]       pct_valid,
  input  logic [47:0]      sync_time,
  input  logic [31:0]      sync_count,
  input  logic [3:0][31:0] pct_result,
  input  logic [3:0][31:0] hist_count,
  input  logic [31:0]      trend_last,

  input  logic [5:0]       irq_status,
  input  logic [5:0]       irq_enable,
  output logic             irq_status_write,
  output logic             irq_enable_write,
  output logic [5:0]       irq_write_data,

  output logic [3:0][28:0] bin_map,
  output logic [31:0]      pct_cfg,
  output logic [4:0]       trend_cfg,
  output logic             trend_cfg_write,

  output logic             request,
  output logic             request_indirect,
  output logic             request_percentile,
  output logic             request_clear,
  output logic             request_we,
  output logic [14:0]      request_addr,
  output logic [31:0]      request_wdata,
  input  logic             acknowledge,
  input  logic [31:0]      response_data
);

  // word addresses
  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE = 10'h003;
  localparam logic [9:0] ADDR_SYNC_TIME_LO = 10'h004;
  localparam logic [9:0] ADDR_SYNC_TIME_HI = 10'h005;
  localparam logic [9:0] ADDR_SYNC_COUNT = 10'h006;
  localparam logic [9:0] ADDR_BIN_MAP0 = 10'h008;
  localparam logic [9:0] ADDR_BIN_MAP1 = 10'h009;
  localparam logic [9:0] ADDR_BIN_MAP2 = 10'h00A;
  localparam logic [9:0] ADDR_BIN_MAP3 = 10'h00B;
  localparam logic [9:0] ADDR_PCT_CFG = 10'h00C;
  localparam logic [9:0] ADDR_PCT_CMD = 10'h00D;
  localparam logic [9:0] ADDR_HIST_CLEAR = 10'h00E;
  localparam logic [9:0] ADDR_TREND_CFG = 10'h00F;
  localparam logic [9:0] ADDR_PCT_RESULT0 = 10'h010;
  localparam logic [9:0] ADDR_PCT_RESULT1 = 10'h011;
  localparam logic [9:0] ADDR_PCT_RESULT2 = 10'h012;
  localparam logic [9:0] ADDR_PCT_RESULT3 = 10'h013;
  localparam logic [9:0] ADDR_HIST_COUNT0 = 10'h014;
  localparam logic [9:0] ADDR_HIST_COUNT1 = 10'h015;
  localparam logic [9:0] ADDR_HIST_COUNT2 = 10'h016;
  localparam logic [9:0] ADDR_HIST_COUNT3 = 10'h017;
  localparam logic [9:0] ADDR_TREND_LAST = 10'h018;
  localparam logic [9:0] ADDR_IND_ADDR = 10'h01C;
  localparam logic [9:0] ADDR_IND_DATA = 10'h01D;

  localparam logic [31:0] ID_VALUE = 32'h5053_5201;
  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam logic [1:0] RESP_SLVERR = 2'b10;

  // states
  localparam logic [1:0] STATE_IDLE = 2'd0;
  localparam logic [1:0] STATE_CORE = 2'd1;
  localparam logic [1:0] STATE_READ_RESP = 2'd2;
  localparam logic [1:0] STATE_WRITE_RESP = 2'd3;

  logic [1:0]  state;
  logic [1:0]  state_next;
  logic        read_pending;
  logic        read_pending_next;
  logic [11:0] read_addr;
  logic        write_addr_pending;
  logic        write_addr_pending_next;
  logic [11:0] write_addr;
  logic        write_data_pending;
  logic        write_data_pending_next;
  logic [31:0] write_data;
  logic        current_read;

  logic        serve_read;
  logic        serve_write;
  logic [11:0] serve_addr;
  logic [9:0]  serve_word;
  logic        misaligned;
  logic        core_area;
  logic        core_operation;
  logic        reject;
  logic        start_core;
  logic        local_write;
  logic        core_done;
  logic        core_error;

  logic [14:0] ind_addr;
  logic [31:0] read_value;

  // accept
  always_ff @(posedge axi_clk) begin
    if (s_axi_arready && s_axi_arvalid) begin
      read_addr <= s_axi_araddr;
    end
    if (s_axi_awready && s_axi_awvalid) begin
      write_addr <= s_axi_awaddr;
    end
    if (s_axi_wready && s_axi_wvalid) begin
      write_data <= s_axi_wdata;
    end
  end

  // decode of the access being served
  assign serve_read = (state == STATE_IDLE) && read_pending;
  assign serve_write = (state == STATE_IDLE) && !read_pending && write_addr_pending && write_data_pending;
  assign serve_addr = read_pending ? read_addr : write_addr;
  assign serve_word = serve_addr[11:2];
  assign misaligned = (serve_addr[1:0] != 2'b00);

  always_comb begin
    core_area = 1'b0;
    if (serve_word >= ADDR_SYNC_TIME_LO && serve_word <= ADDR_SYNC_COUNT) begin
      core_area = 1'b1;
    end
    if (serve_word >= ADDR_PCT_RESULT0 && serve_word <= ADDR_IND_DATA) begin
      core_area = 1'b1;
    end
    if (serve_write && (serve_word == ADDR_PCT_CMD || serve_word == ADDR_HIST_CLEAR)) begin
      core_area = 1'b1;
    end
  end

  assign core_operation = (serve_word == ADDR_IND_DATA)
                       || (serve_write && serve_word == ADDR_PCT_CMD)
                       || (serve_write && serve_word == ADDR_HIST_CLEAR);
  assign reject = misaligned || (core_area && !core_ready);

  // A core request waits until the acknowledge of the previous one has fallen.
  assign start_core = (serve_read || serve_write) && !reject && core_operation && !acknowledge;
  assign local_write = serve_write && !reject && !core_operation;
  assign core_done = (state == STATE_CORE) && core_ready && acknowledge;
  assign core_error = (state == STATE_CORE) && !core_ready;

  // transaction state
  always_comb begin
    state_next = state;
    read_pending_next = read_pending;
    write_addr_pending_next = write_addr_pending;
    write_data_pending_next = write_data_pending;

    if (s_axi_arready && s_axi_arvalid) begin
      read_pending_next = 1'b1;
    end
    if (s_axi_awready && s_axi_awvalid) begin
      write_addr_pending_next = 1'b1;
    end
    if (s_axi_wready && s_axi_wvalid) begin
      write_data_pending_next = 1'b1;
    end

    case (state)
      STATE_IDLE: begin
        if (serve_read && (reject || !core_operation)) begin
          state_next = STATE_READ_RESP;
          read_pending_next = 1'b0;
        end else if (serve_write && (reject || !core_operation)) begin
          state_next = STATE_WRITE_RESP;
          write_addr_pending_next = 1'b0;
          write_data_pending_next = 1'b0;
        end else if (start_core) begin
          state_next = STATE_CORE;
        end
      end
      STATE_CORE: begin
        if (core_done || core_error) begin
          if (current_read) begin
            state_next = STATE_READ_RESP;
            read_pending_next = 1'b0;
          end else begin
            state_next = STATE_WRITE_RESP;
            write_addr_pending_next = 1'b0;
            write_data_pending_next = 1'b0;
          end
        end
      end
      STATE_READ_RESP: begin
        if (s_axi_rready) begin
          state_next = STATE_IDLE;
        end
      end
      default: begin
        if (s_axi_bready) begin
          state_next = STATE_IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      read_pending <= 1'b0;
      write_addr_pending <= 1'b0;
      write_data_pending <= 1'b0;
      s_axi_arready <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
    end else begin
      state <= state_next;
      read_pending <= read_pending_next;
      write_addr_pending <= write_addr_pending_next;
      write_data_pending <= write_data_pending_next;
      s_axi_arready <= (state_next == STATE_IDLE) && !read_pending_next
                    && !write_addr_pending_next && !write_data_pending_next;
      s_axi_awready <= (state_next == STATE_IDLE) && !read_pending_next && !write_addr_pending_next;
      s_axi_wready <= (state_next == STATE_IDLE) && !read_pending_next && !write_data_pending_next;
    end
  end

  // core request
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      current_read <= 1'b0;
      request_indirect <= 1'b0;
      request_percentile <= 1'b0;
      request_clear <= 1'b0;
    end else begin
      if (start_core) begin
        request <= 1'b1;
        current_read <= serve_read;
        request_indirect <= (serve_word == ADDR_IND_DATA);
        request_percentile <= (serve_word == ADDR_PCT_CMD);
        request_clear <= (serve_word == ADDR_HIST_CLEAR);
      end else if (core_done || core_error) begin
        request <= 1'b0;
      end
    end
  end

  assign request_we = !current_read;
  assign request_addr = ind_addr;
  assign request_wdata = write_data;

  // read data
  always_comb begin
    read_value = 32'd0;
    case (read_addr[11:2])
      ADDR_ID: read_value = ID_VALUE;
      ADDR_STATUS: read_value = {22'd0, pct_valid, clearing, pct_busy, core_ready};
      ADDR_IRQ_STATUS: read_value = {26'd0, irq_status};
      ADDR_IRQ_ENABLE: read_value = {26'd0, irq_enable};
      ADDR_SYNC_TIME_LO: read_value = sync_time[31:0];
      ADDR_SYNC_TIME_HI: read_value = {16'd0, sync_time[47:32]};
      ADDR_SYNC_COUNT: read_value = sync_count;
      ADDR_BIN_MAP0: read_value = {3'd0, bin_map[0]};
      ADDR_BIN_MAP1: read_value = {3'd0, bin_map[1]};
      ADDR_BIN_MAP2: read_value = {3'd0, bin_map[2]};
      ADDR_BIN_MAP3: read_value = {3'd0, bin_map[3]};
      ADDR_PCT_CFG: read_value = pct_cfg;
      ADDR_TREND_CFG: read_value = {27'd0, trend_cfg};
      ADDR_PCT_RESULT0: read_value = pct_result[0];
      ADDR_PCT_RESULT1: read_value = pct_result[1];
      ADDR_PCT_RESULT2: read_value = pct_result[2];
      ADDR_PCT_RESULT3: read_value = pct_result[3];
      ADDR_HIST_COUNT0: read_value = hist_count[0];
      ADDR_HIST_COUNT1: read_value = hist_count[1];
      ADDR_HIST_COUNT2: read_value = hist_count[2];
      ADDR_HIST_COUNT3: read_value = hist_count[3];
      ADDR_TREND_LAST: read_value = trend_last;
      ADDR_IND_ADDR: read_value = {17'd0, ind_addr};
      default: read_value = 32'd0;
    endcase
  end

  // responses
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      s_axi_rvalid <= 1'b0;
      s_axi_rresp <= RESP_OKAY;
      s_axi_bvalid <= 1'b0;
      s_axi_bresp <= RESP_OKAY;
    end else begin
      if (serve_read && reject) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESP_SLVERR;
      end else if (serve_read && !core_operation) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESP_OKAY;
      end else if (current_read && core_error) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESP_SLVERR;
      end else if (current_read && core_done) begin
        s_axi_rvalid <= 1'b1;
        s_axi_rresp <= RESP_OKAY;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end

      if (serve_write && reject) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_SLVERR;
      end else if (serve_write && !core_operation) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_OKAY;
      end else if (!current_read && core_error) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_SLVERR;
      end else if (!current_read && core_done) begin
        s_axi_bvalid <= 1'b1;
        s_axi_bresp <= RESP_OKAY;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end
    end
  end

  always_ff @(posedge axi_clk) begin
    if (serve_read && reject) begin
      s_axi_rdata <= 32'd0;
    end else if (serve_read && !core_operation) begin
      s_axi_rdata <= read_value;
    end else if (core_error) begin
      s_axi_rdata <= 32'd0;
    end else if (core_done) begin
      s_axi_rdata <= response_data;
    end
  end

  // register bank
  always_ff @(posedge axi_clk) begin
    if (!rst_n) begin
      bin_map <= '0;
      pct_cfg <= 32'h8080_8080;
      trend_cfg <= 5'd10;
      trend_cfg_write <= 1'b0;
      ind_addr <= '0;
    end else begin
      trend_cfg_write <= local_write && (serve_word == ADDR_TREND_CFG);
      if (local_write) begin
        case (serve_word)
          ADDR_BIN_MAP0: bin_map[0] <= write_data[28:0];
          ADDR_BIN_MAP1: bin_map[1] <= write_data[28:0];
          ADDR_BIN_MAP2: bin_map[2] <= write_data[28:0];
          ADDR_BIN_MAP3: bin_map[3] <= write_data[28:0];
          ADDR_PCT_CFG: pct_cfg <= write_data;
          ADDR_TREND_CFG: trend_cfg <= write_data[4:0];
          ADDR_IND_ADDR: ind_addr <= write_data[14:0];
          default: begin
          end
        endcase
      end
      if (core_done && request_indirect) begin
        ind_addr[11:0] <= ind_addr[11:0] + 12'd1;
      end
    end
  end

  assign irq_status_write = local_write && (serve_word == ADDR_IRQ_STATUS);
  assign irq_enable_write = local_write && (serve_word == ADDR_IRQ_ENABLE);
  assign irq_write_data = write_data[5:0];

endmodule
