// Regression engine

module icic_regress (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   flush,
  input  logic                   clock_gate_test,

  input  logic                   car_valid,
  input  logic [1:0]             car_branch,
  input  logic [12:0]            car_index,
  input  logic                   car_first,
  input  logic                   car_last,

  // Only the pilot period is taken from the pattern, which is bits 2:1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]             desc_pattern,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [2:0]             desc_gi,
  input  logic [2:0]             desc_smooth_shift,
  input  logic [12:0]            desc_num_carriers,
  input  logic                   desc_regress,
  input  logic                   desc_fresh,

  input  logic [1:0]             slot_current,
  input  logic [2:0][10:0]       slot_base,
  input  logic [2:0][6:0]        slot_first_pilot,
  input  logic [2:0][3:0]        slot_rho_negative,

  output logic                   pilot_read_valid,
  output logic [1:0]             pilot_read_branch,
  output logic [10:0]            pilot_read_entry,
  input  logic signed [12:0]     pilot_lower_real,
  input  logic signed [12:0]     pilot_lower_imag,
  input  logic signed [12:0]     pilot_upper_real,
  input  logic signed [12:0]     pilot_upper_imag,

  output logic                   fit_valid,
  output logic signed [22:0]     fit_intercept_real,
  output logic signed [22:0]     fit_intercept_imag,
  output logic signed [22:0]     fit_slope_real,
  output logic signed [22:0]     fit_slope_imag,
  output logic [1:0]             fit_branch,
  output logic [8:0]             fit_address,
  output logic [1:0]             fit_field,
  output logic                   fit_fresh,
  output logic [2:0]             fit_gi,
  output logic [2:0]             fit_smooth_shift
);

  localparam int RELEASE_LEAD = 192;

  // Count frames of five cycles and issue grid points only in phase 0
  logic [2:0] phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 3'd0;
    end else begin
      phase <= (phase == 3'd4) ? 3'd0 : phase + 3'd1;
    end
  end

  // Track the input position and the symbols waiting for regression
  logic [12:0] input_index;
  logic [1:0]  input_branch;
  logic        input_waiting;
  logic [12:0] input_carriers;
  logic [1:0]  input_period;
  logic [2:0]  input_gi;
  logic [2:0]  input_smooth_shift;
  logic        input_fresh;
  logic        input_symbol_start;
  logic        input_symbol_end;

  assign input_symbol_start = car_valid && car_first && (car_branch == 2'd0);
  assign input_symbol_end = car_valid && car_last && (car_branch == 2'd3);

  // The position is only compared once a first carrier has passed, so it needs no reset
  always_ff @(posedge clk) begin
    if (car_valid) begin
      input_index <= car_index;
      input_branch <= car_branch;
    end
  end

  always_ff @(posedge clk) begin
    if (input_symbol_start) begin
      input_carriers <= desc_num_carriers;
      input_period <= desc_pattern[2:1];
      input_gi <= desc_gi;
      input_smooth_shift <= desc_smooth_shift;
      input_fresh <= desc_fresh;
    end
  end

  // Sweep state
  logic        sweep_active;
  logic        sweep_ready;
  logic        sweep_complete;
  logic        sweep_start;
  logic [12:0] sweep_carriers;
  logic [1:0]  sweep_period;
  logic [2:0]  sweep_gi;
  logic [2:0]  sweep_smooth_shift;
  logic        sweep_fresh;
  logic [12:0] grid;
  logic [1:0]  branch;
  logic [8:0]  grid_word;
  logic [1:0]  grid_field;
  logic [12:0] release_index;
  logic        released;
  logic        issue;
  logic        advance;
  logic        grid_end;
  logic        sweep_end;
  logic [12:0] grid_next;
  logic [13:0] release_next;

  assign sweep_start = input_waiting && !sweep_active;
  assign released = sweep_complete
                 || (input_index > release_index)
                 || ((input_index == release_index) && (input_branch >= branch));
  assign issue = sweep_ready && released && (phase == 3'd0);
  assign grid_end = (branch == 2'd3);
  assign grid_next = grid + 13'd6;
  assign sweep_end = grid_end && (grid_next > sweep_carriers - 13'd1);
  assign release_next = {1'b0, grid_next} + 14'(RELEASE_LEAD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_waiting <= 1'b0;
    end else if (flush) begin
      input_waiting <= 1'b0;
    end else if (input_symbol_start) begin
      input_waiting <= desc_regress;
    end else if (sweep_start) begin
      input_waiting <= 1'b0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_active <= 1'b0;
      sweep_ready <= 1'b0;
      branch <= 2'd0;
      advance <= 1'b0;
    end else if (flush) begin
      sweep_active <= 1'b0;
      sweep_ready <= 1'b0;
      branch <= 2'd0;
      advance <= 1'b0;
    end else begin
      if (sweep_start) begin
        sweep_active <= 1'b1;
      end

      if (sweep_active && !sweep_ready && released) begin
        sweep_ready <= 1'b1;
      end else if (advance && sweep_end) begin
        sweep_ready <= 1'b0;
        sweep_active <= 1'b0;
      end

      advance <= (phase == 3'd1) && (pilot_read_valid);
      if (advance) begin
        branch <= branch + 2'd1;
      end
    end
  end

  // A sweep starts on the symbol at the input, whose last carrier releases the rest
  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_complete <= 1'b0;
    end else if (input_symbol_end) begin
      sweep_complete <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (sweep_start) begin
      sweep_carriers <= input_carriers;
      sweep_period <= input_period;
      sweep_gi <= input_gi;
      sweep_smooth_shift <= input_smooth_shift;
      sweep_fresh <= input_fresh;
      grid <= 13'd0;
      grid_word <= 9'd0;
      grid_field <= 2'd0;
      release_index <= 13'(RELEASE_LEAD);
    end else if (advance && grid_end) begin
      grid <= grid_next;
      grid_field <= (grid_field == 2'd2) ? 2'd0 : grid_field + 2'd1;
      grid_word <= (grid_field == 2'd2) ? grid_word + 9'd1 : grid_word;
      release_index <= (release_next > {1'b0, sweep_carriers} - 14'd1) ? sweep_carriers - 13'd1 : release_next[12:0];
    end
  end

  // Bracket trackers, one per age
  // Each age keeps the entry of its lower pilot, the weight u and the position
  // of the pilot above the pair. The pair steps up when u reaches 32 and that
  // pilot lies inside the band, so at the upper edge the line is extrapolated.
  logic [2:0][10:0]        age_entry;
  logic [2:0][7:0]         age_weight;
  logic [2:0][13:0]        age_above;
  logic [2:0][3:0]         age_rho_negative;
  logic [6:0]              period;
  logic [7:0]              weight_step;
  logic                    tracker_load;
  logic                    tracker_step;

  always_comb begin
    case (sweep_period)
      2'd0: begin
        period = 7'd12;
        weight_step = 8'd16;
      end
      2'd1: begin
        period = 7'd24;
        weight_step = 8'd8;
      end
      2'd2: begin
        period = 7'd48;
        weight_step = 8'd4;
      end
      default: begin
        period = 7'd96;
        weight_step = 8'd2;
      end
    endcase
  end

  assign tracker_load = sweep_active && !sweep_ready && released;
  assign tracker_step = advance && grid_end;

  for (genvar a = 0; a < 3; a++) begin : g_age
    logic [1:0]  slot;
    logic [6:0]  first_pilot;
    logic [4:0]  first_third;
    logic [7:0]  weight_start;
    logic [10:0] entry_start;
    logic [7:0]  weight_next;
    logic        pair_step;

    // Slot of age a is the current slot minus a, modulo 3
    always_comb begin
      case (slot_current)
        2'd0: slot = (a == 0) ? 2'd0 : (a == 1) ? 2'd2 : 2'd1;
        2'd1: slot = (a == 0) ? 2'd1 : (a == 1) ? 2'd0 : 2'd2;
        default: slot = (a == 0) ? 2'd2 : (a == 1) ? 2'd1 : 2'd0;
      endcase
    end

    assign entry_start = slot_base[slot];
    assign first_pilot = slot_first_pilot[slot];
    assign first_third = 5'(first_pilot / 7'd3);
    assign weight_start = 8'd0 - ({3'd0, first_third} << (2'd3 - sweep_period));
    assign weight_next = age_weight[a] + weight_step;
    assign pair_step = !weight_next[7] && (weight_next >= 8'd32)
                    && (age_above[a] <= {1'b0, sweep_carriers} - 14'd1);

    always_ff @(posedge clk) begin
      if (tracker_load) begin
        age_entry[a] <= entry_start;
        age_weight[a] <= weight_start;
        age_above[a] <= {7'd0, first_pilot} + {6'd0, period, 1'b0};
        age_rho_negative[a] <= slot_rho_negative[slot];
      end else if (tracker_step) begin
        if (pair_step) begin
          age_entry[a] <= age_entry[a] + 11'd1;
          age_weight[a] <= weight_next - 8'd32;
          age_above[a] <= age_above[a] + {7'd0, period};
        end else begin
          age_weight[a] <= weight_next;
        end
      end
    end
  end

  // Read the pilot pairs of the three ages in phases 1 to 3
  logic [1:0] request_age;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_read_valid <= 1'b0;
    end else if (flush) begin
      pilot_read_valid <= 1'b0;
    end else if (issue) begin
      pilot_read_valid <= 1'b1;
    end else if (pilot_read_valid) begin
      pilot_read_valid <= (request_age != 2'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      request_age <= 2'd0;
      pilot_read_branch <= branch;
      pilot_read_entry <= age_entry[0];
    end else if (pilot_read_valid) begin
      request_age <= request_age + 2'd1;
      pilot_read_entry <= age_entry[(request_age == 2'd0) ? 1 : 2];
    end
  end

  // Keep the weights and signs of the issued grid point until its pairs return
  // The pairs return in phases 0 to 2 of the next frame, and the trackers step
  // at the end of phase 2 of this one, so the copy is taken at that edge.
  logic [2:0][7:0] held_weight;
  logic [2:0]      held_rho_negative;
  logic [3:0]      return_valid;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int a = 0; a < 3; a++) begin
        held_weight[a] <= age_weight[a];
        held_rho_negative[a] <= age_rho_negative[a][pilot_read_branch];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 4'd0;
    end else if (flush) begin
      return_valid <= 4'd0;
    end else begin
      return_valid <= {return_valid[2:0], pilot_read_valid};
    end
  end

  // Difference of the pair
  logic                     pair_valid;
  logic [1:0]               pair_age;
  logic signed [13:0]       pair_difference_real;
  logic signed [13:0]       pair_difference_imag;
  logic signed [12:0]       pair_lower_real;
  logic signed [12:0]       pair_lower_imag;
  logic signed [7:0]        pair_weight;
  logic                     pair_rho_negative;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= return_valid[3] && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid[3]) begin
      pair_age <= phase[1:0];
      pair_difference_real <= 14'(pilot_upper_real) - 14'(pilot_lower_real);
      pair_difference_imag <= 14'(pilot_upper_imag) - 14'(pilot_lower_imag);
      pair_lower_real <= pilot_lower_real;
      pair_lower_imag <= pilot_lower_imag;
      pair_weight <= held_weight[phase[1:0]];
      pair_rho_negative <= held_rho_negative[phase[1:0]];
    end
  end

  // Channel at the grid point, H = 32 E(i) + u (E(i+1) - E(i))
  logic                     channel_valid;
  logic [1:0]               channel_age;
  logic                     channel_negative;
  logic signed [19:0]       channel_real;
  logic signed [19:0]       channel_imag;
  logic signed [19:0]       channel_real_next;
  logic signed [19:0]       channel_imag_next;

  // H fits 20 bits, so the sum is formed modulo 2^20
  assign channel_real_next = (20'(pair_lower_real) <<< 5) + 20'(pair_weight) * 20'(pair_difference_real);
  assign channel_imag_next = (20'(pair_lower_imag) <<< 5) + 20'(pair_weight) * 20'(pair_difference_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      channel_valid <= 1'b0;
    end else begin
      channel_valid <= pair_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (pair_valid) begin
      channel_age <= pair_age;
      channel_negative <= pair_rho_negative ^ (pair_age == 2'd2);
      channel_real <= channel_real_next;
      channel_imag <= channel_imag_next;
    end
  end

  // Weight the channel by age: a' = 5 H0 + 2 H1 - H2, b' = 3 H0 - 3 H2
  logic                     term_valid;
  logic                     term_first;
  logic                     term_last;
  logic signed [22:0]       term_intercept_real;
  logic signed [22:0]       term_intercept_imag;
  logic signed [22:0]       term_slope_real;
  logic signed [22:0]       term_slope_imag;
  logic signed [22:0]       scaled_intercept_real;
  logic signed [22:0]       scaled_intercept_imag;
  logic signed [22:0]       scaled_slope_real;
  logic signed [22:0]       scaled_slope_imag;

  always_comb begin
    case (channel_age)
      2'd0: begin
        scaled_intercept_real = (23'(channel_real) <<< 2) + 23'(channel_real);
        scaled_intercept_imag = (23'(channel_imag) <<< 2) + 23'(channel_imag);
      end
      2'd1: begin
        scaled_intercept_real = 23'(channel_real) <<< 1;
        scaled_intercept_imag = 23'(channel_imag) <<< 1;
      end
      default: begin
        scaled_intercept_real = 23'(channel_real);
        scaled_intercept_imag = 23'(channel_imag);
      end
    endcase
  end

  assign scaled_slope_real = (channel_age == 2'd1) ? 23'sd0 : (23'(channel_real) <<< 1) + 23'(channel_real);
  assign scaled_slope_imag = (channel_age == 2'd1) ? 23'sd0 : (23'(channel_imag) <<< 1) + 23'(channel_imag);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= channel_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_valid) begin
      term_first <= (channel_age == 2'd0);
      term_last <= (channel_age == 2'd2);
      term_intercept_real <= channel_negative ? -scaled_intercept_real : scaled_intercept_real;
      term_intercept_imag <= channel_negative ? -scaled_intercept_imag : scaled_intercept_imag;
      term_slope_real <= channel_negative ? -scaled_slope_real : scaled_slope_real;
      term_slope_imag <= channel_negative ? -scaled_slope_imag : scaled_slope_imag;
    end
  end

  // Accumulate over the ages into the output registers
  logic accumulate_clock;

  icic_clock_gate u_accumulate_gate (
    .clk         (clk),
    .enable      (term_valid),
    .test_enable (clock_gate_test),
    .gated_clk   (accumulate_clock)
  );

  always_ff @(posedge accumulate_clock) begin
    fit_intercept_real <= (term_first ? 23'sd0 : fit_intercept_real) + term_intercept_real;
    fit_intercept_imag <= (term_first ? 23'sd0 : fit_intercept_imag) + term_intercept_imag;
    fit_slope_real <= (term_first ? 23'sd0 : fit_slope_real) + term_slope_real;
    fit_slope_imag <= (term_first ? 23'sd0 : fit_slope_imag) + term_slope_imag;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else begin
      fit_valid <= term_valid && term_last && !flush;
    end
  end

  // Carry the grid point's place and symbol settings to the output
  // A grid point leaves two frames after its issue, so two copies are kept,
  // shifted in phase 1 while the issued point is still in the sweep state.
  logic [1:0][19:0] side;
  logic             side_clock;
  logic             side_shift;

  assign side_shift = (phase == 3'd1);

  icic_clock_gate u_side_gate (
    .clk         (clk),
    .enable      (side_shift),
    .test_enable (clock_gate_test),
    .gated_clk   (side_clock)
  );

  always_ff @(posedge side_clock) begin
    side[0] <= {branch, grid_word, grid_field, sweep_fresh, sweep_gi, sweep_smooth_shift};
    side[1] <= side[0];
  end

  assign {fit_branch, fit_address, fit_field, fit_fresh, fit_gi, fit_smooth_shift} = side[1];

endmodule
