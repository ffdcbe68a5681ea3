// Own codes of the length and distance symbols, matched against the window at once
//
// Each of the 30 length symbols (end of block included) and the 30 distance symbols keeps its
// code and code length, written as the symbols leave the sort in order. A decode compares the
// window with the 30 codes of the alphabet in use at once, so the symbol and its count of extra
// bits come out in the same cycle as the code length, with no index arithmetic or table read.
// The two alphabets share the comparators, which see the codes through a select that settles
// long before the window does.
module dpi_huffman_match (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        write,
  input  logic        write_distance,
  input  logic [4:0]  write_symbol,
  input  logic [14:0] write_code,
  input  logic [3:0]  write_length,

  input  logic        use_distance,
  input  logic [14:0] code_bits,
  output logic        found,
  output logic [3:0]  length,
  output logic [4:0]  symbol,
  output logic [3:0]  extra
);

  localparam int ENTRIES = 30;

  // Extra bits of each symbol (length symbol 0 is end of block)
  function automatic logic [3:0] length_extra_of(input int entry);
    length_extra_of = entry >= 9 && entry <= 28 ? 4'((entry - 5) / 4) : 4'd0;
  endfunction

  function automatic logic [3:0] distance_extra_of(input int entry);
    distance_extra_of = entry < 4 ? 4'd0 : 4'(entry / 2 - 1);
  endfunction

  logic [14:0] length_codes [ENTRIES];
  logic [3:0]  length_sizes [ENTRIES];
  logic [14:0] distance_codes [ENTRIES];
  logic [3:0]  distance_sizes [ENTRIES];
  logic [14:0] reversed;
  logic [ENTRIES-1:0] match;

  // Codes are kept bit-reversed, first stream bit in bit 0
  always_comb begin
    logic [14:0] mirror;
    for (int b = 0; b < 15; b++) begin
      mirror[b] = write_code[14 - b];
    end
    reversed = mirror >> (4'd15 - write_length);
  end

  // Each entry has its own clock gate. A clear also overwrites the codes, which is harmless
  // since a code length of 0 marks an entry unused, so the code registers need no hold mux.
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic length_clock;
    logic distance_clock;
    logic [14:0] length_code;
    logic [3:0]  length_size;
    logic [14:0] distance_code;
    logic [3:0]  distance_size;

    dpi_clock_gate length_gate (
      .clk       (clk),
      .enable    (clear || (write && !write_distance && write_symbol == 5'(e))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (length_clock)
    );

    dpi_clock_gate distance_gate (
      .clk       (clk),
      .enable    (clear || (write && write_distance && write_symbol == 5'(e))),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (distance_clock)
    );

    always_ff @(posedge length_clock) begin
      length_size <= clear ? 4'd0 : write_length;
      length_code <= reversed;
    end

    always_ff @(posedge distance_clock) begin
      distance_size <= clear ? 4'd0 : write_length;
      distance_code <= reversed;
    end

    assign length_codes[e] = length_code;
    assign length_sizes[e] = length_size;
    assign distance_codes[e] = distance_code;
    assign distance_sizes[e] = distance_size;
  end

  always_comb begin
    found = 1'b0;
    length = 4'd0;
    symbol = 5'd0;
    extra = 4'd0;
    for (int s = 0; s < ENTRIES; s++) begin
      logic [14:0] code;
      logic [3:0]  size;
      code = use_distance ? distance_codes[s] : length_codes[s];
      size = use_distance ? distance_sizes[s] : length_sizes[s];
      match[s] = size != 4'd0 && ((code_bits ^ code) & 15'((16'd1 << size) - 16'd1)) == 15'd0;
      found = found | match[s];
      length = length | (match[s] ? size : 4'd0);
      symbol = symbol | (match[s] ? 5'(s) : 5'd0);
      extra = extra | (match[s] ? (use_distance ? distance_extra_of(s) : length_extra_of(s)) : 4'd0);
    end
  end

endmodule
