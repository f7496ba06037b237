// Clock gate wrapper onto the kit's integrated clock gate
module vsd_icg (input clk, input en, input test_en, output gclk);
  ICGx2_ASAP7_75t_L u_cell (.CLK(clk), .ENA(en), .SE(test_en), .GCLK(gclk));
endmodule
