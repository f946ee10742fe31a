// Per-lane v*i, v^2 and i^2 with magnitudes and duty flags, in two stages.
// The first stage reduces each product to two carry-save rows and the second
// adds them. The signed product uses modified Baugh-Wooley rows. A square is
// taken of the ones' complement magnitude, with the symmetric terms folded and
// one row (2u + 1) added back for a negative sample.
module psr_product #(
  parameter int LANES = psr_pkg::LANES
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   word_valid,
  input  logic [LANES-1:0][11:0] volt,
  input  logic [LANES-1:0][11:0] curr,
  input  logic [11:0]            duty_threshold,
  output logic                   product_valid,
  output logic [LANES-1:0][23:0] power,
  output logic [LANES-1:0][22:0] volt_square,
  output logic [LANES-1:0][22:0] curr_square,
  output logic [LANES-1:0][11:0] volt_magnitude,
  output logic [LANES-1:0][11:0] curr_magnitude,
  output logic [LANES-1:0]       duty_high
);

  function automatic logic [23:0] csa_sum (
    input logic [23:0] a,
    input logic [23:0] b,
    input logic [23:0] c
  );
    return a ^ b ^ c;
  endfunction

  function automatic logic [23:0] csa_carry (
    input logic [23:0] a,
    input logic [23:0] b,
    input logic [23:0] c
  );
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  // twelve rows to two in five carry-save levels
  function automatic logic [1:0][23:0] reduce (
    input logic [11:0][23:0] row
  );
    logic [7:0][23:0] level1;
    logic [5:0][23:0] level2;
    logic [3:0][23:0] level3;
    logic [2:0][23:0] level4;
    logic [1:0][23:0] level5;

    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(row[3*g], row[3*g+1], row[3*g+2]);
      level1[2*g+1] = csa_carry(row[3*g], row[3*g+1], row[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end
    level2[4] = level1[6];
    level2[5] = level1[7];

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
    return level5;
  endfunction

  // signed 12 x 12 partial products
  function automatic logic [11:0][23:0] product_rows (
    input logic [11:0] a,
    input logic [11:0] b
  );
    logic [11:0][23:0] row;

    for (int j = 0; j < 11; j++) begin
      row[j] = 24'({~(a[11] & b[j]), a[10:0] & {11{b[j]}}}) << j;
    end
    row[11] = 24'({a[11] & b[11], ~(a[10:0] & {11{b[11]}})}) << 11;

    // sign correction constants
    row[0][12] = 1'b1;
    row[0][23] = 1'b1;
    return row;
  endfunction

  // folded square rows
  function automatic logic [11:0][23:0] square_rows (
    input logic [11:0] x
  );
    logic [10:0]       folded;
    logic [10:0]       above;
    logic [11:0][23:0] row;

    folded = x[10:0] ^ {11{x[11]}};
    for (int r = 0; r < 11; r++) begin
      above = (folded >> (r + 1)) & {11{folded[r]}};
      row[r] = (24'(above) << (2 * r + 2)) | (24'(folded[r]) << (2 * r));
    end
    row[11] = 24'({folded, 1'b1} & {12{x[11]}});
    return row;
  endfunction

  function automatic logic [11:0] magnitude (
    input logic [11:0] x
  );
    return 12'(x[10:0] ^ {11{x[11]}}) + 12'(x[11]);
  endfunction

  // stage 1: carry-save rows
  logic                        row_valid;
  logic [LANES-1:0][1:0][23:0] power_rows;
  logic [LANES-1:0][1:0][23:0] volt_rows;
  logic [LANES-1:0][1:0][23:0] curr_rows;
  logic [LANES-1:0][11:0]      volt_abs;
  logic [LANES-1:0][11:0]      curr_abs;
  logic [LANES-1:0]            duty_flag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
    end else begin
      row_valid <= word_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_rows
    always_ff @(posedge clk) begin
      if (word_valid) begin
        power_rows[lane] <= reduce(product_rows(volt[lane], curr[lane]));
        volt_rows[lane] <= reduce(square_rows(volt[lane]));
        curr_rows[lane] <= reduce(square_rows(curr[lane]));
        volt_abs[lane] <= magnitude(volt[lane]);
        curr_abs[lane] <= magnitude(curr[lane]);
        duty_flag[lane] <= $signed(volt[lane]) >= $signed(duty_threshold);
      end
    end
  end

  // stage 2: carry-propagate adds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= row_valid;
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_sums
    logic [23:0] volt_full;
    logic [23:0] curr_full;

    // squares stay below 2^23
    assign volt_full = volt_rows[lane][0] + volt_rows[lane][1];
    assign curr_full = curr_rows[lane][0] + curr_rows[lane][1];

    always_ff @(posedge clk) begin
      if (row_valid) begin
        power[lane] <= power_rows[lane][0] + power_rows[lane][1];
        volt_square[lane] <= volt_full[22:0];
        curr_square[lane] <= curr_full[22:0];
        volt_magnitude[lane] <= volt_abs[lane];
        curr_magnitude[lane] <= curr_abs[lane];
        duty_high[lane] <= duty_flag[lane];
      end
    end
  end

endmodule
