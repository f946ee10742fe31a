// raw record register, ring pointer and record count
module psr_record (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [psr_pkg::TS_BITS-1:0] timestamp,
  input  logic                        freeze,
  input  logic                        close,
  input  logic                        close_timeout,
  input  logic                        close_forced,
  input  logic [1:0]                  close_source,
  input  logic [17:0]                 length,
  input  logic [47:0]                 sum_power,
  input  logic [47:0]                 sum_volt_square,
  input  logic [47:0]                 sum_curr_square,
  input  logic [11:0]                 peak_volt,
  input  logic [11:0]                 peak_curr,
  input  logic [17:0]                 duty_count,
  output logic                        record_valid,
  output logic [255:0]                record,
  output logic                        ring_write,
  output logic [7:0]                  write_pointer,
  output logic [31:0]                 record_count
);

  import psr_pkg::*;

  always_ff @(posedge clk) begin
    if (close) begin
      record[REC_TS_LSB +: TS_BITS] <= timestamp;
      record[REC_LEN_LSB +: LEN_BITS] <= length;
      record[REC_SVI_LSB +: SUM_BITS] <= sum_power;
      record[REC_SVV_LSB +: SUM_BITS] <= sum_volt_square;
      record[REC_SII_LSB +: SUM_BITS] <= sum_curr_square;
      record[REC_PKV_LSB +: SAMPLE_BITS] <= peak_volt;
      record[REC_PKI_LSB +: SAMPLE_BITS] <= peak_curr;
      record[REC_DUTY_LSB +: LEN_BITS] <= duty_count;
      record[REC_TIMEOUT_BIT] <= close_timeout;
      record[REC_FORCED_BIT] <= close_forced;
      record[REC_SRC_LSB +: 2] <= close_source;
    end
  end

  assign ring_write = record_valid && !freeze;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
      write_pointer <= '0;
      record_count <= '0;
    end else begin
      record_valid <= close;
      if (ring_write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (record_valid) begin
        record_count <= record_count + 1'b1;
      end
    end
  end

endmodule
