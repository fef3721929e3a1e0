// Scan shift testbench

`timescale 1ns/1ps

module scan_shift_tb;

  // Chain sizes, and sample_flops to read every flop into held
  `include "scan_chains.svh"

  localparam int MARGIN = 16;
  localparam int PASSES = $clog2(LONGEST + 1);

  logic core_clk = 0;
  logic hclk = 0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  icic_pins dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .carrier_in0_data(24'd0), .carrier_in0_first(1'b0), .carrier_in0_frame(1'b0), .carrier_in0_valid(1'b0), .carrier_in0_ready(),
    .carrier_in1_data(24'd0), .carrier_in1_first(1'b0), .carrier_in1_frame(1'b0), .carrier_in1_valid(1'b0), .carrier_in1_ready(),
    .carrier_in2_data(24'd0), .carrier_in2_first(1'b0), .carrier_in2_frame(1'b0), .carrier_in2_valid(1'b0), .carrier_in2_ready(),
    .carrier_in3_data(24'd0), .carrier_in3_first(1'b0), .carrier_in3_frame(1'b0), .carrier_in3_valid(1'b0), .carrier_in3_ready(),
    .carrier_out0_data(), .carrier_out0_first(), .carrier_out0_frame(), .carrier_out0_valid(), .carrier_out0_ready(1'b1),
    .carrier_out1_data(), .carrier_out1_first(), .carrier_out1_frame(), .carrier_out1_valid(), .carrier_out1_ready(1'b1),
    .carrier_out2_data(), .carrier_out2_first(), .carrier_out2_frame(), .carrier_out2_valid(), .carrier_out2_ready(1'b1),
    .carrier_out3_data(), .carrier_out3_first(), .carrier_out3_frame(), .carrier_out3_valid(), .carrier_out3_ready(1'b1),
    .tdi_in_data(144'd0), .tdi_in_valid(1'b0), .tdi_out_data(), .tdi_out_valid(),
    .hclk(hclk), .hresetn(1'b1), .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2),
    .hwdata(32'd0), .hready(1'b1), .hreadyout(), .hrdata(), .hresp(),
    .test_mode(1'b1), .scan_enable(1'b1), .scan_in(scan_in), .scan_out(scan_out),
    .mbist_mode(1'b0), .mbist_done(), .mbist_fail()
  );

  logic [LONGEST-1:0] expected [CHAINS];
  int measured [CHAINS];
  int out_errors [CHAINS];
  int flop_errors [CHAINS];
  int cycle = 0;

  // Check scan_out against the expected chain contents, then shift once
  // hclk rises a quarter period after core_clk, so that a flop on the wrong
  // clock inside a chain takes its neighbour's new bit and the chain shortens.
  task automatic shift(input logic [CHAINS-1:0] bits);
    for (int c = 0; c < CHAINS; c++) begin
      if (!$isunknown(expected[c][chain_length(c) - 1]) && scan_out[c] !== expected[c][chain_length(c) - 1]) begin
        if (out_errors[c] < 3)
          $display("chain %0d: scan_out is %b in cycle %0d, expected %b", c, scan_out[c], cycle, expected[c][chain_length(c) - 1]);
        out_errors[c]++;
      end
    end
    scan_in = bits;
    #5 core_clk = 1;
    #10 hclk = 1;
    #10 core_clk = 0;
    #10 hclk = 0;
    #5;
    for (int c = 0; c < CHAINS; c++)
      expected[c] = {expected[c][LONGEST-2:0], bits[c]};
    cycle++;
  endtask

  // Compare every flop with its expected bit
  task automatic compare_flops(input string when);
    int wrong;
    sample_flops();
    wrong = 0;
    for (int c = 0; c < CHAINS; c++) begin
      for (int p = 0; p < chain_length(c); p++) begin
        if (held[c][p] !== expected[c][p]) begin
          if (flop_errors[c] < 5)
            $display("chain %0d: flop at position %0d holds %b after %s, expected %b", c, p, held[c][p], when, expected[c][p]);
          flop_errors[c]++;
          wrong++;
        end
      end
    end
    $display("shift: %s, %0d flops wrong, cycle %0d", when, wrong, cycle);
  endtask

  initial begin
    bit failed;

    for (int c = 0; c < CHAINS; c++) begin
      expected[c] = 'x;
      measured[c] = 0;
      out_errors[c] = 0;
      flop_errors[c] = 0;
    end

    // Flush zeros through every chain
    repeat (LONGEST + MARGIN)
      shift('0);
    for (int c = 0; c < CHAINS; c++)
      if (scan_out[c] !== 1'b0)
        $display("chain %0d: scan_out is %b after %0d zeros", c, scan_out[c], LONGEST + MARGIN);
    compare_flops("the flush");

    // Measure each length with a single one
    // A chain whose one never comes out keeps a length of 0.
    shift('1);
    for (int k = 1; k <= LONGEST + MARGIN; k++) begin
      for (int c = 0; c < CHAINS; c++)
        if (measured[c] == 0 && scan_out[c] === 1'b1)
          measured[c] = k;
      shift('0);
    end
    $display("shift: lengths measured, cycle %0d", cycle);

    // Load position codes so that every flop gets a distinct bit sequence
    // Bit j of (position + 1) goes to each flop in pass j, so that no two
    // flops of a chain see the same sequence and none sees only zeros.
    for (int j = 0; j < PASSES; j++) begin
      for (int e = 1; e <= LONGEST; e++) begin
        logic [CHAINS-1:0] bits;
        int code;
        code = LONGEST - e + 1;
        for (int c = 0; c < CHAINS; c++)
          bits[c] = code[j];
        shift(bits);
      end
      compare_flops($sformatf("pass %0d of %0d", j + 1, PASSES));
    end

    // Unload the last pass
    repeat (LONGEST)
      shift('0);

    // Summary per chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (measured[c] == chain_length(c) && out_errors[c] == 0 && flop_errors[c] == 0) begin
        $display("chain %0d PASS length %0d", c, measured[c]);
      end else begin
        failed = 1;
        $display("chain %0d FAIL length %0d of %0d, %0d scan_out errors, %0d flops wrong", c,
                 measured[c], chain_length(c), out_errors[c], flop_errors[c]);
      end
    end
    if (failed)
      $fatal(1, "SCAN SHIFT FAIL");
    $display("SCAN SHIFT PASS");
    $finish;
  end

endmodule
