// Hand-made engine netlist for the latency check's failing case
module dpi_engine(clk, dl_data, dl_high, rl_data);
  input clk;
  input dl_data;
  input dl_high;
  output rl_data;
  wire result;
  DFFHQNx1_ASAP7_75t_R \u_link_in.entries[0]  (.CLK(clk), .D(dl_data), .QN(result));
  DFFHQNx1_ASAP7_75t_R \u_link_in.entries[1]  (.CLK(clk), .D(dl_high), .QN(unused));
  DFFHQNx1_ASAP7_75t_R \u_match_report.out_data[0]  (.CLK(clk), .D(result), .QN(rl_data));
endmodule
