// ICI canceller top level

module icic #(
  parameter int WINDOW_HALF_WIDTH = 3
) (
  input  logic         core_clk,
  input  logic         core_rst_n,

  input  logic [23:0]  carrier_in0_data,
  input  logic         carrier_in0_first,
  input  logic         carrier_in0_frame,
  input  logic         carrier_in0_valid,
  output logic         carrier_in0_ready,
  input  logic [23:0]  carrier_in1_data,
  input  logic         carrier_in1_first,
  input  logic         carrier_in1_frame,
  input  logic         carrier_in1_valid,
  output logic         carrier_in1_ready,
  input  logic [23:0]  carrier_in2_data,
  input  logic         carrier_in2_first,
  input  logic         carrier_in2_frame,
  input  logic         carrier_in2_valid,
  output logic         carrier_in2_ready,
  input  logic [23:0]  carrier_in3_data,
  input  logic         carrier_in3_first,
  input  logic         carrier_in3_frame,
  input  logic         carrier_in3_valid,
  output logic         carrier_in3_ready,

  output logic [23:0]  carrier_out0_data,
  output logic         carrier_out0_first,
  output logic         carrier_out0_frame,
  output logic         carrier_out0_valid,
  input  logic         carrier_out0_ready,
  output logic [23:0]  carrier_out1_data,
  output logic         carrier_out1_first,
  output logic         carrier_out1_frame,
  output logic         carrier_out1_valid,
  input  logic         carrier_out1_ready,
  output logic [23:0]  carrier_out2_data,
  output logic         carrier_out2_first,
  output logic         carrier_out2_frame,
  output logic         carrier_out2_valid,
  input  logic         carrier_out2_ready,
  output logic [23:0]  carrier_out3_data,
  output logic         carrier_out3_first,
  output logic         carrier_out3_frame,
  output logic         carrier_out3_valid,
  input  logic         carrier_out3_ready,

  input  logic [143:0] tdi_in_data,
  input  logic         tdi_in_valid,
  output logic [143:0] tdi_out_data,
  output logic         tdi_out_valid,

  input  logic         hclk,
  input  logic         hresetn,
  input  logic         hsel,
  input  logic [11:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,

  input  logic         test_mode,
  input  logic         scan_enable,
  // Read only by the scan chains stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out,
  input  logic         mbist_mode,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Scan chains
  // The chains are stitched into the netlist after synthesis and drive
  // scan_out from their last flip-flops, so the RTL ties the outputs low and
  // leaves scan_in open.
  assign scan_out = 8'd0;

  // Reset tree and clock gate test enable
  // The self-test holds the datapath in reset. In test_mode every reset comes
  // straight from core_rst_n.
  logic core_rst_sync_n;
  logic datapath_rst_n;
  logic mbist_hold;
  logic clock_gate_test;

  icic_reset_sync u_reset_sync (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_rst_sync_n)
  );

  assign datapath_rst_n = test_mode ? core_rst_n : (core_rst_sync_n && !mbist_hold);

  // Clear the macro enables at a clock edge
  logic macro_rst_n;

  assign macro_rst_n = core_rst_sync_n && !mbist_hold;
  assign clock_gate_test = test_mode || scan_enable;

  // Crossing bus, north stage then south stage
  logic [144:0] tdi_middle;

  icic_tdi_stage u_tdi_stage_north (
    .clk(core_clk),
    .data_in({tdi_in_valid, tdi_in_data}),
    .data_out(tdi_middle)
  );

  icic_tdi_stage u_tdi_stage_south (
    .clk(core_clk),
    .data_in(tdi_middle),
    .data_out({tdi_out_valid, tdi_out_data})
  );

  // Register file
  logic        cfg_valid;
  logic        cfg_enable;
  logic        cfg_standard;
  logic [2:0]  cfg_fft_mode;
  logic [2:0]  cfg_pattern;
  logic [2:0]  cfg_gi;
  logic [2:0]  cfg_smooth_shift;
  logic [7:0]  cfg_num_p2;
  logic        selftest_start;
  logic        phase_known;
  logic        primed;
  logic [15:0] align_errors;
  logic        selftest_busy;
  logic [13:0] selftest_fails;
  logic [31:0] selftest_signature;

  icic_regs u_regs (
    .hclk(hclk),
    .hresetn(hresetn),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_standard(cfg_standard),
    .cfg_fft_mode(cfg_fft_mode),
    .cfg_pattern(cfg_pattern),
    .cfg_gi(cfg_gi),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_num_p2(cfg_num_p2),
    .selftest_start(selftest_start),
    .status_phase_known(phase_known),
    .status_primed(primed),
    .status_align_errors(align_errors),
    .status_selftest_busy(selftest_busy),
    .status_selftest_done(mbist_done),
    .status_selftest_fail(mbist_fail),
    .status_selftest_fails(selftest_fails),
    .status_selftest_signature(selftest_signature)
  );

  // Memory self-test
  logic             bist_en;
  logic             bist_men;
  logic             bist_wen;
  logic             bist_ren;
  logic [8:0]       bist_addr;
  logic [63:0]      bist_din;
  logic [63:0]      bist_bm;
  logic             bist_capture;
  logic [7:0][63:0] pilot_bist_word;
  logic [3:0][63:0] coef_bist_word;
  logic [1:0][47:0] delay_bist_word;

  icic_mbist u_mbist (
    .clk(core_clk),
    .rst_n(core_rst_sync_n),
    .clock_gate_test(clock_gate_test),
    .start(selftest_start),
    .mbist_mode(mbist_mode),
    .mbist_hold(mbist_hold),
    .busy(selftest_busy),
    .done(mbist_done),
    .fail(mbist_fail),
    .fails(selftest_fails),
    .signature(selftest_signature),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_capture(bist_capture),
    .pilot_word(pilot_bist_word),
    .coef_word(coef_bist_word),
    .delay_word(delay_bist_word)
  );

  // Input stage
  logic [1:0]  turn;
  logic [3:0]  delay_space;
  logic        flush;
  logic        car_valid;
  logic [1:0]  car_branch;
  logic [12:0] car_index;
  logic [23:0] car_data;
  logic        car_first;
  logic        car_frame;
  logic        car_last;
  logic        desc_standard;
  logic [2:0]  desc_fft_mode;
  logic [2:0]  desc_pattern;
  logic [2:0]  desc_gi;
  logic [2:0]  desc_smooth_shift;
  logic [12:0] desc_num_carriers;
  logic [6:0]  desc_first_pilot;
  logic        desc_usable;
  logic [1:0]  desc_history;
  logic        desc_regress;
  logic        desc_fresh;
  logic        desc_cancel;

  icic_input u_input (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .in_data({carrier_in3_data, carrier_in2_data, carrier_in1_data, carrier_in0_data}),
    .in_first({carrier_in3_first, carrier_in2_first, carrier_in1_first, carrier_in0_first}),
    .in_frame({carrier_in3_frame, carrier_in2_frame, carrier_in1_frame, carrier_in0_frame}),
    .in_valid({carrier_in3_valid, carrier_in2_valid, carrier_in1_valid, carrier_in0_valid}),
    .in_ready({carrier_in3_ready, carrier_in2_ready, carrier_in1_ready, carrier_in0_ready}),
    .cfg_valid(cfg_valid),
    .cfg_enable(cfg_enable),
    .cfg_standard(cfg_standard),
    .cfg_fft_mode(cfg_fft_mode),
    .cfg_pattern(cfg_pattern),
    .cfg_gi(cfg_gi),
    .cfg_smooth_shift(cfg_smooth_shift),
    .cfg_num_p2(cfg_num_p2),
    .delay_space(delay_space),
    .turn(turn),
    .car_valid(car_valid),
    .car_branch(car_branch),
    .car_index(car_index),
    .car_data(car_data),
    .car_first(car_first),
    .car_frame(car_frame),
    .car_last(car_last),
    .desc_standard(desc_standard),
    .desc_fft_mode(desc_fft_mode),
    .desc_pattern(desc_pattern),
    .desc_gi(desc_gi),
    .desc_smooth_shift(desc_smooth_shift),
    .desc_num_carriers(desc_num_carriers),
    .desc_first_pilot(desc_first_pilot),
    .desc_usable(desc_usable),
    .desc_history(desc_history),
    .desc_regress(desc_regress),
    .desc_fresh(desc_fresh),
    .desc_cancel(desc_cancel),
    .flush(flush),
    .phase_known(phase_known),
    .primed(primed),
    .align_errors(align_errors)
  );

  // Pilot extractor and pilot store
  logic             pilot_write_valid;
  logic [1:0]       pilot_write_branch;
  logic [10:0]      pilot_write_entry;
  logic [12:0]      pilot_write_real;
  logic [12:0]      pilot_write_imag;
  logic [1:0]       slot_current;
  logic [2:0][10:0] slot_base;
  logic [2:0][6:0]  slot_first_pilot;
  logic [2:0][3:0]  slot_rho_negative;
  logic             pilot_read_valid;
  logic [1:0]       pilot_read_branch;
  logic [10:0]      pilot_read_entry;
  logic [12:0]      pilot_lower_real;
  logic [12:0]      pilot_lower_imag;
  logic [12:0]      pilot_upper_real;
  logic [12:0]      pilot_upper_imag;

  icic_pilot u_pilot (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .flush(flush),
    .clock_gate_test(clock_gate_test),
    .car_valid(car_valid),
    .car_branch(car_branch),
    .car_data(car_data),
    .car_first(car_first),
    .desc_standard(desc_standard),
    .desc_fft_mode(desc_fft_mode),
    .desc_pattern(desc_pattern),
    .desc_first_pilot(desc_first_pilot),
    .desc_usable(desc_usable),
    .desc_history(desc_history),
    .pilot_write_valid(pilot_write_valid),
    .pilot_write_branch(pilot_write_branch),
    .pilot_write_entry(pilot_write_entry),
    .pilot_write_real(pilot_write_real),
    .pilot_write_imag(pilot_write_imag),
    .slot_current(slot_current),
    .slot_base(slot_base),
    .slot_first_pilot(slot_first_pilot),
    .slot_rho_negative(slot_rho_negative)
  );

  icic_pilot_store u_pilot_store (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .macro_rst_n(macro_rst_n),
    .clock_gate_test(clock_gate_test),
    .pilot_write_valid(pilot_write_valid),
    .pilot_write_branch(pilot_write_branch),
    .pilot_write_entry(pilot_write_entry),
    .pilot_write_real(pilot_write_real),
    .pilot_write_imag(pilot_write_imag),
    .pilot_read_valid(pilot_read_valid),
    .pilot_read_branch(pilot_read_branch),
    .pilot_read_entry(pilot_read_entry),
    .pilot_lower_real(pilot_lower_real),
    .pilot_lower_imag(pilot_lower_imag),
    .pilot_upper_real(pilot_upper_real),
    .pilot_upper_imag(pilot_upper_imag),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_capture(bist_capture),
    .bist_word(pilot_bist_word)
  );

  // Regression engine, normalizer and smoother
  logic        fit_valid;
  logic [22:0] fit_intercept_real;
  logic [22:0] fit_intercept_imag;
  logic [22:0] fit_slope_real;
  logic [22:0] fit_slope_imag;
  logic [1:0]  fit_branch;
  logic [8:0]  fit_address;
  logic [1:0]  fit_field;
  logic        fit_fresh;
  logic [2:0]  fit_gi;
  logic [2:0]  fit_smooth_shift;

  icic_regress u_regress (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .flush(flush),
    .clock_gate_test(clock_gate_test),
    .car_valid(car_valid),
    .car_branch(car_branch),
    .car_index(car_index),
    .car_first(car_first),
    .car_last(car_last),
    .desc_pattern(desc_pattern),
    .desc_gi(desc_gi),
    .desc_smooth_shift(desc_smooth_shift),
    .desc_num_carriers(desc_num_carriers),
    .desc_regress(desc_regress),
    .desc_fresh(desc_fresh),
    .slot_current(slot_current),
    .slot_base(slot_base),
    .slot_first_pilot(slot_first_pilot),
    .slot_rho_negative(slot_rho_negative),
    .pilot_read_valid(pilot_read_valid),
    .pilot_read_branch(pilot_read_branch),
    .pilot_read_entry(pilot_read_entry),
    .pilot_lower_real(pilot_lower_real),
    .pilot_lower_imag(pilot_lower_imag),
    .pilot_upper_real(pilot_upper_real),
    .pilot_upper_imag(pilot_upper_imag),
    .fit_valid(fit_valid),
    .fit_intercept_real(fit_intercept_real),
    .fit_intercept_imag(fit_intercept_imag),
    .fit_slope_real(fit_slope_real),
    .fit_slope_imag(fit_slope_imag),
    .fit_branch(fit_branch),
    .fit_address(fit_address),
    .fit_field(fit_field),
    .fit_fresh(fit_fresh),
    .fit_gi(fit_gi),
    .fit_smooth_shift(fit_smooth_shift)
  );

  logic       coef_valid;
  logic [9:0] coef_real;
  logic [9:0] coef_imag;
  logic       coef_measured;
  logic [1:0] coef_branch;
  logic [8:0] coef_address;
  logic [1:0] coef_field;
  logic       coef_fresh;
  logic [2:0] coef_smooth_shift;

  icic_normalize u_normalize (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .flush(flush),
    .clock_gate_test(clock_gate_test),
    .fit_valid(fit_valid),
    .fit_intercept_real(fit_intercept_real),
    .fit_intercept_imag(fit_intercept_imag),
    .fit_slope_real(fit_slope_real),
    .fit_slope_imag(fit_slope_imag),
    .fit_branch(fit_branch),
    .fit_address(fit_address),
    .fit_field(fit_field),
    .fit_fresh(fit_fresh),
    .fit_gi(fit_gi),
    .fit_smooth_shift(fit_smooth_shift),
    .coef_valid(coef_valid),
    .coef_real(coef_real),
    .coef_imag(coef_imag),
    .coef_measured(coef_measured),
    .coef_branch(coef_branch),
    .coef_address(coef_address),
    .coef_field(coef_field),
    .coef_fresh(coef_fresh),
    .coef_smooth_shift(coef_smooth_shift)
  );

  logic        slot_valid;
  logic [1:0]  slot_branch;
  logic [8:0]  slot_address;
  logic [1:0]  slot_field;
  logic        slot_read;
  logic [20:0] update_field;
  logic [62:0] stored_word;

  icic_smooth u_smooth (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .flush(flush),
    .clock_gate_test(clock_gate_test),
    .coef_valid(coef_valid),
    .coef_real(coef_real),
    .coef_imag(coef_imag),
    .coef_measured(coef_measured),
    .coef_branch(coef_branch),
    .coef_address(coef_address),
    .coef_field(coef_field),
    .coef_fresh(coef_fresh),
    .coef_smooth_shift(coef_smooth_shift),
    .slot_valid(slot_valid),
    .slot_branch(slot_branch),
    .slot_address(slot_address),
    .slot_field(slot_field),
    .slot_read(slot_read),
    .update_field(update_field),
    .stored_word(stored_word)
  );

  // Coefficient store
  logic        cancel_read_valid;
  logic [1:0]  cancel_read_branch;
  logic [8:0]  cancel_read_address;
  logic        cancel_read_ready;
  logic        cancel_data_valid;
  logic [1:0]  cancel_data_branch;
  logic [8:0]  cancel_data_address;
  logic [62:0] cancel_data;

  icic_coef_store u_coef_store (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .macro_rst_n(macro_rst_n),
    .flush(flush),
    .clock_gate_test(clock_gate_test),
    .slot_valid(slot_valid),
    .slot_branch(slot_branch),
    .slot_address(slot_address),
    .slot_field(slot_field),
    .slot_read(slot_read),
    .update_field(update_field),
    .stored_word(stored_word),
    .cancel_read_valid(cancel_read_valid),
    .cancel_read_branch(cancel_read_branch),
    .cancel_read_address(cancel_read_address),
    .cancel_read_ready(cancel_read_ready),
    .cancel_data_valid(cancel_data_valid),
    .cancel_data_branch(cancel_data_branch),
    .cancel_data_address(cancel_data_address),
    .cancel_data(cancel_data),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din),
    .bist_bm(bist_bm),
    .bist_capture(bist_capture),
    .bist_word(coef_bist_word)
  );

  // Delay line
  logic        round_available;
  logic        round_first;
  logic        round_last;
  logic        round_tail;
  logic        round_cancel;
  logic        head_allowed;
  logic        head_cancel;
  logic        round_take;
  logic        round_bubble;
  logic        stream_valid;
  logic        stream_real;
  logic [1:0]  stream_branch;
  logic [23:0] stream_data;
  logic        stream_first;
  logic        stream_last;
  logic        stream_frame;

  icic_delay u_delay (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .macro_rst_n(macro_rst_n),
    .clock_gate_test(clock_gate_test),
    .flush(flush),
    .turn(turn),
    .car_valid(car_valid),
    .car_branch(car_branch),
    .car_data(car_data),
    .car_first(car_first),
    .car_frame(car_frame),
    .car_last(car_last),
    .desc_num_carriers(desc_num_carriers),
    .desc_cancel(desc_cancel),
    .delay_space(delay_space),
    .round_available(round_available),
    .round_first(round_first),
    .round_last(round_last),
    .round_tail(round_tail),
    .round_cancel(round_cancel),
    .head_allowed(head_allowed),
    .head_cancel(head_cancel),
    .round_take(round_take),
    .round_bubble(round_bubble),
    .stream_valid(stream_valid),
    .stream_real(stream_real),
    .stream_branch(stream_branch),
    .stream_data(stream_data),
    .stream_first(stream_first),
    .stream_last(stream_last),
    .stream_frame(stream_frame),
    .bist_en(bist_en),
    .bist_men(bist_men),
    .bist_wen(bist_wen),
    .bist_ren(bist_ren),
    .bist_addr(bist_addr),
    .bist_din(bist_din[47:0]),
    .bist_bm(bist_bm[47:0]),
    .bist_capture(bist_capture),
    .bist_word(delay_bist_word)
  );

  // Canceller
  logic        credit_ok;
  logic        result_slot;
  logic        result_valid;
  logic [1:0]  result_branch;
  logic [23:0] result_data;
  logic        result_first;
  logic        result_frame;

  icic_cancel #(
    .WINDOW_HALF_WIDTH(WINDOW_HALF_WIDTH)
  ) u_cancel (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .clock_gate_test(clock_gate_test),
    .flush(flush),
    .turn(turn),
    .round_available(round_available),
    .round_first(round_first),
    .round_last(round_last),
    .round_tail(round_tail),
    .round_cancel(round_cancel),
    .head_allowed(head_allowed),
    .head_cancel(head_cancel),
    .round_take(round_take),
    .round_bubble(round_bubble),
    .credit_ok(credit_ok),
    .stream_valid(stream_valid),
    .stream_real(stream_real),
    .stream_branch(stream_branch),
    .stream_data(stream_data),
    .stream_first(stream_first),
    .stream_last(stream_last),
    .stream_frame(stream_frame),
    .cancel_read_valid(cancel_read_valid),
    .cancel_read_branch(cancel_read_branch),
    .cancel_read_address(cancel_read_address),
    .cancel_read_ready(cancel_read_ready),
    .cancel_data_valid(cancel_data_valid),
    .cancel_data_branch(cancel_data_branch),
    .cancel_data_address(cancel_data_address),
    .cancel_data(cancel_data),
    .result_slot(result_slot),
    .result_valid(result_valid),
    .result_branch(result_branch),
    .result_data(result_data),
    .result_first(result_first),
    .result_frame(result_frame)
  );

  // Output stage
  icic_output u_output (
    .clk(core_clk),
    .rst_n(datapath_rst_n),
    .clock_gate_test(clock_gate_test),
    .flush(flush),
    .round_issue(round_take || round_bubble),
    .credit_ok(credit_ok),
    .result_slot(result_slot),
    .result_valid(result_valid),
    .result_branch(result_branch),
    .result_data(result_data),
    .result_first(result_first),
    .result_frame(result_frame),
    .out_data({carrier_out3_data, carrier_out2_data, carrier_out1_data, carrier_out0_data}),
    .out_first({carrier_out3_first, carrier_out2_first, carrier_out1_first, carrier_out0_first}),
    .out_frame({carrier_out3_frame, carrier_out2_frame, carrier_out1_frame, carrier_out0_frame}),
    .out_valid({carrier_out3_valid, carrier_out2_valid, carrier_out1_valid, carrier_out0_valid}),
    .out_ready({carrier_out3_ready, carrier_out2_ready, carrier_out1_ready, carrier_out0_ready})
  );

endmodule
