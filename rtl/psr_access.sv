// Core-side engine for register requests from the AXI side.
// The AXI side holds a request level until it sees the acknowledge, and the acknowledge is
// held until the request falls, so no phase knowledge is needed for requests. Core events are
// held until the next axi_clk edge, which axi_phase announces, so each is seen exactly once.
// While the AXI domain is in reset no request is taken and a running one is finished silently.
module psr_access (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              axi_rst_n,
  input  logic              axi_phase,

  input  logic              request,
  input  logic              request_indirect,
  input  logic              request_percentile,
  input  logic              request_clear,
  input  logic              request_we,
  input  logic [14:0]       request_addr,
  input  logic [31:0]       request_wdata,
  output logic              acknowledge,
  output logic [31:0]       response_data,

  input  logic [5:0]        core_event,
  output logic [5:0]        core_event_hold,

  output logic [3:0]        cfg_req,
  output logic              cfg_we,
  output logic [11:0]       cfg_addr,
  output logic [31:0]       cfg_wdata,
  input  logic [3:0]        cfg_ack,
  input  logic [3:0][31:0]  cfg_rdata,

  output logic              pct_start,
  output logic [1:0]        pct_channel,
  output logic [3:0]        hist_clear,
  output logic              hist_read,
  output logic [1:0]        hist_read_channel,
  output logic [7:0]        hist_read_bin,
  input  logic              hist_read_done,
  input  logic [127:0]      hist_hold,
  output logic              trend_read,
  output logic [8:0]        trend_read_word,
  input  logic              trend_read_done,
  input  logic [255:0]      trend_hold
);

  localparam logic [2:0] STATE_IDLE = 3'd0;
  localparam logic [2:0] STATE_CHANNEL = 3'd1;
  localparam logic [2:0] STATE_HIST = 3'd2;
  localparam logic [2:0] STATE_TREND = 3'd3;
  localparam logic [2:0] STATE_DONE = 3'd4;

  logic [2:0]       state;
  logic             abandoned;
  logic [1:0]       target_channel;
  logic [3:0]       cfg_ack_pin;
  logic [3:0][31:0] cfg_rdata_pin;

  logic             take;
  logic [2:0]       target;
  logic [1:0]       hist_metric;
  logic [2:0]       trend_lane;
  logic             operation_end;
  logic [31:0]      end_data;

  assign take = (state == STATE_IDLE) && request && axi_rst_n;
  assign target = request_addr[14:12];
  assign hist_metric = request_addr[1:0];
  assign trend_lane = request_addr[2:0];

  // channel answer flops at the boundary
  always_ff @(posedge clk) begin
    cfg_rdata_pin <= cfg_rdata;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_pin <= '0;
    end else begin
      cfg_ack_pin <= cfg_ack;
    end
  end

  // end of a running operation
  always_comb begin
    operation_end = 1'b0;
    end_data = 32'd0;
    case (state)
      STATE_CHANNEL: begin
        operation_end = cfg_ack_pin[target_channel];
        end_data = cfg_rdata_pin[target_channel];
      end
      STATE_HIST: begin
        operation_end = hist_read_done;
        end_data = hist_hold[31:0];
      end
      STATE_TREND: begin
        operation_end = trend_read_done;
        end_data = trend_hold[31:0];
      end
      default: begin
      end
    endcase
  end

  // operation state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= STATE_IDLE;
      abandoned <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          abandoned <= 1'b0;
          if (take) begin
            if (request_indirect && target < 3'd4) begin
              state <= STATE_CHANNEL;
            end else if (request_indirect && !request_we && target == 3'd4 && hist_metric == 2'd0) begin
              state <= STATE_HIST;
            end else if (request_indirect && !request_we && target == 3'd5 && trend_lane == 3'd0) begin
              state <= STATE_TREND;
            end else begin
              state <= STATE_DONE;
              acknowledge <= 1'b1;
            end
          end
        end
        STATE_DONE: begin
          if (!request || !axi_rst_n) begin
            state <= STATE_IDLE;
            acknowledge <= 1'b0;
          end
        end
        default: begin
          if (!axi_rst_n) begin
            abandoned <= 1'b1;
          end
          if (operation_end && (abandoned || !axi_rst_n)) begin
            state <= STATE_IDLE;
          end else if (operation_end) begin
            state <= STATE_DONE;
            acknowledge <= 1'b1;
          end
        end
      endcase
    end
  end

  // response data
  always_ff @(posedge clk) begin
    if (take) begin
      response_data <= 32'd0;
      if (request_indirect && !request_we && target == 3'd4) begin
        response_data <= hist_hold[32*hist_metric +: 32];
      end
      if (request_indirect && !request_we && target == 3'd5) begin
        response_data <= trend_hold[32*trend_lane +: 32];
      end
    end else if (operation_end) begin
      response_data <= end_data;
    end
  end

  // commands and read requests, one-cycle pulses
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
      pct_start <= 1'b0;
      hist_clear <= '0;
      hist_read <= 1'b0;
      trend_read <= 1'b0;
    end else begin
      cfg_req <= '0;
      pct_start <= take && request_percentile && request_wdata[8];
      hist_clear <= (take && request_clear) ? request_wdata[3:0] : 4'd0;
      hist_read <= take && request_indirect && !request_we && target == 3'd4 && hist_metric == 2'd0;
      trend_read <= take && request_indirect && !request_we && target == 3'd5 && trend_lane == 3'd0;
      if (take && request_indirect && target < 3'd4) begin
        cfg_req[target[1:0]] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      target_channel <= target[1:0];
      cfg_we <= request_we;
      cfg_addr <= request_addr[11:0];
      cfg_wdata <= request_wdata;
      pct_channel <= request_wdata[1:0];
      hist_read_channel <= request_addr[11:10];
      hist_read_bin <= request_addr[9:2];
      trend_read_word <= request_addr[11:3];
    end
  end

  // core events held for the next axi_clk edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_event_hold <= '0;
    end else begin
      core_event_hold <= core_event | (core_event_hold & {6{!axi_phase}});
    end
  end

endmodule
