module ipe_slice (clk, scan_en, enable, in, out);
  input clk;
  input scan_en;
  input enable;
  input in;
  output out;
  wire clk_leaf;
  wire ram_clk;
  wire data;
  BUFx4_ASAP7_75t_R clkbuf_0_clk (.A(clk), .Y(clk_leaf));
  ICGx2_ASAP7_75t_R \u_ram.u_gate.u_cell  (.CLK(clk_leaf), .ENA(enable), .SE(scan_en), .GCLK(ram_clk));
  fakeram_256x64 \u_ram.u_macro  (.clk(ram_clk), .ce_in(enable));
  SDFHx1_ASAP7_75t_R \u_queue.data_q[0]$_DFF_P_  (.CLK(clk_leaf), .D(data), .QN(out));
  NAND2x1_ASAP7_75t_R _100_ (.A(in), .B(enable), .Y(data));
endmodule
