module sram_stuck_bit #(
  parameter int W = 64,
  parameter int A = 9
) (
  input  logic         clk,
  input  logic         men,
  input  logic         ren,
  input  logic [A-1:0] addr,
  input  logic [W-1:0] core_dout,
  output logic [W-1:0] dout
);

  int          number;
  logic [A-1:0] read_word;
  logic [W-1:0] mask;
  bit          stuck;

  // The bench plants a stuck bit by the macro's MBIST_STATUS number, and each model finds its own
  // number from its instance path, so that the bench never reaches into the design.
  function automatic int macro_number(string path);
    for (int i = 0; i + 9 < path.len(); i++) begin
      if (path.substr(i, i + 6) == "g_bank[")
        return int'(path[i + 7]) - int'("0");
      if (path.substr(i, i + 8) == "g_engine[")
        return 8 + int'(path[i + 9]) - int'("0");
      if (path.substr(i, i + 9) == "u_soft_out")
        return 11;
    end
    return -1;
  endfunction

  initial
    number = macro_number($sformatf("%m"));

  // the core loads its output on a read, and on a write with the read enable also set
  always @(posedge clk)
    if (men && ren)
      read_word <= addr;

  always_comb begin
    stuck = number >= 0 && memory_faults::planted[number] && 32'(read_word) == memory_faults::word[number];
    mask = stuck ? W'(1) << memory_faults::position[number] : '0;
    dout = (core_dout & ~mask) | (memory_faults::level[number] ? mask : '0);
  end

endmodule

module RM_IHPSG13_1P_512x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [8:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [8:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  // the kit's behavioural core, read through the stuck bit
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(core_dout), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  sram_stuck_bit #(
    .W (64),
    .A (9)
  ) u_fault (
    .clk       (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .men       (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .ren       (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr      (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_64x64_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [5:0]  A_ADDR,
  input  [63:0] A_DIN,
  input         A_DLY,
  output [63:0] A_DOUT,
  input  [63:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [5:0]  A_BIST_ADDR,
  input  [63:0] A_BIST_DIN,
  input  [63:0] A_BIST_BM
);

  wire [63:0] core_dout;

  // the kit's behavioural core, read through the stuck bit
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (6)
  ) u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(core_dout), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  sram_stuck_bit #(
    .W (64),
    .A (6)
  ) u_fault (
    .clk       (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .men       (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .ren       (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr      (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule

module RM_IHPSG13_1P_256x32_c2_bm_bist (
  input         A_CLK,
  input         A_MEN,
  input         A_WEN,
  input         A_REN,
  input  [7:0]  A_ADDR,
  input  [31:0] A_DIN,
  input         A_DLY,
  output [31:0] A_DOUT,
  input  [31:0] A_BM,
  input         A_BIST_CLK,
  input         A_BIST_EN,
  input         A_BIST_MEN,
  input         A_BIST_WEN,
  input         A_BIST_REN,
  input  [7:0]  A_BIST_ADDR,
  input  [31:0] A_BIST_DIN,
  input  [31:0] A_BIST_BM
);

  wire [31:0] core_dout;

  // the kit's behavioural core, read through the stuck bit
  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK(A_CLK), .A_MEN(A_MEN), .A_WEN(A_WEN), .A_REN(A_REN), .A_ADDR(A_ADDR), .A_DLY(A_DLY),
    .A_DIN(A_DIN), .A_DOUT(core_dout), .A_BM(A_BM), .A_BIST_CLK(A_BIST_CLK), .A_BIST_EN(A_BIST_EN),
    .A_BIST_MEN(A_BIST_MEN), .A_BIST_WEN(A_BIST_WEN), .A_BIST_REN(A_BIST_REN), .A_BIST_ADDR(A_BIST_ADDR),
    .A_BIST_DIN(A_BIST_DIN), .A_BIST_BM(A_BIST_BM)
  );

  sram_stuck_bit #(
    .W (32),
    .A (8)
  ) u_fault (
    .clk       (A_BIST_EN ? A_BIST_CLK : A_CLK),
    .men       (A_BIST_EN ? A_BIST_MEN : A_MEN),
    .ren       (A_BIST_EN ? A_BIST_REN : A_REN),
    .addr      (A_BIST_EN ? A_BIST_ADDR : A_ADDR),
    .core_dout (core_dout),
    .dout      (A_DOUT)
  );

endmodule
