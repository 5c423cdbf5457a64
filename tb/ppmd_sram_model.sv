// SRAM model with faults

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM
);

  import ppmd_sram_faults::*;

  logic [31:0] memory [256];
  logic [31:0] read_word;
  int index;

  // Select the port
  // A_BIST_EN switches every pin to the test port, the clock included.
  wire        clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  wire        enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire        write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  wire        read = A_BIST_EN ? A_BIST_REN : A_REN;
  wire [7:0]  address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire [31:0] data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  wire [31:0] mask = A_BIST_EN ? A_BIST_BM : A_BM;

  initial index = enlist($sformatf("%m"));

  // Apply a stuck cell to a word of the array
  function automatic logic [31:0] held(logic [7:0] at, logic [31:0] word);
    if (fault_sram == index && fault_kind == FAULT_STUCK && int'(at) == fault_address) word[fault_bit] = fault_value;
    return word;
  endfunction

  // Access on the rising edge
  // A write also drives the written word out when the read enable is high
  // (write-through). Without a read the output keeps its last value.
  always @(posedge clock) begin
    logic [31:0] stored;
    logic [31:0] merged;
    stored = held(address, memory[address]);
    merged = (stored & ~mask) | (data & mask);
    if (enable && write) begin
      memory[address] <= held(address, merged);
      if (read) read_word <= merged;
      if (fault_sram == index && fault_kind == FAULT_COUPLING && int'(address) == fault_address &&
          stored[fault_bit] && !merged[fault_bit])
        memory[fault_victim][fault_bit] <= 1'b1;
    end else if (enable && read) begin
      read_word <= stored;
    end
  end

  assign A_DOUT = read_word;

endmodule
