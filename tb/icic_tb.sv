// ICI canceller testbench

`timescale 1ns / 1ps

module icic_tb;

  localparam int BRANCHES = 4;
  localparam int MAX_WORDS = 1 << 18;
  localparam int MAX_SYMBOLS = 256;
  localparam int MAX_ENTRIES = 512;
  localparam int ERRORS_SHOWN = 20;
  localparam int ERRORS_TO_STOP = 200;
  localparam int WATCHDOG_CYCLES = 2_000_000;

  // Register map
  localparam logic [11:0] ID_ADDRESS = 12'h000;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] CONFIG_ADDRESS = 12'h008;
  localparam logic [11:0] STATUS_ADDRESS = 12'h00C;
  localparam logic [11:0] FAILS_ADDRESS = 12'h010;
  localparam logic [11:0] SIGNATURE_ADDRESS = 12'h014;
  localparam logic [11:0] ALIGN_ADDRESS = 12'h018;
  localparam logic [31:0] ID_VALUE = 32'h1C1C_0001;
  localparam logic [31:0] CTRL_FIELDS = 32'h0000_0101;
  localparam logic [31:0] CONFIG_FIELDS = 32'h00FF_777F;
  localparam logic [31:0] SELFTEST_REQUEST = 32'h0000_0100;

  // STATUS bits
  localparam int CONFIG_BUSY = 0;
  localparam int CORE_CONFIGURED = 1;
  localparam int PHASE_KNOWN = 2;
  localparam int PRIMED = 3;
  localparam int SELFTEST_BUSY = 4;
  localparam int SELFTEST_DONE = 5;
  localparam int SELFTEST_FAIL = 6;

  // Configurations of the sweep and its probes
  localparam logic [31:0] ISDBT_MODE1 = 32'h0000_0001;
  localparam logic [31:0] DVBT2_1K = 32'h0000_0000;
  localparam int PROBE_CARRIERS = 853;

  // Self-test length, 10 operations on each of 512 addresses plus entry and exit
  localparam int SELFTEST_MIN_CYCLES = 5120;
  localparam int SELFTEST_MAX_CYCLES = 5260;
  localparam logic [31:0] FAULT_FREE_SIGNATURE = 32'h1176_2F11;

  // Age of a status word, and the reads that follow the end of a self-test
  localparam int STATUS_LAG_CYCLES = 12;
  localparam int STATUS_READS_AFTER_DONE = 16;

  // Carriers of the symbol after a restart that fill the skid buffers and more
  localparam int RESTART_CARRIERS = 8;

  // Mid-symbol restart, carrier of branch 0 and window in cycles
  localparam int RESTART_CARRIER = 3000;
  localparam int RESTART_EARLIEST = 8000;
  localparam int RESTART_LATEST = 16000;

  // Input skid buffer entries per branch
  localparam int SKID_ENTRIES = 2;

  // Signature register, x^32 + x^22 + x^2 + x + 1
  localparam logic [31:0] MISR_SEED = 32'hFFFF_FFFF;
  localparam logic [31:0] MISR_TAPS = 32'h0040_0007;

  // Macros in SELFTEST_FAILS order, twelve 512x64 and then two 256x48
  localparam int MACROS = 14;
  localparam int WIDE_MACROS = 12;
  localparam int WIDE_WORDS = 512;
  localparam int DELAY_WORDS = 256;
  localparam int DEFAULT_STUCK_BIT = 5;

  // March C- elements and the distance kept from their boundaries
  localparam int ELEMENTS = 6;
  localparam int ELEMENT_MARGIN = 32;

  localparam int SOURCE_IDLE = 0;
  localparam int SOURCE_PLAN = 1;
  localparam int SOURCE_RANDOM = 2;

  localparam int ENTRY_SYMBOL = 0;
  localparam int ENTRY_PROBE = 1;

  localparam int EVENT_CORE_RESET = 1;
  localparam int EVENT_SELFTEST = 2;
  localparam int EVENT_REGISTER_RESET = 3;
  localparam int EVENT_ALIGN = 4;

  // Clocks and resets
  logic core_clk = 1'b0;
  logic hclk = 1'b0;
  logic core_rst_n = 1'b1;
  logic hresetn = 1'b1;
  bit   hclk_held = 1'b0;
  real  core_period = 8.51;
  real  hclk_period = 16.667;

  // Carrier ports
  logic [23:0] in_data [BRANCHES];
  logic        in_first [BRANCHES];
  logic        in_frame [BRANCHES];
  logic        in_valid [BRANCHES];
  logic        in_ready [BRANCHES];
  logic [23:0] out_data [BRANCHES];
  logic        out_first [BRANCHES];
  logic        out_frame [BRANCHES];
  logic        out_valid [BRANCHES];
  logic        out_ready [BRANCHES];

  // Crossing bus
  logic [143:0] tdi_in_data;
  logic         tdi_in_valid;
  logic [143:0] tdi_out_data;
  logic         tdi_out_valid;

  // AHB-Lite
  logic        hsel;
  logic [11:0] haddr;
  logic [1:0]  htrans;
  logic        hwrite;
  logic [2:0]  hsize;
  logic [31:0] hwdata;
  logic        hready;
  logic        hreadyout;
  logic [31:0] hrdata;
  logic        hresp;

  // Test ports
  logic       test_mode = 1'b1;
  logic       scan_enable = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;
  logic       mbist_mode = 1'b0;
  logic       mbist_done;
  logic       mbist_fail;

  icic dut (
    .core_clk           (core_clk),
    .core_rst_n         (core_rst_n),
    .carrier_in0_data   (in_data[0]),
    .carrier_in0_first  (in_first[0]),
    .carrier_in0_frame  (in_frame[0]),
    .carrier_in0_valid  (in_valid[0]),
    .carrier_in0_ready  (in_ready[0]),
    .carrier_in1_data   (in_data[1]),
    .carrier_in1_first  (in_first[1]),
    .carrier_in1_frame  (in_frame[1]),
    .carrier_in1_valid  (in_valid[1]),
    .carrier_in1_ready  (in_ready[1]),
    .carrier_in2_data   (in_data[2]),
    .carrier_in2_first  (in_first[2]),
    .carrier_in2_frame  (in_frame[2]),
    .carrier_in2_valid  (in_valid[2]),
    .carrier_in2_ready  (in_ready[2]),
    .carrier_in3_data   (in_data[3]),
    .carrier_in3_first  (in_first[3]),
    .carrier_in3_frame  (in_frame[3]),
    .carrier_in3_valid  (in_valid[3]),
    .carrier_in3_ready  (in_ready[3]),
    .carrier_out0_data  (out_data[0]),
    .carrier_out0_first (out_first[0]),
    .carrier_out0_frame (out_frame[0]),
    .carrier_out0_valid (out_valid[0]),
    .carrier_out0_ready (out_ready[0]),
    .carrier_out1_data  (out_data[1]),
    .carrier_out1_first (out_first[1]),
    .carrier_out1_frame (out_frame[1]),
    .carrier_out1_valid (out_valid[1]),
    .carrier_out1_ready (out_ready[1]),
    .carrier_out2_data  (out_data[2]),
    .carrier_out2_first (out_first[2]),
    .carrier_out2_frame (out_frame[2]),
    .carrier_out2_valid (out_valid[2]),
    .carrier_out2_ready (out_ready[2]),
    .carrier_out3_data  (out_data[3]),
    .carrier_out3_first (out_first[3]),
    .carrier_out3_frame (out_frame[3]),
    .carrier_out3_valid (out_valid[3]),
    .carrier_out3_ready (out_ready[3]),
    .tdi_in_data        (tdi_in_data),
    .tdi_in_valid       (tdi_in_valid),
    .tdi_out_data       (tdi_out_data),
    .tdi_out_valid      (tdi_out_valid),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .hsel               (hsel),
    .haddr              (haddr),
    .htrans             (htrans),
    .hwrite             (hwrite),
    .hsize              (hsize),
    .hwdata             (hwdata),
    .hready             (hready),
    .hreadyout          (hreadyout),
    .hrdata             (hrdata),
    .hresp              (hresp),
    .test_mode          (test_mode),
    .scan_enable        (scan_enable),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_mode         (mbist_mode),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // Bus ready, with another slave on the bus that can insert wait states
  logic other_ready = 1'b1;

  assign hready = hreadyout && other_ready;

  // Run selection and vectors
  string       test_name = "";
  string       case_name = "";
  int          seed = 1;
  logic [31:0] meta_memory [4];
  logic [63:0] symbol_memory [MAX_SYMBOLS];
  logic [31:0] in_memory [MAX_WORDS];
  logic [31:0] out_memory [MAX_WORDS];
  int          symbol_count = 0;
  int          round_count = 0;
  int          symbol_base [MAX_SYMBOLS];

  // Plan of offered symbols, shared by the sources and the scoreboard
  int plan_count = 0;
  int plan_kind [MAX_ENTRIES];
  int plan_symbol [MAX_ENTRIES];
  int plan_carriers [MAX_ENTRIES];
  int entry_of_symbol [MAX_SYMBOLS];
  int probe_count = 0;

  // Sources and sinks
  int          source_mode = SOURCE_IDLE;
  bit          source_valid [BRANCHES] = '{0, 0, 0, 0};
  logic [25:0] source_word [BRANCHES];
  int          source_entry [BRANCHES] = '{0, 0, 0, 0};
  int          source_carrier [BRANCHES] = '{0, 0, 0, 0};
  int          source_gap_percent [BRANCHES] = '{0, 0, 0, 0};
  bit          source_hold [BRANCHES] = '{0, 0, 0, 0};
  int          sink_ready_percent [BRANCHES] = '{100, 100, 100, 100};
  longint      taken_total [BRANCHES] = '{0, 0, 0, 0};
  bit          lockstep_check = 1'b0;
  longint      first_taken_cycle [MAX_ENTRIES];
  longint      flowing_cycle [MAX_ENTRIES];

  // Misaligned flag injected into one carrier
  bit injection_armed = 1'b0;
  bit injection_taken = 1'b0;
  int injection_symbol = 0;
  int injection_carrier = 0;
  int injection_branch = 2;

  // Pause of every source after one carrier
  bit pause_armed = 1'b0;
  bit pause_running = 1'b0;
  bit pause_hold [BRANCHES] = '{0, 0, 0, 0};
  int pause_entry = 0;
  int pause_carrier = 0;
  int pause_length = 0;
  int pause_left = 0;
  int pause_symbol [MAX_ENTRIES];
  int pause_position [MAX_ENTRIES];
  int pause_cycles [MAX_ENTRIES];

  // Restarts written at the end of a symbol
  int     restart_count = 0;
  int     restart_entry [MAX_ENTRIES];
  longint restart_written [MAX_ENTRIES];
  longint restart_offered [MAX_ENTRIES];

  // Ends of self-tests
  int      done_rises = 0;
  realtime done_rise_time = 0.0;

  // Scoreboard
  bit  score_ignore = 1'b0;
  int  score_entry [BRANCHES] = '{0, 0, 0, 0};
  int  score_carrier [BRANCHES] = '{0, 0, 0, 0};
  bit  score_pending [BRANCHES] = '{0, 0, 0, 0};
  int  score_resume = 0;
  int  entry_finished [MAX_ENTRIES];
  int  entry_errors [MAX_ENTRIES];
  longint checked_carriers = 0;

  // Crossing bus history
  logic [144:0] tdi_sent [3];
  int           tdi_driven = 0;
  longint       tdi_checked = 0;

  // Quiet windows and checks
  bit     judge_core = 1'b0;
  bit     judge_hclk = 1'b0;
  int     reset_tail = 0;
  bit     selftest_quiet = 1'b0;
  longint cycle = 0;
  int     errors = 0;

  // Cells planted in the macro models, bit -1 where a macro has none
  string macro_names [MACROS] = '{"u_pilot_ram_b0_k0", "u_pilot_ram_b0_k1", "u_pilot_ram_b1_k0", "u_pilot_ram_b1_k1",
                                  "u_pilot_ram_b2_k0", "u_pilot_ram_b2_k1", "u_pilot_ram_b3_k0", "u_pilot_ram_b3_k1",
                                  "u_coef_ram_b0", "u_coef_ram_b1", "u_coef_ram_b2", "u_coef_ram_b3",
                                  "u_delay_ram_0", "u_delay_ram_1"};
  int    stuck_address [MACROS];
  int    stuck_bit [MACROS];

  // AHB-Lite transfer list
  logic        op_write [8];
  logic [11:0] op_address [8];
  logic [31:0] op_data [8];

  // Clocks at a non-harmonic phase
  initial begin
    if ($value$plusargs("period_ns=%f", core_period))
      $display("core_clk period %0.3f ns", core_period);
    forever begin
      #(core_period / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #3.137;
    forever begin
      #(hclk_period / 2.0);
      if (!hclk_held)
        hclk = ~hclk;
    end
  end

  // Assert both resets before the first clock edge
  // A simulator applies an asynchronous reset only on its falling edge, so both
  // resets start high and fall at 0.1 ns. test_mode stays high until 0.2 ns, so
  // that the core reset bypasses its synchronizer and falls inside the core too,
  // even where the synchronizer starts at zero.
  initial begin
    #0.1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    #0.1;
    test_mode = 1'b0;
  end

  // Report and count errors
  function automatic void error(string text);
    errors++;
    if (errors <= ERRORS_SHOWN)
      $display("[%0.3f us] ERROR: %s", $realtime / 1000.0, text);
    if (errors == ERRORS_SHOWN + 1)
      $display("[%0.3f us] further errors are counted only", $realtime / 1000.0);
    if (errors >= ERRORS_TO_STOP)
      finish_run();
  endfunction

  function automatic void note(string text);
    $display("[%0.3f us] %s", $realtime / 1000.0, text);
  endfunction

  function automatic void finish_run();
    $display("%0d carriers checked, %0d crossing-bus words checked, %0d errors", checked_carriers, tdi_checked, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  endfunction

  function automatic void abort(string text);
    error(text);
    finish_run();
  endfunction

  // Watchdog
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge core_clk);
    abort("watchdog: the run did not end");
  end

  // Vector access
  function automatic int symbol_event(int symbol);
    return int'(symbol_memory[symbol][63:60]);
  endfunction

  function automatic logic [31:0] symbol_ctrl(int symbol);
    return {24'h0, symbol_memory[symbol][55:48]};
  endfunction

  function automatic logic [31:0] symbol_config(int symbol);
    return {8'h0, symbol_memory[symbol][47:24]};
  endfunction

  function automatic int symbol_carriers(int symbol);
    return int'(symbol_memory[symbol][15:0]);
  endfunction

  function automatic logic [25:0] probe_word(int probe, int carrier, int branch);
    logic [31:0] hash;
    hash = 32'(probe) * 32'h9E37_79B1 ^ 32'(carrier) * 32'h85EB_CA77 ^ 32'(branch) * 32'hC2B2_AE3D;
    hash = hash ^ (hash >> 15);
    hash = hash * 32'h2C1B_3C6D;
    hash = hash ^ (hash >> 12);
    return {1'b0, carrier == 0, hash[23:0]};
  endfunction

  function automatic logic [25:0] offered_word(int entry, int carrier, int branch);
    logic [25:0] word;
    if (plan_kind[entry] == ENTRY_PROBE)
      return probe_word(plan_symbol[entry], carrier, branch);
    word = in_memory[symbol_base[plan_symbol[entry]] + 4 * carrier + branch][25:0];
    if (injection_armed && plan_symbol[entry] == injection_symbol && carrier == injection_carrier && branch == injection_branch)
      word[24] = 1'b1;
    return word;
  endfunction

  function automatic logic [25:0] expected_word(int entry, int carrier, int branch);
    if (plan_kind[entry] == ENTRY_PROBE)
      return probe_word(plan_symbol[entry], carrier, branch);
    return out_memory[symbol_base[plan_symbol[entry]] + 4 * carrier + branch][25:0];
  endfunction

  function automatic string entry_name(int entry);
    if (entry >= plan_count)
      return $sformatf("entry %0d (not offered)", entry);
    if (plan_kind[entry] == ENTRY_PROBE)
      return $sformatf("probe %0d", plan_symbol[entry]);
    return $sformatf("symbol %0d", plan_symbol[entry]);
  endfunction

  function automatic logic [25:0] random_word();
    logic [25:0] word;
    word[23:0] = 24'($urandom);
    word[24] = $urandom_range(63) == 0;
    word[25] = word[24] && $urandom_range(3) == 0;
    return word;
  endfunction

  // Drive the core-clock inputs just after each rising edge
  initial begin
    for (int b = 0; b < BRANCHES; b++) begin
      in_valid[b] = 1'b0;
      {in_frame[b], in_first[b], in_data[b]} = 26'h0;
      out_ready[b] = 1'b0;
      source_word[b] = 26'h0;
    end
    tdi_in_data = 144'h0;
    tdi_in_valid = 1'b0;
    for (int i = 0; i < 3; i++)
      tdi_sent[i] = 145'h0;
    forever begin
      @(posedge core_clk);
      #1;
      cycle++;
      drive_core_inputs();
    end
  end

  task automatic drive_core_inputs();
    logic [144:0] bus;
    if (pause_running) begin
      if (pause_left > 0) begin
        pause_left--;
      end else begin
        pause_running = 1'b0;
        for (int b = 0; b < BRANCHES; b++)
          pause_hold[b] = 1'b0;
      end
    end
    for (int b = 0; b < BRANCHES; b++) begin
      if (source_mode == SOURCE_IDLE) begin
        source_valid[b] = 1'b0;
      end else if (!source_valid[b]) begin
        if (source_mode == SOURCE_RANDOM) begin
          source_valid[b] = $urandom_range(99) < 70;
          source_word[b] = random_word();
        end else if (source_entry[b] < plan_count && !source_hold[b] && !pause_hold[b] && $urandom_range(99) >= source_gap_percent[b]) begin
          source_valid[b] = 1'b1;
          source_word[b] = offered_word(source_entry[b], source_carrier[b], b);
        end
      end
      in_valid[b] = source_valid[b];
      if (source_valid[b])
        {in_frame[b], in_first[b], in_data[b]} = source_word[b];
      else
        {in_frame[b], in_first[b], in_data[b]} = random_word();
      out_ready[b] = $urandom_range(99) < sink_ready_percent[b];
    end

    for (int i = 0; i < 5; i++)
      bus[32 * i +: 32] = $urandom;
    tdi_sent[2] = tdi_sent[1];
    tdi_sent[1] = tdi_sent[0];
    tdi_sent[0] = bus;
    {tdi_in_valid, tdi_in_data} = bus;
    tdi_driven++;
  endtask

  // Sample the core-clock outputs between edges
  always @(negedge core_clk) begin
    sample_inputs_taken();
    sample_outputs();
    check_quiet();
    check_crossing_bus();
  end

  task automatic sample_inputs_taken();
    longint lowest;
    longint highest;
    for (int b = 0; b < BRANCHES; b++) begin
      if (source_valid[b] && in_ready[b] === 1'b1) begin
        taken_total[b]++;
        if (source_mode == SOURCE_PLAN)
          advance_source(b);
        source_valid[b] = 1'b0;
      end
    end
    if (lockstep_check) begin
      lowest = taken_total[0];
      highest = taken_total[0];
      for (int b = 1; b < BRANCHES; b++) begin
        lowest = taken_total[b] < lowest ? taken_total[b] : lowest;
        highest = taken_total[b] > highest ? taken_total[b] : highest;
      end
      if (highest - lowest > 3) begin
        error($sformatf("inputs out of lockstep: %0d to %0d carriers taken", lowest, highest));
        lockstep_check = 1'b0;
      end
    end
  endtask

  task automatic advance_source(int b);
    int entry;
    entry = source_entry[b];
    if (b == 0 && source_carrier[b] == 0)
      first_taken_cycle[entry] = cycle;
    if (b == BRANCHES - 1 && source_carrier[b] == RESTART_CARRIERS - 1)
      flowing_cycle[entry] = cycle;
    if (injection_armed && b == injection_branch && plan_kind[entry] == ENTRY_SYMBOL
        && plan_symbol[entry] == injection_symbol && source_carrier[b] == injection_carrier) begin
      note($sformatf("misaligned first flag taken on branch %0d at carrier %0d of symbol %0d", b, source_carrier[b], injection_symbol));
      injection_armed = 1'b0;
      injection_taken = 1'b1;
      expect_cut(plan_count);
    end
    if (pause_armed && entry == pause_entry && source_carrier[b] == pause_carrier) begin
      pause_hold[b] = 1'b1;
      if (b == BRANCHES - 1) begin
        pause_armed = 1'b0;
        pause_running = 1'b1;
        pause_left = pause_length;
      end
    end
    source_carrier[b]++;
    if (source_carrier[b] == plan_carriers[entry]) begin
      source_entry[b]++;
      source_carrier[b] = 0;
    end
  endtask

  task automatic sample_outputs();
    for (int b = 0; b < BRANCHES; b++)
      if (out_valid[b] === 1'b1 && out_ready[b])
        score(b, {out_frame[b], out_first[b], out_data[b]});
  endtask

  // Compare one output carrier with the plan
  task automatic score(int b, logic [25:0] word);
    logic [25:0] expected;
    if (score_ignore)
      return;
    if (word[24] && score_pending[b]) begin
      if (score_carrier[b] != 0 || score_entry[b] != score_resume)
        note($sformatf("branch %0d resumes with %s after %0d carriers of %s", b, entry_name(score_resume), score_carrier[b], entry_name(score_entry[b])));
      score_entry[b] = score_resume;
      score_carrier[b] = 0;
      score_pending[b] = 1'b0;
    end else if (word[24] && score_carrier[b] != 0) begin
      error($sformatf("branch %0d: %s cut short after %0d carriers with no reset, self-test or realignment", b, entry_name(score_entry[b]), score_carrier[b]));
      score_entry[b]++;
      score_carrier[b] = 0;
    end
    if (score_entry[b] >= plan_count) begin
      error($sformatf("branch %0d: carrier %07h at the output, none expected", b, word));
      return;
    end
    expected = expected_word(score_entry[b], score_carrier[b], b);
    checked_carriers++;
    if (word !== expected) begin
      entry_errors[score_entry[b]]++;
      error($sformatf("branch %0d, %s, carrier %0d: got %07h, expected %07h (frame, first, I, Q)", b, entry_name(score_entry[b]), score_carrier[b], word, expected));
    end
    score_carrier[b]++;
    if (score_carrier[b] == plan_carriers[score_entry[b]]) begin
      entry_finished[score_entry[b]]++;
      if (entry_finished[score_entry[b]] == BRANCHES)
        note($sformatf("%s checked on all branches, %0d carriers each", entry_name(score_entry[b]), plan_carriers[score_entry[b]]));
      score_entry[b]++;
      score_carrier[b] = 0;
    end
  endtask

  // Allow the symbols in flight to end early
  function automatic void expect_cut(int resume);
    score_resume = resume;
    for (int b = 0; b < BRANCHES; b++)
      score_pending[b] = 1'b1;
  endfunction

  task automatic check_quiet();
    string reason;
    if (!judge_core)
      return;
    reason = "";
    if (!core_rst_n)
      reason = "core_rst_n is low";
    else if (reset_tail > 0)
      reason = "the core reset has just ended";
    else if (selftest_quiet && (mbist_mode || mbist_done !== 1'b1))
      reason = "a self-test runs";
    if (reason != "") begin
      for (int b = 0; b < BRANCHES; b++) begin
        if (in_ready[b] !== 1'b0)
          error($sformatf("carrier_in%0d_ready is high while %s", b, reason));
        if (out_valid[b] !== 1'b0)
          error($sformatf("carrier_out%0d_valid is high while %s", b, reason));
      end
    end
    if (core_rst_n && reset_tail > 0)
      reset_tail--;
  endtask

  // The bus takes exactly two core_clk cycles and ignores every reset
  task automatic check_crossing_bus();
    if (tdi_driven < 3)
      return;
    tdi_checked++;
    if ({tdi_out_valid, tdi_out_data} !== tdi_sent[2])
      error($sformatf("tdi_out %0h, expected %0h from two cycles before", {tdi_out_valid, tdi_out_data}, tdi_sent[2]));
  endtask

  // Zero wait states and OKAY on every hclk cycle, reset included
  always @(negedge hclk) begin
    if (judge_hclk && (hreadyout !== 1'b1 || hresp !== 1'b0))
      error($sformatf("hreadyout %b, hresp %b", hreadyout, hresp));
  end

  // AHB-Lite master, address phase then data phase, transfers back to back
  task automatic ahb_sequence(int count, bit aligned = 1'b0);
    int issued;
    int data_op;
    issued = 0;
    data_op = -1;
    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    while (issued < count || data_op >= 0) begin
      if (issued < count) begin
        hsel = 1'b1;
        htrans = 2'b10;
        hwrite = op_write[issued];
        haddr = op_address[issued];
      end else begin
        hsel = 1'b0;
        htrans = 2'b00;
        hwrite = 1'b0;
        haddr = 12'h0;
      end
      hwdata = data_op >= 0 && op_write[data_op] ? op_data[data_op] : 32'h0;
      @(negedge hclk);
      if (data_op >= 0 && !op_write[data_op])
        op_data[data_op] = hrdata;
      data_op = issued < count ? issued : -1;
      if (issued < count)
        issued++;
      @(posedge hclk);
      #1;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'h0;
    hwdata = 32'h0;
  endtask

  function automatic void ahb_op(int index, bit write, logic [11:0] address, logic [31:0] data = 32'h0);
    op_write[index] = write;
    op_address[index] = address;
    op_data[index] = data;
  endfunction

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    ahb_op(0, 1'b1, address, data);
    ahb_sequence(1);
  endtask

  task automatic ahb_read(logic [11:0] address, output logic [31:0] data);
    ahb_op(0, 1'b0, address);
    ahb_sequence(1);
    data = op_data[0];
  endtask

  function automatic void expect_value(string what, logic [31:0] value, logic [31:0] expected);
    if (value !== expected)
      error($sformatf("%s reads %08h, expected %08h", what, value, expected));
  endfunction

  task automatic ahb_expect(logic [11:0] address, logic [31:0] expected, string what);
    logic [31:0] value;
    ahb_read(address, value);
    expect_value(what, value, expected);
  endtask

  // Hold a write to CTRL in its address phase while another slave stretches its data phase.
  // The other slave's write data asks for a self-test, so a slave that samples its address
  // phase while hready is low writes SELFTEST and starts a test.
  task automatic ahb_wait_state_check();
    logic [31:0] status;
    note("AHB-Lite address phase held through 30 wait states of another slave");
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b10;
    hwrite = 1'b1;
    haddr = CTRL_ADDRESS;
    @(posedge hclk);
    #1;
    other_ready = 1'b0;
    hwdata = SELFTEST_REQUEST | 32'h1;
    hsel = 1'b1;
    repeat (30) @(posedge hclk);
    #1;
    other_ready = 1'b1;
    @(posedge hclk);
    #1;
    hsel = 1'b0;
    htrans = 2'b00;
    hwrite = 1'b0;
    haddr = 12'h0;
    hwdata = 32'h0;
    ahb_expect(CTRL_ADDRESS, 32'h0, "CTRL written after wait states");
    repeat (20) @(posedge hclk);
    ahb_read(STATUS_ADDRESS, status);
    if (status[SELFTEST_BUSY] || status[SELFTEST_DONE] || mbist_done)
      error($sformatf("a self-test started from another slave's write data (STATUS %08h)", status));
  endtask

  // Configuration handling
  task automatic write_configuration(logic [31:0] ctrl, logic [31:0] configuration);
    ahb_op(0, 1'b1, CONFIG_ADDRESS, configuration);
    ahb_op(1, 1'b1, CTRL_ADDRESS, ctrl);
    ahb_sequence(2);
  endtask

  task automatic wait_configuration_idle();
    logic [31:0] status;
    int polls;
    repeat (2) @(posedge hclk);
    polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, status);
      polls++;
      if (polls > 100)
        abort("STATUS.CONFIG_BUSY stays set");
    end while (status[CONFIG_BUSY]);
    repeat (16) @(posedge core_clk);
  endtask

  // Wait out the status lag of 12 hclk cycles, then for a configured core
  task automatic wait_core_configured();
    logic [31:0] status;
    int polls;
    repeat (14) @(posedge hclk);
    polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, status);
      polls++;
      if (polls > 100)
        abort($sformatf("the core does not report a configuration (STATUS %08h)", status));
    end while (status[CONFIG_BUSY] || !status[CORE_CONFIGURED]);
    repeat (16) @(posedge core_clk);
  endtask

  task automatic configure(logic [31:0] ctrl, logic [31:0] configuration);
    note($sformatf("configure CTRL %08h CONFIG %08h", ctrl, configuration));
    write_configuration(ctrl, configuration);
    wait_configuration_idle();
  endtask

  // Reset pulses, driven just after a rising edge of their clock
  task automatic core_reset_pulse(int cycles);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    reset_tail = 4;
    repeat (cycles) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
  endtask

  task automatic register_reset_pulse(int cycles, bit aligned = 1'b0);
    if (!aligned) begin
      @(posedge hclk);
      #1;
    end
    hresetn = 1'b0;
    repeat (cycles) @(posedge hclk);
    #1;
    hresetn = 1'b1;
  endtask

  // Assert both resets at once and release each after its minimum length
  task automatic both_resets_pulse();
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    reset_tail = 4;
    fork
      begin
        repeat (4) @(posedge core_clk);
        #1;
        core_rst_n = 1'b1;
      end
      begin
        repeat (2) @(posedge hclk);
        #1;
        hresetn = 1'b1;
      end
    join
  endtask

  // Plan handling
  function automatic int append_symbol(int symbol);
    plan_kind[plan_count] = ENTRY_SYMBOL;
    plan_symbol[plan_count] = symbol;
    plan_carriers[plan_count] = symbol_carriers(symbol);
    entry_of_symbol[symbol] = plan_count;
    plan_count++;
    return plan_count - 1;
  endfunction

  function automatic int append_probe(int carriers);
    plan_kind[plan_count] = ENTRY_PROBE;
    plan_symbol[plan_count] = probe_count;
    plan_carriers[plan_count] = carriers;
    probe_count++;
    plan_count++;
    return plan_count - 1;
  endfunction

  function automatic bit sources_past(int entry, int carrier);
    for (int b = 0; b < BRANCHES; b++)
      if (source_entry[b] < entry || source_entry[b] == entry && source_carrier[b] < carrier)
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_sources_past(int entry, int carrier);
    longint start;
    start = cycle;
    while (!sources_past(entry, carrier)) begin
      @(posedge core_clk);
      if (cycle - start > 200_000)
        abort($sformatf("the inputs stall before carrier %0d of %s", carrier, entry_name(entry)));
    end
  endtask

  function automatic bit scoreboard_done();
    for (int b = 0; b < BRANCHES; b++)
      if (score_entry[b] < plan_count || score_pending[b])
        return 1'b0;
    return 1'b1;
  endfunction

  task automatic wait_drained(int limit);
    longint start;
    longint last_checked;
    start = cycle;
    last_checked = checked_carriers;
    while (!scoreboard_done()) begin
      @(posedge core_clk);
      if (checked_carriers != last_checked) begin
        start = cycle;
        last_checked = checked_carriers;
      end
      if (cycle - start > limit)
        abort($sformatf("outputs stop: branch 0 waits for carrier %0d of %s", score_carrier[0], entry_name(score_entry[0])));
    end
  endtask

  // Common start of every run
  task automatic load_case();
    string folder;
    int total;
    folder = {"tests/cases/", case_name};
    $readmemh({folder, "/meta.hex"}, meta_memory);
    symbol_count = int'(meta_memory[0]);
    round_count = int'(meta_memory[1]);
    if (symbol_count < 1 || symbol_count > MAX_SYMBOLS || 4 * round_count > MAX_WORDS)
      abort($sformatf("case %s: %0d symbols, %0d rounds do not fit the bench", case_name, symbol_count, round_count));
    $readmemh({folder, "/symbols.hex"}, symbol_memory, 0, symbol_count - 1);
    $readmemh({folder, "/in.hex"}, in_memory, 0, 4 * round_count - 1);
    $readmemh({folder, "/out.hex"}, out_memory, 0, 4 * round_count - 1);
    total = 0;
    for (int s = 0; s < symbol_count; s++) begin
      symbol_base[s] = 4 * total;
      total += symbol_carriers(s);
    end
    if (total != round_count)
      abort($sformatf("case %s: symbols hold %0d carriers, meta.hex says %0d", case_name, total, round_count));
    note($sformatf("case %s: %0d symbols, %0d carriers per branch", case_name, symbol_count, round_count));
  endtask

  task automatic power_up(bit shortest);
    hsel = 1'b0;
    haddr = 12'h0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hwdata = 32'h0;
    judge_core = 1'b1;
    judge_hclk = 1'b1;
    reset_tail = 4;
    if (shortest) begin
      // Start hclk only after the core has left reset. The register file must
      // then hold back every transfer until hresetn ends, whatever its
      // flip-flops held at power-up.
      note("both resets at their minimum length from power-up, hclk starting after the core reset");
      repeat (4) @(posedge core_clk);
      #1;
      core_rst_n = 1'b1;
      repeat (16) @(posedge core_clk);
      hclk_held = 1'b0;
      repeat (2) @(posedge hclk);
      #1;
      hresetn = 1'b1;

      // Check for the state of a long reset
      wait_core_configured();
      ahb_expect(STATUS_ADDRESS, 32'h1 << CORE_CONFIGURED, "STATUS after both resets from power-up");
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        error($sformatf("mbist_done %b, mbist_fail %b after both resets from power-up", mbist_done, mbist_fail));
    end else begin
      fork
        begin
          repeat (20) @(posedge core_clk);
          #1;
          core_rst_n = 1'b1;
        end
        begin
          repeat (8) @(posedge hclk);
          #1;
          hresetn = 1'b1;
        end
      join
    end
  endtask

  // Check reset values, field masks, aliases and read-only registers
  task automatic check_registers();
    note("register file checks");
    ahb_expect(ID_ADDRESS, ID_VALUE, "ID");
    ahb_expect(12'h003, ID_VALUE, "ID at byte address 3");
    ahb_expect(CTRL_ADDRESS, 32'h0, "CTRL after reset");
    ahb_expect(CONFIG_ADDRESS, 32'h0, "CONFIG after reset");
    ahb_expect(FAILS_ADDRESS, 32'h0, "SELFTEST_FAILS after reset");
    ahb_expect(SIGNATURE_ADDRESS, 32'h0, "SELFTEST_SIGNATURE after reset");
    ahb_expect(ALIGN_ADDRESS, 32'h0, "ALIGN_ERRORS after reset");
    ahb_op(0, 1'b1, ID_ADDRESS, 32'hFFFF_FFFF);
    ahb_op(1, 1'b1, 12'h01C, 32'hFFFF_FFFF);
    ahb_op(2, 1'b1, 12'hFFC, 32'hFFFF_FFFF);
    ahb_op(3, 1'b1, CONFIG_ADDRESS, 32'hFFFF_FFFF);
    ahb_op(4, 1'b0, ID_ADDRESS);
    ahb_op(5, 1'b0, 12'h01C);
    ahb_op(6, 1'b0, 12'hFFC);
    ahb_op(7, 1'b0, CONFIG_ADDRESS);
    ahb_sequence(8);
    expect_value("ID after a write", op_data[4], ID_VALUE);
    expect_value("unmapped 0x01C", op_data[5], 32'h0);
    expect_value("unmapped 0xFFC", op_data[6], 32'h0);
    expect_value("CONFIG after writing all ones", op_data[7], CONFIG_FIELDS);
    ahb_op(0, 1'b1, CTRL_ADDRESS, ~SELFTEST_REQUEST);
    ahb_op(1, 1'b0, CTRL_ADDRESS);
    ahb_op(2, 1'b1, CONFIG_ADDRESS, 32'h0);
    ahb_op(3, 1'b1, CTRL_ADDRESS, 32'h0);
    ahb_op(4, 1'b0, CONFIG_ADDRESS);
    ahb_op(5, 1'b0, CTRL_ADDRESS);
    ahb_sequence(6);
    expect_value("CTRL after writing all ones but SELFTEST", op_data[1], CTRL_FIELDS & ~SELFTEST_REQUEST);
    expect_value("CONFIG after writing zero", op_data[4], 32'h0);
    expect_value("CTRL after writing zero", op_data[5], 32'h0);
    ahb_wait_state_check();
    wait_configuration_idle();
  endtask

  // Symbol-level runs
  task automatic run_case();
    bit changed;
    int kind;
    int previous;

    lockstep_check = 1'b1;
    for (int s = 1; s < symbol_count; s++) begin
      if (symbol_event(s) == EVENT_ALIGN) begin
        injection_symbol = s - 1;
        injection_carrier = symbol_carriers(s - 1) / 2;
        injection_armed = 1'b1;
      end
    end

    if (test_name == "flow_control") begin
      note("sink 1 stalls at random, source 3 leaves gaps");
      sink_ready_percent[1] = 60;
      source_gap_percent[3] = 30;
    end

    if (test_name == "selftest_traffic") begin
      note("every sink stalls at random and every source leaves gaps");
      for (int b = 0; b < BRANCHES; b++) begin
        sink_ready_percent[b] = 85;
        source_gap_percent[b] = 15;
      end
    end

    if (test_name == "core_reset")
      configure_while_busy(symbol_ctrl(0), symbol_config(0));
    else
      configure(symbol_ctrl(0), symbol_config(0));
    source_mode = SOURCE_PLAN;

    if (test_name == "restart_period")
      fork
        watch_periods();
      join_none

    if (selftest_run())
      selftest_by_port();

    for (int s = 0; s < symbol_count; s++) begin
      kind = symbol_event(s);
      changed = s > 0 && (symbol_ctrl(s) != symbol_ctrl(s - 1) || symbol_config(s) != symbol_config(s - 1));
      if (s > 0 && kind != 0) begin
        previous = entry_of_symbol[s - 1];
        lockstep_check = 1'b0;
        case (kind)
          EVENT_CORE_RESET: core_reset_event(previous);
          EVENT_SELFTEST: selftest_event(previous, symbol_ctrl(s - 1), s - 1);
          EVENT_REGISTER_RESET: register_reset_event(previous, symbol_ctrl(s), symbol_config(s));
          EVENT_ALIGN: wait_injection();
          default: abort($sformatf("symbol %0d: unknown event %0d", s, kind));
        endcase
      end
      if (test_name == "flow_control" && s == 3)
        pause_sources(entry_of_symbol[2]);
      // Pulse hresetn again in the symbol after the reset event
      if (test_name == "hreset" && s >= 2 && symbol_event(s - 2) == EVENT_REGISTER_RESET)
        register_reset_rewrite(entry_of_symbol[s - 1], symbol_ctrl(s - 1), symbol_config(s - 1));
      if (changed && kind != EVENT_REGISTER_RESET) begin
        previous = entry_of_symbol[s - 1];
        if (test_name == "restart_pattern") begin
          restart_after_symbol(previous, symbol_ctrl(s - 1), symbol_ctrl(s), symbol_config(s));
        end else if (test_name == "restart_period") begin
          restart_in_symbol(previous, symbol_ctrl(s - 1), symbol_ctrl(s), symbol_config(s));
        end else begin
          wait_sources_past(previous, plan_carriers[previous] - 200);
          configure(symbol_ctrl(s), symbol_config(s));
        end
      end
      void'(append_symbol(s));
    end

    wait_drained(20_000);
    if (test_name == "restart_pattern")
      report_restarts();
    if (test_name == "restart_period" && periods_measured != symbol_count - 1)
      error($sformatf("%0d of %0d symbol periods measured", periods_measured, symbol_count - 1));
    final_checks();
    if (selftest_run())
      status_after_register_reset();
  endtask

  function automatic bit selftest_run();
    return test_name == "selftest" || test_name == "selftest_traffic";
  endfunction

  // The status registers read zero after hresetn until the core's next status word arrives
  task automatic status_after_register_reset();
    note("hresetn after the self-tests, status read in the first cycle after");
    register_reset_pulse(2);
    ahb_op(0, 1'b0, SIGNATURE_ADDRESS);
    ahb_op(1, 1'b0, STATUS_ADDRESS);
    ahb_sequence(2, 1'b1);
    expect_value("SELFTEST_SIGNATURE in the first cycle after hresetn", op_data[0], 32'h0);
    expect_value("STATUS in the first cycle after hresetn", op_data[1] & 32'h7E, 32'h0);
    wait_core_configured();
    ahb_expect(SIGNATURE_ADDRESS, FAULT_FREE_SIGNATURE, "SELFTEST_SIGNATURE once the status word has arrived");
  endtask

  // Pause every source in mid-symbol, so that the unfinished symbol must stay 256 carriers behind
  task automatic pause_sources(int entry);
    wait_sources_past(entry, plan_carriers[entry] / 2);
    note($sformatf("all sources pause for 3000 cycles in %s", entry_name(entry)));
    for (int b = 0; b < BRANCHES; b++)
      source_hold[b] = 1'b1;
    repeat (3000) @(posedge core_clk);
    for (int b = 0; b < BRANCHES; b++) begin
      if (score_entry[b] != entry || source_entry[b] != entry)
        error($sformatf("branch %0d: the pause did not stay inside %s", b, entry_name(entry)));
      else if (score_carrier[b] > source_carrier[b] - 240)
        error($sformatf("branch %0d: %0d carriers left while %0d have entered and the symbol is unfinished", b, score_carrier[b], source_carrier[b]));
      source_hold[b] = 1'b0;
    end
  endtask

  // Write CONFIG again while its first transfer still runs, so that the newest value must reach the core
  task automatic configure_while_busy(logic [31:0] ctrl, logic [31:0] configuration);
    logic [31:0] decoy;
    decoy = configuration ^ 32'h0000_0027;
    note($sformatf("configure CONFIG %08h, then %08h while the transfer runs", decoy, configuration));
    ahb_op(0, 1'b1, CTRL_ADDRESS, ctrl);
    ahb_op(1, 1'b1, CONFIG_ADDRESS, decoy);
    ahb_op(2, 1'b0, STATUS_ADDRESS);
    ahb_op(3, 1'b1, CONFIG_ADDRESS, configuration);
    ahb_op(4, 1'b0, CONFIG_ADDRESS);
    ahb_sequence(5);
    if (!op_data[2][CONFIG_BUSY])
      error($sformatf("STATUS %08h does not show CONFIG_BUSY during a transfer", op_data[2]));
    expect_value("CONFIG after the second write", op_data[4], configuration);
    wait_configuration_idle();
  endtask

  // Core reset in mid-symbol with the sources at different positions
  task automatic core_reset_event(int previous);
    longint start;
    logic [31:0] configuration;
    wait_sources_past(previous, plan_carriers[previous] / 2);
    note($sformatf("core reset in %s, source 1 held back", entry_name(previous)));
    source_hold[1] = 1'b1;
    repeat (12) @(posedge core_clk);
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    reset_tail = 4;
    start = cycle;
    expect_cut(plan_count);
    source_hold[1] = 1'b0;

    ahb_read(CONFIG_ADDRESS, configuration);
    ahb_op(0, 1'b0, ID_ADDRESS);
    ahb_op(1, 1'b1, CONFIG_ADDRESS, configuration);
    ahb_op(2, 1'b0, CONFIG_ADDRESS);
    ahb_op(3, 1'b0, STATUS_ADDRESS);
    ahb_sequence(4);
    expect_value("ID during a core reset", op_data[0], ID_VALUE);
    expect_value("CONFIG written during a core reset", op_data[2], configuration);
    note("AHB-Lite transfers during the core reset completed");

    while (cycle - start < 40)
      @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    note("core reset released, sources offer their remaining carriers at once");
    wait_core_configured();
  endtask

  // Self-test requested through CTRL in mid-symbol
  task automatic selftest_event(int previous, logic [31:0] ctrl, int symbol);
    logic [31:0] status;
    longint started;
    int polls;
    bit done_before;

    wait_sources_past(previous, plan_carriers[previous] / 2);
    if (test_name == "selftest_traffic")
      check_traffic_before_selftest(previous, symbol);
    note($sformatf("self-test through CTRL.SELFTEST in %s", entry_name(previous)));
    done_before = mbist_done;
    expect_cut(plan_count);
    ahb_op(0, 1'b1, CTRL_ADDRESS, ctrl | SELFTEST_REQUEST);
    ahb_op(1, 1'b0, CTRL_ADDRESS);
    ahb_sequence(2);
    expect_value("CTRL right after the self-test request", op_data[1], ctrl | SELFTEST_REQUEST);

    polls = 0;
    do begin
      ahb_read(STATUS_ADDRESS, status);
      polls++;
      if (polls > 40)
        abort("STATUS.SELFTEST_BUSY does not rise after CTRL.SELFTEST");
    end while (!status[SELFTEST_BUSY]);
    if (done_before && mbist_done)
      error("mbist_done stays high while a self-test runs");
    selftest_quiet = 1'b1;
    started = cycle;

    // Raise mbist_mode during the test, which must not start a second one
    repeat (1000) @(posedge core_clk);
    #1;
    mbist_mode = 1'b1;
    repeat (20) @(posedge core_clk);
    #1;
    mbist_mode = 1'b0;

    while (!mbist_done) begin
      @(posedge core_clk);
      if (cycle - started > SELFTEST_MAX_CYCLES + 200)
        abort("the self-test does not end");
    end
    selftest_quiet = 1'b0;
    note($sformatf("self-test done after about %0d cycles", cycle - started));
    repeat (200) @(posedge core_clk);
    if (!mbist_done)
      error("a second self-test started after mbist_mode rose during the first");
    check_selftest_results(14'h0);
    ahb_expect(CTRL_ADDRESS, ctrl, "CTRL after the self-test");
  endtask

  // Check that the stores are in use when the test is requested
  // The request follows at once, so carriers are still inside the block and
  // the symbol is being cancelled with the stored coefficients.
  task automatic check_traffic_before_selftest(int entry, int symbol);
    logic [31:0] status;
    int held_carriers;
    if (!symbol_cancelled(symbol))
      abort($sformatf("the case does not cancel %s, in which the self-test starts", entry_name(entry)));
    ahb_read(STATUS_ADDRESS, status);
    if (!status[PRIMED] || !status[PHASE_KNOWN])
      error($sformatf("STATUS %08h before the self-test in %s: expected PHASE_KNOWN and PRIMED", status, entry_name(entry)));
    for (int b = 0; b < BRANCHES; b++) begin
      held_carriers = source_entry[b] == entry && score_entry[b] == entry ? source_carrier[b] - score_carrier[b] : 0;
      if (held_carriers <= 0)
        error($sformatf("branch %0d holds no carrier of %s when the self-test is requested", b, entry_name(entry)));
      else if (b == 0)
        note($sformatf("%0d carriers of %s inside branch 0, STATUS %08h", held_carriers, entry_name(entry), status));
    end
  endtask

  // Self-test started by a rising mbist_mode in mid-symbol
  task automatic selftest_by_port();
    int entry;
    longint started;
    logic [31:0] ctrl;

    ctrl = symbol_ctrl(0);
    lockstep_check = 1'b0;
    entry = append_probe(symbol_carriers(0));
    wait_sources_past(entry, plan_carriers[entry] / 2);
    note($sformatf("self-test through mbist_mode in %s", entry_name(entry)));
    expect_cut(plan_count);
    @(posedge core_clk);
    #1;
    mbist_mode = 1'b1;
    started = cycle;
    repeat (3) @(posedge core_clk);
    selftest_quiet = 1'b1;
    while (!mbist_done) begin
      @(posedge core_clk);
      if (cycle - started > SELFTEST_MAX_CYCLES + 200)
        abort("the self-test does not end");
    end
    if (cycle - started < SELFTEST_MIN_CYCLES || cycle - started > SELFTEST_MAX_CYCLES)
      error($sformatf("the self-test took %0d cycles, expected %0d to %0d", cycle - started, SELFTEST_MIN_CYCLES, SELFTEST_MAX_CYCLES));
    note($sformatf("self-test done after %0d cycles, mbist_mode stays high", cycle - started));
    if (mbist_fail !== 1'b0)
      error("mbist_fail is set after a fault-free self-test");

    // Request a test through CTRL while mbist_mode is high, which the core must drop
    ahb_write(CTRL_ADDRESS, ctrl | SELFTEST_REQUEST);
    wait_selftest_request_taken(ctrl);
    repeat (50) @(posedge core_clk);
    #1;
    mbist_mode = 1'b0;
    selftest_quiet = 1'b0;
    repeat (300) @(posedge core_clk);
    if (!mbist_done)
      error("a self-test requested while mbist_mode was high has started");
    check_selftest_results(14'h0);
    wait_configuration_idle();
  endtask

  task automatic wait_selftest_request_taken(logic [31:0] ctrl);
    logic [31:0] value;
    int polls;
    polls = 0;
    do begin
      ahb_read(CTRL_ADDRESS, value);
      polls++;
      if (polls > 40)
        abort("CTRL.SELFTEST stays set");
    end while (value[8]);
    expect_value("CTRL once the request reached the core", value, ctrl);
  endtask

  task automatic check_selftest_results(logic [13:0] fails, logic [31:0] expected_signature = FAULT_FREE_SIGNATURE);
    logic [31:0] status;
    logic [31:0] signature;
    repeat (14) @(posedge hclk);
    ahb_op(0, 1'b0, STATUS_ADDRESS);
    ahb_op(1, 1'b0, FAILS_ADDRESS);
    ahb_op(2, 1'b0, SIGNATURE_ADDRESS);
    ahb_sequence(3);
    status = op_data[0];
    signature = op_data[2];
    if (!status[SELFTEST_DONE] || status[SELFTEST_BUSY] || status[SELFTEST_FAIL] != (fails != 0))
      error($sformatf("STATUS %08h after the self-test: expected DONE, not BUSY, FAIL %0d", status, fails != 0));
    expect_value("SELFTEST_FAILS", op_data[1], {18'h0, fails});
    if (mbist_done !== 1'b1 || mbist_fail !== (fails != 0))
      error($sformatf("mbist_done %b, mbist_fail %b after the self-test", mbist_done, mbist_fail));
    expect_value("SELFTEST_SIGNATURE", signature, expected_signature);
    note($sformatf("self-test results: STATUS %08h, SELFTEST_FAILS %04h, SELFTEST_SIGNATURE %08h", status, op_data[1], signature));
  endtask

  // hresetn alone in mid-symbol, with transfers in the first cycle after each pulse
  task automatic register_reset_event(int previous, logic [31:0] ctrl, logic [31:0] configuration);
    wait_sources_past(previous, plan_carriers[previous] / 2);
    note($sformatf("hresetn in %s, a write during it, a read in the first cycle after", entry_name(previous)));
    @(posedge hclk);
    #1;
    hresetn = 1'b0;
    ahb_op(0, 1'b1, CTRL_ADDRESS, ctrl);
    ahb_sequence(1, 1'b1);
    repeat (2) @(posedge hclk);
    #1;
    hresetn = 1'b1;
    ahb_op(0, 1'b0, ID_ADDRESS);
    ahb_op(1, 1'b0, CTRL_ADDRESS);
    ahb_op(2, 1'b0, CONFIG_ADDRESS);
    ahb_sequence(3, 1'b1);
    expect_value("ID in the first cycle after hresetn", op_data[0], ID_VALUE);
    expect_value("CTRL written during hresetn", op_data[1], 32'h0);
    expect_value("CONFIG after hresetn", op_data[2], 32'h0);

    // Let the reset values reach the core, so that the restart does not depend on the order of transfers
    wait_core_configured();
    note("hresetn at its minimum length, a write in the first cycle after");
    register_reset_pulse(2);
    ahb_op(0, 1'b1, CONFIG_ADDRESS, configuration);
    ahb_op(1, 1'b1, CTRL_ADDRESS, ctrl);
    ahb_op(2, 1'b0, CONFIG_ADDRESS);
    ahb_op(3, 1'b0, CTRL_ADDRESS);
    ahb_sequence(4, 1'b1);
    expect_value("CONFIG written in the first cycle after hresetn", op_data[2], configuration);
    expect_value("CTRL written right after", op_data[3], ctrl);
    wait_core_configured();
  endtask

  // hresetn in mid-symbol, with the values the core holds written back in the first two cycles
  // after. They take the place of the reset values, so the core sees no change and must not restart.
  task automatic register_reset_rewrite(int entry, logic [31:0] ctrl, logic [31:0] configuration);
    logic [31:0] status;
    wait_sources_past(entry, plan_carriers[entry] / 2);
    note($sformatf("hresetn in %s, CONFIG and CTRL written back in the two cycles after", entry_name(entry)));
    register_reset_pulse(2);
    ahb_op(0, 1'b1, CONFIG_ADDRESS, configuration);
    ahb_op(1, 1'b1, CTRL_ADDRESS, ctrl);
    ahb_sequence(2, 1'b1);
    wait_core_configured();
    ahb_read(STATUS_ADDRESS, status);
    if (!status[PHASE_KNOWN])
      error($sformatf("STATUS %08h after hresetn with the held values written back: PHASE_KNOWN is clear", status));
    note("no restart expected, the next symbols are checked against the model");
  endtask

  task automatic wait_injection();
    longint start;
    start = cycle;
    while (!injection_taken) begin
      @(posedge core_clk);
      if (cycle - start > 200_000)
        abort("the misaligned carrier is never taken");
    end
  endtask

  task automatic final_checks();
    logic [31:0] status;
    int align_events;
    align_events = 0;
    for (int s = 0; s < symbol_count; s++)
      align_events += symbol_event(s) == EVENT_ALIGN;
    repeat (14) @(posedge hclk);
    ahb_op(0, 1'b0, ID_ADDRESS);
    ahb_op(1, 1'b0, STATUS_ADDRESS);
    ahb_op(2, 1'b0, ALIGN_ADDRESS);
    ahb_sequence(3);
    status = op_data[1];
    expect_value("ID", op_data[0], ID_VALUE);
    expect_value("ALIGN_ERRORS", op_data[2], 32'(align_events));
    if (!status[CORE_CONFIGURED] || status[CONFIG_BUSY] || status[SELFTEST_BUSY])
      error($sformatf("STATUS %08h at the end: expected CORE_CONFIGURED, not CONFIG_BUSY or SELFTEST_BUSY", status));
    if (phase_known_at_end() && !status[PHASE_KNOWN])
      error($sformatf("STATUS %08h at the end: PHASE_KNOWN is clear after a frame flag", status));
    if (last_symbol_cancelled() && !status[PRIMED])
      error($sformatf("STATUS %08h at the end: PRIMED is clear after a cancelled symbol", status));
    note($sformatf("STATUS %08h, ALIGN_ERRORS %0d at the end", status, op_data[2]));
  endtask

  // A frame flag since the last restart of the case makes the phase known
  function automatic bit phase_known_at_end();
    bit known;
    logic [31:0] configuration;
    logic [31:0] ctrl;
    known = 1'b0;
    for (int s = 0; s < symbol_count; s++) begin
      if (s > 0) begin
        configuration = symbol_config(s) ^ symbol_config(s - 1);
        ctrl = symbol_ctrl(s);
        if (symbol_event(s) != 0 || configuration[6:0] != 0 || symbol_ctrl(s - 1)[0] && !ctrl[0])
          known = 1'b0;
      end
      if (in_memory[symbol_base[s]][25])
        known = 1'b1;
    end
    return known;
  endfunction

  function automatic bit symbol_cancelled(int symbol);
    for (int k = 0; k < 4 * symbol_carriers(symbol); k++)
      if (in_memory[symbol_base[symbol] + k][25:0] != out_memory[symbol_base[symbol] + k][25:0])
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit last_symbol_cancelled();
    return symbol_cancelled(symbol_count - 1);
  endfunction

  // Restart at the end of a symbol
  // CONFIG is written once every branch has handed over the symbol's last
  // carrier, so the regression engine still works on its last grid points
  // when the next symbol is offered.
  task automatic restart_after_symbol(int previous, logic [31:0] old_ctrl, logic [31:0] ctrl, logic [31:0] configuration);
    wait_sources_past(previous + 1, 0);
    note($sformatf("last carrier of %s taken, writing CONFIG %08h", entry_name(previous), configuration));
    restart_written[restart_count] = cycle;
    if (ctrl != old_ctrl)
      ahb_write(CTRL_ADDRESS, ctrl);
    ahb_write(CONFIG_ADDRESS, configuration);
    wait_configuration_idle();
    restart_entry[restart_count] = plan_count;
    restart_offered[restart_count] = cycle;
    restart_count++;
  endtask

  // Restart in mid-symbol, with the next symbols offered back to back
  // The write lands well inside the symbol, so the transfer has reached the
  // core long before the next first carrier and the restart applies there.
  task automatic restart_in_symbol(int previous, logic [31:0] old_ctrl, logic [31:0] ctrl, logic [31:0] configuration);
    longint offset;
    wait_sources_past(previous, RESTART_CARRIER);
    offset = cycle - first_taken_cycle[previous];
    note($sformatf("carrier %0d of %s taken, %0d cycles after its carrier 0, writing CONFIG %08h",
                   RESTART_CARRIER, entry_name(previous), offset, configuration));
    if (offset < RESTART_EARLIEST || offset > RESTART_LATEST)
      error($sformatf("the restart is written %0d cycles into %s, expected %0d to %0d", offset, entry_name(previous), RESTART_EARLIEST, RESTART_LATEST));
    if (ctrl != old_ctrl)
      ahb_write(CTRL_ADDRESS, ctrl);
    ahb_write(CONFIG_ADDRESS, configuration);
    wait_configuration_idle();
  endtask

  // Symbol period on branch 0, reported as the next carrier 0 is taken
  // With every source valid and every sink ready the block takes one carrier
  // per cycle, so a symbol lasts four cycles per carrier, a restart included.
  // The first symbol of the run meets empty skid buffers, which take its first
  // carriers ahead of that rhythm, so its period may be up to two carriers per
  // branch short.
  int periods_measured = 0;

  task automatic watch_periods();
    longint period;
    longint expected;
    longint shortest;
    longint longest;
    longest = 0;
    for (int e = 0; e + 1 < symbol_count; e++) begin
      while (source_entry[0] <= e || source_entry[0] == e + 1 && source_carrier[0] == 0)
        @(posedge core_clk);
      period = first_taken_cycle[e + 1] - first_taken_cycle[e];
      expected = BRANCHES * plan_carriers[e];
      shortest = e == 0 ? expected - BRANCHES * SKID_ENTRIES : expected;
      longest = period > longest ? period : longest;
      if (period < shortest || period > expected)
        error($sformatf("%s period %0d cycles, expected %0d", entry_name(e), period, expected));
      else if (e == 0)
        note($sformatf("%s period %0d cycles, into empty skid buffers", entry_name(e), period));
      else
        note($sformatf("%s period %0d cycles", entry_name(e), period));
      periods_measured++;
    end
    note($sformatf("%0d symbol periods on branch 0, longest %0d cycles", symbol_count - 1, longest));
  endtask

  task automatic report_restarts();
    int entry;
    for (int r = 0; r < restart_count; r++) begin
      entry = restart_entry[r];
      note($sformatf("%s offered %0d cycles after the restart was written, its first %0d carriers taken in %0d cycles",
                     entry_name(entry), restart_offered[r] - restart_written[r], RESTART_CARRIERS, flowing_cycle[entry] - restart_offered[r]));
      if (entry_errors[entry - 1] > 0)
        note($sformatf("%s, the last symbol before the restart: %0d carriers differ from the model", entry_name(entry - 1), entry_errors[entry - 1]));
    end
  endtask

  // Source pauses as each symbol's carrier 0 reaches the canceller
  // The sweep takes one pause per cancelled symbol, the position changing
  // fastest, and needs as many cancelled symbols as pairs. A pause of L cycles
  // keeps the source of branch 3 from offering for L rising edges after it
  // handed over the carrier, and the other sources from their own hand-over of
  // that carrier to the same edge.
  task automatic run_source_pause();
    int first_position;
    int last_position;
    int shortest;
    int longest;
    int positions;
    int pauses;
    int count;
    int failed;
    int entry;
    int previous;

    first_position = 252;
    last_position = 260;
    shortest = 6;
    longest = 12;
    void'($value$plusargs("pause_first=%d", first_position));
    void'($value$plusargs("pause_last=%d", last_position));
    void'($value$plusargs("pause_shortest=%d", shortest));
    void'($value$plusargs("pause_longest=%d", longest));
    positions = last_position - first_position + 1;
    pauses = positions * (longest - shortest + 1);
    if (positions < 1 || pauses < 1 || pauses > MAX_ENTRIES)
      abort($sformatf("pause sweep %0d to %0d, %0d to %0d cycles is empty or too long", first_position, last_position, shortest, longest));
    for (int s = 0; s < symbol_count; s++)
      if (symbol_event(s) != 0)
        abort("the pause sweep needs a case without events");
    note($sformatf("sources pause after carrier %0d to %0d of branch 3 for %0d to %0d cycles, one pause per cancelled symbol",
                   first_position, last_position, shortest, longest));

    configure(symbol_ctrl(0), symbol_config(0));
    lockstep_check = 1'b1;
    source_mode = SOURCE_PLAN;

    // Offer the symbols and arm each pause before the sources reach it
    count = 0;
    for (int s = 0; s < symbol_count; s++) begin
      if (s > 0 && (symbol_ctrl(s) != symbol_ctrl(s - 1) || symbol_config(s) != symbol_config(s - 1))) begin
        previous = entry_of_symbol[s - 1];
        wait_sources_past(previous, plan_carriers[previous] - 200);
        configure(symbol_ctrl(s), symbol_config(s));
      end
      void'(append_symbol(s));
      if (count < pauses && symbol_cancelled(s)) begin
        pause_symbol[count] = s;
        pause_position[count] = first_position + count % positions;
        pause_cycles[count] = shortest + count / positions;
        pause_sources_after(entry_of_symbol[s], pause_position[count], pause_cycles[count]);
        count++;
      end
    end
    if (count < pauses)
      error($sformatf("case %s cancels %0d symbols, the sweep needs %0d", case_name, count, pauses));
    wait_drained(20_000);

    // Report the pauses that changed the output
    failed = 0;
    for (int i = 0; i < count; i++) begin
      entry = entry_of_symbol[pause_symbol[i]];
      if (entry_errors[entry] > 0) begin
        failed++;
        note($sformatf("pause of %0d cycles after carrier %0d of %s: %0d carriers differ from the model",
                       pause_cycles[i], pause_position[i], entry_name(entry), entry_errors[entry]));
      end
    end
    if (failed > 0)
      error($sformatf("%0d of %0d pauses changed the output", failed, count));
    else
      note($sformatf("%0d pauses, every output carrier equal to the model", count));
    final_checks();
  endtask

  task automatic pause_sources_after(int entry, int carrier, int length);
    longint start;
    if (source_entry[0] > entry || source_entry[0] == entry && source_carrier[0] > carrier)
      abort($sformatf("sources already past carrier %0d of %s when the pause is armed", carrier, entry_name(entry)));
    pause_entry = entry;
    pause_carrier = carrier;
    pause_length = length;
    pause_armed = 1'b1;
    start = cycle;
    while (pause_armed || pause_running) begin
      @(posedge core_clk);
      if (cycle - start > 200_000)
        abort($sformatf("the inputs stall before carrier %0d of %s", carrier, entry_name(entry)));
    end
    note($sformatf("%s: sources paused %0d cycles after carrier %0d", entry_name(entry), length, carrier));
  endtask

  // Rises of mbist_done
  always @(posedge mbist_done) begin
    done_rises++;
    done_rise_time = $realtime;
  end

  // STATUS around the end of many self-tests
  // The tests alternate between mbist_mode and CTRL.SELFTEST, and every third
  // one follows a core reset. The two clocks are unrelated, so the random wait
  // before each start moves the end of the test against the status transfer.
  // A wrong word lasts about one core cycle of a status round of about 16, so
  // it takes many tests to meet it.
  task automatic run_selftest_status();
    int tests;
    int glitches;
    tests = 128;
    void'($value$plusargs("selftests=%d", tests));
    note($sformatf("%0d self-tests, STATUS read in every hclk cycle until each has ended", tests));
    configure(32'h1, DVBT2_1K);
    glitches = 0;
    for (int t = 0; t < tests; t++) begin
      if (t % 3 == 2) begin
        note($sformatf("core reset before self-test %0d", t));
        core_reset_pulse(4);
        wait_core_configured();
      end
      while (mbist_mode)
        @(posedge core_clk);
      repeat ($urandom_range(64, 1)) @(posedge core_clk);
      watch_selftest(t, t % 2 == 1, glitches);
    end
    if (glitches > 0)
      note($sformatf("%0d of %0d self-tests showed a finished test without its result", glitches, tests));
    else
      note($sformatf("%0d self-tests, SELFTEST_BUSY held until SELFTEST_DONE in each", tests));
  endtask

  task automatic release_mbist_mode(int hold, int rises);
    if (hold == 0) begin
      wait (done_rises > rises);
      repeat (30) @(posedge core_clk);
    end else begin
      repeat (hold) @(posedge core_clk);
    end
    #1;
    mbist_mode = 1'b0;
  endtask

  function automatic string from_done(int rises, realtime moment);
    if (done_rises <= rises)
      return "before mbist_done rose";
    if (moment >= done_rise_time)
      return $sformatf("%0.0f ns after mbist_done rose", moment - done_rise_time);
    return $sformatf("%0.3f us before mbist_done rose", (done_rise_time - moment) / 1000.0);
  endfunction

  // Start one self-test and read STATUS back to back until SELFTEST_DONE,
  // then the results and a few more status words
  task automatic watch_selftest(int number, bit by_port, inout int glitches);
    string       path;
    string       trace;
    int          rises;
    int          reads;
    int          after_done;
    int          changes;
    bit          seen_busy;
    bit          seen_done;
    bit          glitch;
    bit          late;
    bit          next_valid;
    bit          data_valid;
    logic [11:0] next_address;
    logic [11:0] data_address;
    logic [31:0] value;
    logic [31:0] last_status;
    logic [31:0] change_word [16];
    realtime     change_time [16];
    realtime     sampled;

    // Start the test
    path = by_port ? "mbist_mode" : "CTRL.SELFTEST";
    rises = done_rises;
    if (by_port) begin
      @(posedge core_clk);
      #1;
      mbist_mode = 1'b1;
      fork
        release_mbist_mode(number % 4 == 1 ? 0 : $urandom_range(300, 3), rises);
      join_none
    end else begin
      ahb_write(CTRL_ADDRESS, 32'h1 | SELFTEST_REQUEST);
    end

    // Read in every cycle, address phase after each rising edge
    seen_busy = 1'b0;
    seen_done = 1'b0;
    glitch = 1'b0;
    late = 1'b0;
    reads = 0;
    after_done = 0;
    changes = 0;
    last_status = 32'hFFFF_FFFF;
    data_valid = 1'b0;
    data_address = 12'h0;
    next_valid = 1'b1;
    next_address = STATUS_ADDRESS;
    @(posedge hclk);
    #1;
    while (next_valid || data_valid) begin
      hsel = next_valid;
      htrans = next_valid ? 2'b10 : 2'b00;
      hwrite = 1'b0;
      haddr = next_valid ? next_address : 12'h0;
      @(negedge hclk);
      if (data_valid) begin
        sampled = $realtime;
        value = hrdata;
        case (data_address)
          STATUS_ADDRESS: begin
            reads++;
            if (value != last_status && changes < 16) begin
              change_word[changes] = value;
              change_time[changes] = sampled;
              changes++;
            end
            last_status = value;
            if (value[SELFTEST_BUSY]) begin
              if (seen_done)
                error($sformatf("self-test %0d through %s: STATUS reads %08h %s, SELFTEST_BUSY set again after SELFTEST_DONE",
                                number, path, value, from_done(rises, sampled)));
              if (value[SELFTEST_DONE] && seen_busy)
                error($sformatf("self-test %0d through %s: STATUS reads %08h %s, SELFTEST_BUSY and SELFTEST_DONE together",
                                number, path, value, from_done(rises, sampled)));
              seen_busy = 1'b1;
              selftest_quiet = 1'b1;
            end else if (seen_busy && !value[SELFTEST_DONE]) begin
              if (!glitch)
                error($sformatf("self-test %0d through %s: STATUS reads %08h %s, SELFTEST_BUSY clear before SELFTEST_DONE is set",
                                number, path, value, from_done(rises, sampled)));
              glitch = 1'b1;
            end else if (seen_busy) begin
              seen_done = 1'b1;
            end
            if (value[SELFTEST_FAIL])
              error($sformatf("self-test %0d through %s: STATUS reads %08h, SELFTEST_FAIL set with no macro fault", number, path, value));

            // The status word is at most 12 hclk cycles old when the read's data phase starts
            if (!late && done_rises > rises && !value[SELFTEST_DONE]
                && sampled - hclk_period / 2.0 - done_rise_time > STATUS_LAG_CYCLES * hclk_period) begin
              error($sformatf("self-test %0d through %s: STATUS reads %08h %s, older than %0d hclk cycles",
                              number, path, value, from_done(rises, sampled), STATUS_LAG_CYCLES));
              late = 1'b1;
            end
          end
          FAILS_ADDRESS:
            expect_value($sformatf("SELFTEST_FAILS once SELFTEST_DONE reads 1 (self-test %0d)", number), value, 32'h0);
          SIGNATURE_ADDRESS:
            expect_value($sformatf("SELFTEST_SIGNATURE once SELFTEST_DONE reads 1 (self-test %0d)", number), value, FAULT_FREE_SIGNATURE);
          default: ;
        endcase
      end

      // Choose the next read
      data_valid = next_valid;
      data_address = next_address;
      if (seen_done) begin
        next_valid = after_done < 2 + STATUS_READS_AFTER_DONE;
        next_address = after_done == 0 ? FAILS_ADDRESS : after_done == 1 ? SIGNATURE_ADDRESS : STATUS_ADDRESS;
        after_done++;
      end
      if (reads > SELFTEST_MAX_CYCLES)
        abort($sformatf("self-test %0d through %s: STATUS %08h, SELFTEST_DONE not set", number, path, last_status));
      @(posedge hclk);
      #1;
    end
    hsel = 1'b0;
    htrans = 2'b00;
    haddr = 12'h0;
    selftest_quiet = 1'b0;

    // Report the status words seen
    if (mbist_done !== 1'b1 || mbist_fail !== 1'b0)
      error($sformatf("self-test %0d through %s: mbist_done %b, mbist_fail %b after the test", number, path, mbist_done, mbist_fail));
    trace = "";
    for (int i = 0; i < changes; i++)
      trace = {trace, i == 0 ? "" : ", then ", $sformatf("%08h %s", change_word[i], from_done(rises, change_time[i]))};
    note($sformatf("self-test %0d through %s, %0d STATUS reads: %s", number, path, reads, trace));
    glitches += glitch;
  endtask

  // Sustained traffic and the symbol period at the input
  task automatic run_workload();
    longint period;
    longint longest;
    configure(symbol_ctrl(0), symbol_config(0));
    lockstep_check = 1'b1;
    for (int s = 0; s < symbol_count; s++)
      if (symbol_event(s) != 0 || symbol_ctrl(s) != symbol_ctrl(0) || symbol_config(s) != symbol_config(0))
        abort("the workload case must keep one configuration and hold no event");
    source_mode = SOURCE_PLAN;
    for (int s = 0; s < symbol_count; s++)
      void'(append_symbol(s));
    wait_drained(20_000);
    longest = 0;
    for (int e = 1; e < plan_count; e++) begin
      period = first_taken_cycle[e] - first_taken_cycle[e - 1];
      note($sformatf("symbol %0d entered %0d cycles after symbol %0d", e, period, e - 1));
      longest = period > longest ? period : longest;
    end
    final_checks();
    $display("FIGURE symbol_cycles %0d", longest);
  endtask

  // Random traffic, flags and register writes before a reset
  task automatic scramble(int cycles);
    longint start;
    logic [31:0] value;
    note($sformatf("random traffic, flags and registers for %0d cycles", cycles));
    score_ignore = 1'b1;
    source_mode = SOURCE_RANDOM;
    for (int b = 0; b < BRANCHES; b++)
      sink_ready_percent[b] = 50;
    start = cycle;
    while (cycle - start < cycles) begin
      value = $urandom;
      if ($urandom_range(1))
        ahb_write(CONFIG_ADDRESS, value);
      else
        ahb_write(CTRL_ADDRESS, value & ~SELFTEST_REQUEST);
      repeat ($urandom_range(40, 5)) @(posedge hclk);
    end
  endtask

  // Stop the random traffic as the reset starts and check from then on
  task automatic settle_after_scramble();
    source_mode = SOURCE_IDLE;
    for (int b = 0; b < BRANCHES; b++) begin
      sink_ready_percent[b] = 100;
      score_entry[b] = plan_count;
      score_carrier[b] = 0;
      score_pending[b] = 1'b0;
    end
    score_ignore = 1'b0;
  endtask

  // One pass-through symbol of random carriers
  task automatic probe(string what);
    int entry;
    source_mode = SOURCE_PLAN;
    entry = append_probe(PROBE_CARRIERS);
    wait_drained(6000);
    note($sformatf("%s: probe %0d passed through unchanged", what, plan_symbol[entry]));
  endtask

  // Core reset through the synchronizer bypass of test_mode, with traffic stopped
  task automatic test_mode_reset();
    longint start;
    note("test_mode high, scan_enable low: core_rst_n alone resets the core");
    @(negedge core_clk);
    expect_inputs_ready("in functional mode before test_mode");
    @(posedge core_clk);
    #1;
    test_mode = 1'b1;
    repeat (8) @(negedge core_clk);
    expect_inputs_ready("in test_mode with core_rst_n high");

    // Check ready low during the reset, then back once the configuration is sent again
    core_reset_pulse(4);
    start = cycle;
    @(negedge core_clk);
    while (!(in_ready[0] && in_ready[1] && in_ready[2] && in_ready[3])) begin
      @(negedge core_clk);
      if (cycle - start > 400) begin
        error("carrier ready does not return after a core reset in test_mode");
        break;
      end
    end
    note($sformatf("carrier ready back %0d cycles after the core reset in test_mode", cycle - start));
    repeat (8) @(negedge core_clk);
    expect_inputs_ready("in test_mode after the core reset");

    @(posedge core_clk);
    #1;
    test_mode = 1'b0;
    repeat (8) @(posedge core_clk);
    probe("back in functional mode after test_mode");
  endtask

  function automatic void expect_inputs_ready(string when);
    for (int b = 0; b < BRANCHES; b++)
      if (in_ready[b] !== 1'b1)
        error($sformatf("carrier_in%0d_ready is low %s, with the core configured and no carrier offered", b, when));
  endfunction

  // Reset in each cycle of a configuration transfer
  task automatic sweep_point(int kind, int offset);
    logic [31:0] held;
    logic [31:0] written;
    held = ISDBT_MODE1 | 32'($urandom_range(3)) << 8;
    write_configuration(32'h0, held);
    wait_configuration_idle();
    if (kind == 0)
      written = DVBT2_1K | 32'($urandom_range(7)) << 4 | 32'($urandom_range(7)) << 8;
    else
      written = held ^ 32'h0000_0300;
    ahb_write(CONFIG_ADDRESS, written);
    if (kind == 1) begin
      repeat (offset) @(posedge hclk);
      #1;
      register_reset_pulse(2, 1'b1);
    end else begin
      repeat (offset) @(posedge core_clk);
      if (kind == 0)
        core_reset_pulse(4);
      else
        both_resets_pulse();
    end
    wait_core_configured();
    ahb_expect(CONFIG_ADDRESS, kind == 0 ? written : 32'h0, "CONFIG after the reset");
    probe($sformatf("%s at cycle %0d of a transfer", kind == 0 ? "core reset" : kind == 1 ? "hresetn" : "both resets", offset));
  endtask

  task automatic run_resets();
    int entry;

    if (test_name == "selftest_reset")
      selftest_core_reset();

    scramble($urandom_range(1200, 300));
    note("both resets at their minimum length in random traffic");
    fork
      both_resets_pulse();
      begin
        @(posedge core_clk);
        #1;
        settle_after_scramble();
      end
    join
    wait_core_configured();
    ahb_expect(CONFIG_ADDRESS, 32'h0, "CONFIG after both resets");
    probe("both resets from a random state");

    scramble($urandom_range(1200, 300));
    note("core reset alone at its minimum length in random traffic");
    fork
      core_reset_pulse(4);
      begin
        @(posedge core_clk);
        #1;
        settle_after_scramble();
      end
    join
    configure(32'h0, DVBT2_1K);
    probe("core reset from a random state");

    test_mode_reset();

    note("core reset in each cycle of a configuration transfer");
    for (int offset = 0; offset < 18; offset++)
      sweep_point(0, offset);
    note("hresetn in each cycle of a configuration transfer");
    for (int offset = 0; offset < 9; offset++)
      sweep_point(1, offset);
    note("both resets in each cycle of a configuration transfer");
    for (int offset = 0; offset < 18; offset++)
      sweep_point(2, offset);

    note("traffic from the case, both resets in mid-symbol at the change of standard");
    configure(symbol_ctrl(0), symbol_config(0));
    for (int s = 0; s < symbol_count; s++) begin
      if (s > 0 && (symbol_ctrl(s) != symbol_ctrl(s - 1) || symbol_config(s) != symbol_config(s - 1))) begin
        entry = entry_of_symbol[s - 1];
        wait_sources_past(entry, plan_carriers[entry] / 2);
        expect_cut(plan_count);
        both_resets_pulse();
        wait_core_configured();
        configure(symbol_ctrl(s), symbol_config(s));
      end
      void'(append_symbol(s));
    end
    wait_drained(20_000);
    final_checks();
  endtask

  // Core reset at its minimum length inside a March C- element, then a full test
  task automatic selftest_core_reset();
    int lengths [ELEMENTS];
    string names [ELEMENTS];
    int element;
    int offset;
    int planned;
    int entry;
    longint started;
    logic [31:0] status;

    lengths = '{512, 1024, 1024, 1024, 1024, 512};
    names = '{"up(w0)", "up(r0, w1)", "up(r1, w0)", "down(r0, w1)", "down(r1, w0)", "up(r0)"};
    element = $urandom_range(ELEMENTS - 1);
    offset = $urandom_range(lengths[element] - ELEMENT_MARGIN, ELEMENT_MARGIN);
    planned = offset;
    for (int e = 0; e < element; e++)
      planned += lengths[e];

    // Start the test in mid-probe with carriers flowing
    configure(32'h1, DVBT2_1K);
    source_mode = SOURCE_PLAN;
    entry = append_probe(PROBE_CARRIERS);
    wait_sources_past(entry, PROBE_CARRIERS / 2);
    note($sformatf("self-test through mbist_mode in %s, core reset at cycle %0d of element %0d, %s", entry_name(entry), offset, element, names[element]));
    expect_cut(plan_count);
    @(posedge core_clk);
    #1;
    mbist_mode = 1'b1;
    started = cycle;
    repeat (3) @(posedge core_clk);
    selftest_quiet = 1'b1;

    // Assert the reset, counted from the rise of mbist_mode
    // The margin of 32 cycles to each element boundary covers the few cycles
    // that the test takes to enter, so the reset falls inside the element.
    while (cycle - started < planned - 1)
      @(posedge core_clk);
    if (mbist_done !== 1'b0)
      error("mbist_done is high in the middle of a self-test");
    fork
      core_reset_pulse(4);
      begin
        @(posedge core_clk);
        #1;
        mbist_mode = 1'b0;
        selftest_quiet = 1'b0;
        note($sformatf("core_rst_n low for 4 cycles, %0d cycles after mbist_mode rose", cycle - started));
      end
    join

    // Check that the test was abandoned
    @(negedge core_clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      error($sformatf("mbist_done %b, mbist_fail %b after a core reset during a self-test", mbist_done, mbist_fail));
    wait_core_configured();
    ahb_read(STATUS_ADDRESS, status);
    if (status[SELFTEST_BUSY] || status[SELFTEST_DONE] || mbist_done !== 1'b0)
      error($sformatf("STATUS %08h, mbist_done %b after a core reset during a self-test: expected no test running or done", status, mbist_done));

    // Run a full test after the reset
    note("full self-test through mbist_mode after the core reset");
    @(posedge core_clk);
    #1;
    mbist_mode = 1'b1;
    started = cycle;
    repeat (3) @(posedge core_clk);
    selftest_quiet = 1'b1;
    while (!mbist_done) begin
      @(posedge core_clk);
      if (cycle - started > SELFTEST_MAX_CYCLES + 200)
        abort("the self-test after the core reset does not end");
    end
    if (cycle - started < SELFTEST_MIN_CYCLES || cycle - started > SELFTEST_MAX_CYCLES)
      error($sformatf("the self-test after the core reset took %0d cycles, expected %0d to %0d", cycle - started, SELFTEST_MIN_CYCLES, SELFTEST_MAX_CYCLES));
    if (mbist_fail !== 1'b0)
      error("mbist_fail is set after the self-test that followed the core reset");
    note($sformatf("self-test done after %0d cycles", cycle - started));
    @(posedge core_clk);
    #1;
    mbist_mode = 1'b0;
    selftest_quiet = 1'b0;
    check_selftest_results(14'h0);
    probe("after the self-test that followed the core reset");
  endtask

  // Self-test on faulty macro models
  task automatic run_selftest_fault();
    string list;
    int start;
    logic [13:0] fails;
    logic [31:0] expected_signature;
    longint begun;

    // Plant the listed cells
    if (!$value$plusargs("stuck_macro=%s", list))
      abort("run selftest_fault needs +stuck_macro=NAME[:BIT][,NAME[:BIT]]");
    for (int m = 0; m < MACROS; m++)
      stuck_bit[m] = -1;
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        if (i > start)
          plant_cell(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    fails = 14'h0;
    for (int m = 0; m < MACROS; m++)
      fails[m] = stuck_bit[m] >= 0;
    if (fails == 0)
      abort($sformatf("+stuck_macro=%s names no macro", list));

    // Predict the signature from the March C- reads
    if (selftest_signature(1'b0) !== FAULT_FREE_SIGNATURE)
      abort($sformatf("the signature model gives %08h without faults, expected %08h", selftest_signature(1'b0), FAULT_FREE_SIGNATURE));
    expected_signature = selftest_signature(1'b1);
    if (expected_signature == FAULT_FREE_SIGNATURE)
      abort("the planted cells cancel in the signature");
    note($sformatf("self-test with stuck cells in %s, expected SELFTEST_FAILS %04h, SELFTEST_SIGNATURE %08h",
                   list, fails, expected_signature));

    configure(32'h1, DVBT2_1K);
    ahb_write(CTRL_ADDRESS, 32'h1 | SELFTEST_REQUEST);
    wait_selftest_request_taken(32'h1);
    begun = cycle;
    while (!mbist_done) begin
      @(posedge core_clk);
      if (cycle - begun > SELFTEST_MAX_CYCLES + 200)
        abort("the self-test does not end");
    end
    check_selftest_results(fails, expected_signature);
  endtask

  // Plant one NAME[:BIT] entry, which must name exactly one macro
  // The address follows from NAME by the same hash as in the macro models.
  function automatic void plant_cell(string entry);
    string name;
    int colon;
    int bit_index;
    int found;
    int words;

    colon = entry.len();
    for (int i = 0; i < entry.len(); i++)
      if (entry[i] == ":")
        colon = i;
    name = entry.substr(0, colon - 1);
    bit_index = colon < entry.len() ? entry.substr(colon + 1, entry.len() - 1).atoi() : DEFAULT_STUCK_BIT;

    found = -1;
    for (int m = 0; m < MACROS; m++) begin
      if (name.len() > 0 && contains(macro_names[m], name)) begin
        if (found >= 0)
          abort($sformatf("+stuck_macro entry %s names both %s and %s", entry, macro_names[found], macro_names[m]));
        found = m;
      end
    end
    if (found < 0)
      abort($sformatf("+stuck_macro entry %s names no macro", entry));
    if (stuck_bit[found] >= 0)
      abort($sformatf("+stuck_macro names %s twice", macro_names[found]));
    if (bit_index < 0 || bit_index >= (found < WIDE_MACROS ? 64 : 48))
      abort($sformatf("+stuck_macro entry %s: bit %0d is outside the word", entry, bit_index));

    words = found < WIDE_MACROS ? WIDE_WORDS : DELAY_WORDS;
    stuck_address[found] = 0;
    for (int i = 0; i < name.len(); i++)
      stuck_address[found] = (stuck_address[found] * 31 + name[i]) % (words / 2);
    stuck_address[found] += words / 4;
    stuck_bit[found] = bit_index;
    note($sformatf("%s: cell %0d bit %0d stuck at 1", macro_names[found], stuck_address[found], bit_index));
  endfunction

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Compute the signature of a self-test
  // Elements 1 to 5 read each address once, r0 in the odd elements and r1 in
  // the even ones, and elements 3 and 4 count down. A stuck cell reads as 1.
  // A 256x48 word enters only for addresses below 256.
  function automatic logic [31:0] selftest_signature(bit with_faults);
    logic [31:0] state;
    logic [31:0] misr_input;
    logic [63:0] word;
    int element;
    int address;

    state = MISR_SEED;
    for (int step = 0; step < (ELEMENTS - 1) * WIDE_WORDS; step++) begin
      element = 1 + step / WIDE_WORDS;
      address = (element == 3 || element == 4) ? WIDE_WORDS - 1 - step % WIDE_WORDS : step % WIDE_WORDS;
      misr_input = 32'h0;
      for (int m = 0; m < MACROS; m++) begin
        word = element % 2 == 0 ? '1 : '0;
        if (with_faults && stuck_bit[m] >= 0 && address == stuck_address[m])
          word[stuck_bit[m]] = 1'b1;
        if (m < WIDE_MACROS)
          misr_input ^= word[63:32] ^ word[31:0];
        else if (address < DELAY_WORDS)
          misr_input ^= {16'h0, word[47:32]} ^ word[31:0];
      end
      state = {state[30:0], 1'b0} ^ (state[31] ? MISR_TAPS : 32'h0) ^ misr_input;
    end
    return state;
  endfunction

  // Main sequence
  initial begin
    for (int e = 0; e < MAX_ENTRIES; e++) begin
      entry_finished[e] = 0;
      entry_errors[e] = 0;
      first_taken_cycle[e] = 0;
      flowing_cycle[e] = 0;
    end
    void'($value$plusargs("test=%s", test_name));
    hclk_held = test_name == "resets" || test_name == "selftest_reset";
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    note($sformatf("run %s, case %s, seed %0d", test_name, case_name, seed));
    if (case_name == "")
      case_name = "short";
    load_case();

    power_up(hclk_held);
    check_registers();

    case (test_name)
      "workload": run_workload();
      "pilots", "frames", "guard", "config_change", "enable", "core_reset", "hreset", "selftest", "selftest_traffic", "flow_control",
        "restart_pattern", "restart_period": run_case();
      "source_pause": run_source_pause();
      "selftest_status": run_selftest_status();
      "resets", "selftest_reset": run_resets();
      "selftest_fault": run_selftest_fault();
      default: abort($sformatf("unknown run +test=%s", test_name));
    endcase
    finish_run();
  end

endmodule
