// Engine ring node. On the ring side we assemble table rows from write commands and pass
// each row, pause and resume to the core side as a request, one at a time, through a holding
// register and a toggle. The core side keeps the pause request, the table flags and
// ACCEPT_BASE, and writes the tables only while the engine is paused. STATUS comes back to
// the ring through synchronizers, one per bit.
//
// Crossing. A request writes held_* (op, table, row, data) and flips request_toggle on the
// same ring edge. The core sees the flip after two sync stages and captures held_* on the
// next edge, at most 4 core cycles (4.7 ns) after the flip. Requests are at least 2 ring
// cycles (8 ns) apart, because a pause or resume header comes after an idle word, and a write
// group is at least 4 ring cycles after any earlier request. So held_* is stable whenever it
// is captured. The capture flips request_seen, which is the acknowledge, and it reaches the
// ring side's second stage by the third ring edge after the request. A write group that finds
// the previous request unacknowledged is dropped and sets WRITE_DROPPED. Pause and resume are
// not checked this way, because they can follow a group by 2 cycles, before its acknowledge.
//
// Resets. request_seen follows the synchronized toggle in every cycle, reset or not, and the
// core acts on a capture only in a cycle in which it sees neither reset. Core reset alone: a
// flip seen during the reset is acknowledged and dropped whole, and one seen after release
// was captured within 4.7 ns of its request, so it lands whole. Ring reset alone: the core
// sees ring_rst within 3 core cycles and acts on nothing until it sees the release. We clear
// request_toggle only on the second edge of the ring reset (8 ns after ring_rst rises), so the
// core is already ignoring that flip, and it has settled long before the release (the reset
// lasts at least 8 ring cycles). A request made on the edge where ring_rst rises, or just
// before it, either lands whole before the core sees the reset or is dropped, and never twice.
// held_* has no reset and is not written during a ring reset.
module dpi_ring_node (
  input  logic         ring_clk,
  input  logic         ring_rst,
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         ring_in_valid,
  input  logic [15:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [15:0]  ring_out_data,

  input  logic         engine_idle,
  output logic         run_enable,
  output logic         tbl_valid,
  output logic [1:0]   tbl_select,
  output logic [7:0]   tbl_row,
  output logic [127:0] tbl_data,
  output logic [7:0]   accept_base
);

  import dpi_pkg::*;

  localparam logic [1:0] REQUEST_WRITE = 2'd0;
  localparam logic [1:0] REQUEST_PAUSE = 2'd1;
  localparam logic [1:0] REQUEST_RESUME = 2'd2;

  // Ring stage
  logic        header_take;
  logic [3:0]  header_opcode;
  logic        data_take;
  logic        first_data_word;
  logic [3:0]  active_opcode;
  logic [7:0]  read_address;
  logic [15:0] read_value;
  logic [7:0]  dropped;

  dpi_ring_stage #(.ACT_ON_BROADCAST(1'b1)) stage (
    .ring_clk,
    .ring_rst,
    .in_valid        (ring_in_valid),
    .in_data         (ring_in_data),
    .out_valid       (ring_out_valid),
    .out_data        (ring_out_data),
    .header_take,
    .header_opcode,
    .data_take,
    .first_data_word,
    .active_opcode,
    .read_address,
    .read_value,
    .dropped
  );

  // Write assembly
  logic         write_start;
  logic         write_word;
  logic [1:0]   write_table;
  logic [7:0]   write_row;
  logic         past_end;
  logic [2:0]   group_count;
  logic [111:0] assembly;
  logic         group_last;
  logic         group_done;
  logic         row_in_table;

  assign write_start = first_data_word & (active_opcode == RING_WRITE);
  assign write_word = data_take & (active_opcode == RING_WRITE) & ~first_data_word;

  always_comb begin
    case (write_table)
      TABLE_TRANS_LOW,
      TABLE_TRANS_HIGH: group_last = (group_count == 3'd7);
      TABLE_CLASS:      group_last = (group_count == 3'd3);
      default:          group_last = 1'b1;
    endcase
  end

  always_comb begin
    case (write_table)
      TABLE_TRANS_LOW,
      TABLE_TRANS_HIGH: row_in_table = ~past_end;
      TABLE_CLASS:      row_in_table = ~past_end & (write_row < 8'd64);
      default:          row_in_table = ~past_end & (write_row == 8'd0);
    endcase
  end

  assign group_done = write_word & group_last;

  always_ff @(posedge ring_clk) begin
    if (write_start) begin
      write_table <= ring_in_data[15:14];
      write_row <= ring_in_data[7:0];
      past_end <= 1'b0;
      group_count <= 3'd0;
    end else if (group_done) begin
      write_row <= write_row + 8'd1;
      past_end <= past_end | (write_row == 8'hff);
      group_count <= 3'd0;
    end else if (write_word) begin
      group_count <= group_count + 3'd1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (write_word && !group_last)
      assembly <= {ring_in_data, assembly[111:16]};
  end

  // Row data as the tables take it
  logic [127:0] row_data;
  logic [19:0]  classes;
  assign classes = {ring_in_data[4:0], assembly[100:96], assembly[84:80], assembly[68:64]};

  always_comb begin
    case (write_table)
      TABLE_TRANS_LOW,
      TABLE_TRANS_HIGH: row_data = {ring_in_data, assembly};
      TABLE_CLASS:      row_data = {107'd0, ^classes, classes};
      default:          row_data = {120'd0, ring_in_data[7:0]};
    endcase
  end

  // Requests to the core side
  logic         request_toggle;
  logic         acknowledge;
  logic         request_free;
  logic         write_request;
  logic         control_request;
  logic         write_overrun;
  logic         ring_reset_previous;
  logic [1:0]   held_op;
  logic [1:0]   held_table;
  logic [7:0]   held_row;
  logic [127:0] held_data;

  assign request_free = (request_toggle == acknowledge);
  assign write_request = group_done & row_in_table & request_free;
  assign control_request = header_take & ((header_opcode == RING_PAUSE) | (header_opcode == RING_RESUME));

  always_ff @(posedge ring_clk) begin
    if (write_request) begin
      held_op <= REQUEST_WRITE;
      held_table <= write_table;
      held_row <= write_row;
      held_data <= row_data;
    end else if (control_request) begin
      held_op <= (header_opcode == RING_PAUSE) ? REQUEST_PAUSE : REQUEST_RESUME;
    end
  end

  // Toggle cleared on the second reset edge
  always_ff @(posedge ring_clk) begin
    ring_reset_previous <= ring_rst;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      if (ring_reset_previous)
        request_toggle <= 1'b0;
    end else if (write_request || control_request) begin
      request_toggle <= ~request_toggle;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      write_overrun <= 1'b0;
    else if (group_done && row_in_table && !request_free)
      write_overrun <= 1'b1;
    else if (control_request && header_opcode == RING_RESUME)
      write_overrun <= 1'b0;
  end

  // Crossings into the core domain
  logic request_sync;
  logic ring_reset_sync;

  dpi_sync request_synchronizer (
    .clk      (clk),
    .async_in (request_toggle),
    .sync_out (request_sync)
  );

  dpi_sync ring_reset_synchronizer (
    .clk      (clk),
    .async_in (ring_rst),
    .sync_out (ring_reset_sync)
  );

  // Capture of the held request
  logic         request_seen;
  logic         capture;
  logic         action_pending;
  logic         action;
  logic [1:0]   core_op;

  always_ff @(posedge clk) begin
    request_seen <= request_sync;
  end

  assign capture = request_sync != request_seen;

  always_ff @(posedge clk) begin
    if (capture) begin
      core_op <= held_op;
      tbl_select <= held_table;
      tbl_row <= held_row;
      tbl_data <= held_data;
    end
  end

  // Core side state
  logic pause_requested;
  logic tables_valid;
  logic core_reset_seen;
  logic write_dropped;
  logic paused;
  logic paused_now;

  assign paused_now = (pause_requested | ~tables_valid) & engine_idle;
  assign action = action_pending & ~rst & ~ring_reset_sync;
  assign run_enable = tables_valid & ~pause_requested;

  always_ff @(posedge clk) begin
    if (rst) begin
      action_pending <= 1'b0;
      tbl_valid <= 1'b0;
      pause_requested <= 1'b1;
      tables_valid <= 1'b0;
      core_reset_seen <= 1'b1;
      write_dropped <= 1'b0;
    end else if (ring_reset_sync) begin
      action_pending <= 1'b0;
      tbl_valid <= 1'b0;
      pause_requested <= 1'b1;
      tables_valid <= 1'b0;
      write_dropped <= 1'b0;
    end else begin
      action_pending <= capture;
      tbl_valid <= 1'b0;
      if (action && core_op == REQUEST_WRITE) begin
        if (!paused_now)
          write_dropped <= 1'b1;
        else if (tbl_select != TABLE_CONTROL)
          tbl_valid <= 1'b1;
      end else if (action && core_op == REQUEST_PAUSE) begin
        pause_requested <= 1'b1;
      end else if (action && core_op == REQUEST_RESUME) begin
        pause_requested <= 1'b0;
        tables_valid <= 1'b1;
        core_reset_seen <= 1'b0;
        write_dropped <= 1'b0;
      end
    end
  end

  // ACCEPT_BASE is table data, so no reset
  always_ff @(posedge clk) begin
    if (action && core_op == REQUEST_WRITE && tbl_select == TABLE_CONTROL && paused_now)
      accept_base <= tbl_data[7:0];
  end

  always_ff @(posedge clk) begin
    paused <= paused_now;
  end

  // Status back to the ring
  logic [4:0] status_core;
  logic [4:0] status_ring;
  assign status_core = {pause_requested, write_dropped, core_reset_seen, tables_valid, paused};

  dpi_sync #(.WIDTH(5)) status_synchronizer (
    .clk      (ring_clk),
    .async_in (status_core),
    .sync_out (status_ring)
  );

  dpi_sync acknowledge_synchronizer (
    .clk      (ring_clk),
    .async_in (request_seen),
    .sync_out (acknowledge)
  );

  // Register reads
  always_comb begin
    case (read_address)
      8'd0:    read_value = {11'd0, status_ring[4], status_ring[3] | write_overrun, status_ring[2:0]};
      8'd1:    read_value = {8'd0, dropped};
      default: read_value = 16'h0000;
    endcase
  end

endmodule
