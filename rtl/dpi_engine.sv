// Link beats pass through the link input buffer into the decoder, whose literal and copy commands
// drive the back end: copy sequencer, tagged window, DFA and match reporter. The ring node loads
// the tables and holds the engine paused between streams. Lanes for the engines further east
// cross the partition through one station each way and touch nothing else.
module dpi_engine
  import dpi_pkg::*;
(
  // Own dispatch link
  input  logic                  dl_valid,
  input  logic                  dl_sop,
  input  logic                  dl_eop,
  input  logic [2:0]            dl_bytes,
  input  logic [63:0]           dl_data,
  output logic                  dl_credit,

  // Own result link
  output logic                  rl_valid,
  output logic [63:0]           rl_data,
  input  logic                  rl_ready,

  // Dispatch lanes, west to east
  input  logic [LANES-1:0]      dlane_in_valid,
  input  logic [LANES-1:0]      dlane_in_sop,
  input  logic [LANES-1:0]      dlane_in_eop,
  input  logic [3*LANES-1:0]    dlane_in_bytes,
  input  logic [64*LANES-1:0]   dlane_in_data,
  output logic [LANES-1:0]      dlane_in_credit,
  output logic [LANES-1:0]      dlane_out_valid,
  output logic [LANES-1:0]      dlane_out_sop,
  output logic [LANES-1:0]      dlane_out_eop,
  output logic [3*LANES-1:0]    dlane_out_bytes,
  output logic [64*LANES-1:0]   dlane_out_data,
  input  logic [LANES-1:0]      dlane_out_credit,

  // Result lanes, east to west
  input  logic [LANES-1:0]      rlane_in_valid,
  input  logic [64*LANES-1:0]   rlane_in_data,
  output logic [LANES-1:0]      rlane_in_ready,
  output logic [LANES-1:0]      rlane_out_valid,
  output logic [64*LANES-1:0]   rlane_out_data,
  input  logic [LANES-1:0]      rlane_out_ready,

  // Clocks and resets
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  ring_clk,
  input  logic                  ring_rst_n,

  // Ring
  input  logic                  ring_in_valid,
  input  logic [15:0]           ring_in_data,
  output logic                  ring_out_valid,
  output logic [15:0]           ring_out_data,

  // Test
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [ENGINE_CHAINS-1:0] scan_in,
  output logic [ENGINE_CHAINS-1:0] scan_out
);

  // Resets
  logic rst;
  logic ring_rst;

  dpi_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_pin (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  dpi_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Link input buffer
  logic        beat_valid;
  logic        beat_sop;
  logic        beat_eop;
  logic [2:0]  beat_bytes;
  logic [63:0] beat_data;
  logic        beat_ready;

  dpi_link_in u_link_in (
    .clk        (clk),
    .rst        (rst),
    .dl_valid   (dl_valid),
    .dl_sop     (dl_sop),
    .dl_eop     (dl_eop),
    .dl_bytes   (dl_bytes),
    .dl_data    (dl_data),
    .dl_credit  (dl_credit),
    .beat_valid (beat_valid),
    .beat_sop   (beat_sop),
    .beat_eop   (beat_eop),
    .beat_bytes (beat_bytes),
    .beat_data  (beat_data),
    .beat_ready (beat_ready)
  );

  // Ring node outputs
  logic         run_enable;
  logic         tbl_valid;
  logic [1:0]   tbl_select;
  logic [7:0]   tbl_row;
  logic [127:0] tbl_data;
  logic [7:0]   accept_base;

  // Decoder
  logic        cmd_valid;
  logic [39:0] cmd_data;
  logic        cmd_ready;
  logic        abort_valid;
  logic        abort_parity;
  logic        decoder_idle;
  logic        backend_idle;

  dpi_huffman u_huffman (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .beat_valid    (beat_valid),
    .beat_sop      (beat_sop),
    .beat_eop      (beat_eop),
    .beat_bytes    (beat_bytes),
    .beat_data     (beat_data),
    .beat_ready    (beat_ready),
    .start_allowed (start_allowed),
    .cmd_valid     (cmd_valid),
    .cmd_data      (cmd_data),
    .cmd_ready     (cmd_ready),
    .abort_valid   (abort_valid),
    .abort_parity  (abort_parity),
    .decoder_idle  (decoder_idle)
  );

  // Streams in flight
  // The decoder may run at most one stream ahead of the back end. An abort names its stream by one parity bit, so
  // with two streams queued behind the aborted one it would also stop the second of them.
  logic [1:0] streams_open;
  logic       stream_started;
  logic       stream_finished;
  logic       start_allowed;

  assign stream_started = beat_valid & beat_ready & beat_sop;
  assign stream_finished = rl_valid & rl_ready & (rl_data[63:60] != REC_MATCH);
  assign start_allowed = run_enable & ~streams_open[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      streams_open <= 2'd0;
    end else if (stream_started & ~stream_finished) begin
      streams_open <= streams_open + 2'd1;
    end else if (stream_finished & ~stream_started) begin
      streams_open <= streams_open - 2'd1;
    end
  end

  // Ring node
  logic engine_idle;

  // A command on its way from the decoder to the back end still belongs to a stream
  assign engine_idle = decoder_idle & backend_idle & ~cmd_valid;

  dpi_ring_node u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst       (ring_rst),
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .engine_idle    (engine_idle),
    .run_enable     (run_enable),
    .tbl_valid      (tbl_valid),
    .tbl_select     (tbl_select),
    .tbl_row        (tbl_row),
    .tbl_data       (tbl_data),
    .accept_base    (accept_base)
  );

  // Copy sequencer
  logic         dfa_enable;
  logic         dfa_load;
  logic [7:0]   dfa_load_state;
  logic         dfa_lookup_valid;
  logic [7:0]   dfa_lookup_byte;
  logic         dfa_step;
  logic [7:0]   dfa_next_state;
  logic [7:0]   dfa_state;
  logic         dfa_parity_error;

  logic         window_start;
  logic         window_read_valid;
  logic [13:0]  window_read_source;
  logic [2:0]   window_read_rotate;
  logic         window_hold;
  logic [127:0] window_read_lanes;
  logic         window_read_missing;
  logic         window_write_valid;
  logic         window_write_chunk;
  logic [15:0]  window_write_entry;
  logic [3:0]   window_write_count;
  logic         window_queue_full;
  logic         window_idle;

  logic         report_valid;
  logic         report_final;
  logic [7:0]   report_mask;
  logic [31:0]  report_position;
  logic [63:0]  report_states;
  logic [15:0]  report_tag;
  logic [3:0]   report_kind;
  logic [7:0]   report_code;
  logic         report_ready;
  logic         report_idle;

  dpi_copy_seq u_copy_seq (
    .clk                 (clk),
    .rst                 (rst),
    .cmd_valid           (cmd_valid),
    .cmd_data            (cmd_data),
    .cmd_ready           (cmd_ready),
    .abort_valid         (abort_valid),
    .abort_parity        (abort_parity),
    .backend_idle        (backend_idle),
    .dfa_enable          (dfa_enable),
    .dfa_load            (dfa_load),
    .dfa_load_state      (dfa_load_state),
    .dfa_lookup_valid    (dfa_lookup_valid),
    .dfa_lookup_byte     (dfa_lookup_byte),
    .dfa_step            (dfa_step),
    .dfa_next_state      (dfa_next_state),
    .dfa_state           (dfa_state),
    .dfa_parity_error    (dfa_parity_error),
    .window_start        (window_start),
    .window_read_valid   (window_read_valid),
    .window_read_source  (window_read_source),
    .window_read_rotate  (window_read_rotate),
    .window_hold         (window_hold),
    .window_read_lanes   (window_read_lanes),
    .window_read_missing (window_read_missing),
    .window_write_valid  (window_write_valid),
    .window_write_chunk  (window_write_chunk),
    .window_write_entry  (window_write_entry),
    .window_write_count  (window_write_count),
    .window_queue_full   (window_queue_full),
    .window_idle         (window_idle),
    .report_valid        (report_valid),
    .report_final        (report_final),
    .report_mask         (report_mask),
    .report_position     (report_position),
    .report_states       (report_states),
    .report_tag          (report_tag),
    .report_kind         (report_kind),
    .report_code         (report_code),
    .report_ready        (report_ready),
    .report_idle         (report_idle)
  );

  // DFA and its tables
  dpi_dfa u_dfa (
    .clk          (clk),
    .rst          (rst),
    .tbl_valid    (tbl_valid),
    .tbl_select   (tbl_select),
    .tbl_row      (tbl_row),
    .tbl_data     (tbl_data),
    .enable       (dfa_enable),
    .load         (dfa_load),
    .load_state   (dfa_load_state),
    .lookup_valid (dfa_lookup_valid),
    .lookup_byte  (dfa_lookup_byte),
    .step         (dfa_step),
    .next_state   (dfa_next_state),
    .state        (dfa_state),
    .parity_error (dfa_parity_error)
  );

  // Tagged window
  dpi_window u_window (
    .clk          (clk),
    .rst          (rst),
    .start        (window_start),
    .read_valid   (window_read_valid),
    .read_source  (window_read_source),
    .read_rotate  (window_read_rotate),
    .hold         (window_hold),
    .read_lanes   (window_read_lanes),
    .read_missing (window_read_missing),
    .write_valid  (window_write_valid),
    .write_chunk  (window_write_chunk),
    .write_entry  (window_write_entry),
    .write_count  (window_write_count),
    .queue_full   (window_queue_full),
    .idle         (window_idle)
  );

  // Match reporter and result link
  dpi_match_report u_match_report (
    .clk           (clk),
    .rst           (rst),
    .accept_base   (accept_base),
    .push_valid    (report_valid),
    .push_final    (report_final),
    .push_mask     (report_mask),
    .push_position (report_position),
    .push_states   (report_states),
    .push_tag      (report_tag),
    .push_kind     (report_kind),
    .push_code     (report_code),
    .push_ready    (report_ready),
    .idle          (report_idle),
    .rl_valid      (rl_valid),
    .rl_data       (rl_data),
    .rl_ready      (rl_ready)
  );

  // Forward lane stations
  for (genvar lane = 0; lane < LANES; lane++) begin : forward_lane
    dpi_lane_fwd u_station (
      .clk        (clk),
      .rst        (rst),
      .scan_en    (scan_en),
      .in_valid   (dlane_in_valid[lane]),
      .in_sop     (dlane_in_sop[lane]),
      .in_eop     (dlane_in_eop[lane]),
      .in_bytes   (dlane_in_bytes[3*lane +: 3]),
      .in_data    (dlane_in_data[64*lane +: 64]),
      .in_credit  (dlane_in_credit[lane]),
      .out_valid  (dlane_out_valid[lane]),
      .out_sop    (dlane_out_sop[lane]),
      .out_eop    (dlane_out_eop[lane]),
      .out_bytes  (dlane_out_bytes[3*lane +: 3]),
      .out_data   (dlane_out_data[64*lane +: 64]),
      .out_credit (dlane_out_credit[lane])
    );
  end

  // Return lane stations
  for (genvar lane = 0; lane < LANES; lane++) begin : return_lane
    dpi_lane_ret u_station (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .in_valid  (rlane_in_valid[lane]),
      .in_data   (rlane_in_data[64*lane +: 64]),
      .in_ready  (rlane_in_ready[lane]),
      .out_valid (rlane_out_valid[lane]),
      .out_data  (rlane_out_data[64*lane +: 64]),
      .out_ready (rlane_out_ready[lane])
    );
  end

endmodule
