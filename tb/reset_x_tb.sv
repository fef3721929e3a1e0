// Reset X testbench

`timescale 1ns/1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 8.51;
  localparam realtime HCLK_PERIOD = 16.667;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int HCLK_RESET_CYCLES = 2;
  localparam int CHECK_CYCLES = 64;
  localparam int OUTPUTS = 29;

  logic core_clk = 0;
  logic hclk = 0;
  logic core_rst_n = 1;
  logic hresetn = 1;

  wire [3:0] in_ready;
  wire [3:0] out_valid;
  wire [3:0] out_first;
  wire [3:0] out_frame;
  wire tdi_out_valid;
  wire hreadyout;
  wire hresp;
  wire mbist_done;
  wire mbist_fail;
  wire [7:0] scan_out;

  // Hold every input at its idle value from the start
  // tdi_out_valid has no reset, so it is known only two core_clk edges
  // after tdi_in_valid is driven. It is driven low from time 0, well ahead
  // of the end of the resets.
  icic_pins dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .carrier_in0_data(24'd0), .carrier_in0_first(1'b0), .carrier_in0_frame(1'b0), .carrier_in0_valid(1'b0), .carrier_in0_ready(in_ready[0]),
    .carrier_in1_data(24'd0), .carrier_in1_first(1'b0), .carrier_in1_frame(1'b0), .carrier_in1_valid(1'b0), .carrier_in1_ready(in_ready[1]),
    .carrier_in2_data(24'd0), .carrier_in2_first(1'b0), .carrier_in2_frame(1'b0), .carrier_in2_valid(1'b0), .carrier_in2_ready(in_ready[2]),
    .carrier_in3_data(24'd0), .carrier_in3_first(1'b0), .carrier_in3_frame(1'b0), .carrier_in3_valid(1'b0), .carrier_in3_ready(in_ready[3]),
    .carrier_out0_data(), .carrier_out0_first(out_first[0]), .carrier_out0_frame(out_frame[0]), .carrier_out0_valid(out_valid[0]), .carrier_out0_ready(1'b1),
    .carrier_out1_data(), .carrier_out1_first(out_first[1]), .carrier_out1_frame(out_frame[1]), .carrier_out1_valid(out_valid[1]), .carrier_out1_ready(1'b1),
    .carrier_out2_data(), .carrier_out2_first(out_first[2]), .carrier_out2_frame(out_frame[2]), .carrier_out2_valid(out_valid[2]), .carrier_out2_ready(1'b1),
    .carrier_out3_data(), .carrier_out3_first(out_first[3]), .carrier_out3_frame(out_frame[3]), .carrier_out3_valid(out_valid[3]), .carrier_out3_ready(1'b1),
    .tdi_in_data(144'd0), .tdi_in_valid(1'b0), .tdi_out_data(), .tdi_out_valid(tdi_out_valid),
    .hclk(hclk), .hresetn(hresetn), .hsel(1'b0), .haddr(12'd0), .htrans(2'd0), .hwrite(1'b0), .hsize(3'd2),
    .hwdata(32'd0), .hready(1'b1), .hreadyout(hreadyout), .hrdata(), .hresp(hresp),
    .test_mode(1'b0), .scan_enable(1'b0), .scan_in(8'd0), .scan_out(scan_out),
    .mbist_mode(1'b0), .mbist_done(mbist_done), .mbist_fail(mbist_fail)
  );

  // Run the clocks, hclk offset from core_clk
  always #(CORE_PERIOD / 2) core_clk = !core_clk;
  initial begin
    #3.1;
    forever #(HCLK_PERIOD / 2) hclk = !hclk;
  end

  // Control outputs, one bit each
  wire [OUTPUTS-1:0] control = {scan_out, mbist_fail, mbist_done, hresp, hreadyout, tdi_out_valid,
                                out_frame, out_first, out_valid, in_ready};
  bit [OUTPUTS-1:0] unknown = '0;
  bit checking = 0;

  function automatic string output_name(int index);
    if (index < 16)
      return $sformatf("carrier_%0s%0d_%0s", index < 4 ? "in" : "out", index % 4,
                       index < 4 ? "ready" : index < 8 ? "valid" : index < 12 ? "first" : "frame");
    case (index)
      16: return "tdi_out_valid";
      17: return "hreadyout";
      18: return "hresp";
      19: return "mbist_done";
      20: return "mbist_fail";
      default: return $sformatf("scan_out[%0d]", index - 21);
    endcase
  endfunction

  // Sample every output away from both clock edges
  // A carrier's first and frame flags travel with its data, so they are
  // judged only while their branch's valid is not low.
  task automatic sample(input string clock);
    for (int i = 0; i < OUTPUTS; i++) begin
      if (i >= 8 && i < 16 && out_valid[i % 4] === 1'b0)
        continue;
      if ($isunknown(control[i]) && !unknown[i]) begin
        $display("reset_x: %0s is %b at %0.1f ns (%0s)", output_name(i), control[i], $realtime, clock);
        unknown[i] = 1;
      end
    end
  endtask
  always @(negedge core_clk) if (checking) sample("core_clk falling");
  always @(negedge hclk) if (checking) sample("hclk falling");

  initial begin
    int count;

    // Let every flop start unknown, then assert both resets for their minimum length
    repeat (3) @(posedge core_clk);
    $display("reset_x: outputs at %0.1f ns, before reset: %b", $realtime, control);
    fork
      begin
        #1 core_rst_n = 0;
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #1 core_rst_n = 1;
        $display("reset_x: core_rst_n released at %0.1f ns after %0d core_clk edges", $realtime, CORE_RESET_CYCLES);
      end
      begin
        @(posedge hclk);
        #1 hresetn = 0;
        repeat (HCLK_RESET_CYCLES) @(posedge hclk);
        #1 hresetn = 1;
        $display("reset_x: hresetn released at %0.1f ns after %0d hclk edges", $realtime, HCLK_RESET_CYCLES);
      end
    join

    // Watch the outputs from the end of the resets
    checking = 1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    checking = 0;
    $display("reset_x: outputs at %0.1f ns, %0d core_clk cycles later: %b", $realtime, CHECK_CYCLES, control);

    count = 0;
    for (int i = 0; i < OUTPUTS; i++)
      count += unknown[i];
    if (count) begin
      for (int i = 0; i < OUTPUTS; i++)
        if (unknown[i])
          $display("reset_x: unknown after reset: %0s", output_name(i));
      $display("RESET X FAIL, %0d of %0d control outputs unknown", count, OUTPUTS);
      $fatal(1);
    end
    $display("RESET X PASS, %0d control outputs known", OUTPUTS);
    $finish;
  end

endmodule
