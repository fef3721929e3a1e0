// AHB-Lite register file and clock-crossing handshakes

module icic_regs (
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  // Every access is a full word, so hsize, haddr[1:0], htrans[0] and the
  // unnamed bits of hwdata are not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  input  logic        clk,
  input  logic        rst_n,
  output logic        cfg_valid,
  output logic        cfg_enable,
  output logic        cfg_standard,
  output logic [2:0]  cfg_fft_mode,
  output logic [2:0]  cfg_pattern,
  output logic [2:0]  cfg_gi,
  output logic [2:0]  cfg_smooth_shift,
  output logic [7:0]  cfg_num_p2,
  output logic        selftest_start,
  input  logic        status_phase_known,
  input  logic        status_primed,
  input  logic [15:0] status_align_errors,
  input  logic        status_selftest_busy,
  input  logic        status_selftest_done,
  input  logic        status_selftest_fail,
  input  logic [13:0] status_selftest_fails,
  input  logic [31:0] status_selftest_signature
);

  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] CTRL_WORD = 10'h001;
  localparam logic [9:0] CONFIG_WORD = 10'h002;
  localparam logic [9:0] STATUS_WORD = 10'h003;
  localparam logic [9:0] FAILS_WORD = 10'h004;
  localparam logic [9:0] SIGNATURE_WORD = 10'h005;
  localparam logic [9:0] ALIGN_WORD = 10'h006;
  localparam logic [31:0] BLOCK_ID = 32'h1C1C_0001;

  logic       access;
  logic [9:0] word;
  logic       write_ctrl;
  logic       write_config;

  // Sample the address phase
  assign access = hsel && hready && htrans[1];
  assign word = haddr[11:2];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      write_ctrl <= 1'b0;
      write_config <= 1'b0;
    end else begin
      write_ctrl <= access && hwrite && (word == CTRL_WORD);
      write_config <= access && hwrite && (word == CONFIG_WORD);
    end
  end

  // Configuration registers
  // CONFIG is kept packed as {NUM_P2, SMOOTH_SHIFT, GI, PATTERN, FFT_MODE,
  // STANDARD}, which is also its place in the transferred word.
  logic        ctrl_enable;
  logic        ctrl_selftest;
  logic [20:0] config_fields;
  logic        enable_next;
  logic        selftest_next;
  logic [20:0] config_next;
  logic        selftest_delivered;

  assign enable_next = write_ctrl ? hwdata[0] : ctrl_enable;
  assign selftest_next = write_ctrl ? hwdata[8] : (ctrl_selftest && !selftest_delivered);
  assign config_next = write_config
                       ? {hwdata[23:16], hwdata[14:12], hwdata[10:8], hwdata[6:4], hwdata[3:1], hwdata[0]}
                       : config_fields;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_enable <= 1'b0;
      ctrl_selftest <= 1'b0;
      config_fields <= 21'd0;
    end else begin
      ctrl_enable <= enable_next;
      ctrl_selftest <= selftest_next;
      config_fields <= config_next;
    end
  end

  // Send the configuration word
  // The pending flag comes out of reset set, so the reset values are sent at
  // the end of hresetn even when the core still holds a configuration.
  logic        config_request;
  logic        config_pending;
  logic        config_ready_sync;
  logic        configured_sync;
  logic        config_written;
  logic        config_launch;
  logic        config_acknowledged;
  logic        config_busy;
  logic [22:0] config_word;

  assign config_written = write_ctrl || write_config;
  assign config_launch = !config_request && config_ready_sync
                         && (config_pending || config_written || !configured_sync);
  assign config_acknowledged = config_request && !config_ready_sync;
  assign selftest_delivered = config_acknowledged && config_word[1];
  assign config_busy = config_request || config_pending || config_written || !configured_sync;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      config_request <= 1'b0;
      config_pending <= 1'b1;
    end else begin
      config_request <= config_launch || (config_request && config_ready_sync);
      config_pending <= (config_pending || config_written) && !config_launch;
    end
  end

  // Hold the word stable while the request is up
  always_ff @(posedge hclk) begin
    if (config_launch) begin
      config_word <= {config_next, selftest_next, enable_next};
    end
  end

  // Take each status word
  // status_ready starts low, so a core waiting on an acknowledge gives up its
  // word during hresetn and sends a fresh one afterwards.
  logic        status_request_sync;
  logic        status_ready;
  logic        status_take;
  logic [67:0] status_word;
  logic        core_configured;
  logic        phase_known;
  logic        primed;
  logic        selftest_busy;
  logic        selftest_done;
  logic        selftest_fail;
  logic [13:0] selftest_fails;
  logic [31:0] selftest_signature;
  logic [15:0] align_errors;

  assign status_take = status_request_sync && status_ready;

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      status_ready <= 1'b0;
      core_configured <= 1'b0;
      phase_known <= 1'b0;
      primed <= 1'b0;
      selftest_busy <= 1'b0;
      selftest_done <= 1'b0;
      selftest_fail <= 1'b0;
      selftest_fails <= 14'd0;
      selftest_signature <= 32'd0;
      align_errors <= 16'd0;
    end else begin
      status_ready <= !status_request_sync;
      if (status_take) begin
        {core_configured, phase_known, primed, selftest_busy, selftest_done, selftest_fail,
         selftest_fails, selftest_signature, align_errors} <= status_word;
      end
    end
  end

  // Select the read data
  // CTRL and CONFIG read their next values, so a read right after a write
  // returns the written data.
  logic [31:0] read_data;

  always_comb begin
    read_data = 32'd0;
    case (word)
      ID_WORD: begin
        read_data = BLOCK_ID;
      end
      CTRL_WORD: begin
        read_data[0] = enable_next;
        read_data[8] = selftest_next;
      end
      CONFIG_WORD: begin
        read_data[0] = config_next[0];
        read_data[3:1] = config_next[3:1];
        read_data[6:4] = config_next[6:4];
        read_data[10:8] = config_next[9:7];
        read_data[14:12] = config_next[12:10];
        read_data[23:16] = config_next[20:13];
      end
      STATUS_WORD: begin
        read_data[6:0] = {selftest_fail, selftest_done, selftest_busy, primed, phase_known,
                          core_configured, config_busy};
      end
      FAILS_WORD: begin
        read_data[13:0] = selftest_fails;
      end
      SIGNATURE_WORD: begin
        read_data = selftest_signature;
      end
      ALIGN_WORD: begin
        read_data[15:0] = align_errors;
      end
      default: begin
        read_data = 32'd0;
      end
    endcase
  end

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      hrdata <= 32'd0;
    end else if (access && !hwrite) begin
      hrdata <= read_data;
    end
  end

  assign hreadyout = 1'b1;
  assign hresp = 1'b0;

  // Synchronize the handshake signals
  // Each receiver answers with a ready flag that is low while it acknowledges.
  logic config_request_sync;
  logic config_ready;
  logic status_ready_sync;
  logic status_request;

  icic_sync u_config_request_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(config_request),
    .q(config_request_sync)
  );

  icic_sync u_config_ready_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(config_ready),
    .q(config_ready_sync)
  );

  icic_sync u_configured_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(cfg_valid),
    .q(configured_sync)
  );

  icic_sync u_status_request_sync (
    .clk(hclk),
    .rst_n(hresetn),
    .d(status_request),
    .q(status_request_sync)
  );

  icic_sync u_status_ready_sync (
    .clk(clk),
    .rst_n(rst_n),
    .d(status_ready),
    .q(status_ready_sync)
  );

  // Take the configuration word
  // config_ready comes out of a core reset set, so a request that is still up
  // is taken again once the reset ends.
  logic config_take;

  assign config_take = config_request_sync && config_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      config_ready <= 1'b1;
      cfg_valid <= 1'b0;
      cfg_enable <= 1'b0;
      {cfg_num_p2, cfg_smooth_shift, cfg_gi, cfg_pattern, cfg_fft_mode, cfg_standard} <= 21'd0;
      selftest_start <= 1'b0;
    end else begin
      config_ready <= !config_request_sync;
      selftest_start <= config_take && config_word[1];
      if (config_take) begin
        cfg_valid <= 1'b1;
        cfg_enable <= config_word[0];
        {cfg_num_p2, cfg_smooth_shift, cfg_gi, cfg_pattern, cfg_fft_mode, cfg_standard} <= config_word[22:2];
      end
    end
  end

  // Send the status word
  // The acknowledge synchronizer comes out of reset low, so after a core reset
  // the word is loaded only once the register file is seen ready again.
  logic status_load;

  assign status_load = !status_request && status_ready_sync;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_request <= 1'b0;
    end else begin
      status_request <= status_ready_sync;
    end
  end

  always_ff @(posedge clk) begin
    if (status_load) begin
      status_word <= {cfg_valid, status_phase_known, status_primed, status_selftest_busy,
                      status_selftest_done, status_selftest_fail, status_selftest_fails,
                      status_selftest_signature, status_align_errors};
    end
  end

endmodule
