// Normalizer

module icic_normalize (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               flush,
  input  logic               clock_gate_test,

  input  logic               fit_valid,
  input  logic signed [22:0] fit_intercept_real,
  input  logic signed [22:0] fit_intercept_imag,
  input  logic signed [22:0] fit_slope_real,
  input  logic signed [22:0] fit_slope_imag,
  input  logic [1:0]         fit_branch,
  input  logic [8:0]         fit_address,
  input  logic [1:0]         fit_field,
  input  logic               fit_fresh,
  input  logic [2:0]         fit_gi,
  input  logic [2:0]         fit_smooth_shift,

  output logic               coef_valid,
  output logic signed [9:0]  coef_real,
  output logic signed [9:0]  coef_imag,
  output logic               coef_measured,
  output logic [1:0]         coef_branch,
  output logic [8:0]         coef_address,
  output logic [1:0]         coef_field,
  output logic               coef_fresh,
  output logic [2:0]         coef_smooth_shift
);

  // Grid points arrive at least five cycles apart and in step with the frames of
  // the regression engine. Stage x works in cycle x after fit_valid, and each
  // shared multiplier and register is used in cycles that differ modulo 5, so
  // successive grid points never meet. The fit inputs hold for three cycles.
  localparam int LAST_STAGE = 23;

  logic [LAST_STAGE:1] stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage <= '0;
    end else if (flush) begin
      stage <= '0;
    end else begin
      stage <= {stage[LAST_STAGE-1:1], fit_valid};
    end
  end

  // Place, settings and flags of the grid point, handed on every five cycles
  logic        invalid;
  logic [20:0] side_enter;
  logic [20:0] side_second;
  logic [19:0] side_third;
  logic [19:0] side_fourth;
  logic [19:0] side_fifth;
  logic [1:0]  exponent;

  always_ff @(posedge clk) begin
    if (fit_valid) begin
      side_enter <= {fit_branch, fit_address, fit_field, fit_fresh, fit_smooth_shift, fit_gi, invalid};
    end
    if (stage[5]) begin
      side_second <= side_enter;
    end
    if (stage[10]) begin
      side_third <= {side_second[20:4], side_second[0], exponent};
    end
    if (stage[15]) begin
      side_fourth <= side_third;
    end
    if (stage[20]) begin
      side_fifth <= side_fourth;
    end
  end

  assign {coef_branch, coef_address, coef_field, coef_fresh, coef_smooth_shift} = side_fifth[19:3];

  // Stage 0: magnitude of the intercept and the normalizing shift h
  logic [22:0] magnitude_real;
  logic [22:0] magnitude_imag;
  logic [22:0] magnitude;
  logic [3:0]  shift_amount;
  logic [3:0]  shift;

  assign magnitude_real = fit_intercept_real[22] ? 23'd0 - fit_intercept_real : fit_intercept_real;
  assign magnitude_imag = fit_intercept_imag[22] ? 23'd0 - fit_intercept_imag : fit_intercept_imag;
  assign magnitude = (magnitude_real > magnitude_imag) ? magnitude_real : magnitude_imag;

  always_comb begin
    shift_amount = 4'd0;
    for (int i = 12; i < 23; i++) begin
      if (magnitude[i]) begin
        shift_amount = 4'(i - 11);
      end
    end
  end

  assign invalid = (magnitude < 23'd4096);

  always_ff @(posedge clk) begin
    if (fit_valid) begin
      shift <= shift_amount;
    end
  end

  // Stage 1: a = a' >> h and b = b' >> h, b clamped to 15 bits
  logic signed [12:0] a_real;
  logic signed [12:0] a_imag;
  logic signed [14:0] b_real;
  logic signed [14:0] b_imag;
  logic signed [22:0] slope_real_shifted;
  logic signed [22:0] slope_imag_shifted;
  logic signed [12:0] intercept_real_shifted;
  logic signed [12:0] intercept_imag_shifted;

  assign intercept_real_shifted = 13'(fit_intercept_real >>> shift);
  assign intercept_imag_shifted = 13'(fit_intercept_imag >>> shift);
  assign slope_real_shifted = fit_slope_real >>> shift;
  assign slope_imag_shifted = fit_slope_imag >>> shift;

  function automatic logic signed [14:0] clamp_slope(input logic signed [22:0] value);
    if (value > 23'sd16383) begin
      return 15'sd16383;
    end else if (value < -23'sd16384) begin
      return -15'sd16384;
    end else begin
      return value[14:0];
    end
  endfunction

  always_ff @(posedge clk) begin
    if (stage[1]) begin
      a_real <= intercept_real_shifted;
      a_imag <= intercept_imag_shifted;
      b_real <= clamp_slope(slope_real_shifted);
      b_imag <= clamp_slope(slope_imag_shifted);
    end
  end

  // Stages 2 to 8: one multiplier of two stages for q and for num = b conj(a)
  // Three products give num: P3 = Re a (Re b + Im b), P4 = Re b (Re a + Im a)
  // and P5 = Im b (Re a - Im a), then Re num = P3 - P5 and Im num = P3 - P4.
  // The first stage forms left (right high) and left (right low), the second
  // adds them.
  logic signed [15:0] b_sum;
  logic signed [13:0] a_sum;
  logic signed [13:0] a_difference;
  logic signed [15:0] product_left;
  logic signed [13:0] product_right;
  logic signed [6:0]  right_upper;
  logic signed [22:0] part_high;
  logic signed [22:0] part_low;
  logic signed [29:0] product;
  logic               product_clock;
  logic               product_enable;

  always_ff @(posedge clk) begin
    if (stage[2]) begin
      b_sum <= 16'(b_real) + 16'(b_imag);
      a_sum <= 14'(a_real) + 14'(a_imag);
      a_difference <= 14'(a_real) - 14'(a_imag);
    end
  end

  assign right_upper = product_right[13:7];
  assign product_enable = |stage[8:2];

  icic_clock_gate u_product_gate (
    .clk         (clk),
    .enable      (product_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (product_clock)
  );

  always_ff @(posedge product_clock) begin
    if (stage[2]) begin
      product_left <= 16'(a_real);
      product_right <= 14'(a_real);
    end else if (stage[3]) begin
      product_left <= 16'(a_imag);
      product_right <= 14'(a_imag);
    end else if (stage[4]) begin
      product_left <= b_sum;
      product_right <= 14'(a_real);
    end else if (stage[5]) begin
      product_left <= 16'(b_real);
      product_right <= a_sum;
    end else begin
      product_left <= 16'(b_imag);
      product_right <= a_difference;
    end
    part_high <= 23'(product_left) * 23'(right_upper);
    part_low <= 23'(product_left) * 23'({1'b0, product_right[6:0]});
    product <= (30'(part_high) <<< 7) + 30'(part_low);
  end

  logic [24:0]        square_real;
  // e is at least 7, so the low seven bits of q never reach q_m
  /* verilator lint_off UNUSEDSIGNAL */
  logic [25:0]        square_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [25:7]        square_sum;
  logic signed [29:0] cross_product;
  logic signed [28:0] num_real;
  logic signed [28:0] num_imag;
  logic signed [28:0] num_imag_held;
  logic signed [28:0] num_real_held;

  assign square_total = {1'b0, square_real} + {1'b0, product[24:0]};

  always_ff @(posedge clk) begin
    if (stage[5]) begin
      square_real <= product[24:0];
    end
    if (stage[6]) begin
      square_sum <= square_total[25:7];
    end
    if (stage[7]) begin
      cross_product <= product;
    end
    if (stage[8]) begin
      num_imag <= 29'(cross_product - product);
    end
    if (stage[9]) begin
      num_real <= 29'(cross_product - product);
    end
    if (stage[13]) begin
      num_imag_held <= num_imag;
    end
    if (stage[14]) begin
      num_real_held <= num_real;
    end
  end

  // Stages 7 to 16: r = floor(2^31 / q_m) by restoring division, two bits a cycle,
  // and r G formed from the quotient bits as they appear
  // q_m lies in [2^15, 2^16), so bit 15 of r is set unless q_m = 2^15, which
  // gives r = 2^16. A division takes ten cycles, so grid points alternate
  // between two lanes. Each lane runs on after its result has been taken until
  // it is loaded again.
  logic [1:0]       exponent_code;
  logic [15:0]      divisor_start;
  logic             lane_next;
  logic [15:7]      lane_tag;
  logic [1:0][15:0] divisor;
  logic [1:0][17:0] divisor_triple;
  logic [1:0][16:0] remainder;
  logic [1:0][1:0]  quotient;
  logic [1:0][3:0]  lane_step;
  logic [1:0][2:0]  lane_gi;
  logic [1:0][33:0] product_guard;
  logic [1:0][33:0] product_guard_next;
  logic [1:0][16:0] remainder_next;
  logic [1:0][1:0]  quotient_next;
  logic [16:0]      scale;
  logic             divider_clock;
  logic             divider_enable;

  always_comb begin
    if (square_sum[25]) begin
      exponent_code = 2'd3;
    end else if (square_sum[24]) begin
      exponent_code = 2'd2;
    end else if (square_sum[23]) begin
      exponent_code = 2'd1;
    end else begin
      exponent_code = 2'd0;
    end
  end

  always_comb begin
    case (exponent_code)
      2'd0: divisor_start = square_sum[22:7];
      2'd1: divisor_start = square_sum[23:8];
      2'd2: divisor_start = square_sum[24:9];
      default: divisor_start = square_sum[25:10];
    endcase
  end

  function automatic logic [16:0] guard_factor(input logic [2:0] code);
    case (code)
      3'd0: return 17'd63550;
      3'd1: return 17'd61681;
      3'd2: return 17'd58254;
      3'd3: return 17'd52429;
      3'd4: return 17'd65028;
      3'd5: return 17'd57065;
      3'd6: return 17'd61008;
      default: return 17'd65536;
    endcase
  endfunction

  function automatic logic [18:0] guard_factor_triple(input logic [2:0] code);
    return 19'(3 * guard_factor(code));
  endfunction

  for (genvar l = 0; l < 2; l++) begin : g_lane
    logic [18:0]        quadrupled;
    // A kept trial is below the divisor, so bit 17 is only needed for the sign
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] trial_one;
    logic signed [18:0] trial_two;
    logic signed [18:0] trial_three;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [16:0]        guard;
    logic [18:0]        guard_triple;
    logic [33:0]        guard_multiple;

    // Take two quotient bits at once from three trial subtractions in parallel
    assign quadrupled = {remainder[l], 2'b00};
    assign trial_one = 19'(quadrupled) - 19'(divisor[l]);
    assign trial_two = 19'(quadrupled) - 19'({divisor[l], 1'b0});
    assign trial_three = 19'(quadrupled) - 19'(divisor_triple[l]);

    always_comb begin
      if (!trial_three[18]) begin
        quotient_next[l] = 2'd3;
        remainder_next[l] = trial_three[16:0];
      end else if (!trial_two[18]) begin
        quotient_next[l] = 2'd2;
        remainder_next[l] = trial_two[16:0];
      end else if (!trial_one[18]) begin
        quotient_next[l] = 2'd1;
        remainder_next[l] = trial_one[16:0];
      end else begin
        quotient_next[l] = 2'd0;
        remainder_next[l] = quadrupled[16:0];
      end
    end

    // Add the quotient bits of the previous step, two at a time and the last one alone
    assign guard = guard_factor(lane_gi[l]);
    assign guard_triple = guard_factor_triple(lane_gi[l]);

    always_comb begin
      if (lane_step[l] == 4'd8) begin
        guard_multiple = quotient[l][1] ? {17'd0, guard} : 34'd0;
        product_guard_next[l] = {product_guard[l][32:0], 1'b0} + guard_multiple;
      end else begin
        case (quotient[l])
          2'd0: guard_multiple = 34'd0;
          2'd1: guard_multiple = {17'd0, guard};
          2'd2: guard_multiple = {16'd0, guard, 1'b0};
          default: guard_multiple = {15'd0, guard_triple};
        endcase
        product_guard_next[l] = {product_guard[l][31:0], 2'b00} + guard_multiple;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_next <= 1'b0;
    end else if (stage[7]) begin
      lane_next <= !lane_next;
    end
  end

  always_ff @(posedge clk) begin
    lane_tag <= {lane_tag[14:7], lane_next};
    if (stage[7]) begin
      exponent <= exponent_code;
    end
  end

  assign divider_enable = |stage[15:7];

  icic_clock_gate u_divider_gate (
    .clk         (clk),
    .enable      (divider_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (divider_clock)
  );

  always_ff @(posedge divider_clock or negedge rst_n) begin
    if (!rst_n) begin
      lane_step <= '0;
    end else begin
      for (int l = 0; l < 2; l++) begin
        if (stage[7] && (lane_next == 1'(l))) begin
          lane_step[l] <= 4'd0;
        end else if (lane_step[l] != 4'd9) begin
          lane_step[l] <= lane_step[l] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge divider_clock) begin
    for (int l = 0; l < 2; l++) begin
      if (stage[7] && (lane_next == 1'(l))) begin
        divisor[l] <= divisor_start;
        divisor_triple[l] <= {2'b00, divisor_start} + {1'b0, divisor_start, 1'b0};
        lane_gi[l] <= side_second[3:1];
        if (divisor_start == 16'h8000) begin
          remainder[l] <= 17'd0;
          product_guard[l] <= {16'd0, guard_factor(side_second[3:1]), 1'b0};
        end else begin
          remainder[l] <= {1'b0, 16'd0 - divisor_start};
          product_guard[l] <= {17'd0, guard_factor(side_second[3:1])};
        end
        quotient[l] <= 2'd0;
      end else begin
        remainder[l] <= remainder_next[l];
        quotient[l] <= quotient_next[l];
        if ((lane_step[l] != 4'd0) && (lane_step[l] != 4'd9)) begin
          product_guard[l] <= product_guard_next[l];
        end
      end
    end
  end

  // k = (r G) >> 16 from the lane whose last step runs in stage 16
  assign scale = product_guard_next[lane_tag[15]][32:16];

  // Stages 16 to 21: num k in four pieces on one multiplier of two stages
  // num = high 2^15 + low with the low 15 bits unsigned. The multiplier adds
  // its two halves, k (Y high) 2^8 and k (Y low), in the second stage.
  logic signed [17:0] scale_left;
  logic signed [15:0] scale_right;
  logic signed [7:0]  right_high;
  logic signed [25:0] half_high;
  logic [24:0]        half_low;
  logic signed [33:0] scaled;
  logic signed [35:0] scaled_low;
  logic signed [46:0] sum;
  logic signed [35:0] rounding;
  logic               scale_clock;
  logic               scale_enable;

  assign scale_enable = |stage[21:16];
  assign right_high = scale_right[15:8];

  // Add the rounding constant 2^(21+e) to the low piece as it is kept
  assign rounding = 36'sd1 <<< (5'd28 + {3'd0, (stage[19] ? side_fourth[1:0] : side_fifth[1:0])});

  icic_clock_gate u_scale_gate (
    .clk         (clk),
    .enable      (scale_enable),
    .test_enable (clock_gate_test),
    .gated_clk   (scale_clock)
  );

  always_ff @(posedge scale_clock) begin
    if (stage[16]) begin
      scale_left <= {1'b0, scale};
      scale_right <= {1'b0, num_imag_held[14:0]};
    end else if (stage[17]) begin
      scale_right <= {{2{num_imag_held[28]}}, num_imag_held[28:15]};
    end else if (stage[18]) begin
      scale_right <= {1'b0, num_real_held[14:0]};
    end else if (stage[19]) begin
      scale_right <= {{2{num_real_held[28]}}, num_real_held[28:15]};
    end
    half_high <= 26'(scale_left) * 26'(right_high);
    half_low <= 25'(scale_left[16:0]) * {17'd0, scale_right[7:0]};
    scaled <= (34'(half_high) <<< 8) + {9'd0, half_low};
    if (stage[19] || stage[21]) begin
      scaled_low <= 36'(scaled) + rounding;
    end
  end

  // Stages 20 to 23: shift by 22 + e and clamp
  logic signed [16:0] coefficient_full;
  logic signed [9:0]  coefficient_clamped;

  always_ff @(posedge clk) begin
    if (stage[20] || stage[22]) begin
      sum <= (47'(scaled) <<< 15) + 47'(scaled_low);
    end
  end

  always_comb begin
    case (side_fifth[1:0])
      2'd0: coefficient_full = 17'(sum >>> 29);
      2'd1: coefficient_full = 17'(sum >>> 30);
      2'd2: coefficient_full = 17'(sum >>> 31);
      default: coefficient_full = 17'(sum >>> 32);
    endcase
    if (coefficient_full > 17'sd511) begin
      coefficient_clamped = 10'sd511;
    end else if (coefficient_full < -17'sd512) begin
      coefficient_clamped = -10'sd512;
    end else begin
      coefficient_clamped = coefficient_full[9:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage[21]) begin
      coef_imag <= side_fifth[2] ? 10'sd0 : coefficient_clamped;
    end
    if (stage[23]) begin
      coef_real <= side_fifth[2] ? 10'sd0 : coefficient_clamped;
      coef_measured <= !side_fifth[2];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
    end else begin
      coef_valid <= stage[LAST_STAGE] && !flush;
    end
  end

endmodule
