// Engine with two chains, the second flop's scan enable tied low
module dpi_engine (clk, scan_en, test_mode, data_in, data_out, scan_in, scan_out);
 input clk;
 input scan_en;
 input test_mode;
 input data_in;
 output data_out;
 input [1:0] scan_in;
 output [1:0] scan_out;

 wire enable;
 wire chain0_in;
 wire chain0_q;
 wire chain1_q;

 BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));
 BUFx2_ASAP7_75t_R chain0_buffer (.A(scan_in[0]), .Y(chain0_in));
 SDFHx1_ASAP7_75t_R chain0_flop (.CLK(clk), .D(data_in), .SE(enable), .SI(chain0_in), .QN(chain0_q));
 SDFHx1_ASAP7_75t_R chain1_flop (.CLK(clk), .D(chain0_q), .SE(1'b0), .SI(scan_in[1]), .QN(chain1_q));
 INVx1_ASAP7_75t_R output_inverter (.A(chain1_q), .Y(data_out));
 assign scan_out[0] = chain0_q;
 assign scan_out[1] = chain1_q;
endmodule
