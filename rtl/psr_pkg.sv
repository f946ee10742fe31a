// Dugong-PSR shared sizes and formats
package psr_pkg;

  // sample lanes per channel
  localparam int LANES = 4;
  localparam int SAMPLE_BITS = 12;
  localparam int WORD_BITS = LANES * 2 * SAMPLE_BITS;

  // time base
  localparam int TS_BITS = 48;

  // raw record, 256 bits
  localparam int REC_TS_LSB = 0;
  localparam int REC_LEN_LSB = 48;
  localparam int REC_SVI_LSB = 66;
  localparam int REC_SVV_LSB = 114;
  localparam int REC_SII_LSB = 162;
  localparam int REC_PKV_LSB = 210;
  localparam int REC_PKI_LSB = 222;
  localparam int REC_DUTY_LSB = 234;
  localparam int REC_TIMEOUT_BIT = 252;
  localparam int REC_FORCED_BIT = 253;
  localparam int REC_SRC_LSB = 254;

  localparam int LEN_BITS = 18;
  localparam int SUM_BITS = 48;

  // summary, 128 bits
  localparam int SUM_TS_LSB = 0;
  localparam int SUM_CHAN_LSB = 48;
  localparam int SUM_LEN_LSB = 50;
  localparam int SUM_POWER_LSB = 68;
  localparam int SUM_VRMS_LSB = 92;
  localparam int SUM_IRMS_LSB = 104;
  localparam int SUM_DUTY_LSB = 116;
  localparam int SUM_TIMEOUT_BIT = 126;
  localparam int SUM_FORCED_BIT = 127;

  localparam int POWER_BITS = 24;
  localparam int RMS_BITS = 12;
  localparam int DUTY_BITS = 10;

  // merge latency bound in clocks
  localparam int MERGE_BOUND = 192;

  // holdoff floor in clocks
  localparam int MIN_HOLDOFF = 32;

endpackage
