// The match reporter turns window entries with accepting states into match records. Each push
// holds up to eight entries by destination lane, or a stream's final record, and accepting entries
// are kept as a group in offset order. The group at the head gives one record a cycle into a
// two-entry buffer that drives the result link.
module dpi_match_report
  import dpi_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic [7:0]  accept_base,

  // Candidates and final records, in stream order
  input  logic        push_valid,
  input  logic        push_final,
  input  logic [7:0]  push_mask,
  input  logic [31:0] push_position,
  input  logic [63:0] push_states,
  input  logic [15:0] push_tag,
  input  logic [3:0]  push_kind,
  input  logic [7:0]  push_code,
  output logic        push_ready,
  output logic        idle,

  // Result link
  output logic        rl_valid,
  output logic [63:0] rl_data,
  input  logic        rl_ready
);

  localparam int GROUP_DEPTH = 4;

  // The threshold only changes between streams, so a register copy keeps the ring node's wire
  // out of the accept check
  logic [7:0] threshold;

  always_ff @(posedge clk) begin
    threshold <= accept_base;
  end

  // Accept check, then offset order: bit k stands for position + k
  logic [7:0]  accepting;
  logic [7:0]  ordered_mask;
  logic [63:0] ordered_states;
  logic        keep;

  for (genvar lane = 0; lane < 8; lane++) begin : accept
    assign accepting[lane] = push_mask[lane] & (push_states[8*lane +: 8] >= threshold);
  end

  for (genvar step = 0; step < 8; step++) begin : order
    logic [2:0] lane;

    assign lane = push_position[2:0] + 3'(step);
    assign ordered_mask[step] = accepting[lane];
    assign ordered_states[8*step +: 8] = push_states[8*lane +: 8];
  end

  assign keep = push_valid & (push_final | (|accepting));

  // Group queue
  logic        group_final    [GROUP_DEPTH];
  logic [7:0]  group_mask     [GROUP_DEPTH];
  logic [31:0] group_position [GROUP_DEPTH];
  logic [63:0] group_states   [GROUP_DEPTH];
  logic [15:0] group_tag      [GROUP_DEPTH];
  logic [3:0]  group_kind     [GROUP_DEPTH];
  logic [7:0]  group_code     [GROUP_DEPTH];
  logic [1:0]  group_head;
  logic [1:0]  group_tail;
  logic [2:0]  group_count;

  // Group being reported
  logic        head_valid;
  logic        head_final;
  logic [7:0]  head_mask;
  logic [31:0] head_position;
  logic [63:0] head_states;
  logic [15:0] head_tag;
  logic [3:0]  head_kind;
  logic [7:0]  head_code;

  // Lowest accepting entry of the head group
  logic [2:0]  step;
  logic [7:0]  remaining_mask;

  always_comb begin
    step = 3'd0;
    for (int index = 7; index >= 0; index--) begin
      if (head_mask[index]) begin
        step = 3'(index);
      end
    end
  end

  assign remaining_mask = head_mask & (head_mask - 8'd1);

  logic [63:0] record;

  always_comb begin
    if (head_final) begin
      record = {head_kind, 4'd0, head_tag, head_code, head_position};
    end else begin
      record = {REC_MATCH, 4'd0, head_tag, head_states[8*step +: 8], head_position + 32'(step)};
    end
  end

  // Two-entry output buffer. The link reads the entry under a registered pointer, so rl_ready
  // reaches only the pointer and the count, not the 64 data registers.
  logic [63:0] output_data [2];
  logic        output_write;
  logic        output_read;
  logic [1:0]  output_count;
  logic        emit;
  logic        link_pop;
  logic        head_done;

  assign emit = head_valid & (output_count != 2'd2);
  assign head_done = emit & (head_final | (remaining_mask == 8'd0));
  assign link_pop = rl_valid & rl_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      output_count <= '0;
      output_write <= 1'b0;
      output_read <= 1'b0;
      rl_valid <= 1'b0;
    end else begin
      output_count <= output_count + 2'(emit) - 2'(link_pop);
      rl_valid <= (output_count + 2'(emit) - 2'(link_pop)) != 2'd0;
      if (emit) begin
        output_write <= ~output_write;
      end
      if (link_pop) begin
        output_read <= ~output_read;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (emit) begin
      output_data[output_write] <= record;
    end
  end

  assign rl_data = output_data[output_read];

  // Head register loads from the queue
  logic head_load;

  assign head_load = (~head_valid | head_done) & (group_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (~head_valid | head_done) begin
      head_valid <= (group_count != 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (head_load) begin
      head_final <= group_final[group_head];
      head_mask <= group_mask[group_head];
      head_position <= group_position[group_head];
      head_states <= group_states[group_head];
      head_tag <= group_tag[group_head];
      head_kind <= group_kind[group_head];
      head_code <= group_code[group_head];
    end else if (emit) begin
      head_mask <= remaining_mask;
    end
  end

  // Queue pointers. Ready leaves room for the push in flight and the one after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      group_head <= '0;
      group_tail <= '0;
      group_count <= '0;
      push_ready <= 1'b0;
    end else begin
      if (head_load) begin
        group_head <= group_head + 2'd1;
      end
      if (keep) begin
        group_tail <= group_tail + 2'd1;
      end
      group_count <= group_count + 3'(keep) - 3'(head_load);
      push_ready <= (group_count + 3'(keep) - 3'(head_load)) <= 3'(GROUP_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (keep) begin
      group_final[group_tail] <= push_final;
      group_mask[group_tail] <= ordered_mask;
      group_position[group_tail] <= push_position;
      group_states[group_tail] <= ordered_states;
      group_tag[group_tail] <= push_tag;
      group_kind[group_tail] <= push_kind;
      group_code[group_tail] <= push_code;
    end
  end

  assign idle = (group_count == 3'd0) & ~head_valid & (output_count == 2'd0);

endmodule
