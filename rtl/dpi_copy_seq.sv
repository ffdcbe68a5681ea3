// The copy sequencer turns decoder commands into DFA steps, window writes and match candidates.
// Literals and the head bytes of a copy go through the DFA one a cycle in three stages (window
// read, class lookup, step), and each head byte's new state is compared with the tag stored beside
// its source byte. Once the state before a head byte agrees, the rest of the copy moves eight
// entries a cycle with the stored tags and the DFA loads the last one. Distances below 8 move d
// entries, then 2d and so on, so a move only reads entries that are already written.
module dpi_copy_seq
  import dpi_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Decoder side
  input  logic         cmd_valid,
  input  logic [39:0]  cmd_data,
  output logic         cmd_ready,
  output logic         abort_valid,
  output logic         abort_parity,
  output logic         backend_idle,

  // DFA
  output logic         dfa_enable,
  output logic         dfa_load,
  output logic [7:0]   dfa_load_state,
  output logic         dfa_lookup_valid,
  output logic [7:0]   dfa_lookup_byte,
  output logic         dfa_step,
  input  logic [7:0]   dfa_next_state,
  input  logic [7:0]   dfa_state,
  input  logic         dfa_parity_error,

  // Window
  output logic         window_start,
  output logic         window_read_valid,
  output logic [13:0]  window_read_source,
  output logic [2:0]   window_read_rotate,
  output logic         window_hold,
  input  logic [127:0] window_read_lanes,
  input  logic         window_read_missing,
  output logic         window_write_valid,
  output logic         window_write_chunk,
  output logic [15:0]  window_write_entry,
  output logic [3:0]   window_write_count,
  input  logic         window_queue_full,
  input  logic         window_idle,

  // Match reporter
  output logic         report_valid,
  output logic         report_final,
  output logic [7:0]   report_mask,
  output logic [31:0]  report_position,
  output logic [63:0]  report_states,
  output logic [15:0]  report_tag,
  output logic [3:0]   report_kind,
  output logic [7:0]   report_code,
  input  logic         report_ready,
  input  logic         report_idle
);

  localparam logic [2:0] CMD_START = 3'd0;
  localparam logic [2:0] CMD_LIT = 3'd1;
  localparam logic [2:0] CMD_COPY = 3'd2;
  localparam logic [2:0] CMD_END = 3'd3;
  localparam int QUEUE_DEPTH = 16;

  // Command queue
  logic [39:0] queue_data [QUEUE_DEPTH];
  logic [3:0]  queue_head;
  logic [3:0]  queue_tail;
  logic [4:0]  queue_count;
  logic        queue_push;
  logic        queue_pop;

  // Command at the issue stage
  logic        current_valid;
  logic [39:0] current;
  logic        current_pop;
  logic        current_load;

  assign cmd_ready = (queue_count != 5'(QUEUE_DEPTH));
  assign current_load = ~current_valid | current_pop;
  assign queue_pop = current_load & (queue_count != 5'd0);
  assign queue_push = cmd_valid & cmd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
      current_valid <= 1'b0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 4'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 4'd1;
      end
      queue_count <= queue_count + 5'(queue_push) - 5'(queue_pop);
      if (current_load) begin
        current_valid <= (queue_count != 5'd0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_data[queue_tail] <= cmd_data;
    end
    if (queue_pop) begin
      current <= queue_data[queue_head];
    end
  end

  // Command fields
  logic [2:0]  current_kind;
  logic [8:0]  copy_length;
  logic [15:0] copy_distance;

  assign current_kind = current[39:37];
  assign copy_length = current[8:0];
  assign copy_distance = current[24:9];

  // Stream state
  logic        stream_active;
  logic [15:0] stream_tag;
  logic        stream_parity;
  logic [31:0] stream_count;

  // Copy state
  logic        copy_active;
  logic        copy_bulk;
  logic        copy_id;
  logic [31:0] copy_next;
  logic [13:0] copy_source;
  logic [8:0]  copy_left;
  logic [13:0] copy_distance_held;
  logic [1:0]  equal_seen;

  // Fetch stage
  logic        fetch_valid;
  logic        fetch_head;
  logic        fetch_id;
  logic        fetch_single;
  logic        fetch_first;
  logic [7:0]  fetch_byte;
  logic [31:0] fetch_position;
  logic [13:0] fetch_source;

  // Step stage
  logic        step_valid;
  logic        step_head;
  logic        step_id;
  logic [7:0]  step_byte;
  logic [7:0]  step_tag;
  logic        step_tag_is_state;
  logic        step_first;
  logic [7:0]  step_before_tag;
  logic [31:0] step_position;

  // Stage after the step
  logic        stepped_valid;
  logic        stepped_head;
  logic        stepped_id;
  logic        stepped_equal;
  logic [31:0] stepped_position;

  // Bulk move at the data stage
  logic        move_valid;
  logic [31:0] move_first;
  logic [13:0] move_source;
  logic [3:0]  move_count;
  logic [13:0] move_distance;

  // DFA load
  logic        load_pending;
  logic [7:0]  load_state;

  // Candidates and final records to the reporter
  logic        candidate_valid;
  logic        candidate_final;
  logic [7:0]  candidate_mask;
  logic [31:0] candidate_position;
  logic [63:0] candidate_states;
  logic [15:0] candidate_tag;
  logic [3:0]  candidate_kind;
  logic [7:0]  candidate_code;

  // Stalls come from registers only
  logic advance;

  assign advance = report_ready & ~window_queue_full & ~window_read_missing;

  // Parity fault of the byte stepped last, unless its copy already moves by tags
  logic fault_seen;
  logic parity_fault;

  assign fault_seen = stepped_valid & dfa_parity_error & ~(stepped_head & equal_seen[stepped_id]);
  assign parity_fault = advance & fault_seen;

  // Hand-over to a move at the head byte in the step stage, once the byte before it agrees. For the
  // first head byte of a copy, the state before the copy is compared with the tag before its source.
  logic before_equal;
  logic switch_bulk;

  always_comb begin
    if (step_first) begin
      before_equal = (dfa_state == step_before_tag);
    end else begin
      before_equal = stepped_valid & stepped_head & stepped_equal & (stepped_id == copy_id);
    end
  end

  assign switch_bulk = advance & ~parity_fault & copy_active & ~copy_bulk & before_equal
                     & step_valid & step_head & (step_id == copy_id)
                     & fetch_valid & fetch_head & (fetch_id == copy_id);

  // Move at the data stage. The sums for a hand-over and for a running move are both formed
  // before the late hand-over decision picks one.
  logic        move_now;
  logic        move_more;
  logic [31:0] now_first;
  logic [3:0]  now_count;
  logic [13:0] next_distance;
  logic [13:0] next_source;
  logic [3:0]  next_count;
  logic [31:0] next_first;
  logic [8:0]  next_left;

  function automatic logic [3:0] chunk_size(input logic [13:0] distance, input logic [8:0] left);
    logic [8:0] limit;
    limit = (distance < 14'd8) ? 9'(distance) : 9'd8;
    return (left < limit) ? 4'(left) : 4'(limit);
  endfunction

  logic        short_distance;
  logic [3:0]  switch_count;
  logic [8:0]  switch_after;
  logic [13:0] switch_distance;
  logic [13:0] switch_source;
  logic [3:0]  switch_next_count;
  logic [31:0] switch_next_first;
  logic [8:0]  switch_next_left;
  logic        move_short;
  logic [13:0] move_next_distance;
  logic [13:0] move_next_source;
  logic [3:0]  move_next_count;
  logic [31:0] move_next_first;
  logic [8:0]  move_next_left;
  logic        switch_more;

  assign short_distance = (copy_distance_held < 14'd8);
  assign switch_more = (copy_left >= 9'd7) | (short_distance & (copy_left + 9'd2 > 9'(copy_distance_held)));
  assign switch_count = chunk_size(copy_distance_held, copy_left + 9'd2);
  assign switch_after = copy_left + 9'd2 - 9'(switch_count);
  assign switch_distance = short_distance ? {copy_distance_held[12:0], 1'b0} : copy_distance_held;
  assign switch_source = short_distance ? fetch_source : fetch_source + 14'(switch_count);
  assign switch_next_count = chunk_size(switch_distance, switch_after);
  assign switch_next_first = step_position + 32'(switch_count);
  assign switch_next_left = switch_after - 9'(switch_next_count);

  assign move_short = (move_distance < 14'd8);
  assign move_next_distance = move_short ? {move_distance[12:0], 1'b0} : move_distance;
  assign move_next_source = move_short ? move_source : move_source + 14'(move_count);
  assign move_next_count = chunk_size(move_next_distance, copy_left);
  assign move_next_first = move_first + 32'(move_count);
  assign move_next_left = copy_left - 9'(move_next_count);

  always_comb begin
    move_now = advance & ~parity_fault & (switch_bulk | move_valid);
    if (switch_bulk) begin
      move_more = switch_more;
      now_first = step_position;
      now_count = switch_count;
      next_distance = switch_distance;
      next_source = switch_source;
      next_count = switch_next_count;
      next_first = switch_next_first;
      next_left = switch_next_left;
    end else begin
      move_more = move_valid & (copy_left != 9'd0);
      now_first = move_first;
      now_count = move_count;
      next_distance = move_next_distance;
      next_source = move_next_source;
      next_count = move_next_count;
      next_first = move_next_first;
      next_left = move_next_left;
    end
    move_more = move_more & move_now;
  end

  // Window lanes
  logic [7:0] lane_byte [8];
  logic [7:0] lane_tag [8];
  logic [2:0] last_lane;
  logic [7:0] move_mask;

  for (genvar lane = 0; lane < 8; lane++) begin : lanes
    logic [2:0] offset;

    assign lane_byte[lane] = window_read_lanes[16*lane +: 8];
    assign lane_tag[lane] = window_read_lanes[16*lane+8 +: 8];
    assign offset = 3'(lane) - now_first[2:0];
    assign move_mask[lane] = ({1'b0, offset} < now_count);
  end

  assign last_lane = switch_bulk ? step_position[2:0] + 3'(switch_count - 4'd1) : move_first[2:0] + 3'(move_count - 4'd1);

  // Step stage. A head byte that a move overtakes still steps the DFA, because its class-map row
  // was read and a parity fault on it must still end the stream.
  logic       step_now;
  logic       step_write;
  logic [7:0] compare_tag;

  assign step_now = advance & step_valid & ~parity_fault;
  assign step_write = step_now & ~switch_bulk;
  assign compare_tag = step_tag_is_state ? dfa_state : step_tag;

  // Fetch stage: head bytes come from the window, or from the step stage at distance 1
  logic       fetch_keep;
  logic       fetch_forward;
  logic [7:0] fetched_byte;
  logic [7:0] fetched_tag;

  assign fetch_keep = fetch_valid & ~parity_fault & ~switch_bulk;
  assign fetch_forward = fetch_single & step_valid;
  assign fetched_tag = lane_tag[fetch_position[2:0]];

  always_comb begin
    if (!fetch_head) begin
      fetched_byte = fetch_byte;
    end else if (fetch_forward) begin
      fetched_byte = step_byte;
    end else begin
      fetched_byte = lane_byte[fetch_position[2:0]];
    end
  end

  // Issue stage
  logic        issue_free;
  logic        drained;
  logic        take_start;
  logic        take_literal;
  logic        take_copy;
  logic        take_final;
  logic        issue_head;
  logic        punt;
  logic        distance_error;
  logic [3:0]  final_kind;
  logic [7:0]  final_code;
  logic [31:0] head_position;
  logic [13:0] head_source;
  logic [13:0] head_distance;

  assign drained = ~copy_active & ~move_valid & ~fetch_valid & ~step_valid & ~stepped_valid;
  assign issue_free = advance & ~parity_fault & ~move_more & ~(copy_active & ~move_now);

  logic [31:0] count_after_literal;
  logic [31:0] count_after_copy;

  assign count_after_literal = stream_count + 32'd1;
  assign count_after_copy = stream_count + 32'(copy_length);
  assign punt = (copy_distance > 16'(MAX_DISTANCE));
  assign distance_error = (stream_count[31:14] == 18'd0) & (copy_distance[13:0] > stream_count[13:0]);

  always_comb begin
    take_start = 1'b0;
    take_literal = 1'b0;
    take_copy = 1'b0;
    take_final = 1'b0;
    current_pop = 1'b0;
    final_kind = REC_ERROR;
    final_code = 8'd0;
    if (issue_free && current_valid) begin
      if (current_kind == CMD_START) begin
        take_start = drained & window_idle;
        current_pop = take_start;
      end else if (!stream_active) begin
        current_pop = 1'b1;
      end else if (current_kind == CMD_LIT) begin
        take_literal = 1'b1;
        current_pop = 1'b1;
      end else if (current_kind == CMD_COPY && !punt && !distance_error) begin
        take_copy = 1'b1;
        current_pop = 1'b1;
      end else begin
        take_final = drained;
        current_pop = drained;
        if (current_kind == CMD_COPY) begin
          final_kind = punt ? REC_PUNT : REC_ERROR;
          final_code = punt ? 8'd0 : ERR_DISTANCE;
        end else if (current_kind == CMD_END) begin
          final_kind = (current[31:0] == stream_count) ? REC_END : REC_ERROR;
          final_code = (current[31:0] == stream_count) ? 8'd0 : ERR_ISIZE;
        end else begin
          final_code = current[7:0];
        end
      end
    end
  end

  // A head byte is issued for a running copy in head mode, or as the first byte of a new copy
  assign issue_head = (advance & ~parity_fault & copy_active & ~copy_bulk & ~switch_bulk) | take_copy;
  assign head_position = take_copy ? stream_count : copy_next;
  assign head_source = take_copy ? 14'(stream_count - 32'd1 - 32'(copy_distance)) : copy_source;
  assign head_distance = take_copy ? copy_distance[13:0] : copy_distance_held;

  // Window requests
  assign window_hold = ~advance;
  assign window_read_valid = issue_head | move_more;
  assign window_read_source = move_more ? next_source : head_source;
  assign window_read_rotate = move_more ? next_distance[2:0] : head_distance[2:0];
  assign window_start = take_start;
  assign window_write_valid = step_write | move_now;
  assign window_write_chunk = move_now;
  assign window_write_entry = {dfa_next_state, step_byte};
  assign window_write_count = move_now ? now_count : 4'd1;

  // DFA controls
  assign dfa_enable = stream_active;
  assign dfa_step = step_now;
  assign dfa_load = load_pending;
  assign dfa_load_state = load_state;
  assign dfa_lookup_valid = advance ? fetch_keep : step_valid;
  assign dfa_lookup_byte = advance ? fetched_byte : step_byte;

  // Stream and copy registers
  always_ff @(posedge clk) begin
    if (rst) begin
      stream_active <= 1'b0;
      copy_active <= 1'b0;
      copy_bulk <= 1'b0;
      copy_id <= 1'b0;
      equal_seen <= '0;
      move_valid <= 1'b0;
      load_pending <= 1'b0;
      abort_valid <= 1'b0;
    end else begin
      abort_valid <= 1'b0;
      if (load_pending && !step_now) begin
        load_pending <= 1'b0;
      end
      if (advance && stepped_valid && stepped_head && stepped_equal) begin
        equal_seen[stepped_id] <= 1'b1;
      end
      if (parity_fault) begin
        stream_active <= 1'b0;
        copy_active <= 1'b0;
        copy_bulk <= 1'b0;
        move_valid <= 1'b0;
        abort_valid <= 1'b1;
      end else if (advance) begin
        move_valid <= move_more;
        if (move_now) begin
          copy_bulk <= move_more;
          copy_active <= move_more;
          if (!move_more) begin
            load_pending <= 1'b1;
          end
        end else if (issue_head && !take_copy && copy_left == 9'd1) begin
          copy_active <= 1'b0;
        end
        if (take_start) begin
          stream_active <= 1'b1;
          load_pending <= 1'b1;
        end
        if (take_copy) begin
          copy_active <= 1'b1;
          copy_bulk <= 1'b0;
          copy_id <= ~copy_id;
          equal_seen[~copy_id] <= 1'b0;
        end
        if (take_final) begin
          stream_active <= 1'b0;
          abort_valid <= (current_kind == CMD_COPY) | (current_kind == CMD_END && final_kind == REC_ERROR);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance && !parity_fault) begin
      if (take_start) begin
        stream_tag <= current[15:0];
        stream_parity <= current[16];
        stream_count <= '0;
        load_state <= '0;
      end
      if (take_literal) begin
        stream_count <= count_after_literal;
      end
      if (take_copy) begin
        stream_count <= count_after_copy;
        copy_next <= stream_count + 32'd1;
        copy_source <= 14'(stream_count - 32'(copy_distance));
        copy_left <= copy_length - 9'd1;
        copy_distance_held <= copy_distance[13:0];
      end else if (issue_head) begin
        copy_next <= copy_next + 32'd1;
        copy_source <= copy_source + 14'd1;
        copy_left <= copy_left - 9'd1;
      end
      if (move_more) begin
        copy_left <= next_left;
        move_first <= next_first;
        move_source <= next_source;
        move_count <= next_count;
        move_distance <= next_distance;
      end
      if (move_now) begin
        load_state <= lane_tag[last_lane];
      end
    end
    if (take_final || parity_fault) begin
      abort_parity <= stream_parity;
    end
  end

  // Fetch, step and stepped stages
  always_ff @(posedge clk) begin
    if (rst) begin
      fetch_valid <= 1'b0;
      step_valid <= 1'b0;
      stepped_valid <= 1'b0;
    end else if (parity_fault) begin
      fetch_valid <= 1'b0;
      step_valid <= 1'b0;
      stepped_valid <= 1'b0;
    end else if (advance) begin
      fetch_valid <= take_literal | issue_head;
      step_valid <= fetch_keep;
      stepped_valid <= step_now;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      fetch_head <= issue_head;
      fetch_id <= take_copy ? ~copy_id : copy_id;
      fetch_single <= (head_distance == 14'd1);
      fetch_first <= take_copy & (stream_count != 32'(copy_distance));
      fetch_byte <= current[7:0];
      fetch_position <= take_literal ? stream_count : head_position;
      fetch_source <= head_source;
      step_head <= fetch_head;
      step_id <= fetch_id;
      step_byte <= fetched_byte;
      step_tag <= fetched_tag;
      step_tag_is_state <= fetch_forward;
      step_first <= fetch_first & fetch_keep;
      step_before_tag <= lane_tag[fetch_position[2:0] - 3'd1];
      step_position <= fetch_position;
      stepped_head <= step_head;
      stepped_id <= step_id;
      stepped_equal <= (dfa_next_state == compare_tag);
      stepped_position <= step_position;
    end
  end

  // Candidate register
  always_ff @(posedge clk) begin
    if (rst) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= step_write | move_now | take_final | parity_fault;
    end
  end

  always_ff @(posedge clk) begin
    candidate_final <= take_final | parity_fault;
    candidate_tag <= stream_tag;
    candidate_kind <= final_kind;
    candidate_code <= parity_fault ? ERR_PARITY : final_code;
    if (parity_fault) begin
      candidate_position <= stepped_position;
    end else if (take_final) begin
      candidate_position <= stream_count;
    end else if (move_now) begin
      candidate_position <= now_first;
    end else begin
      candidate_position <= step_position;
    end
    if (move_now) begin
      candidate_mask <= move_mask;
      for (int lane = 0; lane < 8; lane++) begin
        candidate_states[8*lane +: 8] <= lane_tag[lane];
      end
    end else begin
      candidate_mask <= 8'd1 << step_position[2:0];
      candidate_states <= {8{dfa_next_state}};
    end
  end

  // The stepped byte's candidate is dropped when its parity failed, stalled or not
  assign report_valid = candidate_valid & ~fault_seen;
  assign report_final = candidate_final;
  assign report_mask = candidate_mask;
  assign report_position = candidate_position;
  assign report_states = candidate_states;
  assign report_tag = candidate_tag;
  assign report_kind = candidate_kind;
  assign report_code = candidate_code;

  // Idle once no stream is open and every record has left. Every term is a register, so a command
  // that has just entered the queue already counts as work.
  assign backend_idle = ~stream_active & ~current_valid & (queue_count == 5'd0) & ~candidate_valid & report_idle;

endmodule
