// Inter-carrier interference canceller

module icic_cancel #(
  parameter int WINDOW_HALF_WIDTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clock_gate_test,
  input  logic        flush,
  input  logic [1:0]  turn,

  input  logic        round_available,
  input  logic        round_first,
  input  logic        round_last,
  input  logic        round_tail,
  input  logic        round_cancel,
  input  logic        head_allowed,
  input  logic        head_cancel,
  output logic        round_take,
  output logic        round_bubble,
  input  logic        credit_ok,

  input  logic        stream_valid,
  input  logic        stream_real,
  input  logic [1:0]  stream_branch,
  input  logic [23:0] stream_data,
  input  logic        stream_first,
  input  logic        stream_last,
  input  logic        stream_frame,

  output logic        cancel_read_valid,
  output logic [1:0]  cancel_read_branch,
  output logic [8:0]  cancel_read_address,
  input  logic        cancel_read_ready,
  input  logic        cancel_data_valid,
  input  logic [1:0]  cancel_data_branch,
  input  logic [8:0]  cancel_data_address,
  input  logic [62:0] cancel_data,

  output logic        result_slot,
  output logic        result_valid,
  output logic [1:0]  result_branch,
  output logic [23:0] result_data,
  output logic        result_first,
  output logic        result_frame
);

  localparam int W = WINDOW_HALF_WIDTH;
  localparam int TAPS = 8 * W + 1;
  localparam int CENTRE = 4 * W;

  typedef enum logic [1:0] {
    FETCH_IDLE,
    FETCH_HEAD,
    FETCH_RUN
  } fetch_t;

  // Coefficient state
  // C0 and C1 bracket the carriers of the current grid interval, P holds the
  // next grid point and, before a symbol starts, P and Q hold its grid points
  // 0 and 6.
  fetch_t          fetch;
  logic [2:0]      remainder;
  logic            symbol_cancel;
  logic [3:0]      need;
  logic [3:0]      have;
  logic [8:0]      target_word;
  logic [1:0]      target_field;
  logic [3:0][19:0] coef_low;
  logic [3:0][19:0] coef_high;
  logic [3:0][19:0] coef_next;
  logic [3:0][19:0] coef_head;

  logic coef_ready;
  logic step;
  logic head_start;
  logic [2:0] drain;

  assign step = remainder == 3'd5;

  always_comb begin
    if (round_first) begin
      coef_ready = !round_cancel || (fetch == FETCH_HEAD && &have);
    end else begin
      coef_ready = !step || !symbol_cancel || round_last || &have;
    end
  end

  // Take the released round in turn 2
  assign round_take = turn == 2'd2 && !flush && round_available && credit_ok && coef_ready;
  assign round_bubble = turn == 2'd2 && !flush && !round_available && drain != 3'd0 && credit_ok;

  assign head_start = fetch == FETCH_IDLE && head_allowed && head_cancel;

  // Step the grid interval and the drain count
  // After the last round of a symbol, W empty rounds push its tail through the
  // window until the next symbol's first round enters. That round ends the
  // drain, because an empty round behind it would split the new symbol.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain <= 3'd0;
      remainder <= 3'd0;
      symbol_cancel <= 1'b0;
    end else if (flush) begin
      drain <= 3'd0;
    end else begin
      if (round_take) begin
        remainder <= (round_first || step) ? 3'd0 : remainder + 3'd1;
        drain <= round_last ? 3'(W) : 3'd0;
        if (round_first) begin
          symbol_cancel <= round_cancel;
        end
      end else if (round_bubble) begin
        drain <= drain - 3'd1;
      end
    end
  end

  // Fetch coefficients ahead of the rounds
  logic       coef_shift;
  logic       request_load;
  logic [1:0] request_branch;
  logic [3:0] request_pick;

  assign coef_shift = round_take && (round_first || (step && symbol_cancel));
  assign request_load = |need && (!cancel_read_valid || cancel_read_ready);

  always_comb begin
    request_branch = 2'd3;
    for (int b = 2; b >= 0; b--) begin
      if (need[b]) begin
        request_branch = 2'(b);
      end
    end
  end

  assign request_pick = request_load ? 4'b0001 << request_branch : 4'b0000;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch <= FETCH_IDLE;
      need <= 4'b0000;
      have <= 4'b0000;
      cancel_read_valid <= 1'b0;
    end else if (flush) begin
      fetch <= FETCH_IDLE;
      need <= 4'b0000;
      have <= 4'b0000;
      cancel_read_valid <= 1'b0;
    end else begin
      need <= need & ~request_pick;
      if (request_load) begin
        cancel_read_valid <= 1'b1;
      end else if (cancel_read_ready) begin
        cancel_read_valid <= 1'b0;
      end
      if (cancel_data_valid) begin
        have[cancel_data_branch] <= 1'b1;
      end

      if (head_start) begin
        fetch <= FETCH_HEAD;
        need <= 4'b1111;
        have <= 4'b0000;
      end

      if (coef_shift) begin
        if (round_first) begin
          fetch <= round_cancel ? FETCH_RUN : FETCH_IDLE;
          need <= {4{round_cancel}};
          have <= 4'b0000;
        end else if (!round_last) begin
          fetch <= round_tail ? FETCH_IDLE : FETCH_RUN;
          need <= {4{!round_tail}};
          have <= 4'b0000;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (request_load) begin
      cancel_read_branch <= request_branch;
      cancel_read_address <= fetch == FETCH_HEAD ? 9'd0 : target_word;
    end
    if (coef_shift) begin
      if (round_first) begin
        target_word <= 9'd0;
        target_field <= 2'd2;
      end else if (target_field == 2'd2) begin
        target_word <= target_word + 9'd1;
        target_field <= 2'd0;
      end else begin
        target_field <= target_field + 2'd1;
      end
    end
  end

  // Load P and Q from the returned word
  // A field whose valid bit is clear counts as zero.
  logic [2:0][19:0] field;

  for (genvar j = 0; j < 3; j++) begin : unpack
    assign field[j] = cancel_data[21 * j] ? cancel_data[21 * j + 20 -: 20] : 20'd0;
  end

  for (genvar b = 0; b < 4; b++) begin : prefetch
    logic        prefetch_clk;
    logic [19:0] next_field;
    logic [19:0] head_field;

    icic_clock_gate u_prefetch_gate (
      .clk(clk),
      .enable(cancel_data_valid && cancel_data_branch == 2'(b)),
      .test_enable(clock_gate_test),
      .gated_clk(prefetch_clk)
    );

    always_ff @(posedge prefetch_clk) begin
      if (fetch == FETCH_HEAD) begin
        next_field <= field[0];
        head_field <= field[1];
      end else begin
        next_field <= field[target_field];
      end
    end

    assign coef_next[b] = next_field;
    assign coef_head[b] = head_field;
  end

  // Shift the bracketing coefficients at a grid point
  logic coef_clk;

  icic_clock_gate u_coef_gate (
    .clk(clk),
    .enable(coef_shift),
    .test_enable(clock_gate_test),
    .gated_clk(coef_clk)
  );

  always_ff @(posedge coef_clk) begin
    for (int b = 0; b < 4; b++) begin
      if (round_first) begin
        coef_low[b] <= round_cancel ? coef_next[b] : 20'd0;
        coef_high[b] <= round_cancel ? coef_head[b] : 20'd0;
      end else begin
        coef_low[b] <= coef_high[b];
        if (!round_last) begin
          coef_high[b] <= coef_next[b];
        end
      end
    end
  end

  // Interpolate, c6 = (6 - r) C(g0) + r C(g1)
  logic signed [9:0]  low_re;
  logic signed [9:0]  low_im;
  logic signed [9:0]  high_re;
  logic signed [9:0]  high_im;
  logic signed [3:0]  weight_low;
  logic signed [3:0]  weight_high;
  logic signed [12:0] sum_re;
  logic signed [12:0] sum_im;

  assign low_re = coef_low[stream_branch][19:10];
  assign low_im = coef_low[stream_branch][9:0];
  assign high_re = coef_high[stream_branch][19:10];
  assign high_im = coef_high[stream_branch][9:0];
  assign weight_low = 4'sd6 - $signed({1'b0, remainder});
  assign weight_high = $signed({1'b0, remainder});
  assign sum_re = weight_low * low_re + weight_high * high_re;
  assign sum_im = weight_low * low_im + weight_high * high_im;

  logic               interp_valid;
  logic               interp_real;
  logic [1:0]         interp_branch;
  logic               interp_first;
  logic               interp_last;
  logic               interp_frame;
  logic [23:0]        interp_y;
  logic signed [12:0] c6_re;
  logic signed [12:0] c6_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interp_valid <= 1'b0;
    end else begin
      interp_valid <= stream_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    interp_real <= stream_real;
    interp_branch <= stream_branch;
    interp_first <= stream_first;
    interp_last <= stream_last;
    interp_frame <= stream_frame;
    interp_y <= stream_data;
    c6_re <= sum_re;
    c6_im <= sum_im;
  end

  // Reduce rows to a sum and a carry row
  // A tree of full adders takes three rows to two until two are left, and the
  // carry propagates in the next stage.
  localparam int TREE_ROWS = 32;

  function automatic logic [1:0][35:0] carry_save(input logic [TREE_ROWS-1:0][35:0] rows, input int count);
    logic [35:0] row [TREE_ROWS];
    logic [35:0] a;
    logic [35:0] b;
    logic [35:0] c;
    int size;
    int kept;
    for (int i = 0; i < TREE_ROWS; i++) begin
      row[i] = rows[i];
    end
    size = count;
    while (size > 2) begin
      kept = 0;
      for (int i = 0; i + 2 < size; i += 3) begin
        a = row[i];
        b = row[i + 1];
        c = row[i + 2];
        row[kept] = a ^ b ^ c;
        row[kept + 1] = ((a & b) | (a & c) | (b & c)) << 1;
        kept += 2;
      end
      for (int i = size - size % 3; i < size; i++) begin
        row[kept] = row[i];
        kept += 1;
      end
      size = kept;
    end
    return {row[1], row[0]};
  endfunction

  // Multiply, z = c6 Y
  // Each product is written as Baugh-Wooley rows, because the synthesized
  // signed multiplier would extend both operands to the full product width.
  // The rows of one product sum to the product plus 2^24 - 2^12 - 2^11, and a
  // subtracted product enters as its 12 inverted rows, whose missing ones the
  // constant row adds back. Both parts leave this stage in carry-save form.
  localparam int PRODUCT_ROWS = 25;
  localparam logic [25:0] PRODUCT_OFFSET = 26'((1 << 12) + (1 << 11) - (1 << 24));

  function automatic logic [11:0][25:0] product_rows(input logic [12:0] left, input logic [11:0] right);
    logic [12:0] row;
    for (int j = 0; j < 12; j++) begin
      row = left & {13{right[j]}};
      if (j == 11) begin
        row[11:0] = ~row[11:0];
      end else begin
        row[12] = ~row[12];
      end
      product_rows[j] = 26'(row) << j;
    end
  endfunction

  logic signed [11:0] y_re;
  logic signed [11:0] y_im;

  assign y_re = interp_y[23:12];
  assign y_im = interp_y[11:0];

  logic               product_valid;
  logic               product_real;
  logic [1:0]         product_branch;
  logic               product_first;
  logic               product_last;
  logic               product_frame;
  logic [23:0]        product_y;
  logic [1:0][25:0]   product_re;
  logic [1:0][25:0]   product_im;
  logic [TREE_ROWS-1:0][35:0] z_rows_re;
  logic [TREE_ROWS-1:0][35:0] z_rows_im;
  logic [1:0][35:0]   z_save_re;
  logic [1:0][35:0]   z_save_im;

  always_comb begin
    logic [11:0][25:0] real_real;
    logic [11:0][25:0] imag_imag;
    logic [11:0][25:0] real_imag;
    logic [11:0][25:0] imag_real;
    real_real = product_rows(c6_re, y_re);
    imag_imag = product_rows(c6_im, y_im);
    real_imag = product_rows(c6_re, y_im);
    imag_real = product_rows(c6_im, y_re);
    z_rows_re = '0;
    z_rows_im = '0;
    for (int j = 0; j < 12; j++) begin
      z_rows_re[j] = 36'(real_real[j]);
      z_rows_re[j + 12] = 36'(~imag_imag[j]);
      z_rows_im[j] = 36'(real_imag[j]);
      z_rows_im[j + 12] = 36'(imag_real[j]);
    end
    z_rows_re[24] = 36'(26'd64 + 26'd12);
    z_rows_im[24] = 36'(26'(2 * PRODUCT_OFFSET + 26'd64));
  end

  assign z_save_re = carry_save(z_rows_re, PRODUCT_ROWS);
  assign z_save_im = carry_save(z_rows_im, PRODUCT_ROWS);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= interp_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    product_real <= interp_real;
    product_branch <= interp_branch;
    product_first <= interp_first;
    product_last <= interp_last;
    product_frame <= interp_frame;
    product_y <= interp_y;
    product_re <= {z_save_re[1][25:0], z_save_re[0][25:0]};
    product_im <= {z_save_im[1][25:0], z_save_im[0][25:0]};
  end

  // Round, zhat = (z + 64) >> 7
  logic signed [18:0] zhat_re;
  logic signed [18:0] zhat_im;

  assign zhat_re = 19'((product_re[0] + product_re[1]) >> 7);
  assign zhat_im = 19'((product_im[0] + product_im[1]) >> 7);

  // Neighbor window, newest carrier in entry 0
  // The four branches interleave, so the neighbors of a carrier sit four
  // entries apart. Only the window's first and last flags mask the taps, and
  // an empty round only follows a last carrier, so its contents never count.
  logic window_clk;
  logic [TAPS-1:0][18:0] window_re;
  logic [TAPS-1:0][18:0] window_im;
  logic [TAPS-1:0]       window_first;
  logic [TAPS-1:0]       window_last;
  logic [CENTRE:0][23:0] line_y;
  logic [CENTRE:0]       line_frame;
  logic [CENTRE:0]       line_real;

  icic_clock_gate u_window_gate (
    .clk(clk),
    .enable(product_valid || flush),
    .test_enable(clock_gate_test),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_re <= {window_re[TAPS-2:0], zhat_re};
    window_im <= {window_im[TAPS-2:0], zhat_im};
    window_first <= {window_first[TAPS-2:0], product_first};
    window_last <= {window_last[TAPS-2:0], product_last};
    line_y <= {line_y[CENTRE-1:0], product_y};
    line_frame <= {line_frame[CENTRE-1:0], product_frame};
  end

  always_ff @(posedge window_clk or negedge rst_n) begin
    if (!rst_n) begin
      line_real <= '0;
    end else if (flush) begin
      line_real <= '0;
    end else begin
      line_real <= {line_real[CENTRE-1:0], product_real};
    end
  end

  // Mask the taps outside the symbol and subtract the pairs
  logic [W:0]             upper_ok;
  logic [W:0]             lower_ok;
  logic [W:1][19:0]        pair_re;
  logic [W:1][19:0]        pair_im;

  assign upper_ok[0] = 1'b1;
  assign lower_ok[0] = 1'b1;

  for (genvar m = 1; m <= W; m++) begin : pair
    logic signed [18:0] upper_re;
    logic signed [18:0] upper_im;
    logic signed [18:0] lower_re;
    logic signed [18:0] lower_im;

    assign upper_ok[m] = upper_ok[m-1] && !window_last[CENTRE - 4 * (m - 1)];
    assign lower_ok[m] = lower_ok[m-1] && !window_first[CENTRE + 4 * (m - 1)];
    assign upper_re = upper_ok[m] ? window_re[CENTRE - 4 * m] : 19'sd0;
    assign upper_im = upper_ok[m] ? window_im[CENTRE - 4 * m] : 19'sd0;
    assign lower_re = lower_ok[m] ? window_re[CENTRE + 4 * m] : 19'sd0;
    assign lower_im = lower_ok[m] ? window_im[CENTRE + 4 * m] : 19'sd0;

    // Real output takes -Im S, imaginary output takes Re S
    assign pair_re[m] = 20'(lower_im) - 20'(upper_im);
    assign pair_im[m] = 20'(upper_re) - 20'(lower_re);
  end

  logic                    tap_valid;
  logic                    tap_real;
  logic [1:0]              tap_branch;
  logic                    tap_first;
  logic                    tap_frame;
  logic [23:0]             tap_y;
  logic [W:1][19:0]        tap_pair_re;
  logic [W:1][19:0]        tap_pair_im;
  logic                    window_valid;
  logic [1:0]              window_branch;

  // Mark the cycle after each shift
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      window_valid <= 1'b0;
      tap_valid <= 1'b0;
    end else begin
      window_valid <= product_valid && !flush;
      tap_valid <= window_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    window_branch <= product_branch;
    tap_real <= line_real[CENTRE];
    tap_branch <= window_branch;
    tap_first <= window_first[CENTRE];
    tap_frame <= line_frame[CENTRE];
    tap_y <= line_y[CENTRE];
    tap_pair_re <= pair_re;
    tap_pair_im <= pair_im;
  end

  // Weight the pairs and add Y, carry-save
  // The output is (Y 2^19 + S' + rounding) >> 19 with S' = -Im S for the real
  // part and Re S for the imaginary part. For the real part the rounding
  // constant is 2^18 - 1, because floor of a negated sum rounds the other way.
  // Each pair enters as an unsigned row, pair + 2^19, Y as Y + 2^11, and each
  // weight as its signed digits, so that no row needs sign extension. A
  // negative digit adds the inverted pair, and one constant row takes every
  // offset and the rounding. All rows are reduced to a sum and a carry row,
  // and the carry propagates only in the next stage, because a complete sum
  // here missed the period after placement.
  function automatic int weight_digit(input int m, input int i);
    int digits [6];
    case (m)
      1: digits = '{4096, -512, -128, 16, 4, 1};
      2: digits = '{2048, -256, -64, 8, 2, 0};
      3: digits = '{1024, 128, 8, -1, 0, 0};
      4: digits = '{1024, -128, -32, 4, 1, 0};
      5: digits = '{1024, -256, -64, -8, -1, 0};
      default: digits = '{512, 64, 4, -1, 0, 0};
    endcase
    return i < 6 ? digits[i] : 0;
  endfunction

  function automatic int count_rows();
    int total;
    total = 2;
    for (int m = 1; m <= W; m++) begin
      for (int i = 0; i < 6; i++) begin
        total += int'(weight_digit(m, i) != 0);
      end
    end
    return total;
  endfunction

  function automatic logic [35:0] weight_offset(input logic [35:0] rounding);
    logic [35:0] total;
    int digit;
    total = rounding - (36'd1 << 30);
    for (int m = 1; m <= W; m++) begin
      for (int i = 0; i < 6; i++) begin
        digit = weight_digit(m, i);
        total = total - (36'(digit) << 19);
        if (digit < 0) begin
          total = total - 36'(-digit) * 36'(20'hFFFFF);
        end
      end
    end
    return total;
  endfunction

  localparam int ROWS = count_rows();

  logic [TREE_ROWS-1:0][35:0] rows_re;
  logic [TREE_ROWS-1:0][35:0] rows_im;

  always_comb begin
    int next;
    int digit;
    logic [19:0] unsigned_re;
    logic [19:0] unsigned_im;
    logic [19:0] inverted_re;
    logic [19:0] inverted_im;
    rows_re = '0;
    rows_im = '0;
    rows_re[0] = weight_offset(36'd262143);
    rows_im[0] = weight_offset(36'd262144);
    rows_re[1] = 36'(tap_y[23:12] ^ 12'h800) << 19;
    rows_im[1] = 36'(tap_y[11:0] ^ 12'h800) << 19;
    next = 2;
    for (int m = 1; m <= W; m++) begin
      unsigned_re = tap_pair_re[m] ^ 20'h80000;
      unsigned_im = tap_pair_im[m] ^ 20'h80000;
      inverted_re = ~unsigned_re;
      inverted_im = ~unsigned_im;
      for (int i = 0; i < 6; i++) begin
        digit = weight_digit(m, i);
        if (digit > 0) begin
          rows_re[next] = 36'(unsigned_re) * 36'(digit);
          rows_im[next] = 36'(unsigned_im) * 36'(digit);
          next += 1;
        end else if (digit < 0) begin
          rows_re[next] = 36'(inverted_re) * 36'(-digit);
          rows_im[next] = 36'(inverted_im) * 36'(-digit);
          next += 1;
        end
      end
    end
  end

  logic               sum_valid;
  logic               sum_real;
  logic [1:0]         sum_branch;
  logic               sum_first;
  logic               sum_frame;
  logic [1:0][35:0]   partial_re;
  logic [1:0][35:0]   partial_im;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sum_valid <= 1'b0;
    end else begin
      sum_valid <= tap_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    sum_real <= tap_real;
    sum_branch <= tap_branch;
    sum_first <= tap_first;
    sum_frame <= tap_frame;
    partial_re <= carry_save(rows_re, ROWS);
    partial_im <= carry_save(rows_im, ROWS);
  end

  // Propagate the carry, shift and saturate to 12 bits
  logic signed [16:0] out_re;
  logic signed [16:0] out_im;

  assign out_re = 17'((partial_re[0] + partial_re[1]) >> 19);
  assign out_im = 17'((partial_im[0] + partial_im[1]) >> 19);

  function automatic logic [11:0] saturate(input logic signed [16:0] value);
    if (value > 17'sd2047) begin
      saturate = 12'h7FF;
    end else if (value < -17'sd2048) begin
      saturate = 12'h800;
    end else begin
      saturate = value[11:0];
    end
  endfunction

  // Register the result
  // The carry chain of the last sum leaves too little of the period for the
  // fan-out into twelve output buffer entries.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_slot <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      result_slot <= sum_valid && !flush;
      result_valid <= sum_valid && sum_real && !flush;
    end
  end

  always_ff @(posedge clk) begin
    result_branch <= sum_branch;
    result_data <= {saturate(out_re), saturate(out_im)};
    result_first <= sum_first;
    result_frame <= sum_frame;
  end

  // Check the returned word against the request
  assert property (@(posedge clk)
    cancel_data_valid && fetch != FETCH_IDLE |->
      cancel_data_address == (fetch == FETCH_HEAD ? 9'd0 : target_word));

endmodule
