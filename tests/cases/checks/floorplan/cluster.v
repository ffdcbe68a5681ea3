// Bad cluster netlist: one top chain and no engine chains
module dpi_cluster (clk, scan_en, in_valid, out_valid, scan_in, scan_out);
 input clk;
 input scan_en;
 input in_valid;
 output out_valid;
 input [0:0] scan_in;
 output [0:0] scan_out;
 wire top_q;

 SDFHx1_ASAP7_75t_R top_flop (.CLK(clk), .D(in_valid), .SE(scan_en), .SI(scan_in[0]), .QN(top_q));
 INVx1_ASAP7_75t_R out_inverter (.A(top_q), .Y(out_valid));
 BUFx2_ASAP7_75t_R scan_buffer (.A(top_q), .Y(scan_out[0]));
 dpi_engine \u_engine[0] ();
 dpi_engine \u_engine[1] ();
 dpi_engine \u_engine[2] ();
 dpi_engine \u_engine[3] ();
endmodule
