// Cycle accounting on the selected marker, in three stages.
// The decision stage picks the source channel's marker, applies the holdoff
// and the timeout and decides, for the word that arrived with that marker,
// which lanes go to the open cycle and which start the next one. The part stage
// adds up those two lane groups in carry-save form, and the accumulate stage
// folds the first group into the running sums with one add and reloads them
// from the second group when a cycle closes or opens.
module psr_accum #(
  parameter int LANES = psr_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4*LANES-1:0]     mark_in,
  input  logic                   enable,
  input  logic [1:0]             source,
  input  logic [15:0]            holdoff,
  input  logic [14:0]            timeout,
  input  logic                   next_valid,
  input  logic [LANES-1:0][23:0] power,
  input  logic [LANES-1:0][22:0] volt_square,
  input  logic [LANES-1:0][22:0] curr_square,
  input  logic [LANES-1:0][11:0] volt_magnitude,
  input  logic [LANES-1:0][11:0] curr_magnitude,
  input  logic [LANES-1:0]       duty_high,
  output logic                   close,
  output logic                   close_timeout,
  output logic                   close_forced,
  output logic [1:0]             close_source,
  output logic [17:0]            length,
  output logic [47:0]            sum_power,
  output logic [47:0]            sum_volt_square,
  output logic [47:0]            sum_curr_square,
  output logic [11:0]            peak_volt,
  output logic [11:0]            peak_curr,
  output logic [17:0]            duty_count
);

  localparam int COUNT_BITS = $clog2(LANES + 1);
  localparam int POWER_BITS = 24 + $clog2(LANES);
  localparam int SQUARE_BITS = 23 + $clog2(LANES);

  // largest taken lane, all pairs compared at once
  function automatic logic [11:0] lane_max (
    input logic [LANES-1:0]       take,
    input logic [LANES-1:0][11:0] value
  );
    logic [LANES-1:0] wins;
    logic [11:0]      result;

    result = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      wins[lane] = take[lane];
      for (int other = 0; other < LANES; other++) begin
        if (take[other] && value[lane] < value[other]) begin
          wins[lane] = 1'b0;
        end
      end
      result = result | ({12{wins[lane]}} & value[lane]);
    end
    return result;
  endfunction

  // rows left after a number of carry-save levels
  function automatic int rows_after (
    input int levels
  );
    int rows;

    rows = LANES;
    for (int level = 0; level < levels; level++) begin
      rows = (rows / 3) * 2 + rows % 3;
    end
    return rows;
  endfunction

  function automatic int tree_levels ();
    int levels;

    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic logic [11:0] max2 (
    input logic [11:0] a,
    input logic [11:0] b
  );
    return (a > b) ? a : b;
  endfunction

  // decision stage
  logic [LANES-1:0] marker;
  logic [LANES-1:0] below_marker;

  assign marker = mark_in[LANES*source +: LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_below
    assign below_marker[lane] = |(marker >> (lane + 1));
  end

  logic        cycle_open;
  logic [1:0]  cycle_source;
  logic        force_pending;
  logic [15:0] since_event;
  logic [14:0] cycle_age;

  logic ready;
  logic expired;
  logic marked;
  logic force_close;
  logic take_forced;
  logic take_marker;
  logic take_timeout;
  logic take_event;

  // at or past the timeout, so that a lowered TIMEOUT still ends the cycle
  assign ready = since_event >= holdoff;
  assign expired = cycle_open && (cycle_age >= timeout);
  assign marked = enable && (|marker) && ready;
  assign force_close = cycle_open && (force_pending || !enable || (source != cycle_source));

  // A pending forced close also goes at a timeout, to avoid opening a new
  // cycle on a disabled channel or an abandoned source.
  assign take_forced = force_close && (ready || expired);
  assign take_marker = !force_close && marked;
  assign take_timeout = cycle_open && !force_close && !marked && expired;
  assign take_event = take_forced || take_marker || take_timeout;

  // cycle state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_open <= 1'b0;
      cycle_source <= '0;
      force_pending <= 1'b0;
      since_event <= '1;
      cycle_age <= '0;
    end else begin
      if (take_forced) begin
        cycle_open <= 1'b0;
      end else if (take_marker) begin
        cycle_open <= 1'b1;
      end
      if (take_marker) begin
        cycle_source <= source;
      end
      force_pending <= force_close && !take_forced;
      if (take_event) begin
        since_event <= 16'd1;
      end else if (since_event != '1) begin
        since_event <= since_event + 1'b1;
      end
      if (take_marker || take_timeout) begin
        cycle_age <= 15'd1;
      end else if (cycle_age != '1) begin
        cycle_age <= cycle_age + 1'b1;
      end
    end
  end

  // closes at least 32 clocks apart
  always @(posedge clk) begin
    if (rst_n && take_event) begin
      assert (since_event >= 16'(psr_pkg::MIN_HOLDOFF));
    end
  end

  // valid lanes of this word for the open and the next cycle
  logic [LANES-1:0] step_current;
  logic [LANES-1:0] step_next;
  logic             step_restart;
  logic             step_close;
  logic             step_timeout;
  logic             step_forced;
  logic [1:0]       step_source;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_current <= '0;
      step_next <= '0;
      step_restart <= 1'b0;
      step_close <= 1'b0;
      step_timeout <= 1'b0;
      step_forced <= 1'b0;
      step_source <= '0;
    end else begin
      if (!cycle_open || take_forced || take_timeout) begin
        step_current <= '0;
      end else if (take_marker) begin
        step_current <= below_marker & {LANES{next_valid}};
      end else begin
        step_current <= {LANES{next_valid}};
      end
      if (take_marker) begin
        step_next <= ~below_marker & {LANES{next_valid}};
      end else if (take_timeout) begin
        step_next <= {LANES{next_valid}};
      end else begin
        step_next <= '0;
      end
      step_restart <= take_event;
      step_close <= cycle_open && take_event;
      step_timeout <= take_timeout;
      step_forced <= take_forced;
      step_source <= source;
    end
  end

  // part stage
  localparam int SUMS = 6;
  localparam int LEVELS = tree_levels();

  logic part_load;

  assign part_load = step_restart || (|step_current);

  // lane terms of the six sums: open cycle, then next cycle, for v*i, v^2, i^2
  logic [SUMS-1:0][LANES-1:0][POWER_BITS-1:0] term;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_terms
    assign term[0][lane] = step_current[lane] ? POWER_BITS'($signed(power[lane])) : '0;
    assign term[1][lane] = step_next[lane] ? POWER_BITS'($signed(power[lane])) : '0;
    assign term[2][lane] = step_current[lane] ? POWER_BITS'(volt_square[lane]) : '0;
    assign term[3][lane] = step_next[lane] ? POWER_BITS'(volt_square[lane]) : '0;
    assign term[4][lane] = step_current[lane] ? POWER_BITS'(curr_square[lane]) : '0;
    assign term[5][lane] = step_next[lane] ? POWER_BITS'(curr_square[lane]) : '0;
  end

  // carry-save trees, one add each
  logic [SUMS-1:0][POWER_BITS-1:0] lane_sum;

  for (genvar sum = 0; sum < SUMS; sum++) begin : g_sum
    logic [LEVELS:0][LANES-1:0][POWER_BITS-1:0] row;

    assign row[0] = term[sum];

    for (genvar level = 0; level < LEVELS; level++) begin : g_level
      localparam int ROWS = rows_after(level);
      localparam int GROUPS = ROWS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_csa
        logic [POWER_BITS-1:0] a;
        logic [POWER_BITS-1:0] b;
        logic [POWER_BITS-1:0] c;

        assign a = row[level][3*group];
        assign b = row[level][3*group+1];
        assign c = row[level][3*group+2];
        assign row[level+1][2*group] = a ^ b ^ c;
        assign row[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar rest = 0; rest < ROWS % 3; rest++) begin : g_pass
        assign row[level+1][2*GROUPS+rest] = row[level][3*GROUPS+rest];
      end

      for (genvar unused = 2 * GROUPS + ROWS % 3; unused < LANES; unused++) begin : g_unused
        assign row[level+1][unused] = '0;
      end
    end

    assign lane_sum[sum] = row[LEVELS][0] + row[LEVELS][1];
  end

  // lane counts
  logic [COUNT_BITS-1:0] current_count;
  logic [COUNT_BITS-1:0] next_count;
  logic [COUNT_BITS-1:0] current_duty;
  logic [COUNT_BITS-1:0] next_duty;

  always_comb begin
    current_count = '0;
    next_count = '0;
    current_duty = '0;
    next_duty = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      current_count = current_count + COUNT_BITS'(step_current[lane]);
      next_count = next_count + COUNT_BITS'(step_next[lane]);
      current_duty = current_duty + COUNT_BITS'(step_current[lane] && duty_high[lane]);
      next_duty = next_duty + COUNT_BITS'(step_next[lane] && duty_high[lane]);
    end
  end

  logic                   part_restart;
  logic                   part_add;
  logic [POWER_BITS-1:0]  part_current_power;
  logic [POWER_BITS-1:0]  part_next_power;
  logic [SQUARE_BITS-1:0] part_current_volt;
  logic [SQUARE_BITS-1:0] part_next_volt;
  logic [SQUARE_BITS-1:0] part_current_curr;
  logic [SQUARE_BITS-1:0] part_next_curr;
  logic [11:0]            part_current_volt_peak;
  logic [11:0]            part_next_volt_peak;
  logic [11:0]            part_current_curr_peak;
  logic [11:0]            part_next_curr_peak;
  logic [COUNT_BITS-1:0]  part_current_count;
  logic [COUNT_BITS-1:0]  part_next_count;
  logic [COUNT_BITS-1:0]  part_current_duty;
  logic [COUNT_BITS-1:0]  part_next_duty;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_restart <= 1'b0;
      part_add <= 1'b0;
      close <= 1'b0;
      close_timeout <= 1'b0;
      close_forced <= 1'b0;
      close_source <= '0;
    end else begin
      part_restart <= step_restart;
      part_add <= |step_current;
      close <= step_close;
      close_timeout <= step_timeout;
      close_forced <= step_forced;
      close_source <= step_source;
    end
  end

  always_ff @(posedge clk) begin
    if (part_load) begin
      part_current_power <= lane_sum[0];
      part_next_power <= lane_sum[1];
      part_current_volt <= SQUARE_BITS'(lane_sum[2]);
      part_next_volt <= SQUARE_BITS'(lane_sum[3]);
      part_current_curr <= SQUARE_BITS'(lane_sum[4]);
      part_next_curr <= SQUARE_BITS'(lane_sum[5]);
      part_current_volt_peak <= lane_max(step_current, volt_magnitude);
      part_next_volt_peak <= lane_max(step_next, volt_magnitude);
      part_current_curr_peak <= lane_max(step_current, curr_magnitude);
      part_next_curr_peak <= lane_max(step_next, curr_magnitude);
      part_current_count <= current_count;
      part_next_count <= next_count;
      part_current_duty <= current_duty;
      part_next_duty <= next_duty;
    end
  end

  // accumulate stage
  logic [47:0] acc_power;
  logic [47:0] acc_volt;
  logic [47:0] acc_curr;
  logic [17:0] acc_length;
  logic [17:0] acc_duty;
  logic [11:0] acc_volt_peak;
  logic [11:0] acc_curr_peak;

  // The loop adds a short part to a 48-bit sum. Only the low bits take a full
  // add, and the high bits move by the carry, less the sign of a negative
  // part, so their +1 and -1 are prepared beside the add and then selected.
  logic [POWER_BITS:0]  power_low;
  logic [SQUARE_BITS:0] volt_low;
  logic [SQUARE_BITS:0] curr_low;
  logic                 power_up;
  logic                 power_down;

  assign power_low = {1'b0, acc_power[POWER_BITS-1:0]} + {1'b0, part_current_power};
  assign volt_low = {1'b0, acc_volt[SQUARE_BITS-1:0]} + {1'b0, part_current_volt};
  assign curr_low = {1'b0, acc_curr[SQUARE_BITS-1:0]} + {1'b0, part_current_curr};
  assign power_up = power_low[POWER_BITS] && !part_current_power[POWER_BITS-1];
  assign power_down = !power_low[POWER_BITS] && part_current_power[POWER_BITS-1];

  always_comb begin
    if (power_up) begin
      sum_power[47:POWER_BITS] = acc_power[47:POWER_BITS] + 1'b1;
    end else if (power_down) begin
      sum_power[47:POWER_BITS] = acc_power[47:POWER_BITS] - 1'b1;
    end else begin
      sum_power[47:POWER_BITS] = acc_power[47:POWER_BITS];
    end
  end

  assign sum_power[POWER_BITS-1:0] = power_low[POWER_BITS-1:0];
  assign sum_volt_square[47:SQUARE_BITS] = volt_low[SQUARE_BITS] ? acc_volt[47:SQUARE_BITS] + 1'b1 : acc_volt[47:SQUARE_BITS];
  assign sum_volt_square[SQUARE_BITS-1:0] = volt_low[SQUARE_BITS-1:0];
  assign sum_curr_square[47:SQUARE_BITS] = curr_low[SQUARE_BITS] ? acc_curr[47:SQUARE_BITS] + 1'b1 : acc_curr[47:SQUARE_BITS];
  assign sum_curr_square[SQUARE_BITS-1:0] = curr_low[SQUARE_BITS-1:0];
  assign length = acc_length + 18'(part_current_count);
  assign duty_count = acc_duty + 18'(part_current_duty);
  assign peak_volt = max2(acc_volt_peak, part_current_volt_peak);
  assign peak_curr = max2(acc_curr_peak, part_current_curr_peak);

  // The sums need no reset: a cycle always opens with a restart.
  always_ff @(posedge clk) begin
    if (part_restart) begin
      acc_power <= 48'($signed(part_next_power));
      acc_volt <= 48'(part_next_volt);
      acc_curr <= 48'(part_next_curr);
      acc_length <= 18'(part_next_count);
      acc_duty <= 18'(part_next_duty);
      acc_volt_peak <= part_next_volt_peak;
      acc_curr_peak <= part_next_curr_peak;
    end else if (part_add) begin
      acc_power <= sum_power;
      acc_volt <= sum_volt_square;
      acc_curr <= sum_curr_square;
      acc_length <= length;
      acc_duty <= duty_count;
      acc_volt_peak <= peak_volt;
      acc_curr_peak <= peak_curr;
    end
  end

endmodule
