// SRAM 512x64 macro model

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic        A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  localparam int WORDS = 512;
  localparam int WIDTH = 64;

  // One cell stuck at 1, which the March C- r0 reads see
  localparam int STUCK_BIT = 5;

  logic [WIDTH-1:0] memory [WORDS];
  logic [WIDTH-1:0] read_data;
  bit               faulty;
  int               stuck_address;

  wire                  clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire                  enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                  write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire                  read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [8:0]            address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [WIDTH-1:0]      data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [WIDTH-1:0]      mask = A_BIST_EN ? A_BIST_BM : A_BM;
  wire [WIDTH-1:0]      merged = (memory[address] & ~mask) | (data & mask);

  // Find this instance in the list of faulty macros
  initial begin
    string list;
    string path;
    int    start;

    faulty = 0;
    stuck_address = 0;
    path = $sformatf("%m");
    if ($value$plusargs("stuck_macro=%s", list)) begin
      start = 0;
      for (int i = 0; i <= list.len(); i++) begin
        if (i == list.len() || list[i] == ",") begin
          if (i > start && contains(path, list.substr(start, i - 1)))
            faulty = 1;
          start = i + 1;
        end
      end
    end
    // Place the cell by the instance path, so that two faulty macros never mask each other in the signature
    for (int i = 0; i < path.len(); i++)
      stuck_address = (stuck_address * 31 + path[i]) % (WORDS / 2);
    stuck_address += WORDS / 4;
    if (faulty)
      $display("%s: cell %0d bit %0d stuck at 1", path, stuck_address, STUCK_BIT);
  end

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part)
        return 1;
    return 0;
  endfunction

  function automatic logic [WIDTH-1:0] sensed(logic [WIDTH-1:0] word, logic [8:0] where);
    logic [WIDTH-1:0] result;
    result = word;
    if (faulty && where == stuck_address)
      result[STUCK_BIT] = 1'b1;
    return result;
  endfunction

  // Write with bit mask, write-through when read is also enabled
  always @(posedge clock) begin
    if (enable && write) begin
      memory[address] <= merged;
      if (read)
        read_data <= sensed(merged, address);
    end else if (enable && read) begin
      read_data <= sensed(memory[address], address);
    end
  end

  assign A_DOUT = read_data;

endmodule
