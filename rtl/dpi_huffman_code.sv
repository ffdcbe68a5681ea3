// Canonical Huffman code of one alphabet: counts, build passes and the literal decode
//
// While a dynamic header is read we count the code lengths of each length, and every literal
// counted also moves the sorted-list offsets of all longer lengths, so the offsets are ready as
// soon as the last literal length is in, and the sorted literals take the next position of their
// length. Once all lengths are counted, one pass of 15 steps turns the counts into the limits,
// first codes and literal index bases of every length, and the length and distance symbols then
// take the next code of their length. A literal decode compares the window with every length's
// limit at once and adds the shortest matching length's base to the code. With LITERALS clear
// only the counts and the code numbering are used.
module dpi_huffman_code #(
  parameter bit LITERALS = 1'b1
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clear,

  input  logic        count_enable,
  input  logic        count_literal,
  input  logic [3:0]  count_length,
  input  logic [2:0]  count_amount,

  input  logic        pass_enable,
  input  logic [3:0]  pass_step,
  input  logic        pass_read,
  output logic        oversubscribed,

  input  logic        place_literal,
  input  logic [3:0]  place_literal_length,
  output logic [7:0]  place_position,
  input  logic        place_other,
  input  logic [3:0]  place_other_length,
  output logic [14:0] place_code,

  input  logic [14:0] code_bits,
  output logic        found,
  output logic [3:0]  length,
  output logic [7:0]  literal_index
);

  // Zero-extended views of the per-length registers
  logic [15:0] literal_count [16];
  logic [15:0] other_count [16];
  logic [7:0]  literal_next [16];
  logic [14:0] code_next [16];

  logic [8:0]  literal_run;
  logic [16:0] code_run;

  logic [3:0]  read_step;
  logic [15:0] step_literal_count;
  logic [15:0] step_other_count;
  logic [3:0]  literal_count_index;
  logic [3:0]  other_count_index;
  logic [3:0]  literal_next_index;
  logic [3:0]  code_next_index;
  logic [15:0] literal_count_read;
  logic [15:0] other_count_read;
  logic [7:0]  literal_next_read;
  logic [14:0] code_next_read;
  logic [16:0] sum_literal;
  logic [16:0] sum_all;
  logic [15:0] literal_count_value;
  logic [15:0] other_count_value;
  logic [7:0]  literal_next_value [1:15];
  logic [14:0] code_next_value;
  logic [15:1] literal_count_write;
  logic [15:1] other_count_write;
  logic [15:1] literal_next_write;
  logic [15:1] code_next_write;

  logic [15:1] hit;
  logic [7:0]  literal_candidate [1:15];
  logic [15:1] length_select;

  // Each register array has one read port, because counting, placing and the pass never touch
  // the same array in the same cycle. The pass reads its next step's values a cycle ahead.
  assign read_step = pass_step + 4'd1;
  assign literal_count_index = pass_read ? read_step : count_length;
  assign other_count_index = pass_read ? read_step : count_length;
  assign literal_next_index = place_literal_length;
  assign code_next_index = place_other_length;

  // Length 0 has no registers and reads as 0
  assign literal_count[0] = 16'd0;
  assign other_count[0] = 16'd0;
  assign literal_next[0] = 8'd0;
  assign code_next[0] = 15'd0;

  assign literal_count_read = literal_count[literal_count_index];
  assign other_count_read = other_count[other_count_index];
  assign literal_next_read = literal_next[literal_next_index];
  assign code_next_read = code_next[code_next_index];

  always_ff @(posedge clk) begin
    if (pass_read) begin
      step_literal_count <= literal_count_read;
      step_other_count <= other_count_read;
    end
  end

  assign sum_literal = code_run + 17'(step_literal_count);
  assign sum_all = sum_literal + 17'(step_other_count);

  // The pass leaves the literal index base (offset minus first code) in the literal count
  always_comb begin
    if (pass_enable) begin
      literal_count_value = {8'd0, literal_run[7:0] - code_run[7:0]};
      other_count_value = sum_all[15:0];
    end else begin
      literal_count_value = {7'd0, literal_count_read[8:0] + 9'(count_amount)};
      other_count_value = {11'd0, other_count_read[4:0] + 5'(count_amount)};
    end
    if (pass_enable) begin
      code_next_value = sum_literal[14:0];
    end else begin
      code_next_value = code_next_read + 15'd1;
    end
  end

  always_comb begin
    for (int l = 1; l <= 15; l++) begin
      literal_count_write[l] = LITERALS && ((pass_enable && pass_step == 4'(l))
                            || (count_enable && count_literal && count_length == 4'(l)));
      other_count_write[l] = (pass_enable && pass_step == 4'(l))
                          || (count_enable && !count_literal && count_length == 4'(l));
      literal_next_write[l] = LITERALS && ((place_literal && place_literal_length == 4'(l))
                                            || (count_enable && count_literal && count_length != 4'd0
                                                && count_length < 4'(l)));
      code_next_write[l] = (pass_enable && pass_step == 4'(l))
                        || (place_other && place_other_length == 4'(l));
    end
  end

  // Literal offsets move with every shorter literal counted. Placing and counting literals never
  // overlap, because a literal leaves the delay line only after the last literal was counted.
  always_comb begin
    for (int l = 1; l <= 15; l++) begin
      if (count_enable && count_literal) begin
        literal_next_value[l] = literal_next[l] + 8'(count_amount);
      end else begin
        literal_next_value[l] = literal_next[l] + 8'd1;
      end
    end
  end

  // Per-length registers, each only as wide as its values and behind its own clock gate
  for (genvar l = 1; l <= 15; l++) begin : g_length
    localparam int LITERAL_WIDTH = l + 1 > 9 ? l + 1 : 9;
    localparam int OTHER_WIDTH = l + 1 > 5 ? l + 1 : 5;

    logic other_count_clock;
    logic code_next_clock;
    logic [OTHER_WIDTH-1:0] other_count_q;
    logic [l-1:0] code_next_q;

    dpi_clock_gate other_count_gate (
      .clk       (clk),
      .enable    (clear || other_count_write[l]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (other_count_clock)
    );

    dpi_clock_gate code_next_gate (
      .clk       (clk),
      .enable    (code_next_write[l]),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (code_next_clock)
    );

    always_ff @(posedge other_count_clock) begin
      other_count_q <= clear ? '0 : OTHER_WIDTH'(other_count_value);
    end

    always_ff @(posedge code_next_clock) begin
      code_next_q <= code_next_value[l-1:0];
    end

    assign other_count[l] = 16'(other_count_q);
    assign code_next[l] = 15'(code_next_q);

    if (LITERALS) begin : g_literal
      logic literal_count_clock;
      logic literal_next_clock;
      logic [LITERAL_WIDTH-1:0] literal_count_q;
      logic [7:0] literal_next_q;

      dpi_clock_gate literal_count_gate (
        .clk       (clk),
        .enable    (clear || literal_count_write[l]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (literal_count_clock)
      );

      dpi_clock_gate literal_next_gate (
        .clk       (clk),
        .enable    (clear || literal_next_write[l]),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (literal_next_clock)
      );

      always_ff @(posedge literal_count_clock) begin
        literal_count_q <= clear ? '0 : LITERAL_WIDTH'(literal_count_value);
      end

      always_ff @(posedge literal_next_clock) begin
        literal_next_q <= clear ? 8'd0 : literal_next_value[l];
      end

      assign literal_count[l] = 16'(literal_count_q);
      assign literal_next[l] = literal_next_q;
    end else begin : g_no_literal
      assign literal_count[l] = 16'd0;
      assign literal_next[l] = 8'd0;
    end
  end

  // Running sums of the pass
  always_ff @(posedge clk) begin
    if (clear) begin
      literal_run <= '0;
      code_run <= '0;
      oversubscribed <= 1'b0;
    end else if (pass_enable) begin
      literal_run <= literal_run + step_literal_count[8:0];
      code_run <= {sum_all[15:0], 1'b0};
      if (sum_all > (17'd1 << pass_step)) begin
        oversubscribed <= 1'b1;
      end
    end
  end

  assign place_position = literal_next_read;
  assign place_code = code_next_read;

  // Every length compared at once, the shortest hit wins
  always_comb begin
    for (int l = 1; l <= 15; l++) begin
      logic [15:0] code;
      code = '0;
      for (int b = 0; b < l; b++) begin
        code[l - 1 - b] = code_bits[b];
      end
      hit[l] = code < (other_count[l] & ((16'd2 << l) - 16'd1));
      literal_candidate[l] = code[7:0] + literal_count[l][7:0];
    end
  end

  always_comb begin
    found = 1'b0;
    length_select = '0;
    for (int l = 1; l <= 15; l++) begin
      length_select[l] = hit[l] && !found;
      found = found || hit[l];
    end
  end

  always_comb begin
    length = 4'd0;
    literal_index = 8'd0;
    for (int l = 1; l <= 15; l++) begin
      length = length | (length_select[l] ? 4'(l) : 4'd0);
      literal_index = literal_index | (length_select[l] ? literal_candidate[l] : 8'd0);
    end
  end

endmodule
