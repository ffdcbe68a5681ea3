// Each cycle we grant at most one slot, one cycle ahead, by setting its registered rl_ready, so a
// record moves straight from the link into the 2-entry egress buffer with no holding register on
// the way. A grant is given only when the egress buffer is sure to have a free entry in the next
// cycle. The slot field of each record is filled from the granted slot number.
module dpi_merge
  import dpi_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Result links, one a slot
  input  logic [ENGINES-1:0]        rl_valid,
  input  logic [64*ENGINES-1:0]     rl_data,
  output logic [ENGINES-1:0]        rl_ready,

  // Egress link
  output logic                      out_valid,
  output logic [63:0]               out_data,
  input  logic                      out_ready
);

  logic [SLOT_BITS-1:0] grant_slot;
  logic                 skid_valid;
  logic [63:0]          skid_data;

  // Arriving record
  logic        arrive;
  logic [63:0] arrive_record;
  logic [63:0] arrive_data;

  always_comb begin
    arrive_record = '0;
    for (int slot = 0; slot < ENGINES; slot++) begin
      arrive_record = arrive_record | ({64{rl_ready[slot]}} & rl_data[64*slot +: 64]);
    end
  end

  assign arrive      = |(rl_valid & rl_ready);
  assign arrive_data = {arrive_record[63:60], 4'(grant_slot), arrive_record[55:0]};

  // Egress buffer
  logic out_free;
  logic load_out;
  logic load_skid;
  logic room;

  assign out_free  = ~out_valid | out_ready;
  assign load_out  = out_free & (skid_valid | arrive);
  assign load_skid = arrive & ~out_free;

  // Both entries full next cycle only if the output stalls with a second record present
  assign room = out_free | ~(skid_valid | arrive);

  // No grant is given while both entries may be full, so a record never arrives when the skid
  // entry is taken.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid  <= skid_valid | arrive;
        skid_valid <= 1'b0;
      end else if (arrive) begin
        skid_valid <= 1'b1;
      end
    end
  end

  logic out_clk;

  dpi_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (load_out),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= skid_valid ? skid_data : arrive_data;
  end

  logic skid_clk;

  dpi_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (load_skid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= arrive_data;
  end

  // Round robin pick
  // A slot that delivers a record in this cycle still counts as requesting, because its next
  // record cannot be seen yet. If it has none, the grant only costs an idle cycle.
  logic [ENGINES-1:0]     after_last;
  logic [ENGINES-1:0]     late_request;
  logic [ENGINES-1:0]     pick;
  logic [SLOT_BITS-1:0]   pick_slot;

  always_comb begin
    for (int slot = 0; slot < ENGINES; slot++) begin
      after_last[slot] = (SLOT_BITS'(slot) > grant_slot);
    end
    late_request = rl_valid & after_last;
  end

  always_comb begin
    pick      = '0;
    pick_slot = '0;
    for (int slot = ENGINES - 1; slot >= 0; slot--) begin
      if (rl_valid[slot]) begin
        pick      = ENGINES'(1) << slot;
        pick_slot = SLOT_BITS'(slot);
      end
    end
    for (int slot = ENGINES - 1; slot >= 0; slot--) begin
      if (late_request[slot]) begin
        pick      = ENGINES'(1) << slot;
        pick_slot = SLOT_BITS'(slot);
      end
    end
  end

  // Grant registers
  // grant_slot names the slot granted last. It fills the slot field of the record that arrives
  // one cycle after the grant and is the round robin pointer.
  always_ff @(posedge clk) begin
    if (rst) begin
      rl_ready   <= '0;
      grant_slot <= '0;
    end else begin
      rl_ready <= room ? pick : '0;
      if (room & (|rl_valid)) begin
        grant_slot <= pick_slot;
      end
    end
  end

endmodule
