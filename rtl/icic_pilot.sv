// Pilot extractor

module icic_pilot (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             flush,
  input  logic             clock_gate_test,

  input  logic             car_valid,
  input  logic [1:0]       car_branch,
  input  logic [23:0]      car_data,
  input  logic             car_first,

  input  logic             desc_standard,
  input  logic [2:0]       desc_fft_mode,
  // Only the pilot period is taken from the pattern, which is bits 2:1
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [2:0]       desc_pattern,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [6:0]       desc_first_pilot,
  input  logic             desc_usable,
  input  logic [1:0]       desc_history,

  output logic             pilot_write_valid,
  output logic [1:0]       pilot_write_branch,
  output logic [10:0]      pilot_write_entry,
  output logic [12:0]      pilot_write_real,
  output logic [12:0]      pilot_write_imag,

  output logic [1:0]       slot_current,
  output logic [2:0][10:0] slot_base,
  output logic [2:0][6:0]  slot_first_pilot,
  output logic [2:0][3:0]  slot_rho_negative
);

  localparam logic [10:0] SEQUENCE_START = 11'h7FF;
  // DVB-T2 8K normal carriers start 48 carriers into the extended-band sequence
  localparam logic [10:0] SEQUENCE_START_8K_NORMAL = 11'h37F;

  logic        round_end;
  logic        symbol_start;
  logic [6:0]  period_last;
  logic [6:0]  position;
  logic [6:0]  position_used;
  logic [10:0] sequence_state;
  logic [10:0] sequence_used;
  logic        sequence_feedback;
  logic [1:0]  slot_advanced;
  logic [10:0] entry;
  logic        is_pilot;
  logic [11:0] carrier_real;
  logic [11:0] carrier_imag;
  logic        test_active;
  logic [1:0]  test_branch;
  logic [3:0]  test_bit;
  logic        test_applies;
  logic [23:0] test_current;
  logic        pick_valid;
  logic        pick_real_bit;
  logic        pick_imag_bit;
  logic [23:0] pick_previous;
  logic        pick_first;
  logic        pick_last;
  logic [1:0]  pick_branch;
  logic [12:0] test_real_term;
  logic [12:0] test_imag_term;
  logic        term_valid;
  logic [12:0] term;
  logic        term_first;
  logic        term_last;
  logic [1:0]  term_branch;
  logic [24:0] test_step;
  logic [23:0] test_sum;
  logic        test_done;
  logic [1:0]  slot_previous;
  logic [3:0][23:0] y0_current;
  logic [3:0][23:0] y0_previous;

  assign round_end = car_valid && (car_branch == 2'd3);
  assign symbol_start = car_valid && car_first && (car_branch == 2'd3) && desc_usable;

  // Count carriers modulo the pilot period P = 3 * 2^n
  always_comb begin
    case (desc_pattern[2:1])
      2'd0: period_last = 7'd11;
      2'd1: period_last = 7'd23;
      2'd2: period_last = 7'd47;
      default: period_last = 7'd95;
    endcase
  end

  // The first carrier of a symbol restarts the count, so it needs no reset
  assign position_used = car_first ? 7'd0 : position;

  always_ff @(posedge clk) begin
    if (round_end) begin
      position <= (position_used == period_last) ? 7'd0 : position_used + 7'd1;
    end
  end

  // Step the reference sequence once per round
  always_comb begin
    if (!car_first) begin
      sequence_used = sequence_state;
    end else if (!desc_standard && (desc_fft_mode == 3'd3)) begin
      sequence_used = SEQUENCE_START_8K_NORMAL;
    end else begin
      sequence_used = SEQUENCE_START;
    end
  end

  assign sequence_feedback = sequence_used[0] ^ sequence_used[2];

  always_ff @(posedge clk) begin
    if (round_end) begin
      sequence_state <= {sequence_feedback, sequence_used[10:1]};
    end
  end

  // Advance the symbol slot at the end of the first round
  assign slot_advanced = (slot_current == 2'd2) ? 2'd0 : slot_current + 2'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_current <= 2'd0;
    end else if (symbol_start) begin
      slot_current <= slot_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      slot_first_pilot[slot_advanced] <= desc_first_pilot;
      slot_base[slot_advanced] <= entry;
    end
  end

  // Number the pilots on from the last symbol's, modulo 2048
  // The store is a ring, so the first pilots of a symbol land in the free
  // entries above the three stored symbols and never in those that the
  // engine still reads for the symbol before, whatever the sizes and periods.
  assign is_pilot = desc_usable && (position_used == desc_first_pilot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry <= 11'd0;
    end else if (round_end && is_pilot) begin
      entry <= entry + 11'd1;
    end
  end

  // Remove the pilot sign
  assign carrier_real = car_data[23:12];
  assign carrier_imag = car_data[11:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pilot_write_valid <= 1'b0;
    end else begin
      pilot_write_valid <= car_valid && is_pilot && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (car_valid && is_pilot) begin
      pilot_write_branch <= car_branch;
      pilot_write_entry <= entry;
      if (sequence_used[0]) begin
        pilot_write_real <= -{carrier_real[11], carrier_real};
        pilot_write_imag <= -{carrier_imag[11], carrier_imag};
      end else begin
        pilot_write_real <= {carrier_real[11], carrier_real};
        pilot_write_imag <= {carrier_imag[11], carrier_imag};
      end
    end
  end

  // Test the frame PN sign on carrier 0 of each branch in turn, once all four have arrived
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      test_active <= 1'b0;
      test_branch <= 2'd0;
      test_bit <= 4'd11;
    end else if (flush) begin
      test_active <= 1'b0;
      test_branch <= 2'd0;
      test_bit <= 4'd11;
    end else if (symbol_start) begin
      test_active <= 1'b1;
    end else if (test_active) begin
      test_bit <= (test_bit == 4'd0) ? 4'd11 : test_bit - 4'd1;
      if (test_bit == 4'd0) begin
        test_branch <= test_branch + 2'd1;
        test_active <= (test_branch != 2'd3);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (symbol_start) begin
      test_applies <= !desc_standard && (desc_history > 2'd1);
    end
  end

  // Accumulate t = Re(Y0 conj(Y0')) one bit of Y0 per cycle, sign bit first
  // The bits and Y0' are picked into registers first, and the two partial
  // products of a bit are added one cycle ahead of the accumulator, so every
  // cycle of the test has a single selection or carry chain.
  assign test_current = y0_current[test_branch];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_valid <= 1'b0;
      term_valid <= 1'b0;
    end else begin
      pick_valid <= test_active && !flush;
      term_valid <= pick_valid && !flush;
    end
  end

  always_ff @(posedge clk) begin
    if (test_active) begin
      pick_real_bit <= test_current[5'd12 + {1'b0, test_bit}];
      pick_imag_bit <= test_current[{1'b0, test_bit}];
      pick_previous <= y0_previous[test_branch];
      pick_first <= (test_bit == 4'd11);
      pick_last <= (test_bit == 4'd0);
      pick_branch <= test_branch;
    end
    if (pick_valid) begin
      term <= test_real_term + test_imag_term;
      term_first <= pick_first;
      term_last <= pick_last;
      term_branch <= pick_branch;
    end
  end

  assign test_real_term = pick_real_bit ? {pick_previous[23], pick_previous[23:12]} : 13'd0;
  assign test_imag_term = pick_imag_bit ? {pick_previous[11], pick_previous[11:0]} : 13'd0;

  assign test_step = term_first ? 25'd0 - {{12{term[12]}}, term} : {test_sum, 1'b0} + {{12{term[12]}}, term};

  always_ff @(posedge clk) begin
    if (term_valid) begin
      test_sum <= test_step[23:0];
    end
  end

  assign test_done = term_valid && term_last;
  assign slot_previous = (slot_current == 2'd0) ? 2'd2 : slot_current - 2'd1;

  always_ff @(posedge clk) begin
    if (test_done) begin
      slot_rho_negative[slot_current][term_branch] <= test_applies && (slot_rho_negative[slot_previous][term_branch] ^ test_step[24]);
    end
  end

  // Hold carrier 0 of each branch for the test and the next symbol
  for (genvar b = 0; b < 4; b++) begin : g_branch
    logic        current_enable;
    logic        previous_enable;
    logic        current_clock;
    logic        previous_clock;
    logic [23:0] current;
    logic [23:0] previous;

    assign current_enable = car_valid && car_first && desc_usable && (car_branch == 2'(b));
    assign previous_enable = test_done && (term_branch == 2'(b));

    icic_clock_gate u_current_gate (
      .clk         (clk),
      .enable      (current_enable),
      .test_enable (clock_gate_test),
      .gated_clk   (current_clock)
    );

    icic_clock_gate u_previous_gate (
      .clk         (clk),
      .enable      (previous_enable),
      .test_enable (clock_gate_test),
      .gated_clk   (previous_clock)
    );

    always_ff @(posedge current_clock) begin
      current <= car_data;
    end

    always_ff @(posedge previous_clock) begin
      previous <= current;
    end

    assign y0_current[b] = current;
    assign y0_previous[b] = previous;
  end

endmodule
