// Record, ring and random-number functions shared by the engine and cluster testbenches
package dpi_bench_pkg;

  // Segment modes
  localparam int SEGMENT_EXACT = 0;
  localparam int SEGMENT_CUT = 1;

  // Ring compare entries
  localparam int RING_IGNORE = 0;
  localparam int RING_EXACT = 1;
  localparam int RING_REPLY = 2;
  localparam int RING_QUIET = 3;

  // Records
  function automatic logic [3:0] record_kind(logic [63:0] record);
    return record[63:60];
  endfunction

  function automatic bit is_final_record(logic [63:0] record);
    return record[63:60] == 4'h2 || record[63:60] == 4'h3 || record[63:60] == 4'h4;
  endfunction

  function automatic logic [63:0] record_with_slot(logic [63:0] record, int slot);
    logic [63:0] result;
    result = record;
    result[59:56] = slot[3:0];
    return result;
  endfunction

  function automatic string record_text(logic [63:0] record);
    return $sformatf("%016h (kind %0d slot %0d tag %04h state %02h offset %0d)", record, record[63:60],
                     record[59:56], record[55:40], record[39:32], record[31:0]);
  endfunction

  // Ring words
  function automatic logic [3:0] ring_check(logic [15:0] word);
    return word[15:12] ^ word[11:8] ^ word[7:4] ^ 4'hA;
  endfunction

  function automatic logic [15:0] ring_header(logic [3:0] opcode, logic [5:0] hop);
    logic [15:0] word;
    word = {opcode, hop, 6'b0};
    word[3:0] = ring_check(word);
    return word;
  endfunction

  // One ring node as seen from its ports
  typedef struct {
    bit armed;
    bit in_command;
    bit dropping;
    bit acting;
    logic [3:0] opcode;
    int word_index;
  } ring_node_t;

  function automatic void ring_node_reset(inout ring_node_t node);
    node.armed = 1'b0;
    node.in_command = 1'b0;
    node.dropping = 1'b0;
    node.acting = 1'b0;
    node.opcode = 4'h0;
    node.word_index = 0;
  endfunction

  // Reads replace the second data word at the node that acts, so that word is
  // flagged and its value left to the caller.
  function automatic void ring_node_step(inout ring_node_t node, input bit in_valid, input logic [15:0] in_data,
                                         output bit out_valid, output logic [15:0] out_data, output bit reply);
    logic [5:0] hop;
    logic [5:0] hop_out;

    out_valid = 1'b0;
    out_data = 16'h0;
    reply = 1'b0;

    if (!in_valid) begin
      node.armed = 1'b1;
      node.in_command = 1'b0;
      node.dropping = 1'b0;
    end else if (node.armed && !node.in_command) begin
      // Header word
      node.in_command = 1'b1;
      node.word_index = 0;
      node.opcode = in_data[15:12];
      node.dropping = ring_check(in_data) != in_data[3:0];
      hop = in_data[11:6];
      node.acting = hop == 6'd0;
      if (hop == 6'd0) hop_out = 6'd62;
      else if (hop <= 6'd61) hop_out = hop - 6'd1;
      else hop_out = hop;
      if (!node.dropping) begin
        out_valid = 1'b1;
        out_data = ring_header(in_data[15:12], hop_out);
      end
    end else if (node.armed) begin
      // Data words
      node.word_index++;
      if (!node.dropping) begin
        out_valid = 1'b1;
        out_data = in_data;
        reply = node.acting && node.opcode == 4'h2 && node.word_index == 2;
      end
    end
  endfunction

  // Random numbers from a seed of the run, so that every simulator draws the same sequence
  int unsigned random_state = 32'h2545_f491;

  function automatic void random_seed(int unsigned seed);
    random_state = seed * 32'h9e37_79b9 + 32'h7f4a_7c15;
    if (random_state == 0) random_state = 32'h2545_f491;
  endfunction

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    if (limit == 0) return 0;
    return random_next() % limit;
  endfunction

  function automatic bit random_percent(int unsigned percent);
    return random_below(100) < percent;
  endfunction

  function automatic logic [63:0] random_word64();
    return {random_next(), random_next()};
  endfunction

endpackage
