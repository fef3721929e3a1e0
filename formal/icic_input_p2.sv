// Input stage P2 miter

module icic_input_p2 (
  input logic             clk,
  input logic             rst_n,

  input logic [3:0][23:0] in_data,
  input logic [3:0]       in_first,
  input logic [3:0]       in_frame,
  input logic [3:0]       in_valid,

  input logic             cfg_valid,
  input logic             cfg_enable,
  input logic             cfg_standard,
  input logic [2:0]       cfg_fft_mode,
  input logic [2:0]       cfg_pattern,
  input logic [2:0]       cfg_gi,
  input logic [2:0]       cfg_smooth_shift,
  input logic [7:0]       cfg_num_p2,

  input logic [3:0]       delay_space
);

  // Collect the outputs of each copy
  localparam int WIDTH = 4 + 2 + 1 + 2 + 13 + 24 + 3 + 1 + 3 + 3 + 3 + 3 + 13 + 7 + 1 + 2 + 1 + 1 + 1
                         + 1 + 1 + 1 + 16;

  logic [WIDTH-1:0] original_out;
  logic [WIDTH-1:0] mutant_out;

  icic_input u_original (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_first(in_first),
    .in_frame(in_frame),
    .in_valid(in_valid),
    .in_ready(original_out[3:0]),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_standard(cfg_standard),
    .cfg_fft_mode(cfg_fft_mode),
    .cfg_pattern(cfg_pattern),
    .cfg_gi(cfg_gi),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_num_p2(cfg_num_p2),
    .delay_space(delay_space),
    .turn(original_out[5:4]),
    .car_valid(original_out[6]),
    .car_branch(original_out[8:7]),
    .car_index(original_out[21:9]),
    .car_data(original_out[45:22]),
    .car_first(original_out[46]),
    .car_frame(original_out[47]),
    .car_last(original_out[48]),
    .desc_standard(original_out[49]),
    .desc_fft_mode(original_out[52:50]),
    .desc_pattern(original_out[55:53]),
    .desc_gi(original_out[58:56]),
    .desc_smooth_shift(original_out[61:59]),
    .desc_num_carriers(original_out[74:62]),
    .desc_first_pilot(original_out[81:75]),
    .desc_usable(original_out[82]),
    .desc_history(original_out[84:83]),
    .desc_regress(original_out[85]),
    .desc_fresh(original_out[86]),
    .desc_cancel(original_out[87]),
    .flush(original_out[88]),
    .phase_known(original_out[89]),
    .primed(original_out[90]),
    .align_errors(original_out[106:91])
  );

  icic_input_mutant u_mutant (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_first(in_first),
    .in_frame(in_frame),
    .in_valid(in_valid),
    .in_ready(mutant_out[3:0]),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_standard(cfg_standard),
    .cfg_fft_mode(cfg_fft_mode),
    .cfg_pattern(cfg_pattern),
    .cfg_gi(cfg_gi),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_num_p2(cfg_num_p2),
    .delay_space(delay_space),
    .turn(mutant_out[5:4]),
    .car_valid(mutant_out[6]),
    .car_branch(mutant_out[8:7]),
    .car_index(mutant_out[21:9]),
    .car_data(mutant_out[45:22]),
    .car_first(mutant_out[46]),
    .car_frame(mutant_out[47]),
    .car_last(mutant_out[48]),
    .desc_standard(mutant_out[49]),
    .desc_fft_mode(mutant_out[52:50]),
    .desc_pattern(mutant_out[55:53]),
    .desc_gi(mutant_out[58:56]),
    .desc_smooth_shift(mutant_out[61:59]),
    .desc_num_carriers(mutant_out[74:62]),
    .desc_first_pilot(mutant_out[81:75]),
    .desc_usable(mutant_out[82]),
    .desc_history(mutant_out[84:83]),
    .desc_regress(mutant_out[85]),
    .desc_fresh(mutant_out[86]),
    .desc_cancel(mutant_out[87]),
    .flush(mutant_out[88]),
    .phase_known(mutant_out[89]),
    .primed(mutant_out[90]),
    .align_errors(mutant_out[106:91])
  );

  // Start both copies in reset
  logic first_cycle = 1'b1;

  always_ff @(posedge clk) begin
    first_cycle <= 1'b0;
  end

  always_comb begin
    if (first_cycle) begin
      assume (!rst_n);
    end
  end

  // Compare the outputs in every cycle
  always_comb begin
    assert (mutant_out == original_out);
  end

  // Strengthen the induction
  // Every register other than beyond is the same in both copies. The mutant
  // inverts beyond in every aligned cycle, so while the phase is known it
  // differs from the original exactly in odd turns. Symbols start in turn 0,
  // where the two agree, and the copies read beyond nowhere else.
  always_comb begin
    assert (u_mutant.fill == u_original.fill);
    assert (u_mutant.entry_head == u_original.entry_head);
    assert (u_mutant.entry_next == u_original.entry_next);
    assert (u_mutant.drop == u_original.drop);
    assert (u_mutant.aligned == u_original.aligned);
    assert (u_mutant.expected == u_original.expected);
    assert (u_mutant.index == u_original.index);
    assert (u_mutant.round_first == u_original.round_first);
    assert (u_mutant.round_frame == u_original.round_frame);
    assert (u_mutant.restart_pending == u_original.restart_pending);
    assert (u_mutant.prev_enable == u_original.prev_enable);
    assert (u_mutant.prev_standard == u_original.prev_standard);
    assert (u_mutant.prev_fft_mode == u_original.prev_fft_mode);
    assert (u_mutant.prev_pattern == u_original.prev_pattern);
    assert (u_mutant.symbol == u_original.symbol);
    assert (u_mutant.history == u_original.history);

    assert (u_original.aligned || u_original.restart_pending);
    if (u_original.aligned && u_original.phase_known && !u_original.restart_pending) begin
      assert (u_mutant.beyond == (u_original.beyond ^ u_original.turn[0]));
    end
  end

endmodule
