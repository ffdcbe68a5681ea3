// Bench parts that reach inside dpi_engine, compiled only for the parity run

// Class-map backdoor
module dpi_class_map_backdoor;
  always @(dpi_engine_tb.backdoor_request) begin
    dpi_engine_tb.backdoor_old = fakeram7_64x21.mem[dpi_engine_tb.backdoor_row];
    if (dpi_engine_tb.backdoor_write) fakeram7_64x21.mem[dpi_engine_tb.backdoor_row] = dpi_engine_tb.backdoor_value;
    dpi_engine_tb.backdoor_served++;
  end
endmodule

bind fakeram7_64x21 dpi_class_map_backdoor class_map_backdoor ();

// Decoder registers written only in their own cycles
// The code-length codes are assigned in H_CL_ASSIGN, and a match-table entry is loaded only in the cycle that
// places its symbol. A write outside these cycles is overwritten before it is read, so no port shows it.
module dpi_huffman_checks (
  input logic       clk,
  input logic       assigning,
  input logic [6:0] cl_code [19],
  input logic       placing,
  input logic [24:0] match_entry
);

  logic [6:0]  cl_code_before [19];
  logic [24:0] match_entry_before;
  bit          assigning_before;
  bit          placing_before;
  bit          primed = 1'b0;

  always @(posedge clk) begin
    if (primed) begin
      for (int s = 0; s < 19; s++) begin
        if (cl_code[s] !== cl_code_before[s] && !assigning_before)
          dpi_engine_tb.fail_now($sformatf("cl_code[%0d] written outside H_CL_ASSIGN", s));
      end
      if (match_entry !== match_entry_before && !placing_before)
        dpi_engine_tb.fail_now("match-table write entry loaded outside a place cycle");
    end
    cl_code_before = cl_code;
    match_entry_before = match_entry;
    assigning_before = assigning;
    placing_before = placing;
    primed = 1'b1;
  end

endmodule

bind dpi_huffman dpi_huffman_checks register_checks (
  .clk         (clk),
  .assigning   (state == H_CL_ASSIGN),
  .cl_code     (cl_code),
  .placing     (place_other || place_distance),
  .match_entry ({match_write_distance, match_write_symbol, match_write_code, match_write_length})
);
