// Dispatch link input buffer, 8 beats with credit return
module dpi_link_in (
  input  logic        clk,
  input  logic        rst,
  input  logic        dl_valid,
  input  logic        dl_sop,
  input  logic        dl_eop,
  input  logic [2:0]  dl_bytes,
  input  logic [63:0] dl_data,
  output logic        dl_credit,
  output logic        beat_valid,
  output logic        beat_sop,
  output logic        beat_eop,
  output logic [2:0]  beat_bytes,
  output logic [63:0] beat_data,
  input  logic        beat_ready
);

  import dpi_pkg::*;

  // The free entry at the write pointer takes the pins every cycle, valid or not, so its enable
  // comes from registers. dl_valid then only moves the one-hot pointer and sets the entry's flag.
  logic [LINK_BITS-1:0]  entries [LINK_DEPTH];
  logic [LINK_DEPTH-1:0] write_select;
  logic [LINK_DEPTH-1:0] read_select;
  logic [LINK_DEPTH-1:0] full;
  logic [LINK_BITS-1:0]  head;
  logic [3:0] owed;
  logic pop;

  assign pop = beat_valid & beat_ready;

  // Storage, written straight from the link pins
  always_ff @(posedge clk) begin
    for (int i = 0; i < LINK_DEPTH; i++) begin
      if (write_select[i] && !full[i]) begin
        entries[i] <= {dl_sop, dl_eop, dl_bytes, dl_data};
      end
    end
  end

  // Pointers and valid flags
  always_ff @(posedge clk) begin
    if (rst) begin
      write_select <= LINK_DEPTH'(1);
      read_select <= LINK_DEPTH'(1);
      full <= '0;
    end else begin
      if (dl_valid) begin
        write_select <= {write_select[LINK_DEPTH-2:0], write_select[LINK_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[LINK_DEPTH-2:0], read_select[LINK_DEPTH-1]};
      end
      for (int i = 0; i < LINK_DEPTH; i++) begin
        if (dl_valid && write_select[i]) begin
          full[i] <= 1'b1;
        end else if (pop && read_select[i]) begin
          full[i] <= 1'b0;
        end
      end
    end
  end

  // Head of the buffer
  always_comb begin
    head = '0;
    for (int i = 0; i < LINK_DEPTH; i++) begin
      head = head | (read_select[i] ? entries[i] : '0);
    end
  end

  assign beat_valid = |(full & read_select);
  assign {beat_sop, beat_eop, beat_bytes, beat_data} = head;

  // Eight credits after reset, then one for each beat that leaves
  always_ff @(posedge clk) begin
    if (rst) begin
      owed <= 4'd8;
      dl_credit <= 1'b0;
    end else begin
      owed <= owed + {3'd0, pop} - {3'd0, owed != 4'd0};
      dl_credit <= owed != 4'd0;
    end
  end

endmodule
