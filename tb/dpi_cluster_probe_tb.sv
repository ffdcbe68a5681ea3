// Internal assertions on the engines' decoders, run around the cluster testbench by the simulator
`timescale 1ns / 1ps

module dpi_cluster_probe_tb;
  import dpi_pkg::*;

  localparam int CODE_ENTRIES = 30;

  dpi_cluster_tb bench ();

  int errors = 0;

  for (genvar slot = 0; slot < NUM_ENGINES; slot++) begin : engine

    // The code entries of the length and distance symbols change only on a rising edge of clk. An entry whose
    // gate clock is inverted is written at the falling edge before, with the value it would take at the next
    // rising one, so only the value held through the high phase tells it apart.
    for (genvar entry = 0; entry < CODE_ENTRIES; entry++) begin : code_entry
      wire [37:0] value = {bench.dut.u_engine[slot].u_huffman.symbol_match.g_entry[entry].length_size,
                           bench.dut.u_engine[slot].u_huffman.symbol_match.g_entry[entry].length_code,
                           bench.dut.u_engine[slot].u_huffman.symbol_match.g_entry[entry].distance_size,
                           bench.dut.u_engine[slot].u_huffman.symbol_match.g_entry[entry].distance_code};
      logic [37:0] high_phase = 'x;

      always @(negedge bench.clk) high_phase = value;

      always @(posedge bench.clk) begin
        if (value !== high_phase) begin
          errors++;
          if (errors <= 5)
            $error("FAIL engine %0d code entry %0d changed between the rising edges of clk at %0.3f ns: %h to %h",
                   slot, entry, $realtime, high_phase, value);
        end
      end
    end

    // The length half of a copy is loaded only on an act in H_LITLEN, or in reset while the gate is held open.
    // Extra loads elsewhere are overwritten before H_DIST reads them, so the decoder's output cannot show them.
    wire [39:0] length_half = {bench.dut.u_engine[slot].u_huffman.length_symbol,
                               bench.dut.u_engine[slot].u_huffman.length_extra_count,
                               bench.dut.u_engine[slot].u_huffman.length_bits,
                               bench.dut.u_engine[slot].u_huffman.length_code_length};
    wire load_allowed = bench.dut.u_engine[slot].u_huffman.rst
                        || bench.dut.u_engine[slot].u_huffman.act
                           && bench.dut.u_engine[slot].u_huffman.state == bench.dut.u_engine[slot].u_huffman.H_LITLEN;
    logic [39:0] before_edge = 'x;
    logic allowed_at_edge = 1'b1;

    always @(posedge bench.clk) begin
      before_edge = length_half;
      allowed_at_edge = load_allowed;
    end

    always @(negedge bench.clk) begin
      if (!allowed_at_edge && length_half !== before_edge) begin
        errors++;
        if (errors <= 5)
          $error("FAIL engine %0d length half of a copy loaded outside an act in H_LITLEN at %0.3f ns: %h to %h",
                 slot, $realtime, before_edge, length_half);
      end
    end
  end

  // The testbench's own verdict counts too, because its failures end the run without an error.
  final begin
    if (bench.failed || !bench.finished) $display("FAIL the cluster testbench did not pass");
    else if (errors != 0) $display("FAIL %0d internal assertions on the decoders", errors);
    else $display("PASS the cluster testbench and the internal assertions on every engine's decoder");
  end

endmodule
