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

  // Gzip members built in the bench, for streams that the case files lack (RFC 1951 and 1952)
  localparam int CODE_LENGTH_ORDER [19] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  // Deflate packs fields from the least significant bit of each byte, and Huffman codes from their first bit
  function automatic void put_bits(ref bit stream [$], input int value, input int count);
    for (int i = 0; i < count; i++) stream.push_back(value[i]);
  endfunction

  function automatic void put_code(ref bit stream [$], input int code, input int length);
    for (int i = length - 1; i >= 0; i--) stream.push_back(code[i]);
  endfunction

  function automatic void canonical_codes(input int lengths [], output int codes []);
    int count [16];
    int next [16];
    int code;

    codes = new[lengths.size()];
    foreach (count[i]) count[i] = 0;
    foreach (lengths[i]) if (lengths[i] != 0) count[lengths[i]]++;
    code = 0;
    next[0] = 0;
    for (int bits = 1; bits < 16; bits++) begin
      code = (code + (bits > 1 ? count[bits - 1] : 0)) << 1;
      next[bits] = code;
    end
    foreach (lengths[i]) begin
      codes[i] = next[lengths[i]];
      if (lengths[i] != 0) next[lengths[i]]++;
    end
  endfunction

  function automatic logic [31:0] crc32(input logic [7:0] data [$]);
    logic [31:0] crc;
    crc = 32'hffff_ffff;
    foreach (data[i]) begin
      crc ^= {24'd0, data[i]};
      for (int b = 0; b < 8; b++) crc = crc[0] ? (crc >> 1) ^ 32'hedb8_8320 : crc >> 1;
    end
    return ~crc;
  endfunction

  // Fixed-code symbols (RFC 1951 3.2.6), each also added to the inflated body. A copy takes lengths 3 to
  // 10 and distances 1 to 4, which have no extra bits.
  function automatic void fixed_block_start(ref bit stream [$]);
    put_bits(stream, 1, 1);
    put_bits(stream, 1, 2);
  endfunction

  function automatic void fixed_literal(ref bit stream [$], ref logic [7:0] body [$], input logic [7:0] value);
    if (value < 144) put_code(stream, 'h30 + value, 8);
    else put_code(stream, 'h190 + value - 144, 9);
    body.push_back(value);
  endfunction

  function automatic void fixed_copy(ref bit stream [$], ref logic [7:0] body [$], input int length,
                                     input int distance);
    put_code(stream, length - 2, 7);
    put_code(stream, distance - 1, 5);
    for (int i = 0; i < length; i++) body.push_back(body[body.size() - distance]);
  endfunction

  function automatic void fixed_block_end(ref bit stream [$]);
    put_code(stream, 0, 7);
  endfunction

  // The header, the block bits up to and including the end of block, and the trailer of body
  function automatic void close_member(input logic [7:0] header [$], ref bit stream [$],
                                       input logic [7:0] body [$], output logic [7:0] member [$]);
    logic [7:0] value;
    logic [31:0] crc;

    member = header;
    while (stream.size() % 8 != 0) stream.push_back(1'b0);
    for (int i = 0; i < stream.size(); i += 8) begin
      for (int b = 0; b < 8; b++) value[b] = stream[i + b];
      member.push_back(value);
    end
    crc = crc32(body);
    for (int i = 0; i < 4; i++) member.push_back(crc[8*i +: 8]);
    for (int i = 0; i < 4; i++) member.push_back(8'(body.size() >> (8 * i)));
  endfunction

  // The gzip header, one final dynamic block holding body as literals, and the trailer. lengths gives the
  // literal/length code lengths of literal_count symbols, then the distance code lengths. Zero runs take
  // codes 17 and 18, and a run is also broken before position split, so a test can choose where the runs
  // end. The code-length code is complete, with the used symbols in symbol order taking the shorter codes.
  function automatic void dynamic_member(input int lengths [], input int literal_count, input int split,
                                         input logic [7:0] header [$], input logic [7:0] body [$],
                                         output logic [7:0] member [$]);
    int steps [$];
    int code_lengths [];
    int code_codes [];
    int literal_lengths [];
    int codes [];
    int used;
    int bits_needed;
    int shorter;
    int last;
    int run;
    bit stream [$];

    // Code-length symbols, each followed by its extra bits
    for (int position = 0; position < lengths.size(); position += run) begin
      run = 1;
      if (lengths[position] == 0) begin
        while (position + run < lengths.size() && lengths[position + run] == 0 && run < 138
               && position + run != split) run++;
      end
      if (run >= 11) begin
        steps.push_back(18);
        steps.push_back(run - 11);
      end else if (run >= 3) begin
        steps.push_back(17);
        steps.push_back(run - 3);
      end else begin
        run = 1;
        steps.push_back(lengths[position]);
        steps.push_back(0);
      end
    end

    // Complete code-length code
    code_lengths = new[19];
    foreach (code_lengths[i]) code_lengths[i] = 0;
    for (int i = 0; i < steps.size(); i += 2) code_lengths[steps[i]] = 1;
    used = 0;
    foreach (code_lengths[i]) used += code_lengths[i];
    bits_needed = 1;
    while ((1 << bits_needed) < used) bits_needed++;
    shorter = used > 1 ? (1 << bits_needed) - used : 0;
    foreach (code_lengths[i]) begin
      if (code_lengths[i] != 0) begin
        code_lengths[i] = shorter > 0 ? bits_needed - 1 : bits_needed;
        if (shorter > 0) shorter--;
      end
    end
    canonical_codes(code_lengths, code_codes);
    literal_lengths = new[literal_count];
    foreach (literal_lengths[i]) literal_lengths[i] = lengths[i];
    canonical_codes(literal_lengths, codes);
    last = 3;
    for (int i = 4; i < 19; i++) if (code_lengths[CODE_LENGTH_ORDER[i]] != 0) last = i;

    // Block
    put_bits(stream, 1, 1);
    put_bits(stream, 2, 2);
    put_bits(stream, literal_count - 257, 5);
    put_bits(stream, lengths.size() - literal_count - 1, 5);
    put_bits(stream, last - 3, 4);
    for (int i = 0; i <= last; i++) put_bits(stream, code_lengths[CODE_LENGTH_ORDER[i]], 3);
    for (int i = 0; i < steps.size(); i += 2) begin
      put_code(stream, code_codes[steps[i]], code_lengths[steps[i]]);
      if (steps[i] == 17) put_bits(stream, steps[i + 1], 3);
      if (steps[i] == 18) put_bits(stream, steps[i + 1], 7);
    end
    foreach (body[i]) put_code(stream, codes[body[i]], lengths[body[i]]);
    put_code(stream, codes[256], lengths[256]);

    close_member(header, stream, body, member);
  endfunction

endpackage
