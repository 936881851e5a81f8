module dru_sram_256x32 (
  input         clk,
  input         ce,
  input         we,
  input  [7:0]  addr,
  input  [31:0] wdata,
  output [31:0] rdata
);
endmodule
