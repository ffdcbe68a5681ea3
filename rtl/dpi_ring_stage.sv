// Ring stage shared by the cluster's node and the engine nodes. It registers every word it
// passes, checks and rewrites header words, drops bad commands and commands it joined in
// the middle, counts bad headers and puts the read reply into data word 2. The node around
// it sees the commands it acts on through the take strobes and does the rest.
module dpi_ring_stage #(
  parameter bit ACT_ON_BROADCAST = 1'b1
) (
  input  logic        ring_clk,
  input  logic        ring_rst,

  input  logic        in_valid,
  input  logic [15:0] in_data,
  output logic        out_valid,
  output logic [15:0] out_data,

  output logic        header_take,
  output logic [3:0]  header_opcode,
  output logic        data_take,
  output logic        first_data_word,
  output logic [3:0]  active_opcode,
  output logic [7:0]  read_address,
  input  logic [15:0] read_value,
  output logic [7:0]  dropped
);

  import dpi_pkg::*;

  // Header fields
  logic [3:0] opcode;
  logic [5:0] hop;
  logic [1:0] spare_bits;
  logic [3:0] check;
  assign opcode = in_data[15:12];
  assign hop = in_data[11:6];
  assign spare_bits = in_data[5:4];
  assign check = in_data[3:0];

  // A header is the first valid word after an idle one. The idle word seen in the last
  // cycle of reset counts, so a command that starts right at release is read whole.
  logic previous_idle;
  always_ff @(posedge ring_clk) begin
    previous_idle <= ~in_valid;
  end

  logic is_header;
  logic check_good;
  assign is_header = in_valid & previous_idle & ~ring_rst;
  assign check_good = (check == (opcode ^ in_data[11:8] ^ in_data[7:4] ^ 4'hA));

  // Hop count
  logic addressed;
  logic broadcast;
  logic [5:0] next_hop;
  assign addressed = (hop == 6'd0);
  assign broadcast = (hop == RING_BROADCAST);

  always_comb begin
    if (addressed)
      next_hop = 6'd62;
    else if (hop >= 6'd62)
      next_hop = hop;
    else
      next_hop = hop - 6'd1;
  end

  logic [15:0] header_out;
  assign header_out[15:4] = {opcode, next_hop, spare_bits};
  assign header_out[3:0] = header_out[15:12] ^ header_out[11:8] ^ header_out[7:4] ^ 4'hA;

  logic header_good;
  logic header_bad;
  assign header_good = is_header & check_good;
  assign header_bad = is_header & ~check_good;

  assign header_take = header_good & (addressed | (ACT_ON_BROADCAST & broadcast));
  assign header_opcode = opcode;

  // Command tracking
  logic in_command;
  logic [1:0] word_count;
  logic reply_pending;
  logic is_data;

  assign is_data = in_valid & ~previous_idle & in_command & ~ring_rst;
  assign data_take = is_data & (active_opcode != 4'h0);
  assign first_data_word = data_take & (word_count == 2'd1);

  always_ff @(posedge ring_clk) begin
    if (ring_rst || !in_valid) begin
      in_command <= 1'b0;
      active_opcode <= 4'h0;
      word_count <= 2'd0;
      reply_pending <= 1'b0;
    end else if (header_good) begin
      in_command <= 1'b1;
      active_opcode <= header_take ? opcode : 4'h0;
      word_count <= 2'd1;
      reply_pending <= (opcode == RING_READ) & addressed;
    end else if (is_data && word_count != 2'd3) begin
      word_count <= word_count + 2'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (first_data_word)
      read_address <= in_data[7:0];
  end

  // Output register
  logic pass;
  logic reply;
  assign pass = header_good | is_data;
  assign reply = is_data & reply_pending & (word_count == 2'd2);

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid <= 1'b0;
      out_data <= 16'h0000;
    end else begin
      out_valid <= pass;
      if (header_good)
        out_data <= header_out;
      else if (reply)
        out_data <= read_value;
      else if (is_data)
        out_data <= in_data;
      else
        out_data <= 16'h0000;
    end
  end

  // Bad header count
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      dropped <= 8'h00;
    else if (header_bad && dropped != 8'hff)
      dropped <= dropped + 8'h01;
  end

endmodule
