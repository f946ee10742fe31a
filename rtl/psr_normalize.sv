// Normalizer for mean power, Vrms, Irms and duty, one record per 32 clocks.
// Four restoring dividers take one quotient bit per clock (23 clocks), then two
// digit-by-digit square roots take one root bit per clock (12 clocks). The two
// halves run as a two-stage pipeline. The dividers read the divisor and the
// sign from the record register, which holds still until the next close.
module psr_normalize (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [1:0]                  channel,
  input  logic                        start,
  input  logic [255:0]                record,
  output logic                        summary_valid,
  output logic [127:0]                summary
);

  import psr_pkg::*;

  localparam int QUOTIENT_BITS = 23;
  localparam int DIVIDEND_BITS = LEN_BITS + QUOTIENT_BITS;
  localparam int DIVIDERS = 4;
  localparam int ROOT_BITS = RMS_BITS;

  // record fields
  logic [TS_BITS-1:0]  record_ts;
  logic [LEN_BITS-1:0] record_length;
  logic [SUM_BITS-1:0] record_power;
  logic [SUM_BITS-1:0] record_volt;
  logic [SUM_BITS-1:0] record_curr;
  logic [LEN_BITS-1:0] record_duty;
  logic                record_timeout;
  logic                record_forced;

  assign record_ts = record[REC_TS_LSB +: TS_BITS];
  assign record_length = record[REC_LEN_LSB +: LEN_BITS];
  assign record_power = record[REC_SVI_LSB +: SUM_BITS];
  assign record_volt = record[REC_SVV_LSB +: SUM_BITS];
  assign record_curr = record[REC_SII_LSB +: SUM_BITS];
  assign record_duty = record[REC_DUTY_LSB +: LEN_BITS];
  assign record_timeout = record[REC_TIMEOUT_BIT];
  assign record_forced = record[REC_FORCED_BIT];

  // dividend of each divider, below length * 2^23
  logic [SUM_BITS-1:0]                    power_magnitude;
  logic [DIVIDERS-1:0][DIVIDEND_BITS-1:0] dividend;

  assign power_magnitude = record_power[SUM_BITS-1] ? -record_power : record_power;
  assign dividend[0] = power_magnitude[DIVIDEND_BITS-1:0];
  assign dividend[1] = record_volt[DIVIDEND_BITS-1:0];
  assign dividend[2] = record_curr[DIVIDEND_BITS-1:0];
  assign dividend[3] = DIVIDEND_BITS'({record_duty, 10'd0});

  // divider sequence
  logic       load;
  logic       divide_busy;
  logic [4:0] divide_count;
  logic       divide_done;

  assign divide_done = divide_busy && (divide_count == 5'd0);

  // The wide divider load hangs on its own strobe, one clock after the start.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load <= 1'b0;
    end else begin
      load <= start;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_busy <= 1'b0;
      divide_count <= '0;
    end else begin
      if (load) begin
        divide_busy <= 1'b1;
        divide_count <= 5'(QUOTIENT_BITS);
      end else if (divide_done) begin
        divide_busy <= 1'b0;
      end else if (divide_busy) begin
        divide_count <= divide_count - 1'b1;
      end
    end
  end

  // restoring dividers
  logic [DIVIDERS-1:0][QUOTIENT_BITS-1:0] quotient;

  for (genvar unit = 0; unit < DIVIDERS; unit++) begin : g_divider
    logic [LEN_BITS-1:0]      remainder;
    logic [QUOTIENT_BITS-1:0] shift;
    logic [LEN_BITS:0]        trial;
    logic [LEN_BITS+1:0]      difference;
    logic                     fits;

    // the borrow of one subtract gives the quotient bit
    assign trial = {remainder, shift[QUOTIENT_BITS-1]};
    assign difference = {1'b0, trial} - {2'b00, record_length};
    assign fits = !difference[LEN_BITS+1];

    always_ff @(posedge clk) begin
      if (load) begin
        remainder <= dividend[unit][DIVIDEND_BITS-1:QUOTIENT_BITS];
        shift <= dividend[unit][QUOTIENT_BITS-1:0];
      end else if (divide_busy && !divide_done) begin
        remainder <= fits ? difference[LEN_BITS-1:0] : trial[LEN_BITS-1:0];
        shift <= {shift[QUOTIENT_BITS-2:0], fits};
      end
    end

    assign quotient[unit] = shift;
  end

  // square-root stage load
  logic                  empty_cycle;
  logic [POWER_BITS-1:0] power_quotient;

  assign empty_cycle = (record_length == '0);
  assign power_quotient = POWER_BITS'(quotient[0]);

  logic                  root_busy;
  logic [3:0]            root_count;
  logic                  root_done;
  logic [TS_BITS-1:0]    out_ts;
  logic [LEN_BITS-1:0]   out_length;
  logic [POWER_BITS-1:0] out_power;
  logic [DUTY_BITS-1:0]  out_duty;
  logic                  out_timeout;
  logic                  out_forced;

  assign root_done = root_busy && (root_count == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_busy <= 1'b0;
      root_count <= '0;
    end else begin
      if (divide_done) begin
        root_busy <= 1'b1;
        root_count <= 4'(ROOT_BITS);
      end else if (root_done) begin
        root_busy <= 1'b0;
      end else if (root_busy) begin
        root_count <= root_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (divide_done) begin
      out_ts <= record_ts;
      out_length <= record_length;
      out_timeout <= record_timeout;
      out_forced <= record_forced;
      if (empty_cycle) begin
        out_power <= '0;
        out_duty <= '0;
      end else begin
        out_power <= record_power[SUM_BITS-1] ? -power_quotient : power_quotient;
        out_duty <= (|quotient[3][QUOTIENT_BITS-1:DUTY_BITS]) ? '1 : quotient[3][DUTY_BITS-1:0];
      end
    end
  end

  // square roots of the mean squares
  logic [1:0][ROOT_BITS-1:0] root;

  for (genvar unit = 0; unit < 2; unit++) begin : g_root
    logic [2*ROOT_BITS-1:0] radicand;
    logic [ROOT_BITS+1:0]   remainder;
    logic [ROOT_BITS+3:0]   trial;
    logic [ROOT_BITS+4:0]   difference;
    logic                   fits;

    assign trial = {remainder, radicand[2*ROOT_BITS-1 -: 2]};
    assign difference = {1'b0, trial} - (ROOT_BITS+5)'({root[unit], 2'b01});
    assign fits = !difference[ROOT_BITS+4];

    always_ff @(posedge clk) begin
      if (divide_done) begin
        radicand <= empty_cycle ? '0 : (2*ROOT_BITS)'(quotient[unit+1]);
        remainder <= '0;
        root[unit] <= '0;
      end else if (root_busy && !root_done) begin
        radicand <= radicand << 2;
        remainder <= fits ? difference[ROOT_BITS+1:0] : trial[ROOT_BITS+1:0];
        root[unit] <= {root[unit][ROOT_BITS-2:0], fits};
      end
    end
  end

  // summary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      summary_valid <= 1'b0;
    end else begin
      summary_valid <= root_done;
    end
  end

  assign summary[SUM_TS_LSB +: TS_BITS] = out_ts;
  assign summary[SUM_CHAN_LSB +: 2] = channel;
  assign summary[SUM_LEN_LSB +: LEN_BITS] = out_length;
  assign summary[SUM_POWER_LSB +: POWER_BITS] = out_power;
  assign summary[SUM_VRMS_LSB +: RMS_BITS] = root[0];
  assign summary[SUM_IRMS_LSB +: RMS_BITS] = root[1];
  assign summary[SUM_DUTY_LSB +: DUTY_BITS] = out_duty;
  assign summary[SUM_TIMEOUT_BIT] = out_timeout;
  assign summary[SUM_FORCED_BIT] = out_forced;

endmodule
