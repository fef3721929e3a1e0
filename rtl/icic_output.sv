// Carrier output stage

module icic_output (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             clock_gate_test,
  input  logic             flush,

  input  logic             round_issue,
  output logic             credit_ok,

  input  logic             result_slot,
  input  logic             result_valid,
  input  logic [1:0]       result_branch,
  input  logic [23:0]      result_data,
  input  logic             result_first,
  input  logic             result_frame,

  output logic [3:0][23:0] out_data,
  output logic [3:0]       out_first,
  output logic [3:0]       out_frame,
  output logic [3:0]       out_valid,
  input  logic [3:0]       out_ready
);

  // Three entries cover the carriers in flight between the canceller's issue
  // and a sink that takes one carrier per round.
  localparam int DEPTH = 3;

  logic [3:0] room;

  assign credit_ok = &room;

  for (genvar b = 0; b < 4; b++) begin : lane
    logic [1:0] fill;
    logic [1:0] reserved;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic       write;
    logic       release_slot;
    logic       pop;
    logic [1:0] fill_next;
    logic [DEPTH-1:0][25:0] entry;

    assign write = result_valid && result_branch == 2'(b) && !flush;
    assign release_slot = result_slot && !result_valid && result_branch == 2'(b);
    assign pop = out_valid[b] && out_ready[b];
    assign fill_next = fill + {1'b0, write} - {1'b0, pop};
    assign room[b] = reserved != 2'(DEPTH);
    assign out_valid[b] = fill != 2'd0;
    assign {out_first[b], out_frame[b], out_data[b]} = entry[read_pointer];

    // Count stored carriers and reservations
    // Every issued round reserves one entry per branch, given back when its
    // slot carries no carrier or when the sink takes the carrier.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        fill <= 2'd0;
        reserved <= 2'd0;
        write_pointer <= 2'd0;
        read_pointer <= 2'd0;
      end else begin
        fill <= fill_next;
        if (flush) begin
          reserved <= fill_next;
        end else begin
          reserved <= reserved + {1'b0, round_issue} - {1'b0, pop} - {1'b0, release_slot};
        end
        if (write) begin
          write_pointer <= write_pointer == 2'(DEPTH - 1) ? 2'd0 : write_pointer + 2'd1;
        end
        if (pop) begin
          read_pointer <= read_pointer == 2'(DEPTH - 1) ? 2'd0 : read_pointer + 2'd1;
        end
      end
    end

    for (genvar i = 0; i < DEPTH; i++) begin : slot
      logic        entry_clk;
      logic [25:0] stored;

      icic_clock_gate u_entry_gate (
        .clk(clk),
        .enable(write && write_pointer == 2'(i)),
        .test_enable(clock_gate_test),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= {result_first, result_frame, result_data};
      end

      assign entry[i] = stored;
    end

    // Check that every carrier had its entry reserved
    assert property (@(posedge clk) write |-> fill != 2'(DEPTH));
  end

endmodule
