// Bad engine netlist: chain 0 mixes clocks, chain 1 ends on a synchronizer's first stage, one flop on no chain
module dpi_engine (clk, ring_clk, scan_en, scan_in, scan_out);
 input clk;
 input ring_clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire first_q;
 wire second_q;
 wire stage_q;
 wire spare_q;

 SDFHx1_ASAP7_75t_SL first (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[0]), .QN(first_q));
 SDFHx1_ASAP7_75t_SL second (.CLK(ring_clk), .D(1'b0), .SE(scan_en), .SI(first_q), .QN(second_q));
 BUFx2_ASAP7_75t_R out0 (.A(second_q), .Y(scan_out[0]));
 SDFHx1_ASAP7_75t_R \u_core_reset.sync_stage1 (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(scan_in[1]), .QN(stage_q));
 BUFx2_ASAP7_75t_R out1 (.A(stage_q), .Y(scan_out[1]));
 SDFHx1_ASAP7_75t_R spare (.CLK(clk), .D(1'b0), .SE(scan_en), .SI(1'b0), .QN(spare_q));
endmodule
