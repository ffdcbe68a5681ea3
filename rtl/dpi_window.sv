// The window keeps the last 8,192 entries of {state, byte} in four banks of 256 words, and a read
// fetches the two consecutive words that hold eight source entries and rotates them to their
// destination lanes. Writes are gathered into whole words in the assembly register, and each
// finished word waits in its bank's write slot for a cycle in which no read uses that bank. Words
// still in the assembly register or a slot are read from there, matched on word index and wrap bit.
module dpi_window (
  input  logic         clk,
  input  logic         rst,
  input  logic         start,

  // Read request, one cycle ahead of its data
  input  logic         read_valid,
  input  logic [13:0]  read_source,
  input  logic [2:0]   read_rotate,
  input  logic         hold,

  // Read data by destination lane
  output logic [127:0] read_lanes,
  output logic         read_missing,

  // Writes at the write position
  input  logic         write_valid,
  input  logic         write_chunk,
  input  logic [15:0]  write_entry,
  input  logic [3:0]   write_count,
  output logic         queue_full,
  output logic         idle
);

  // Write position and assembly word
  logic [13:0]  write_position;
  logic [127:0] assembly;

  // One write slot for each bank
  logic [3:0]   slot_valid;
  logic [10:0]  slot_word [4];
  logic [127:0] slot_data [4];

  // Data-stage request
  logic        request_valid;
  logic [13:0] request_source;
  logic [2:0]  request_rotate;
  logic        request_issued;

  // Read issue
  logic        issue_valid;
  logic [13:0] issue_source;
  logic [10:0] issue_low_word;
  logic [10:0] issue_high_word;
  logic [3:0]  bank_read;
  logic [7:0]  bank_read_address [4];

  assign issue_valid = hold ? request_valid : read_valid;
  assign issue_source = hold ? request_source : read_source;
  assign issue_low_word = issue_source[13:3];
  assign issue_high_word = issue_low_word + 11'd1;

  for (genvar bank = 0; bank < 4; bank++) begin : read_select
    assign bank_read[bank] = issue_valid & ((issue_low_word[1:0] == 2'(bank)) | (issue_high_word[1:0] == 2'(bank)));
    assign bank_read_address[bank] = (issue_low_word[1:0] == 2'(bank)) ? issue_low_word[9:2] : issue_high_word[9:2];
  end

  // A slot retires when no read wants its bank. The slots of the word under assembly and of the
  // next word win over reads, because a word can only finish into an empty slot. The two banks of
  // a pair share one write-data bus, so the even bank goes first.
  logic [3:0]   retire;
  logic [3:0]   urgent;
  logic [127:0] pair_write_data [2];

  for (genvar bank = 0; bank < 4; bank++) begin : urgency
    assign urgent[bank] = (write_position[4:3] == 2'(bank)) | (write_position[4:3] + 2'd1 == 2'(bank));
  end

  for (genvar pair = 0; pair < 2; pair++) begin : retire_select
    logic even_ready;
    logic odd_ready;

    assign even_ready = slot_valid[2*pair] & (urgent[2*pair] | ~bank_read[2*pair]);
    assign odd_ready = slot_valid[2*pair+1] & (urgent[2*pair+1] | ~bank_read[2*pair+1]);
    assign retire[2*pair] = even_ready;
    assign retire[2*pair+1] = odd_ready & ~even_ready;
    assign pair_write_data[pair] = even_ready ? slot_data[2*pair] : slot_data[2*pair+1];
  end

  // Banks
  logic [127:0] bank_data [4];

  for (genvar bank = 0; bank < 4; bank++) begin : banks
    dpi_sram_256x128 u_bank (
      .clk        (clk),
      .enable     (bank_read[bank] | retire[bank]),
      .write      (retire[bank]),
      .address    (retire[bank] ? slot_word[bank][9:2] : bank_read_address[bank]),
      .write_data (pair_write_data[bank / 2]),
      .read_data  (bank_data[bank])
    );
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      request_valid <= 1'b0;
      request_issued <= 1'b0;
    end else begin
      if (!hold) begin
        request_valid <= read_valid;
      end
      request_issued <= issue_valid & ~(|(retire & bank_read));
    end
  end

  always_ff @(posedge clk) begin
    if (!hold) begin
      request_source <= read_source;
      request_rotate <= read_rotate;
    end
  end

  assign read_missing = request_valid & ~request_issued;

  // Data stage: source words and their places
  logic [10:0] low_word;
  logic [10:0] high_word;
  logic [2:0]  first_lane;

  assign low_word = request_source[13:3];
  assign high_word = low_word + 11'd1;
  assign first_lane = request_source[2:0];

  // Write bypass from the assembly word and the slots
  logic         low_hit;
  logic         high_hit;
  logic [127:0] low_bypass;
  logic [127:0] high_bypass;

  always_comb begin
    low_hit = (low_word == write_position[13:3]);
    high_hit = (high_word == write_position[13:3]);
    low_bypass = low_hit ? assembly : '0;
    high_bypass = high_hit ? assembly : '0;
    for (int slot = 0; slot < 4; slot++) begin
      if (slot_valid[slot] && slot_word[slot] == low_word) begin
        low_hit = 1'b1;
        low_bypass = low_bypass | slot_data[slot];
      end
      if (slot_valid[slot] && slot_word[slot] == high_word) begin
        high_hit = 1'b1;
        high_bypass = high_bypass | slot_data[slot];
      end
    end
  end

  // Source lanes below the first lane come from the high word
  logic [7:0]   lane_high;
  logic [7:0]   lane_odd;
  logic [7:0]   lane_upper_pair;
  logic [7:0]   lane_bypass;
  logic [127:0] bypass_source;

  for (genvar lane = 0; lane < 8; lane++) begin : source_lanes
    assign lane_high[lane] = (3'(lane) < first_lane);
    assign lane_odd[lane] = lane_high[lane] ? high_word[0] : low_word[0];
    assign lane_upper_pair[lane] = lane_high[lane] ? high_word[1] : low_word[1];
    assign lane_bypass[lane] = lane_high[lane] ? high_hit : low_hit;
    assign bypass_source[16*lane +: 16] = lane_high[lane] ? high_bypass[16*lane +: 16] : low_bypass[16*lane +: 16];
  end

  // Rotate in each pair's gap, then merge the pairs and the bypass
  logic [127:0] lower_rotated;
  logic [127:0] upper_rotated;

  dpi_window_rotate u_lower_rotate (
    .even_data (bank_data[0]),
    .odd_data  (bank_data[1]),
    .lane_odd  (lane_odd),
    .rotate    (request_rotate),
    .rotated   (lower_rotated)
  );

  dpi_window_rotate u_upper_rotate (
    .even_data (bank_data[2]),
    .odd_data  (bank_data[3]),
    .lane_odd  (lane_odd),
    .rotate    (request_rotate),
    .rotated   (upper_rotated)
  );

  for (genvar lane = 0; lane < 8; lane++) begin : merge
    logic [2:0]  from_lane;
    logic [15:0] bypass_entry;

    assign from_lane = 3'(lane) - request_rotate;
    assign bypass_entry = bypass_source[16*from_lane +: 16];

    always_comb begin
      if (lane_bypass[from_lane]) begin
        read_lanes[16*lane +: 16] = bypass_entry;
      end else if (lane_upper_pair[from_lane]) begin
        read_lanes[16*lane +: 16] = upper_rotated[16*lane +: 16];
      end else begin
        read_lanes[16*lane +: 16] = lower_rotated[16*lane +: 16];
      end
    end
  end

  // Write assembly: lanes from the write position on, wrapping into the next word
  logic [127:0] write_lanes;
  logic [7:0]   lane_written;
  logic [127:0] assembly_next;
  logic [127:0] complete_word;
  logic         word_complete;

  assign write_lanes = write_chunk ? read_lanes : {8{write_entry}};
  assign word_complete = write_valid & ({1'b0, write_position[2:0]} + write_count >= 4'd8);

  for (genvar lane = 0; lane < 8; lane++) begin : assemble
    logic [2:0] offset;

    assign offset = 3'(lane) - write_position[2:0];
    assign lane_written[lane] = ({1'b0, offset} < write_count);
    assign assembly_next[16*lane +: 16] = lane_written[lane] ? write_lanes[16*lane +: 16] : assembly[16*lane +: 16];
    assign complete_word[16*lane +: 16] = (3'(lane) >= write_position[2:0]) ? write_lanes[16*lane +: 16] : assembly[16*lane +: 16];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_position <= '0;
    end else if (start) begin
      write_position <= '0;
    end else if (write_valid) begin
      write_position <= write_position + 14'(write_count);
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) begin
      assembly <= assembly_next;
    end
  end

  // Slots
  logic [1:0] complete_bank;

  assign complete_bank = write_position[4:3];

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_valid <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        if (word_complete && complete_bank == 2'(bank)) begin
          slot_valid[bank] <= 1'b1;
        end else if (retire[bank]) begin
          slot_valid[bank] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (word_complete && complete_bank == 2'(bank)) begin
        slot_word[bank] <= write_position[13:3];
        slot_data[bank] <= complete_word;
      end
    end
  end

  assign queue_full = slot_valid[complete_bank];
  assign idle = (slot_valid == 4'd0);

endmodule
