// Bit aligner: link beats to a bit window, gzip framing, header and trailer
//
// Up to three link beats wait in slots, and a 64-bit register holds the bits from the current
// offset on. The bits consumed in a cycle are registered as pending and applied in the next
// cycle, when the 32-bit window is taken past them, so the block decoder's late bit count ends
// in one register. The stream state machine parses the gzip header, hands the window to
// dpi_huffman for the blocks, then reads the trailer and decides how the stream ends.
module dpi_bit_aligner (
  input  logic        clk,
  input  logic        rst,

  input  logic        beat_valid,
  input  logic        beat_sop,
  input  logic        beat_eop,
  input  logic [2:0]  beat_bytes,
  input  logic [63:0] beat_data,
  output logic        beat_ready,

  input  logic        start_allowed,
  input  logic        abort_valid,
  input  logic        abort_parity,

  output logic [31:0] window,
  output logic [5:0]  window_bits,
  output logic        window_full,
  output logic        window_last,
  output logic [2:0]  bit_phase,
  output logic [7:0]  short_code,
  output logic        block_start,
  input  logic [5:0]  block_consume,
  input  logic        block_done,
  input  logic        block_fail,
  output logic        flush,

  output logic        event_valid,
  output logic [39:0] event_data,
  input  logic        event_ready,
  output logic        idle
);

  import dpi_pkg::*;

  typedef enum logic [4:0] {
    S_IDLE,
    S_START,
    S_ID,
    S_SKIP,
    S_SKIP_REST,
    S_XLEN,
    S_EXTRA,
    S_NAME,
    S_COMMENT,
    S_HCRC,
    S_BLOCKS,
    S_ALIGN,
    S_CRC,
    S_ISIZE,
    S_TAIL,
    S_EVENT,
    S_DRAIN
  } state_t;

  state_t state;
  state_t state_next;

  // Slots and window
  logic [63:0] slot_data [3];
  logic [1:0]  slot_count;
  logic [7:0]  total_bits;
  logic        ended;
  logic [5:0]  offset;
  logic [63:0] held;
  logic [6:0]  held_bits;
  logic [5:0]  pending;

  // Stream
  logic        parity;
  logic [4:1]  flags;
  logic [15:0] extra_left;
  logic [31:0] isize;
  logic [39:0] event_word;

  // Per-cycle decisions
  logic [5:0]  consume;
  logic        load;
  logic        pop_other;
  logic        clear;
  logic        in_stream;
  logic        cut;
  logic        final_data;
  logic        window_ready;
  logic        emit;
  logic [39:0] emit_word;
  logic        finish;
  logic        stream_over;
  logic        block_ended;
  logic        block_failed;
  logic        set_flags;
  logic        set_extra;
  logic        set_isize;
  logic        extra_taken;

  logic [191:0] source;
  logic [7:0]   available;
  logic [7:0]   remaining;
  logic [7:0]   left_after;
  logic [6:0]   view_bits;
  logic [6:0]   offset_sum;
  logic         drop;
  logic [63:0]  beat_masked;
  logic [6:0]   beat_bit_count;
  logic [1:0]   load_slot;

  // Header fields
  logic [7:0]  byte0;
  logic [7:0]  byte1;
  logic [7:0]  byte2;
  logic [7:0]  byte3;
  logic [3:0]  have_byte;
  logic [3:0]  zero_byte;
  logic [15:0] extra_step;
  logic [5:0]  extra_bits;
  logic [7:0]  header_fault;
  logic        header_bad;
  logic [1:0]  first_zero;
  logic        found_zero;
  logic        trailing;

  assign byte0 = window[7:0];
  assign byte1 = window[15:8];
  assign byte2 = window[23:16];
  assign byte3 = window[31:24];

  assign in_stream = state != S_IDLE && state != S_DRAIN;
  assign cut = in_stream && beat_valid && beat_sop && !ended;
  assign final_data = ended || cut;

  // Window past the pending bits
  assign window = 32'(held >> pending);
  assign view_bits = held_bits - {1'b0, pending};
  assign available = total_bits - {2'b00, offset};
  assign remaining = available - {2'b00, pending};
  assign window_bits = view_bits[5:0];
  assign window_full = view_bits >= 7'd32;
  assign window_last = final_data && !window_full && {1'b0, held_bits} == available;
  assign window_ready = window_full || window_last;
  assign bit_phase = offset[2:0] + pending[2:0];
  assign short_code = cut ? ERR_CUT : ERR_TRUNCATED;
  assign idle = state == S_IDLE;
  assign event_valid = state == S_EVENT || state == S_START;
  assign event_data = event_word;

  // Bytes present in the window, for the header's byte-wise checks
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      have_byte[i] = window_full || view_bits >= 7'(8 * (i + 1));
      zero_byte[i] = have_byte[i] && window[8*i +: 8] == 8'h00;
    end
  end

  // The first missing or wrong byte of ID1, ID2, CM and FLG decides
  always_comb begin
    header_bad = 1'b1;
    header_fault = ERR_GZIP_HEADER;
    if (!have_byte[0]) begin
      header_fault = short_code;
    end else if (byte0 != 8'h1f) begin
      header_fault = ERR_GZIP_HEADER;
    end else if (!have_byte[1]) begin
      header_fault = short_code;
    end else if (byte1 != 8'h8b) begin
      header_fault = ERR_GZIP_HEADER;
    end else if (!have_byte[2]) begin
      header_fault = short_code;
    end else if (byte2 != 8'h08) begin
      header_fault = ERR_GZIP_HEADER;
    end else if (!have_byte[3]) begin
      header_fault = short_code;
    end else if (byte3[7:5] != 3'b000) begin
      header_fault = ERR_GZIP_HEADER;
    end else begin
      header_bad = 1'b0;
    end
  end

  // Name and comment terminator
  always_comb begin
    found_zero = 1'b0;
    first_zero = 2'd0;
    for (int i = 3; i >= 0; i--) begin
      if (zero_byte[i]) begin
        found_zero = 1'b1;
        first_zero = 2'(i);
      end
    end
  end

  assign extra_step = extra_left > 16'd4 ? 16'd4 : extra_left;
  assign extra_bits = {extra_step[2:0], 3'b000};
  assign trailing = remaining != 8'd0;

  // Stream state machine
  always_comb begin
    state_next = state;
    consume = 6'd0;
    pop_other = 1'b0;
    emit = 1'b0;
    emit_word = event_word;
    finish = 1'b0;
    set_flags = 1'b0;
    set_extra = 1'b0;
    set_isize = 1'b0;
    extra_taken = 1'b0;
    flush = 1'b0;

    case (state)
      S_IDLE: begin
        if (beat_valid && beat_sop && start_allowed) begin
          pop_other = 1'b1;
          state_next = S_START;
        end else if (beat_valid && !beat_sop) begin
          pop_other = 1'b1;
        end
      end

      S_START: begin
        if (event_ready) begin
          state_next = S_ID;
        end
      end

      S_ID: begin
        if (window_ready) begin
          if (header_bad) begin
            emit = 1'b1;
            emit_word = {CMD_ERROR, 29'd0, header_fault};
          end else begin
            consume = 6'd32;
            set_flags = 1'b1;
            state_next = S_SKIP;
          end
        end
      end

      S_SKIP: begin
        if (window_full) begin
          consume = 6'd32;
          state_next = S_SKIP_REST;
        end else if (window_last) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, short_code};
        end
      end

      S_SKIP_REST: begin
        if (window_ready && have_byte[1]) begin
          consume = 6'd16;
          if (flags[2]) begin
            state_next = S_XLEN;
          end else if (flags[3]) begin
            state_next = S_NAME;
          end else if (flags[4]) begin
            state_next = S_COMMENT;
          end else if (flags[1]) begin
            state_next = S_HCRC;
          end else begin
            state_next = S_BLOCKS;
          end
        end else if (window_last) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, short_code};
        end
      end

      S_XLEN: begin
        if (window_ready && have_byte[1]) begin
          consume = 6'd16;
          set_extra = 1'b1;
          state_next = S_EXTRA;
        end else if (window_last) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, short_code};
        end
      end

      S_EXTRA: begin
        if (extra_left == 16'd0) begin
          if (flags[3]) begin
            state_next = S_NAME;
          end else if (flags[4]) begin
            state_next = S_COMMENT;
          end else if (flags[1]) begin
            state_next = S_HCRC;
          end else begin
            state_next = S_BLOCKS;
          end
        end else if (window_full || (window_last && window_bits >= extra_bits)) begin
          consume = extra_bits;
          extra_taken = 1'b1;
        end else if (window_last) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, short_code};
        end
      end

      S_NAME, S_COMMENT: begin
        if (window_ready && found_zero) begin
          consume = {3'(first_zero) + 3'd1, 3'b000};
          if (state == S_NAME && flags[4]) begin
            state_next = S_COMMENT;
          end else if (flags[1]) begin
            state_next = S_HCRC;
          end else begin
            state_next = S_BLOCKS;
          end
        end else if (window_full) begin
          consume = 6'd32;
        end else if (window_last) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, short_code};
        end
      end

      S_HCRC: begin
        if (window_ready && have_byte[1]) begin
          consume = 6'd16;
          state_next = S_BLOCKS;
        end else if (window_last) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, short_code};
        end
      end

      S_BLOCKS: begin
        consume = block_consume;
        if (block_failed) begin
          finish = 1'b1;
        end else if (block_ended) begin
          state_next = S_ALIGN;
        end
      end

      S_ALIGN: begin
        consume = {3'b000, 3'd0 - bit_phase};
        state_next = S_CRC;
      end

      S_CRC, S_ISIZE: begin
        if (window_ready && have_byte[3]) begin
          consume = 6'd32;
          set_isize = state == S_ISIZE;
          state_next = state == S_CRC ? S_ISIZE : S_TAIL;
        end else if (window_last) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, short_code};
        end
      end

      // Trailing bytes decide before ISIZE, which is compared only once the end beat has come
      S_TAIL: begin
        if (trailing) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, ERR_TRAILING};
        end else if (ended) begin
          emit = 1'b1;
          emit_word = {CMD_END, 5'd0, isize};
        end else if (cut) begin
          emit = 1'b1;
          emit_word = {CMD_ERROR, 29'd0, ERR_CUT};
        end
      end

      S_EVENT: begin
        if (event_ready) begin
          finish = 1'b1;
        end
      end

      S_DRAIN: begin
        if (beat_valid && beat_sop) begin
          state_next = S_IDLE;
        end else if (beat_valid) begin
          pop_other = 1'b1;
          if (beat_eop) begin
            state_next = S_IDLE;
          end
        end
      end

      default: begin
        state_next = S_IDLE;
      end
    endcase

    if (emit) begin
      state_next = S_EVENT;
    end

    if (finish) begin
      state_next = stream_over ? S_IDLE : S_DRAIN;
    end

    // A START still waiting to go out belongs to a new stream, so no abort can be meant for it
    if (abort_valid && abort_parity == parity && in_stream && state != S_START) begin
      flush = 1'b1;
      emit = 1'b0;
      consume = 6'd0;
      state_next = stream_over ? S_IDLE : S_DRAIN;
    end
  end

  assign clear = state_next == S_IDLE || state_next == S_DRAIN;

  // Link beats into the slots
  assign load = beat_valid && !beat_sop && in_stream && state != S_EVENT && !ended
             && slot_count != 2'd3;
  assign beat_ready = load || pop_other;
  assign stream_over = final_data || (load && beat_eop);

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      beat_masked[8*i +: 8] = (!beat_eop || 3'(i) <= beat_bytes) ? beat_data[8*i +: 8] : 8'h00;
    end
    beat_bit_count = beat_eop ? 7'({1'b0, beat_bytes, 3'b000}) + 7'd8 : 7'd64;
  end

  // Pending bits applied to the slots, all from registers
  assign source = {slot_data[2], slot_data[1], slot_data[0]};
  assign offset_sum = {1'b0, offset} + {1'b0, pending};
  assign drop = offset_sum[6];
  assign left_after = available - {2'b00, pending};
  assign load_slot = slot_count - {1'b0, drop};

  always_ff @(posedge clk) begin
    held <= 64'(source >> offset_sum);
  end

  always_ff @(posedge clk) begin
    if (rst || clear) begin
      held_bits <= 7'd0;
      pending <= 6'd0;
      offset <= 6'd0;
      total_bits <= 8'd0;
      slot_count <= 2'd0;
      ended <= 1'b0;
    end else begin
      held_bits <= left_after >= 8'd64 ? 7'd64 : left_after[6:0];
      pending <= consume;
      offset <= offset_sum[5:0];
      total_bits <= total_bits - (drop ? 8'd64 : 8'd0) + (load ? {1'b0, beat_bit_count} : 8'd0);
      slot_count <= slot_count - {1'b0, drop} + {1'b0, load};
      if (load && beat_eop) begin
        ended <= 1'b1;
      end
    end
  end

  // No reset on slot data, slot_count and total_bits tell what is valid
  always_ff @(posedge clk) begin
    if (drop) begin
      slot_data[0] <= slot_data[1];
      slot_data[1] <= slot_data[2];
    end
    if (load) begin
      slot_data[load_slot] <= beat_masked;
    end
  end

  // The block decoder's flags come late in the cycle, so we act on them one cycle later
  always_ff @(posedge clk) begin
    if (rst) begin
      block_start <= 1'b0;
      block_ended <= 1'b0;
      block_failed <= 1'b0;
    end else begin
      block_start <= state_next == S_BLOCKS && state != S_BLOCKS;
      block_ended <= block_done && !flush;
      block_failed <= block_fail && !flush;
    end
  end

  // Stream registers
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= S_IDLE;
      parity <= 1'b1;
      event_word <= '0;
    end else begin
      state <= state_next;
      if (state == S_IDLE && state_next == S_START) begin
        parity <= ~parity;
        event_word <= {CMD_START, 20'd0, ~parity, beat_data[15:0]};
      end
      if (emit) begin
        event_word <= emit_word;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (set_flags) begin
      flags <= byte3[4:1];
    end
    if (set_extra) begin
      extra_left <= {byte1, byte0};
    end else if (extra_taken) begin
      extra_left <= extra_left - extra_step;
    end
    if (set_isize) begin
      isize <= window[31:0];
    end
  end

endmodule
