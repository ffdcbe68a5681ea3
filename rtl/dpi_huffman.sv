// Deflate decoder top: block headers, stored blocks, fixed and dynamic codes, command output
//
// We hold dpi_bit_aligner, the symbol table SRAM and the command queue here. A decode cycle
// compares the window with the literal limits of every code length and with the own code of
// every length and distance symbol at once, so a literal takes one cycle and a length/distance
// pair two, and the rest of each result is registered raw and sorted out a cycle later. A dynamic
// header streams its code lengths through two delay lines, 256 stages for the literals and 60 for
// the length and distance symbols, so the symbols come out in order once the offsets are known.
// The literals go to the SRAM while the other lengths are still being read, and the other symbols
// go to the match tables in parallel. Runs of repeated lengths enter four at a time, and four zero
// lengths leave a line in one step.
module dpi_huffman (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        beat_valid,
  input  logic        beat_sop,
  input  logic        beat_eop,
  input  logic [2:0]  beat_bytes,
  input  logic [63:0] beat_data,
  output logic        beat_ready,
  input  logic        start_allowed,

  output logic        cmd_valid,
  output logic [39:0] cmd_data,
  input  logic        cmd_ready,

  input  logic        abort_valid,
  input  logic        abort_parity,
  output logic        decoder_idle
);

  import dpi_pkg::*;

  typedef enum logic [3:0] {
    H_IDLE,
    H_BLOCK,
    H_STORED_LEN,
    H_STORED_DATA,
    H_DYN_HEADER,
    H_CL_LENS,
    H_CL_CODES,
    H_CL_ASSIGN,
    H_LENGTHS,
    H_SORT,
    H_LITLEN,
    H_DIST
  } state_t;

  localparam int LITERAL_DELAY = 256;
  localparam int OTHER_DELAY = 60;
  localparam int QUEUE_DEPTH = 4;

  localparam logic [1:0] COUNT_LITERAL = 2'd0;
  localparam logic [1:0] COUNT_OTHER = 2'd1;
  localparam logic [1:0] COUNT_DISTANCE = 2'd2;

  localparam int CL_ORDER [19] = '{16, 17, 18, 0, 8, 7, 9, 6, 10, 5, 11, 4, 12, 3, 13, 2, 14, 1, 15};

  // Deflate tables
  function automatic logic [2:0] length_extra(input logic [4:0] symbol);
    if (symbol >= 5'd9 && symbol <= 5'd28) begin
      length_extra = 3'((symbol - 5'd5) >> 2);
    end else begin
      length_extra = 3'd0;
    end
  endfunction

  function automatic logic [8:0] length_base(input logic [4:0] symbol);
    logic [4:0] code;
    code = symbol - 5'd1;
    if (symbol == 5'd29) begin
      length_base = 9'd258;
    end else if (symbol <= 5'd8) begin
      length_base = {4'd0, symbol} + 9'd2;
    end else begin
      length_base = ({6'd0, 1'b1, code[1:0]} << (code[4:2] - 3'd1)) + 9'd3;
    end
  endfunction

  function automatic logic [3:0] distance_extra(input logic [4:0] symbol);
    if (symbol < 5'd4) begin
      distance_extra = 4'd0;
    end else begin
      distance_extra = 4'(symbol[4:1]) - 4'd1;
    end
  endfunction

  function automatic logic [15:0] distance_base(input logic [4:0] symbol);
    if (symbol < 5'd4) begin
      distance_base = {11'd0, symbol} + 16'd1;
    end else begin
      distance_base = ({14'd0, 1'b1, symbol[0]} << (symbol[4:1] - 4'd1)) + 16'd1;
    end
  endfunction

  function automatic logic [12:0] low_mask(input logic [3:0] count);
    low_mask = 13'((14'd1 << count) - 14'd1);
  endfunction

  // Aligner
  logic [31:0] window;
  logic [5:0]  window_bits;
  logic        window_full;
  logic        window_last;
  logic [2:0]  bit_phase;
  logic [7:0]  short_code;
  logic        block_start;
  logic [5:0]  consume;
  logic        block_done;
  logic        block_fail;
  logic        flush;
  logic        event_valid;
  logic [39:0] event_data;
  logic        event_ready;
  logic        aligner_idle;

  dpi_bit_aligner aligner (
    .clk           (clk),
    .rst           (rst),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .start_allowed (start_allowed),
    .abort_valid   (abort_valid),
    .abort_parity  (abort_parity),
    .window        (window),
    .window_bits   (window_bits),
    .window_full   (window_full),
    .window_last   (window_last),
    .bit_phase     (bit_phase),
    .short_code    (short_code),
    .block_start   (block_start),
    .block_consume (consume),
    .block_done    (block_done),
    .block_fail    (block_fail),
    .flush         (flush),
    .event_valid   (event_valid),
    .event_data    (event_data),
    .event_ready   (event_ready),
    .idle          (aligner_idle)
  );

  // Block state
  state_t      state;
  state_t      state_next;
  logic        final_block;
  logic        fixed;
  logic [15:0] stored_left;
  logic        checked;
  logic [5:0]  checked_need;

  // Dynamic header
  logic [8:0]  literal_total;
  logic [8:0]  all_total;
  logic [4:0]  cl_index;
  logic [4:0]  cl_last;
  logic [2:0]  cl_length [19];
  logic [4:0]  cl_count [1:7];
  logic [6:0]  cl_next [1:7];
  logic [6:0]  cl_code [19];
  logic [8:0]  position;
  logic [8:0]  lengths_left;
  logic [7:0]  repeat_left;
  logic [3:0]  repeat_value;
  logic [3:0]  previous_length;
  logic [9:0]  literal_shifts;
  logic [7:0]  other_shifts;
  logic [7:0]  other_end;
  logic        pass_active;
  logic        pass_compute;
  logic        pass_read;
  logic [3:0]  pass_step;
  logic        pass_done;

  // Length half of a copy
  logic [4:0]  length_symbol;
  logic [2:0]  length_extra_count;
  logic        length_clock;
  logic [27:0] length_bits;
  logic [3:0]  length_code_length;
  logic [12:0] length_extra_value;

  // Result, token and command queue
  logic        result_clock;
  logic        token_clock;
  logic        result_valid;
  logic        result_fault;
  logic        result_literal;
  logic        result_copy;
  logic        result_end;
  logic        result_from_table;
  logic [7:0]  result_byte;
  logic [8:0]  result_length;
  logic [4:0]  result_distance;
  logic [27:0] result_bits;
  logic [3:0]  result_code_length;
  logic [7:0]  result_code;
  logic        blocked;
  logic        token_valid;
  logic        token_from_table;
  logic [39:0] token_word;
  logic [15:0] distance_value;
  logic [39:0] queue [QUEUE_DEPTH];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [2:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;
  logic [39:0] queue_word;

  // Step control
  logic [31:0] bits;
  logic        room;
  logic        act;
  logic        check;
  logic        short_fault;
  logic        needs_bits;
  logic [5:0]  need;
  logic [5:0]  advance;
  logic        record;
  logic        record_fault;
  logic        record_literal;
  logic        record_copy;
  logic        record_end;
  logic [7:0]  record_byte;
  logic        step_fault;
  logic [7:0]  fault_code;

  // Code decode
  logic        table_found;
  logic [3:0]  table_length;
  logic [7:0]  table_index;
  logic        match_found;
  logic        match_end;
  logic [4:0]  match_symbol;
  logic [3:0]  match_extra;
  logic [14:0] length_code_value;
  logic [14:0] distance_code_value;
  logic [3:0]  match_length;
  logic [6:0]  fixed_code7;
  logic [7:0]  fixed_code8;
  logic [7:0]  fixed_code9;
  logic [3:0]  fixed_length;
  logic        fixed_literal;
  logic [7:0]  fixed_byte;
  logic [4:0]  fixed_symbol;
  logic [4:0]  fixed_distance;
  logic        code_found;
  logic [3:0]  code_length;
  logic        code_literal;
  logic [4:0]  code_symbol;
  logic [3:0]  code_extra;
  logic        code_end;
  logic        code_length_symbol;
  logic        distance_found;
  logic [3:0]  distance_length;
  logic [4:0]  distance_symbol;
  logic [3:0]  distance_extra_bits;

  // Code-length code decode
  logic [18:0] cl_match;
  logic        cl_found;
  logic [4:0]  cl_symbol;
  logic [2:0]  cl_code_length;
  logic [2:0]  cl_extra_count;
  logic [6:0]  cl_extra;
  logic [7:0]  cl_repeat;
  logic [6:0]  cl_first [1:8];
  logic        cl_oversubscribed;
  logic [2:0]  assign_size;
  logic [6:0]  assign_code;

  // Build control
  logic        push;
  logic [3:0]  push_value;
  logic        set_repeat;
  logic        code_clear;
  logic        cl_clear;
  logic        cl_write;
  logic        cl_assign;
  logic        start_lengths;
  logic        set_header;
  logic        set_stored;
  logic        set_final;
  logic        set_fixed;
  logic        fixed_value;
  logic        count_valid;
  logic [1:0]  count_kind;
  logic [3:0]  count_value;
  logic [2:0]  count_amount;
  logic        push_four;
  logic        region_four;
  logic [8:0]  push_amount;
  logic        literal_push;
  logic        literal_ready;
  logic        literal_shift;
  logic        literal_four;
  logic [15:0] literal_exits;
  logic        literals_placed;
  logic        other_push;
  logic        other_shift;
  logic        other_four;
  logic [15:0] other_exits;
  logic [3:0]  other_length;
  logic        other_clear;
  logic        other_stall;
  logic        other_exiting;
  logic [9:0]  other_symbol;
  logic        others_placed;
  logic        exit_distance;
  logic        match_write;
  logic        match_write_distance;
  logic [4:0]  match_write_symbol;
  logic [14:0] match_write_code;
  logic [3:0]  match_write_length;
  logic [3:0]  literal_length;
  logic        place_literal;
  logic        place_other;
  logic        place_distance;
  logic [7:0]  literal_position;
  logic        literal_oversubscribed;
  logic        distance_oversubscribed;

  logic        sram_enable;
  logic        sram_write;
  logic [7:0]  sram_address;
  logic [7:0]  read_address;
  logic [31:0] sram_read_data;

  assign bits = window;

  // Literal/length and distance codes of a dynamic block
  dpi_huffman_code #(.LITERALS(1'b1)) literal_code (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .clear                (code_clear),
    .count_enable         (count_valid && count_kind != COUNT_DISTANCE),
    .count_literal        (count_kind == COUNT_LITERAL),
    .count_length         (count_value),
    .count_amount         (count_amount),
    .pass_enable          (pass_compute),
    .pass_step            (pass_step),
    .pass_read            (pass_read),
    .oversubscribed       (literal_oversubscribed),
    .place_literal        (place_literal),
    .place_literal_length (literal_length),
    .place_position       (literal_position),
    .place_other          (place_other),
    .place_other_length   (other_length),
    .place_code           (length_code_value),
    .code_bits            (bits[14:0]),
    .found                (table_found),
    .length               (table_length),
    .literal_index        (table_index)
  );

  dpi_huffman_code #(.LITERALS(1'b0)) distance_code (
    .clk                  (clk),
    .rst                  (rst),
    .scan_en              (scan_en),
    .clear                (code_clear),
    .count_enable         (count_valid && count_kind == COUNT_DISTANCE),
    .count_literal        (1'b0),
    .count_length         (count_value),
    .count_amount         (count_amount),
    .pass_enable          (pass_compute),
    .pass_step            (pass_step),
    .pass_read            (pass_read),
    .oversubscribed       (distance_oversubscribed),
    .place_literal        (1'b0),
    .place_literal_length (4'd0),
    .place_position       (),
    .place_other          (place_distance),
    .place_other_length   (other_length),
    .place_code           (distance_code_value),
    .code_bits            (15'd0),
    .found                (),
    .length               (),
    .literal_index        ()
  );

  // Match table writes are registered to keep the code read and the 60-entry fan-out apart. The
  // last write lands before the first decode, because leaving the sort takes a cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      match_write <= 1'b0;
    end else begin
      match_write <= place_other || place_distance;
    end
  end

  always_ff @(posedge clk) begin
    if (place_other || place_distance) begin
      match_write_distance <= place_distance;
      match_write_symbol <= exit_distance ? 5'(other_symbol - 10'(literal_total)) : other_symbol[4:0];
      match_write_code <= exit_distance ? distance_code_value : length_code_value;
      match_write_length <= other_length;
    end
  end

  dpi_huffman_match symbol_match (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .clear          (code_clear),
    .write          (match_write),
    .write_distance (match_write_distance),
    .write_symbol   (match_write_symbol),
    .write_code     (match_write_code),
    .write_length   (match_write_length),
    .use_distance   (state == H_DIST),
    .code_bits      (bits[14:0]),
    .found          (match_found),
    .length         (match_length),
    .symbol         (match_symbol),
    .extra          (match_extra)
  );

  // Fixed code, decoded directly
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      if (b < 7) begin
        fixed_code7[6 - b] = bits[b];
      end
      fixed_code8[7 - b] = bits[b];
      fixed_code9[7 - b] = bits[b + 1];
    end
    fixed_literal = 1'b0;
    fixed_length = 4'd8;
    fixed_byte = fixed_code8 - 8'd48;
    fixed_symbol = fixed_code7[4:0];
    if (fixed_code7 < 7'd24) begin
      fixed_length = 4'd7;
    end else if (fixed_code8 < 8'd192) begin
      fixed_literal = 1'b1;
    end else if (fixed_code8 < 8'd200) begin
      fixed_symbol = 5'(fixed_code8 - 8'd168);
    end else begin
      fixed_length = 4'd9;
      fixed_literal = 1'b1;
      fixed_byte = fixed_code9;
    end
    for (int b = 0; b < 5; b++) begin
      fixed_distance[4 - b] = bits[b];
    end
  end

  assign match_end = match_found && match_symbol == 5'd0;
  assign code_found = fixed || table_found;
  assign code_length = fixed ? fixed_length : table_length;
  assign code_literal = fixed ? fixed_literal : !match_found;
  assign code_symbol = fixed ? fixed_symbol : match_symbol;
  assign code_extra = fixed ? {1'b0, length_extra(fixed_symbol)} : match_extra;
  assign code_end = fixed ? !fixed_literal && fixed_symbol == 5'd0 : match_end;
  assign code_length_symbol = code_found && !code_literal && !code_end && code_symbol <= 5'd29;
  assign distance_found = fixed || match_found;
  assign distance_length = fixed ? 4'd5 : match_length;
  assign distance_symbol = fixed ? fixed_distance : match_symbol;
  assign distance_extra_bits = fixed ? distance_extra(fixed_distance) : match_extra;

  // Code-length symbols, each matched by its own code
  always_comb begin
    cl_found = 1'b0;
    cl_symbol = 5'd0;
    cl_code_length = 3'd0;
    for (int s = 0; s < 19; s++) begin
      cl_match[s] = cl_length[s] != 3'd0
                 && ((bits[6:0] ^ cl_code[s]) & 7'((8'd1 << cl_length[s]) - 8'd1)) == 7'd0;
      cl_found = cl_found | cl_match[s];
      cl_symbol = cl_symbol | (cl_match[s] ? 5'(s) : 5'd0);
      cl_code_length = cl_code_length | (cl_match[s] ? cl_length[s] : 3'd0);
    end
    case (cl_symbol)
      5'd16: cl_extra_count = 3'd2;
      5'd17: cl_extra_count = 3'd3;
      5'd18: cl_extra_count = 3'd7;
      default: cl_extra_count = 3'd0;
    endcase
    cl_extra = 7'(bits >> cl_code_length) & 7'((8'd1 << cl_extra_count) - 8'd1);
    case (cl_symbol)
      5'd16: cl_repeat = 8'd3 + {1'b0, cl_extra};
      5'd17: cl_repeat = 8'd3 + {1'b0, cl_extra};
      5'd18: cl_repeat = 8'd11 + {1'b0, cl_extra};
      default: cl_repeat = 8'd1;
    endcase
  end

  // First codes of the code-length code
  always_comb begin
    logic [7:0] sum;
    cl_first[1] = 7'd0;
    cl_oversubscribed = 1'b0;
    for (int l = 1; l <= 7; l++) begin
      sum = {1'b0, cl_first[l]} + {3'd0, cl_count[l]};
      if (sum > (8'd1 << l)) begin
        cl_oversubscribed = 1'b1;
      end
      cl_first[l + 1] = 7'({sum, 1'b0});
    end
  end

  always_comb begin
    case (state)
      H_BLOCK, H_STORED_LEN, H_STORED_DATA, H_DYN_HEADER, H_CL_LENS, H_LITLEN, H_DIST: begin
        needs_bits = 1'b1;
      end
      H_LENGTHS: begin
        needs_bits = repeat_left == 8'd0;
      end
      default: begin
        needs_bits = 1'b0;
      end
    endcase
  end

  // A fault or an end of block in the last step holds everything for this cycle
  assign blocked = result_valid && (result_fault || result_end);

  // Room in the queue for this cycle's result and the two ahead of it
  assign room = {1'b0, queue_count} + {3'd0, result_valid} + {3'd0, token_valid} < 4'(QUEUE_DEPTH);

  // Near the end of a stream one cycle checks that the bits are there and the next one acts
  assign check = needs_bits && window_last && !checked && room && !blocked;
  assign act = room && !blocked && (!needs_bits || window_full || (window_last && checked));
  assign short_fault = needs_bits && !window_full && checked_need > window_bits;

  // Bits a step needs (for the end-of-stream check) and consumes
  always_comb begin
    need = 6'd0;
    advance = 6'd0;
    case (state)
      H_BLOCK: begin
        need = 6'd3;
        advance = bits[2:1] == 2'd0 ? 6'd3 + {3'b000, 3'd0 - (bit_phase + 3'd3)} : 6'd3;
      end
      H_STORED_LEN: begin
        need = 6'd32;
        advance = 6'd32;
      end
      H_STORED_DATA: begin
        need = 6'd8;
        advance = 6'd8;
      end
      // Counts over 286 and 30 are faults as soon as their five bits are read
      H_DYN_HEADER: begin
        if (bits[4:0] > 5'd29) begin
          need = 6'd5;
        end else if (bits[9:5] > 5'd29) begin
          need = 6'd10;
        end else begin
          need = 6'd14;
        end
        advance = 6'd14;
      end
      H_CL_LENS: begin
        need = 6'd3;
        advance = 6'd3;
      end
      // A repeat code is checked for a missing previous length before its extra bits
      H_LENGTHS: begin
        if (!cl_found) begin
          need = 6'd0;
        end else if (cl_symbol == 5'd16 && position == 9'd0) begin
          need = {3'd0, cl_code_length};
        end else begin
          need = {3'd0, cl_code_length} + {3'd0, cl_extra_count};
        end
        advance = {3'd0, cl_code_length} + {3'd0, cl_extra_count};
      end
      // The extra bits of a length or distance go with its code
      H_LITLEN: begin
        if (!code_found) begin
          need = 6'd0;
        end else begin
          need = {2'b00, code_length} + (code_literal ? 6'd0 : {2'd0, code_extra});
        end
        advance = {2'b00, code_length} + (code_literal ? 6'd0 : {2'd0, code_extra});
      end
      H_DIST: begin
        if (!distance_found) begin
          need = 6'd0;
        end else if (distance_symbol > 5'd29) begin
          need = {2'b00, distance_length};
        end else begin
          need = {2'b00, distance_length} + {2'b00, distance_extra_bits};
        end
        advance = {2'b00, distance_length} + {2'b00, distance_extra_bits};
      end
      default: begin
      end
    endcase
  end

  assign consume = act && needs_bits && !short_fault ? advance : 6'd0;
  assign push = state == H_LENGTHS && !blocked && (repeat_left != 8'd0 || (act && !short_fault));

  // Faults found by a step, each acted on in the next cycle
  always_comb begin
    step_fault = 1'b0;
    fault_code = ERR_CODE_LENGTHS;
    case (state)
      H_BLOCK: begin
        step_fault = bits[2:1] == 2'd3;
        fault_code = ERR_BLOCK_TYPE;
      end
      H_STORED_LEN: begin
        step_fault = bits[31:16] != ~bits[15:0];
        fault_code = ERR_STORED_LEN;
      end
      H_DYN_HEADER: begin
        step_fault = bits[4:0] > 5'd29 || bits[9:5] > 5'd29;
      end
      H_CL_CODES: begin
        step_fault = cl_oversubscribed;
      end
      // A repeat past the end of the lengths is a fault once its extra bits are read
      H_LENGTHS: begin
        step_fault = repeat_left == 8'd0
                  && (!cl_found || (cl_symbol == 5'd16 && position == 9'd0)
                      || {1'b0, cl_repeat} > lengths_left);
        fault_code = cl_found ? ERR_CODE_LENGTHS : ERR_SYMBOL;
      end
      H_SORT: begin
        step_fault = pass_done && (literal_oversubscribed || distance_oversubscribed);
      end
      H_LITLEN: begin
        step_fault = !code_found || (!code_literal && !code_end && code_symbol > 5'd29);
        fault_code = ERR_SYMBOL;
      end
      H_DIST: begin
        step_fault = !distance_found || distance_symbol > 5'd29;
        fault_code = ERR_SYMBOL;
      end
      default: begin
      end
    endcase
    if (short_fault) begin
      step_fault = 1'b1;
      fault_code = short_code;
    end
  end

  // Steps whose result is looked at in the next cycle
  always_comb begin
    case (state)
      H_BLOCK, H_STORED_LEN, H_STORED_DATA, H_DYN_HEADER, H_CL_LENS, H_CL_CODES, H_LITLEN, H_DIST: begin
        record = act;
      end
      H_LENGTHS: begin
        record = act && repeat_left == 8'd0;
      end
      H_SORT: begin
        record = act && pass_done && (literal_oversubscribed || distance_oversubscribed);
      end
      default: begin
        record = 1'b0;
      end
    endcase
  end

  assign record_fault = step_fault;
  assign record_literal = !step_fault && (state == H_STORED_DATA || (state == H_LITLEN && code_literal));
  assign record_copy = !step_fault && state == H_DIST;
  assign record_end = !step_fault && state == H_LITLEN && code_end;
  assign record_byte = state == H_STORED_DATA ? bits[7:0] : fixed_byte;

  // Block state machine. A faulty step keeps its state, and the fault is acted on a cycle later.
  always_comb begin
    state_next = state;
    push_value = 4'd0;
    set_repeat = 1'b0;
    code_clear = 1'b0;
    cl_clear = 1'b0;
    cl_write = 1'b0;
    cl_assign = 1'b0;
    start_lengths = 1'b0;
    set_header = 1'b0;
    set_stored = 1'b0;
    set_final = 1'b0;
    set_fixed = 1'b0;
    fixed_value = 1'b0;
    block_done = 1'b0;
    block_fail = 1'b0;

    case (state)
      H_IDLE: begin
        if (block_start) begin
          state_next = H_BLOCK;
        end
      end

      H_BLOCK: begin
        if (act) begin
          set_final = 1'b1;
          case (bits[2:1])
            2'd0: begin
              state_next = H_STORED_LEN;
            end
            2'd1: begin
              set_fixed = 1'b1;
              fixed_value = 1'b1;
              state_next = H_LITLEN;
            end
            2'd2: begin
              state_next = H_DYN_HEADER;
            end
            default: begin
            end
          endcase
        end
      end

      H_STORED_LEN: begin
        if (act && !step_fault) begin
          if (bits[15:0] == 16'd0) begin
            state_next = final_block ? H_IDLE : H_BLOCK;
            block_done = final_block;
          end else begin
            set_stored = 1'b1;
            state_next = H_STORED_DATA;
          end
        end
      end

      H_STORED_DATA: begin
        if (act && !short_fault && stored_left == 16'd1) begin
          state_next = final_block ? H_IDLE : H_BLOCK;
          block_done = final_block;
        end
      end

      H_DYN_HEADER: begin
        if (act && !step_fault) begin
          set_header = 1'b1;
          cl_clear = 1'b1;
          state_next = H_CL_LENS;
        end
      end

      H_CL_LENS: begin
        if (act && !short_fault) begin
          cl_write = 1'b1;
          if (cl_index == cl_last) begin
            state_next = H_CL_CODES;
          end
        end
      end

      H_CL_CODES: begin
        if (act && !step_fault) begin
          state_next = H_CL_ASSIGN;
        end
      end

      H_CL_ASSIGN: begin
        cl_assign = 1'b1;
        if (cl_index == 5'd18) begin
          start_lengths = 1'b1;
          code_clear = 1'b1;
          state_next = H_LENGTHS;
        end
      end

      H_LENGTHS: begin
        if (repeat_left != 8'd0) begin
          push_value = repeat_value;
        end else begin
          set_repeat = 1'b1;
          if (cl_symbol < 5'd16) begin
            push_value = cl_symbol[3:0];
          end else if (cl_symbol == 5'd16) begin
            push_value = previous_length;
          end
        end
        if (push && lengths_left == push_amount) begin
          state_next = H_SORT;
        end
      end

      H_SORT: begin
        if (pass_done && literals_placed && others_placed && !step_fault && !blocked) begin
          set_fixed = 1'b1;
          state_next = H_LITLEN;
        end
      end

      H_LITLEN: begin
        if (act && code_length_symbol && !short_fault) begin
          state_next = H_DIST;
        end
      end

      H_DIST: begin
        if (act && !short_fault) begin
          state_next = H_LITLEN;
        end
      end

      default: begin
        state_next = H_IDLE;
      end
    endcase

    // Last step's fault or end of block
    if (blocked) begin
      if (result_fault) begin
        block_fail = 1'b1;
        state_next = H_IDLE;
      end else if (final_block) begin
        block_done = 1'b1;
        state_next = H_IDLE;
      end else begin
        state_next = H_BLOCK;
      end
    end

    if (flush) begin
      block_fail = 1'b0;
      block_done = 1'b0;
      state_next = H_IDLE;
    end
  end

  // Block registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= H_IDLE;
      checked <= 1'b0;
      checked_need <= 6'd0;
      fixed <= 1'b0;
    end else begin
      state <= state_next;
      if (flush) begin
        checked <= 1'b0;
      end else if (check) begin
        checked <= 1'b1;
        checked_need <= need;
      end else if (act) begin
        checked <= 1'b0;
      end
      if (set_fixed) begin
        fixed <= fixed_value;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_final) begin
      final_block <= bits[0];
    end
    if (set_stored) begin
      stored_left <= bits[15:0];
    end else if (state == H_STORED_DATA && act) begin
      stored_left <= stored_left - 16'd1;
    end
    if (set_header) begin
      literal_total <= {4'd0, bits[4:0]} + 9'd257;
      all_total <= {4'd0, bits[4:0]} + {4'd0, bits[9:5]} + 9'd258;
      cl_last <= {1'b0, bits[13:10]} + 5'd3;
    end
  end

  // Length half of a copy, kept from the literal/length step for the distance step
  dpi_clock_gate length_gate (
    .clk       (clk),
    .enable    (state == H_LITLEN && act),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (length_clock)
  );

  always_ff @(posedge length_clock) begin
    length_symbol <= code_symbol;
    length_extra_count <= code_extra[2:0];
    length_bits <= bits[27:0];
    length_code_length <= code_length;
  end

  // The window and the code length are kept whole, so the shift to the extra bits after the code
  // is made from registers in the next cycle
  assign length_extra_value = 13'(length_bits >> length_code_length) & low_mask({1'b0, length_extra_count});

  // Code-length code registers
  always_ff @(posedge clk) begin
    if (cl_clear) begin
      cl_index <= 5'd0;
      for (int s = 0; s < 19; s++) begin
        cl_length[s] <= 3'd0;
      end
      for (int l = 1; l <= 7; l++) begin
        cl_count[l] <= 5'd0;
      end
    end else if (cl_write) begin
      cl_index <= cl_index == cl_last ? 5'd0 : cl_index + 5'd1;
      for (int i = 0; i < 19; i++) begin
        if (cl_index == 5'(i)) begin
          cl_length[CL_ORDER[i]] <= bits[2:0];
        end
      end
      for (int l = 1; l <= 7; l++) begin
        if (bits[2:0] == 3'(l)) begin
          cl_count[l] <= cl_count[l] + 5'd1;
        end
      end
    end else if (cl_assign) begin
      cl_index <= cl_index + 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == H_CL_CODES) begin
      for (int l = 1; l <= 7; l++) begin
        cl_next[l] <= cl_first[l];
      end
    end else if (cl_assign) begin
      for (int l = 1; l <= 7; l++) begin
        if (assign_size == 3'(l)) begin
          cl_next[l] <= cl_next[l] + 7'd1;
        end
      end
    end
  end

  // Code-length codes are kept bit-reversed, first stream bit in bit 0
  always_comb begin
    logic [6:0] code;
    logic [6:0] mirror;
    assign_size = 3'd0;
    for (int s = 0; s < 19; s++) begin
      if (cl_index == 5'(s)) begin
        assign_size = cl_length[s];
      end
    end
    code = 7'd0;
    for (int l = 1; l <= 7; l++) begin
      if (assign_size == 3'(l)) begin
        code = cl_next[l];
      end
    end
    for (int b = 0; b < 7; b++) begin
      mirror[b] = code[6 - b];
    end
    assign_code = mirror >> (3'd7 - assign_size);
  end

  always_ff @(posedge clk) begin
    if (cl_assign) begin
      for (int s = 0; s < 19; s++) begin
        if (cl_index == 5'(s)) begin
          cl_code[s] <= assign_code;
        end
      end
    end
  end

  // Lengths, repeats and the delay line
  always_ff @(posedge clk) begin
    if (start_lengths) begin
      position <= 9'd0;
      lengths_left <= all_total;
      repeat_left <= 8'd0;
      previous_length <= 4'd0;
    end else if (push) begin
      position <= position + push_amount;
      lengths_left <= lengths_left - push_amount;
      previous_length <= push_value;
      if (set_repeat) begin
        repeat_left <= cl_repeat - 8'd1;
        repeat_value <= push_value;
      end else begin
        repeat_left <= repeat_left - push_amount[7:0];
      end
    end
  end

  // Four repeats in one push, if the four lengths go into one delay line and count toward one
  // alphabet. This and the line selects below are kept free of the window decode, because they
  // fan out to every stage of the delay lines.
  assign region_four = repeat_value == 4'd0 || position >= literal_total || position + 9'd4 <= literal_total;
  assign push_four = state == H_LENGTHS && !blocked && repeat_left >= 8'd4 && (position <= 9'd252 || position[8])
                   && region_four;
  assign push_amount = push_four ? 9'd4 : 9'd1;

  // Counting follows the pushes by one cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      count_valid <= 1'b0;
    end else begin
      count_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      count_value <= push_value;
      count_amount <= push_four ? 3'd4 : 3'd1;
      if (position[8] == 1'b0) begin
        count_kind <= COUNT_LITERAL;
      end else if (position < literal_total) begin
        count_kind <= COUNT_OTHER;
      end else begin
        count_kind <= COUNT_DISTANCE;
      end
    end
  end

  assign pass_compute = pass_active && pass_step != 4'd0;
  assign pass_read = pass_active && pass_step != 4'd15;

  // Literal delay line. Nothing leaves it while the literal lengths arrive, because it is exactly
  // as deep as the literal alphabet. It drains once the last literal length has been counted, four
  // zero lengths at a time or one literal a cycle.
  assign literal_push = push && !position[8];
  assign literal_ready = (state == H_LENGTHS || state == H_SORT) && position[8] && !literals_placed
                      && !(count_valid && count_kind == COUNT_LITERAL);
  assign literal_length = literal_exits[3:0];
  assign literal_four = literal_exits == 16'd0 && literal_shifts + 10'd4 <= 10'(2 * LITERAL_DELAY);
  assign literal_shift = literal_push || literal_ready;
  assign literals_placed = literal_shifts == 10'(2 * LITERAL_DELAY);
  assign place_literal = literal_ready && !literal_four && literal_length != 4'd0;

  dpi_huffman_delay #(.DEPTH(LITERAL_DELAY)) literal_delay (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .shift          (literal_shift),
    .shift_four     (position[8] ? literal_four : push_four),
    .length_in      (position[8] ? 4'd0 : push_value),
    .length_four_in (position[8] ? 4'd0 : repeat_value),
    .length_out     (literal_exits)
  );

  always_ff @(posedge clk) begin
    if (start_lengths) begin
      literal_shifts <= 10'd0;
    end else if (literal_shift) begin
      literal_shifts <= literal_shifts + (position[8] ? (literal_four ? 10'd4 : 10'd1) : 10'(push_amount));
    end
  end

  // Delay line of the length and distance symbols. It holds up to 60 lengths, so its head shows
  // stale stages of the last block until as many shifts have passed, and those are skipped. A
  // symbol waits at the head until the pass has given its first code.
  always_comb begin
    other_clear = 1'b1;
    for (int j = 0; j < 4; j++) begin
      if (other_shifts >= 8'(OTHER_DELAY - j) && other_exits[4*j +: 4] != 4'd0) begin
        other_clear = 1'b0;
      end
    end
  end

  assign other_push = push && position[8];
  assign other_length = other_exits[3:0];
  assign other_end = 8'(all_total - 9'(256 - OTHER_DELAY));
  assign other_four = other_clear && other_shifts + 8'd4 <= other_end;
  assign other_stall = other_shifts >= 8'(OTHER_DELAY) && other_length != 4'd0 && !pass_done;
  assign other_shift = other_push || (state == H_SORT && !others_placed && !other_stall);
  assign other_exiting = state == H_SORT && other_shift && !other_four && other_shifts >= 8'(OTHER_DELAY)
                      && other_length != 4'd0;
  assign other_symbol = 10'(other_shifts) + 10'(256 - OTHER_DELAY);
  assign others_placed = other_shifts == other_end;
  assign exit_distance = other_symbol >= {1'b0, literal_total};
  assign place_other = other_exiting && !exit_distance;
  assign place_distance = other_exiting && exit_distance;

  dpi_huffman_delay #(.DEPTH(OTHER_DELAY)) other_delay (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .shift          (other_shift),
    .shift_four     (state == H_LENGTHS ? push_four : other_four),
    .length_in      (state == H_LENGTHS ? push_value : 4'd0),
    .length_four_in (state == H_LENGTHS ? repeat_value : 4'd0),
    .length_out     (other_exits)
  );

  always_ff @(posedge clk) begin
    if (start_lengths) begin
      other_shifts <= 8'd0;
    end else if (other_shift) begin
      other_shifts <= other_shifts + (state == H_LENGTHS ? push_amount[7:0] : other_four ? 8'd4 : 8'd1);
    end
  end

  // Limits pass, started once all lengths are in. Step 0 only reads the values of step 1.
  always_ff @(posedge clk) begin
    if (rst || start_lengths) begin
      pass_active <= 1'b0;
      pass_step <= 4'd0;
      pass_done <= 1'b0;
    end else if (pass_active) begin
      pass_step <= pass_step + 4'd1;
      if (pass_step == 4'd15) begin
        pass_active <= 1'b0;
        pass_done <= 1'b1;
      end
    end else if (state == H_SORT && !pass_done) begin
      pass_step <= 4'd0;
      pass_active <= 1'b1;
    end
  end

  // Symbol table, sorted literals in and literal bytes out. The read address is registered, so a
  // literal's byte comes out two cycles after its code was decoded.
  always_ff @(posedge clk) begin
    read_address <= table_index;
  end

  assign sram_write = place_literal;
  assign sram_enable = sram_write || (result_valid && result_literal && result_from_table);
  assign sram_address = sram_write ? literal_position : read_address;

  dpi_sram_256x32 symbol_table (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({24'd0, literal_shifts[7:0]}),
    .read_data  (sram_read_data)
  );

  // Result of the last step
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= record;
    end
  end

  dpi_clock_gate result_gate (
    .clk       (clk),
    .enable    (record),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result_fault <= record_fault;
    result_literal <= record_literal;
    result_copy <= record_copy;
    result_end <= record_end;
    result_from_table <= state == H_LITLEN && !fixed;
    result_byte <= record_byte;
    result_code <= fault_code;
    result_length <= length_base(length_symbol) + {4'd0, length_extra_value[4:0]};
    result_distance <= distance_symbol;
    result_bits <= bits[27:0];
    result_code_length <= distance_length;
  end

  assign distance_value = distance_base(result_distance)
                        + {3'd0, 13'(result_bits >> result_code_length)
                                 & low_mask(distance_extra(result_distance))};

  // Command of each result
  always_ff @(posedge clk) begin
    if (rst || flush) begin
      token_valid <= 1'b0;
    end else begin
      token_valid <= result_valid && (result_fault || result_literal || result_copy);
    end
  end

  dpi_clock_gate token_gate (
    .clk       (clk),
    .enable    (result_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (token_clock)
  );

  always_ff @(posedge token_clock) begin
    token_from_table <= result_literal && result_from_table;
    if (result_literal) begin
      token_word <= {CMD_LIT, 29'd0, result_byte};
    end else if (result_copy) begin
      token_word <= {CMD_COPY, 12'd0, distance_value, result_length};
    end else begin
      token_word <= {CMD_ERROR, 29'd0, result_code};
    end
  end

  // Command queue, taking aligner events only while no block is being decoded
  assign event_ready = !result_valid && !token_valid && queue_count != 3'(QUEUE_DEPTH)
                    && state == H_IDLE && !flush;
  assign queue_push = token_valid || (event_valid && event_ready);
  assign queue_word = !token_valid ? event_data
                    : token_from_table ? {CMD_LIT, 29'd0, sram_read_data[7:0]} : token_word;
  assign queue_pop = cmd_valid && cmd_ready;

  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : g_queue
    logic entry_clock;
    logic [39:0] entry;

    dpi_clock_gate entry_gate (
      .clk       (clk),
      .enable    (queue_push && queue_write == 2'(e)),
      .rst       (rst),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= queue_word;
    end

    assign queue[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst || flush) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_write <= queue_write + 2'd1;
      end
      if (queue_pop) begin
        queue_read <= queue_read + 2'd1;
      end
      queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
    end
  end

  assign cmd_valid = queue_count != 3'd0;
  assign cmd_data = queue[queue_read];

  assign decoder_idle = aligner_idle && state == H_IDLE && !result_valid && !token_valid
                     && queue_count == 3'd0;

endmodule
