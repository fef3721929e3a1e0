// Carrier input stage

module icic_input (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0][23:0] in_data,
  input  logic [3:0]       in_first,
  input  logic [3:0]       in_frame,
  input  logic [3:0]       in_valid,
  output logic [3:0]       in_ready,

  input  logic             cfg_valid,
  input  logic             cfg_enable,
  input  logic             cfg_standard,
  input  logic [2:0]       cfg_fft_mode,
  input  logic [2:0]       cfg_pattern,
  input  logic [2:0]       cfg_gi,
  input  logic [2:0]       cfg_smooth_shift,
  input  logic [7:0]       cfg_num_p2,

  input  logic [3:0]       delay_space,
  output logic [1:0]       turn,

  output logic             car_valid,
  output logic [1:0]       car_branch,
  output logic [12:0]      car_index,
  output logic [23:0]      car_data,
  output logic             car_first,
  output logic             car_frame,
  output logic             car_last,

  output logic             desc_standard,
  output logic [2:0]       desc_fft_mode,
  output logic [2:0]       desc_pattern,
  output logic [2:0]       desc_gi,
  output logic [2:0]       desc_smooth_shift,
  output logic [12:0]      desc_num_carriers,
  output logic [6:0]       desc_first_pilot,
  output logic             desc_usable,
  output logic [1:0]       desc_history,
  output logic             desc_regress,
  output logic             desc_fresh,
  output logic             desc_cancel,

  output logic             flush,
  output logic             phase_known,
  output logic             primed,
  output logic [15:0]      align_errors
);

  localparam logic DVB_T2 = 1'b0;

  // Skid buffers, two entries per branch
  logic [3:0][1:0]  fill;
  logic [3:0][25:0] entry_head;
  logic [3:0][25:0] entry_next;
  logic [3:0]       head_valid;
  logic [3:0]       head_first;
  logic [3:0]       push;
  logic [3:0]       pop;
  logic [3:0]       take;
  logic [3:0]       discard;
  logic [3:0]       drop;

  for (genvar b = 0; b < 4; b++) begin : skid
    logic [25:0] incoming;
    logic [1:0]  fill_next;

    assign incoming = {in_first[b], in_frame[b], in_data[b]};
    assign push[b] = in_valid[b] && in_ready[b];
    assign pop[b] = take[b] || discard[b];
    assign head_valid[b] = fill[b] != 2'd0;
    assign head_first[b] = entry_head[b][25];

    always_comb begin
      fill_next = fill[b];
      if (push[b] && !pop[b]) begin
        fill_next = fill[b] + 2'd1;
      end else if (pop[b] && !push[b]) begin
        fill_next = fill[b] - 2'd1;
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill[b] <= 2'd0;
        in_ready[b] <= 1'b0;
      end else begin
        fill[b] <= fill_next;
        in_ready[b] <= cfg_valid && fill_next != 2'd2;
      end
    end

    always_ff @(posedge clk) begin
      if (pop[b] && fill[b] == 2'd2) begin
        entry_head[b] <= entry_next[b];
      end else if (push[b] && (fill[b] == 2'd0 || pop[b])) begin
        entry_head[b] <= incoming;
      end
      if (push[b] && fill[b] == (pop[b] ? 2'd2 : 2'd1)) begin
        entry_next[b] <= incoming;
      end
    end
  end

  // Branch turn
  // Branch b is taken only in turn b, so the delay line can give every macro
  // fixed read and write cycles.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn <= 2'd0;
    end else begin
      turn <= turn + 2'd1;
    end
  end

  // Round state
  logic        aligned;
  logic [1:0]  expected;
  logic [12:0] index;
  logic        round_first;
  logic        round_frame;
  logic        restart_pending;

  logic [25:0] head;
  logic        candidate;
  logic        symbol_start;
  logic        check_fail;
  logic        all_first;

  assign head = entry_head[turn];
  assign candidate = aligned && turn == expected && head_valid[turn] && delay_space[turn];
  assign symbol_start = turn == 2'd0 && index == 13'd0;
  assign all_first = &(head_valid & head_first & ~drop);

  always_comb begin
    if (turn == 2'd0) begin
      check_fail = head[25] != (index == 13'd0) || (head[24] && !head[25]);
    end else begin
      check_fail = head[25] != round_first || head[24] != round_frame;
    end
  end

  for (genvar b = 0; b < 4; b++) begin : pick
    assign take[b] = candidate && !check_fail && turn == 2'(b);
    assign discard[b] = !aligned && head_valid[b] && (drop[b] || !head_first[b]);
  end

  // Drop the rest of a failed round
  // Every branch from the failing one on gives up its carrier of that round,
  // so that all four branches search for the next first carrier from the same
  // index. A stray first flag that failed the check is dropped with it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drop <= 4'b0000;
    end else begin
      for (int b = 0; b < 4; b++) begin
        if (candidate && check_fail && turn <= 2'(b)) begin
          drop[b] <= 1'b1;
        end else if (discard[b]) begin
          drop[b] <= 1'b0;
        end
      end
    end
  end

  // Symbol parameters of the configuration
  logic [12:0] carriers;
  logic        reserved;
  logic [1:0]  spacing_shift;
  logic [3:0]  phase_mask;
  logic        wide_period;
  logic [2:0]  pattern;

  assign pattern = cfg_standard == DVB_T2 ? cfg_pattern : 3'd0;

  // Look up N by standard and FFT mode
  // A reserved code keeps the largest N of its standard for the flag check,
  // and its symbols are never usable.
  localparam logic [16*13-1:0] CARRIERS = {
    13'd5617, 13'd5617, 13'd5617, 13'd5617, 13'd5617, 13'd5617, 13'd2809, 13'd1405,
    13'd6913, 13'd6913, 13'd6913, 13'd6913, 13'd6817, 13'd3409, 13'd1705, 13'd853};
  localparam logic [15:0] RESERVED = 16'b1111_1000_1110_0000;

  assign carriers = CARRIERS[13 * {cfg_standard, cfg_fft_mode} +: 13];
  assign reserved = RESERVED[{cfg_standard, cfg_fft_mode}];

  // Dx is 3 << spacing_shift, Dy - 1 is the phase mask
  always_comb begin
    case (pattern)
      3'd0: {spacing_shift, phase_mask} = {2'd0, 4'd3};
      3'd1: {spacing_shift, phase_mask} = {2'd1, 4'd1};
      3'd2: {spacing_shift, phase_mask} = {2'd1, 4'd3};
      3'd3: {spacing_shift, phase_mask} = {2'd2, 4'd1};
      3'd4: {spacing_shift, phase_mask} = {2'd2, 4'd3};
      3'd5: {spacing_shift, phase_mask} = {2'd3, 4'd1};
      3'd6: {spacing_shift, phase_mask} = {2'd3, 4'd3};
      default: {spacing_shift, phase_mask} = {2'd1, 4'd15};
    endcase
  end

  assign wide_period = pattern[2:1] == 2'd3;

  // Symbol index and history
  logic       config_changed;
  logic       restart;
  logic       known_next;
  logic [7:0] symbol_next;
  logic       beyond_next;
  logic [1:0] history_next;
  logic       primed_next;
  logic       p2_next;
  logic       usable_next;
  logic       regress_next;
  logic       fresh_next;
  logic [3:0] phase_next;
  logic [6:0] pilot_offset;
  logic [6:0] pilot_next;

  logic       prev_enable;
  logic       prev_standard;
  logic [2:0] prev_fft_mode;
  logic [2:0] prev_pattern;
  logic [7:0] symbol;
  logic       beyond;
  logic [1:0] history;

  // Compare the configuration with the one a cycle before
  // A transfer that lands between two symbols restarts even when a later one
  // restores the fields, as after a register file reset.
  assign config_changed = cfg_standard != prev_standard || cfg_fft_mode != prev_fft_mode
                          || cfg_pattern != prev_pattern || (prev_enable && !cfg_enable);
  assign restart = restart_pending || config_changed;

  always_ff @(posedge clk) begin
    prev_enable <= cfg_enable;
    prev_standard <= cfg_standard;
    prev_fft_mode <= cfg_fft_mode;
    prev_pattern <= cfg_pattern;
  end

  always_comb begin
    known_next = phase_known && !restart;
    symbol_next = symbol + 8'd1;
    beyond_next = beyond || &symbol;
    history_next = restart ? 2'd0 : history;
    if (head[24]) begin
      known_next = 1'b1;
      symbol_next = 8'd0;
      beyond_next = 1'b0;
      if (cfg_standard == DVB_T2) begin
        history_next = 2'd0;
      end
    end

    p2_next = cfg_standard == DVB_T2 && known_next && !beyond_next && symbol_next < cfg_num_p2;
    usable_next = cfg_enable && !reserved && known_next && !p2_next;
    if (usable_next) begin
      history_next = history_next + {1'b0, history_next != 2'd3};
    end else if (!p2_next) begin
      history_next = 2'd0;
    end

    regress_next = usable_next && history_next == 2'd3;
    fresh_next = regress_next && (restart || !primed);
    primed_next = (primed && !restart) || regress_next;
  end

  // First scattered pilot, Dx * phase
  // In 8K extended carriers the DVB-T2 grid is counted from 48 carriers below
  // carrier 0, which moves the first pilot only for the 96-carrier periods.
  assign phase_next = symbol_next[3:0] & phase_mask;
  assign pilot_offset = 7'(({3'b0, phase_next} + {2'b0, phase_next, 1'b0}) << spacing_shift);

  always_comb begin
    pilot_next = pilot_offset;
    if (cfg_standard == DVB_T2 && cfg_fft_mode == 3'd4 && wide_period) begin
      pilot_next = pilot_offset < 7'd48 ? pilot_offset + 7'd48 : pilot_offset - 7'd48;
    end
  end

  // Step the rounds and check the flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aligned <= 1'b0;
      expected <= 2'd0;
      index <= 13'd0;
      restart_pending <= 1'b1;
      flush <= 1'b0;
      align_errors <= 16'd0;
      phase_known <= 1'b0;
      primed <= 1'b0;
      symbol <= 8'd0;
      beyond <= 1'b0;
      history <= 2'd0;
    end else begin
      flush <= candidate && check_fail;
      if (config_changed) begin
        restart_pending <= 1'b1;
      end
      if (!aligned) begin
        aligned <= all_first;
        expected <= 2'd0;
        index <= 13'd0;
      end else if (candidate && check_fail) begin
        aligned <= 1'b0;
        restart_pending <= 1'b1;
        align_errors <= align_errors + {15'd0, !(&align_errors)};
      end else if (candidate) begin
        expected <= turn + 2'd1;
        if (turn == 2'd3) begin
          index <= car_last ? 13'd0 : index + 13'd1;
        end
        if (symbol_start) begin
          restart_pending <= 1'b0;
          phase_known <= known_next;
          primed <= primed_next;
          symbol <= symbol_next;
          beyond <= beyond_next;
          history <= history_next;
        end
      end
    end
  end

  // Latch the descriptor at the first carrier
  always_ff @(posedge clk) begin
    if (take[0] && index == 13'd0) begin
      desc_standard <= cfg_standard;
      desc_fft_mode <= cfg_fft_mode;
      desc_pattern <= pattern;
      desc_gi <= cfg_gi;
      desc_smooth_shift <= cfg_smooth_shift;
      desc_num_carriers <= carriers;
      desc_first_pilot <= pilot_next;
      desc_usable <= usable_next;
      desc_history <= history_next;
      desc_regress <= regress_next;
      desc_fresh <= fresh_next;
      desc_cancel <= cfg_enable && primed_next;
    end
  end

  // Send the carrier on
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      car_valid <= 1'b0;
    end else begin
      car_valid <= |take;
    end
  end

  always_ff @(posedge clk) begin
    if (|take) begin
      car_branch <= turn;
      car_index <= index;
      car_data <= head[23:0];
      car_first <= head[25];
      car_frame <= head[24];
      if (turn == 2'd0) begin
        round_first <= head[25];
        round_frame <= head[24];
        car_last <= index != 13'd0 && index == desc_num_carriers - 13'd1;
      end
    end
  end

endmodule
