// Cluster with two engines and three own flops, scan_in[3] also feeding a NAND gate, scan_in[4] a D pin, scan_in[5]
// a flop enabled by inverted scan_en and an output port, and the east engine's scan_en taken from test_mode
module dpi_cluster (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [5:0] scan_in;
 output [5:0] scan_out;

 wire enable;
 wire enable_n;
 wire west_data;
 wire east_data;
 wire [1:0] west_scan_out;
 wire [1:0] east_scan_out;
 wire chain3_in;
 wire chain5_in;
 wire flop0_q;
 wire flop1_q;
 wire flop2_q;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
 INVx1_ASAP7_75t_R enable_inverter (.A(scan_en), .Y(enable_n));

 dpi_engine engine_west (.clk(clk), .scan_en(enable), .test_mode(test_mode), .data_in(data_in),
    .data_out(west_data), .scan_in({scan_in[1], scan_in[0]}), .scan_out(west_scan_out));
 dpi_engine engine_east (.clk(clk), .scan_en(test_mode), .test_mode(test_mode), .data_in(west_data),
    .data_out(east_data), .scan_in({west_scan_out[1], scan_in[2]}), .scan_out(east_scan_out));

 INVx1_ASAP7_75t_R chain3_inverter (.A(scan_in[3]), .Y(chain3_in));
 SDFHx1_ASAP7_75t_R top_flop0 (.CLK(clk), .D(east_data), .SE(enable), .SI(chain3_in), .QN(flop0_q));
 NAND2xp5_ASAP7_75t_R top_gate (.A(scan_in[3]), .B(flop0_q), .Y(data_out));
 SDFHx1_ASAP7_75t_R top_flop1 (.CLK(clk), .D(scan_in[4]), .SE(enable), .SI(flop0_q), .QN(flop1_q));
 BUFx2_ASAP7_75t_R chain5_buffer (.A(scan_in[5]), .Y(chain5_in));
 SDFHx1_ASAP7_75t_R top_flop2 (.CLK(clk), .D(flop1_q), .SE(enable_n), .SI(chain5_in), .QN(flop2_q));

 assign scan_out[0] = west_scan_out[0];
 assign scan_out[1] = east_scan_out[0];
 assign scan_out[2] = east_scan_out[1];
 assign scan_out[3] = flop1_q;
 assign scan_out[4] = flop2_q;
 assign scan_out[5] = chain5_in;
endmodule
