// Channel registers on the configuration bus.
// Requests and answers pass through port flops on both sides. Register
// accesses answer one clock after the request flop, ring reads when the ring
// has fetched the word, and a read of SUMMARY0 copies the last summary into a
// holding register for SUMMARY1 to SUMMARY3.
module psr_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,
  input  logic [31:0]  record_count,
  input  logic [7:0]   write_pointer,
  input  logic [127:0] summary,
  output logic         ring_read,
  output logic [10:0]  ring_address,
  input  logic         ring_ack,
  input  logic [31:0]  ring_data,
  output logic         enable,
  output logic         detect_curr,
  output logic [1:0]   source,
  output logic         freeze,
  output logic [11:0]  threshold_high,
  output logic [11:0]  threshold_low,
  output logic [15:0]  holdoff,
  output logic [14:0]  timeout,
  output logic [11:0]  duty_threshold
);

  localparam logic [11:0] ADDR_CTRL = 12'h000;
  localparam logic [11:0] ADDR_THRESH = 12'h001;
  localparam logic [11:0] ADDR_HOLDOFF = 12'h002;
  localparam logic [11:0] ADDR_TIMEOUT = 12'h003;
  localparam logic [11:0] ADDR_DUTY_TH = 12'h004;
  localparam logic [11:0] ADDR_RECORDS = 12'h005;
  localparam logic [11:0] ADDR_WRPTR = 12'h006;
  localparam logic [11:0] ADDR_SUMMARY0 = 12'h008;
  localparam logic [11:0] ADDR_SUMMARY1 = 12'h009;
  localparam logic [11:0] ADDR_SUMMARY2 = 12'h00A;
  localparam logic [11:0] ADDR_SUMMARY3 = 12'h00B;

  localparam logic [15:0] HOLDOFF_FLOOR = 16'(psr_pkg::MIN_HOLDOFF);
  localparam logic [14:0] TIMEOUT_FLOOR = 15'(psr_pkg::MIN_HOLDOFF);

  // port flops
  logic        request;
  logic        write;
  logic [11:0] address;
  logic [31:0] write_data;

  always_ff @(posedge clk) begin
    request <= cfg_req;
    write <= cfg_we;
    address <= cfg_addr;
    write_data <= cfg_wdata;
  end

  logic in_ring;
  logic register_write;
  logic register_read;

  assign in_ring = address[11];
  assign register_write = request && write;
  assign register_read = request && !write && !in_ring;
  assign ring_read = request && !write && in_ring;
  assign ring_address = address[10:0];

  // writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      detect_curr <= 1'b0;
      source <= '0;
      freeze <= 1'b0;
      threshold_high <= '0;
      threshold_low <= '0;
      holdoff <= HOLDOFF_FLOOR;
      timeout <= 15'd16384;
      duty_threshold <= '0;
    end else if (register_write) begin
      case (address)
        ADDR_CTRL: begin
          enable <= write_data[0];
          detect_curr <= write_data[1];
          source <= write_data[3:2];
          freeze <= write_data[4];
        end
        ADDR_THRESH: begin
          threshold_high <= write_data[11:0];
          threshold_low <= write_data[27:16];
        end
        ADDR_HOLDOFF: begin
          holdoff <= (write_data[15:0] < HOLDOFF_FLOOR) ? HOLDOFF_FLOOR : write_data[15:0];
        end
        ADDR_TIMEOUT: begin
          timeout <= (write_data[14:0] < TIMEOUT_FLOOR) ? TIMEOUT_FLOOR : write_data[14:0];
        end
        ADDR_DUTY_TH: begin
          duty_threshold <= write_data[11:0];
        end
        default: begin
        end
      endcase
    end
  end

  // summary holding register
  logic [127:32] summary_hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_hold <= '0;
    end else if (register_read && address == ADDR_SUMMARY0) begin
      summary_hold <= summary[127:32];
    end
  end

  // read data
  logic [31:0] read_value;

  always_comb begin
    case (address)
      ADDR_CTRL: read_value = {27'd0, freeze, source, detect_curr, enable};
      ADDR_THRESH: read_value = {4'd0, threshold_low, 4'd0, threshold_high};
      ADDR_HOLDOFF: read_value = {16'd0, holdoff};
      ADDR_TIMEOUT: read_value = {17'd0, timeout};
      ADDR_DUTY_TH: read_value = {20'd0, duty_threshold};
      ADDR_RECORDS: read_value = record_count;
      ADDR_WRPTR: read_value = {24'd0, write_pointer};
      ADDR_SUMMARY0: read_value = summary[31:0];
      ADDR_SUMMARY1: read_value = summary_hold[63:32];
      ADDR_SUMMARY2: read_value = summary_hold[95:64];
      ADDR_SUMMARY3: read_value = summary_hold[127:96];
      default: read_value = '0;
    endcase
  end

  // answer flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= register_write || register_read || ring_ack;
      if (ring_ack) begin
        cfg_rdata <= ring_data;
      end else if (register_read) begin
        cfg_rdata <= read_value;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
