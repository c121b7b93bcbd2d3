// Scan chains led into a block's chains, one segment too long

module scan_block(clk, scan_en, data_in, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input data_in;
  input [1:0] scan_in;
  output [1:0] scan_out;
  output data_out;
  wire q0;
  wire q1;
  wire q2;
  SDFHx1_ASAP7_75t_R \u_inner.q_reg[0]  (.QN(q0), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R \u_inner.q_reg[1]  (.QN(q1), .D(q0), .SE(scan_en), .SI(q0), .CLK(clk));
  BUFx2_ASAP7_75t_R scan_out_buffer_0 (.A(q1), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_R \u_inner.q_reg[2]  (.QN(q2), .D(q1), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  BUFx2_ASAP7_75t_R scan_out_buffer_1 (.A(q2), .Y(scan_out[1]));
  BUFx2_ASAP7_75t_R u_data_out (.A(q2), .Y(data_out));
endmodule

module scan_top(clk, scan_en, data_in, scan_in, scan_out, data_out);
  input clk;
  input scan_en;
  input data_in;
  input [2:0] scan_in;
  output [2:0] scan_out;
  output data_out;
  wire q0;
  wire q1;
  wire q2;
  wire q3;
  wire q4;
  wire q5;
  wire block_out;
  SDFHx1_ASAP7_75t_L \u_own.q_reg[0]  (.QN(q0), .D(data_in), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_L \u_own.q_reg[1]  (.QN(q1), .D(q0), .SE(scan_en), .SI(q0), .CLK(clk));
  SDFHx1_ASAP7_75t_L \u_own.q_reg[2]  (.QN(q2), .D(q1), .SE(scan_en), .SI(q1), .CLK(clk));
  BUFx2_ASAP7_75t_L scan_out_buffer_0 (.A(q2), .Y(scan_out[0]));
  SDFHx1_ASAP7_75t_L \u_lead.q_reg[0]  (.QN(q3), .D(q2), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  SDFHx1_ASAP7_75t_L \u_lead.q_reg[1]  (.QN(q4), .D(q3), .SE(scan_en), .SI(q3), .CLK(clk));
  SDFHx1_ASAP7_75t_L \u_lead.q_reg[2]  (.QN(q5), .D(q4), .SE(scan_en), .SI(q4), .CLK(clk));
  scan_block u_block (.clk(clk), .scan_en(scan_en), .data_in(q5), .scan_in({scan_in[2], q5}), .scan_out(scan_out[2:1]),
    .data_out(block_out));
  BUFx2_ASAP7_75t_L u_data_out (.A(block_out), .Y(data_out));
endmodule
