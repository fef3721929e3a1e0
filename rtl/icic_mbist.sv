// Memory self-test controller

module icic_mbist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_gate_test,
  input  logic             start,
  input  logic             mbist_mode,
  output logic             mbist_hold,
  output logic             busy,
  output logic             done,
  output logic             fail,
  output logic [13:0]      fails,
  output logic [31:0]      signature,
  output logic             bist_en,
  output logic             bist_men,
  output logic             bist_wen,
  output logic             bist_ren,
  output logic [8:0]       bist_addr,
  output logic [63:0]      bist_din,
  output logic [63:0]      bist_bm,
  output logic             bist_capture,
  input  logic [7:0][63:0] pilot_word,
  input  logic [3:0][63:0] coef_word,
  input  logic [1:0][47:0] delay_word
);

  typedef enum logic [1:0] {
    IDLE,
    ENTER,
    MARCH,
    LEAVE
  } phase_t;

  localparam logic [31:0] MISR_TAPS = 32'h0040_0007;

  phase_t     phase;
  logic [1:0] guard;
  logic [2:0] element;
  logic [8:0] address;
  logic       second;
  logic       mode_seen;
  logic       launch;
  logic       read_op;
  logic       down;
  logic       data_bit;

  // Start on a request or on the rising edge of mbist_mode
  // A register request is dropped while mbist_mode is high or a test runs.
  assign launch = (phase == IDLE) && (mbist_mode ? !mode_seen : start);

  // Decode the March C- element
  // Elements 0 to 5 are up(w0), up(r0,w1), up(r1,w0), down(r0,w1),
  // down(r1,w0) and up(r0). Every element writes element[0] and reads its
  // inverse.
  assign read_op = (element != 3'd0) && !second;
  assign down = (element == 3'd3) || (element == 3'd4);

  // Step the sequence
  // ENTER and LEAVE each last four cycles, so that BIST_EN changes with every
  // memory enable low a cycle either side and the datapath reset covers them.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      guard <= 2'd0;
      element <= 3'd0;
      address <= 9'd0;
      second <= 1'b0;
      mode_seen <= 1'b0;
    end else begin
      mode_seen <= mbist_mode;
      case (phase)
        IDLE: begin
          if (launch) begin
            phase <= ENTER;
          end
        end
        ENTER: begin
          guard <= guard + 2'd1;
          if (&guard) begin
            phase <= MARCH;
          end
        end
        MARCH: begin
          if (read_op && element != 3'd5) begin
            second <= 1'b1;
          end else begin
            second <= 1'b0;
            address <= address + 9'd1;
            if (&address) begin
              if (element == 3'd5) begin
                element <= 3'd0;
                phase <= LEAVE;
              end else begin
                element <= element + 3'd1;
              end
            end
          end
        end
        LEAVE: begin
          guard <= guard + 2'd1;
          if (&guard) begin
            phase <= IDLE;
          end
        end
      endcase
    end
  end

  // Drive the BIST bus from registers
  // The enables and BIST_EN have no reset on purpose. A core reset sends the
  // sequencer to IDLE, the enables fall at the next clock edge and BIST_EN
  // one edge later, so a reset in the middle of a test never changes an
  // enable between edges nor BIST_EN next to an access. BIST_EN rises in the
  // second cycle of ENTER, after the stores have cleared their own enables
  // at the first edge of the datapath hold.
  always_ff @(posedge clk) begin
    bist_men <= phase == MARCH;
    bist_wen <= (phase == MARCH) && !read_op;
    bist_ren <= (phase == MARCH) && read_op;
    bist_en <= ((phase == ENTER) && (guard != 2'd0)) || (phase == MARCH) || ((phase == LEAVE) && !guard[1]) || bist_men;
    bist_addr <= down ? ~address : address;
    data_bit <= element[0];
  end

  // Set every mask bit together with the memory enable
  assign bist_din = {64{data_bit}};
  assign bist_bm = {64{bist_men}};

  // Hold the datapath in reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mbist_hold <= 1'b0;
    end else begin
      mbist_hold <= mbist_mode || launch || (phase == ENTER) || (phase == MARCH)
                    || ((phase == LEAVE) && !(&guard));
    end
  end


  // Track each read down the compare pipeline
  // A read is captured in the stores' own registers, compared and folded
  // next to each macro in the following cycle, and the 14 folded words are
  // combined one cycle later, so no self-test path crosses the die.
  logic read_issued;
  logic compare_valid;
  logic stage_valid;
  logic fold_valid;
  logic issue_expected;
  logic issue_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
      compare_valid <= 1'b0;
      stage_valid <= 1'b0;
      fold_valid <= 1'b0;
    end else begin
      read_issued <= bist_ren;
      compare_valid <= read_issued;
      stage_valid <= compare_valid;
      fold_valid <= stage_valid;
    end
  end

  assign bist_capture = read_issued;

  // Carry the expected value and the low-half flag along
  // Each compare stage keeps its own copy for the compare cycle, because one
  // register driving all 14 stages across the die missed setup by 0.9 ns.
  always_ff @(posedge clk) begin
    issue_expected <= !data_bit;
    issue_delay <= !bist_addr[8];
  end

  // Compare and fold each captured word beside its macro
  // Each capture output drives one XOR with the expected value, and the
  // mismatch and fold are taken from that difference. Both halves of a word
  // carry the same expected value, so the fold of the difference equals the
  // fold of the word, except for bits 31:16 of a 256x48 word, which are
  // restored with the expected value. A 256-word macro counts only for reads
  // below address 256.
  logic [13:0]       stage_mismatch;
  logic [13:0][31:0] stage_fold;

  for (genvar i = 0; i < 12; i++) begin : wide_stage
    logic [63:0] difference;
    logic        stage_clk;
    logic        stage_expected;

    // Keep a copy of the expected value beside the macro
    always_ff @(posedge clk) begin
      stage_expected <= issue_expected;
    end

    assign difference = (i < 8 ? pilot_word[i % 8] : coef_word[i % 4]) ^ {64{stage_expected}};

    icic_clock_gate u_gate (
      .clk(clk),
      .enable(compare_valid),
      .test_enable(clock_gate_test),
      .gated_clk(stage_clk)
    );

    logic        mismatch;
    logic [31:0] word_fold;

    always_ff @(posedge stage_clk) begin
      mismatch <= |difference;
      word_fold <= difference[63:32] ^ difference[31:0];
    end

    assign stage_mismatch[i] = mismatch;
    assign stage_fold[i] = word_fold;
  end

  for (genvar i = 0; i < 2; i++) begin : delay_stage
    logic [47:0] difference;
    logic        stage_clk;
    logic        stage_expected;
    logic        stage_delay;

    // Keep a copy of the expected value and the low-half flag beside the macro
    always_ff @(posedge clk) begin
      stage_expected <= issue_expected;
      stage_delay <= issue_delay;
    end

    assign difference = delay_word[i] ^ {48{stage_expected}};

    icic_clock_gate u_gate (
      .clk(clk),
      .enable(compare_valid),
      .test_enable(clock_gate_test),
      .gated_clk(stage_clk)
    );

    logic        mismatch;
    logic [31:0] word_fold;

    always_ff @(posedge stage_clk) begin
      mismatch <= stage_delay && (|difference);
      word_fold <= stage_delay ? ({16'd0, difference[47:32]} ^ difference[31:0] ^ {{16{stage_expected}}, 16'd0}) : 32'd0;
    end

    assign stage_mismatch[12 + i] = mismatch;
    assign stage_fold[12 + i] = word_fold;
  end

  // Collect the per-macro fail flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fails <= 14'd0;
    end else if (launch) begin
      fails <= 14'd0;
    end else if (stage_valid) begin
      fails <= fails | stage_mismatch;
    end
  end

  assign fail = |fails;

  // Fold the 14 words into one MISR input
  logic [31:0] fold;
  logic [31:0] misr_input;
  logic        fold_clk;

  always_comb begin
    fold = 32'd0;
    for (int i = 0; i < 14; i++) begin
      fold = fold ^ stage_fold[i];
    end
  end

  icic_clock_gate u_fold_gate (
    .clk(clk),
    .enable(stage_valid),
    .test_enable(clock_gate_test),
    .gated_clk(fold_clk)
  );

  always_ff @(posedge fold_clk) begin
    misr_input <= fold;
  end

  // Step the MISR, x^32 + x^22 + x^2 + x + 1
  // The seed is loaded during ENTER rather than at launch, so the gate enable
  // comes from registers only and never from the start inputs.
  logic signature_clk;

  icic_clock_gate u_signature_gate (
    .clk(clk),
    .enable((phase == ENTER) || fold_valid),
    .test_enable(clock_gate_test),
    .gated_clk(signature_clk)
  );

  always_ff @(posedge signature_clk or negedge rst_n) begin
    if (!rst_n) begin
      signature <= 32'd0;
    end else if (phase == ENTER) begin
      signature <= 32'hFFFF_FFFF;
    end else begin
      signature <= {signature[30:0], 1'b0} ^ (signature[31] ? MISR_TAPS : 32'd0) ^ misr_input;
    end
  end

  // Report the end of a test
  // The last read reaches the signature one cycle after LEAVE ends, so done
  // follows one cycle later too. Busy holds until then, so that busy, done
  // and the results change between the same two status words.
  logic leave_end;

  assign busy = (phase != IDLE) || leave_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      leave_end <= 1'b0;
      done <= 1'b0;
    end else begin
      leave_end <= (phase == LEAVE) && (&guard);
      if (launch) begin
        done <= 1'b0;
      end else if (leave_end) begin
        done <= 1'b1;
      end
    end
  end

endmodule
