// Every ingress beat is registered once and then written into its slot's 4-beat buffer. When that
// buffer is empty and the engine link has credit, the ingress register also drives the low half
// straight onto the link, and the high half follows from the buffer one cycle later. The buffer
// head leaves as one or two 64-bit link beats. Each slot mirrors the sender's credit count and
// returns one ingress credit a cycle while buffered beats plus credits held are fewer than 4.
module dpi_dispatch
  import dpi_pkg::*;
#(
  parameter int ENGINES = NUM_ENGINES
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // Ingress link
  input  logic                      in_up,
  output logic                      in_link_up,
  input  logic                      in_valid,
  input  logic                      in_sop,
  input  logic                      in_eop,
  input  logic [SLOT_BITS-1:0]      in_slot,
  input  logic [3:0]                in_bytes,
  input  logic [127:0]              in_data,
  output logic [ENGINES-1:0]        in_credit,

  // Engine links, one a slot
  output logic [ENGINES-1:0]        dl_valid,
  output logic [ENGINES-1:0]        dl_sop,
  output logic [ENGINES-1:0]        dl_eop,
  output logic [3*ENGINES-1:0]      dl_bytes,
  output logic [64*ENGINES-1:0]     dl_data,
  input  logic [ENGINES-1:0]        dl_credit
);

  // Link state
  logic link_up;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up <= 1'b0;
    end else begin
      link_up <= 1'b1;
    end
  end

  assign in_link_up = link_up;

  // Ingress register
  // The slot number is decoded before the register so that the link outputs see a single
  // register bit a slot. A slot number of ENGINES or more hits nothing and is dropped.
  logic                   ingress_up;
  logic [ENGINES-1:0]     ingress_hit;
  logic                   ingress_sop;
  logic                   ingress_eop;
  logic [3:0]             ingress_bytes;
  logic [127:0]           ingress_data;
  logic                   ingress_single;

  always_ff @(posedge clk) begin
    if (rst) begin
      ingress_up  <= 1'b0;
      ingress_hit <= '0;
    end else begin
      ingress_up <= in_up;
      for (int slot = 0; slot < ENGINES; slot++) begin
        ingress_hit[slot] <= in_valid & (in_slot == SLOT_BITS'(slot));
      end
    end
  end

  logic ingress_clk;

  dpi_clock_gate u_ingress_gate (
    .clk       (clk),
    .enable    (in_valid),
    .rst       (rst),
    .scan_en   (scan_en),
    .gated_clk (ingress_clk)
  );

  always_ff @(posedge ingress_clk) begin
    ingress_sop   <= in_sop;
    ingress_eop   <= in_eop;
    ingress_bytes <= in_bytes;
    ingress_data  <= in_data;
  end

  // A header, or an end beat of 8 bytes or fewer, fits in one link beat
  assign ingress_single = ingress_sop | (ingress_eop & ~ingress_bytes[3]);

  // Slots
  for (genvar slot = 0; slot < ENGINES; slot++) begin : per_slot

    logic [2:0] fill;
    logic [1:0] write_pointer;
    logic [1:0] read_pointer;
    logic       high_next;
    logic [3:0] link_credits;
    logic [2:0] sender_credits;
    logic       credit_pulse;
    logic       credit_seen;

    logic       empty;
    logic       link_ready;
    logic       accept;
    logic       bypass;
    logic       send_head;
    logic       write;
    logic       pop;
    logic       give_credit;
    logic [3:0] committed;

    // Buffer entries
    logic         entry_sop   [SLOT_DEPTH];
    logic         entry_eop   [SLOT_DEPTH];
    logic [3:0]   entry_bytes [SLOT_DEPTH];
    logic [127:0] entry_data  [SLOT_DEPTH];

    for (genvar entry = 0; entry < SLOT_DEPTH; entry++) begin : per_entry
      logic         entry_clk;
      logic         stored_sop;
      logic         stored_eop;
      logic [3:0]   stored_bytes;
      logic [127:0] stored_data;

      dpi_clock_gate u_entry_gate (
        .clk       (clk),
        .enable    (write & (write_pointer == 2'(entry))),
        .rst       (rst),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored_sop   <= ingress_sop;
        stored_eop   <= ingress_eop;
        stored_bytes <= ingress_bytes;
        stored_data  <= ingress_data;
      end

      assign entry_sop[entry]   = stored_sop;
      assign entry_eop[entry]   = stored_eop;
      assign entry_bytes[entry] = stored_bytes;
      assign entry_data[entry]  = stored_data;
    end

    // Buffer head
    logic         head_sop;
    logic         head_eop;
    logic [3:0]   head_bytes;
    logic [127:0] head_data;
    logic         head_single;

    assign head_sop    = entry_sop[read_pointer];
    assign head_eop    = entry_eop[read_pointer];
    assign head_bytes  = entry_bytes[read_pointer];
    assign head_data   = entry_data[read_pointer];
    assign head_single = head_sop | (head_eop & ~head_bytes[3]);

    // Beat movement
    assign empty      = (fill == 3'd0);
    assign link_ready = (link_credits != 4'd0);
    assign accept     = ingress_hit[slot] & ingress_up & (sender_credits != 3'd0);
    assign bypass     = empty & accept & link_ready;
    assign send_head  = ~empty & link_ready;
    assign write      = accept & ~(bypass & ingress_single);
    assign pop        = send_head & (high_next | head_single);

    always_ff @(posedge clk) begin
      if (rst) begin
        fill          <= '0;
        write_pointer <= '0;
        read_pointer  <= '0;
        high_next     <= 1'b0;
      end else begin
        fill          <= fill + 3'(write) - 3'(pop);
        write_pointer <= write_pointer + 2'(write);
        read_pointer  <= read_pointer + 2'(pop);
        if (send_head) begin
          high_next <= ~high_next & ~head_single;
        end else if (bypass) begin
          high_next <= ~ingress_single;
        end
      end
    end

    // Link output
    // With an empty buffer the link shows the ingress register directly, and that is the only
    // case in which a beat leaves in the cycle it arrives.
    assign dl_valid[slot] = link_ready & (~empty | accept);

    always_comb begin
      if (empty) begin
        dl_sop[slot]                = ingress_sop;
        dl_eop[slot]                = ingress_eop & ~ingress_bytes[3];
        dl_bytes[3*slot +: 3]       = ingress_bytes[2:0];
        dl_data[64*slot +: 64]      = ingress_data[63:0];
      end else if (high_next) begin
        dl_sop[slot]                = 1'b0;
        dl_eop[slot]                = head_eop;
        dl_bytes[3*slot +: 3]       = head_bytes[2:0];
        dl_data[64*slot +: 64]      = head_data[127:64];
      end else begin
        dl_sop[slot]                = head_sop;
        dl_eop[slot]                = head_eop & ~head_bytes[3];
        dl_bytes[3*slot +: 3]       = head_bytes[2:0];
        dl_data[64*slot +: 64]      = head_data[63:0];
      end
    end

    // Engine link credits
    always_ff @(posedge clk) begin
      if (rst) begin
        link_credits <= '0;
      end else begin
        link_credits <= link_credits + 4'(dl_credit[slot]) - 4'(dl_valid[slot]);
      end
    end

    // Sender credit mirror
    // The sender counts a credit pulse only if in_up was 1 in the same cycle, and the ingress
    // register shows that in_up one cycle later, so each pulse is added one cycle late through
    // credit_seen. The count then equals what the sender held when it sent the beat now in the
    // ingress register.
    assign committed   = 4'(fill) + 4'(sender_credits) + 4'(credit_pulse) + 4'(credit_seen);
    assign give_credit = link_up & ingress_up & (committed < 4'(SLOT_DEPTH));

    always_ff @(posedge clk) begin
      if (rst) begin
        sender_credits <= '0;
        credit_pulse   <= 1'b0;
        credit_seen    <= 1'b0;
      end else begin
        credit_pulse <= give_credit;
        credit_seen  <= credit_pulse;
        if (ingress_up) begin
          sender_credits <= sender_credits + 3'(credit_seen) - 3'(accept);
        end else begin
          sender_credits <= '0;
        end
      end
    end

    assign in_credit[slot] = credit_pulse;

  end

endmodule
