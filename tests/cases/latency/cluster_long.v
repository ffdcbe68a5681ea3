// Hand-made netlist: the ingress path to the engine's link register is one register too long
module dpi_cluster(clk, in_data, out_data);
  input clk;
  input [127:0] in_data;
  output [63:0] out_data;
  wire [7:0] stage;
  wire [1:0] back;
  DFFHQNx1_ASAP7_75t_R \u_dispatch.ingress[0]  (.CLK(clk), .D(in_data[0]), .QN(stage[0]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.extra[1]  (.CLK(clk), .D(stage[0]), .QN(stage[1]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.extra[2]  (.CLK(clk), .D(stage[1]), .QN(stage[2]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.extra[3]  (.CLK(clk), .D(stage[2]), .QN(stage[3]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.extra[4]  (.CLK(clk), .D(stage[3]), .QN(stage[4]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.extra[5]  (.CLK(clk), .D(stage[4]), .QN(stage[5]));
  DFFHQNx1_ASAP7_75t_R \u_dispatch.ingress[64]  (.CLK(clk), .D(in_data[64]), .QN(stage[6]));
  dpi_engine \u_engine[0]  (.clk(clk), .dl_data(stage[5]), .dl_high(stage[6]), .rl_data(back[0]));
  DFFHQNx1_ASAP7_75t_R \u_merge.out_data[0]  (.CLK(clk), .D(back[0]), .QN(out_data[0]));
endmodule
