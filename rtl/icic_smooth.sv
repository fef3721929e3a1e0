// Coefficient smoother

module icic_smooth (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              flush,
  input  logic              clock_gate_test,

  input  logic              coef_valid,
  input  logic signed [9:0] coef_real,
  input  logic signed [9:0] coef_imag,
  input  logic              coef_measured,
  input  logic [1:0]        coef_branch,
  input  logic [8:0]        coef_address,
  input  logic [1:0]        coef_field,
  input  logic              coef_fresh,
  input  logic [2:0]        coef_smooth_shift,

  output logic              slot_valid,
  output logic [1:0]        slot_branch,
  output logic [8:0]        slot_address,
  output logic [1:0]        slot_field,
  output logic              slot_read,
  output logic [20:0]       update_field,
  input  logic [62:0]       stored_word
);

  // Open the slot as the coefficient arrives, without a read in a fresh symbol
  assign slot_valid = coef_valid;
  assign slot_branch = coef_branch;
  assign slot_address = coef_address;
  assign slot_field = coef_field;
  assign slot_read = !coef_fresh;

  // Count the cycles after the coefficient arrives: read presented 1, captured 2,
  // selected 3, updated 4 and 5, written 6 (slot cycles 0 to 5)
  logic [5:1] step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
    end else if (flush) begin
      step <= '0;
    end else begin
      step <= {step[4:1], coef_valid};
    end
  end

  // Hold the new coefficient until the stored one is read
  logic signed [9:0] new_real;
  logic signed [9:0] new_imag;
  logic              new_measured;
  logic              fresh;
  logic [1:0]        field;
  logic [2:0]        shift;

  always_ff @(posedge clk) begin
    if (coef_valid) begin
      new_real <= coef_real;
      new_imag <= coef_imag;
      new_measured <= coef_measured;
      fresh <= coef_fresh;
      field <= coef_field;
      shift <= coef_smooth_shift;
    end
  end

  // Pick the stored field and choose the case
  logic [20:0]        stored_field;
  logic signed [9:0]  stored_real;
  logic signed [9:0]  stored_imag;
  logic               stored_valid;
  logic               average;
  logic               result_valid;
  logic signed [9:0]  base_real;
  logic signed [9:0]  base_imag;
  logic signed [10:0] difference_real;
  logic signed [10:0] difference_imag;
  logic [2:0]         result_shift;
  logic               select_clock;

  always_comb begin
    case (field)
      2'd0: stored_field = stored_word[20:0];
      2'd1: stored_field = stored_word[41:21];
      default: stored_field = stored_word[62:42];
    endcase
  end

  assign stored_real = stored_field[20:11];
  assign stored_imag = stored_field[10:1];
  assign stored_valid = stored_field[0];

  icic_clock_gate u_select_gate (
    .clk         (clk),
    .enable      (step[4]),
    .test_enable (clock_gate_test),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    average <= !fresh && new_measured && stored_valid;
    result_valid <= new_measured || (!fresh && stored_valid);
    if (!fresh && (stored_valid || !new_measured)) begin
      base_real <= stored_real;
      base_imag <= stored_imag;
    end else begin
      base_real <= new_measured ? new_real : 10'sd0;
      base_imag <= new_measured ? new_imag : 10'sd0;
    end
    difference_real <= 11'(new_real) - 11'(stored_real);
    difference_imag <= 11'(new_imag) - 11'(stored_imag);
    result_shift <= shift;
  end

  // Update to c_s + ((c - c_s) >> s) in the register that drives the macro inputs
  logic signed [9:0]  step_real;
  logic signed [9:0]  step_imag;
  logic signed [9:0]  sum_real;
  logic signed [9:0]  sum_imag;
  logic               update_clock;

  // The result lies between c_s and c, so ten bits of the step suffice
  assign step_real = average ? 10'(difference_real >>> result_shift) : 10'sd0;
  assign step_imag = average ? 10'(difference_imag >>> result_shift) : 10'sd0;
  assign sum_real = base_real + step_real;
  assign sum_imag = base_imag + step_imag;

  icic_clock_gate u_update_gate (
    .clk         (clk),
    .enable      (step[5]),
    .test_enable (clock_gate_test),
    .gated_clk   (update_clock)
  );

  always_ff @(posedge update_clock) begin
    update_field <= {sum_real, sum_imag, result_valid};
  end

endmodule
