module dru_bank_spare (clk);
  input clk;
endmodule
