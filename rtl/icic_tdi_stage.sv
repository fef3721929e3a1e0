// Crossing bus register stage

module icic_tdi_stage (
  input  logic         clk,
  input  logic [144:0] data_in,
  output logic [144:0] data_out
);

  // Keep passing the bus through a core reset
  always_ff @(posedge clk) begin
    data_out <= data_in;
  end

endmodule
