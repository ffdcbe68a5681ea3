// Port list and body of the cluster top, shared by dpi_cluster and dpi_cluster6, whose files give
// the module name and the engine count
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ring_clk,
  input  logic                        ring_rst_n,

  // Ingress link
  input  logic                        in_up,
  output logic                        in_link_up,
  input  logic                        in_valid,
  input  logic                        in_sop,
  input  logic                        in_eop,
  input  logic [SLOT_BITS-1:0]        in_slot,
  input  logic [3:0]                  in_bytes,
  input  logic [127:0]                in_data,
  output logic [ENGINES-1:0]          in_credit,

  // Egress link
  output logic                        out_valid,
  input  logic                        out_ready,
  output logic [63:0]                 out_data,

  // Ring
  input  logic                        ring_in_valid,
  input  logic [15:0]                 ring_in_data,
  output logic                        ring_out_valid,
  output logic [15:0]                 ring_out_data,

  // Test
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [CHAINS-1:0]           scan_in,
  output logic [CHAINS-1:0]           scan_out
);

  localparam int N = ENGINES;
  localparam int ROW = ENGINES / 2;
  localparam int ENGINE_SCAN = ENGINES * ENGINE_CHAINS;

  // The engine has LANES lanes, as many as the eight-engine cluster needs. With fewer columns a
  // lane that serves no column is tied inactive at every slot and its outputs are left open. The
  // eight-engine cluster needs every lane in its first column and keeps its wiring as released:
  // there an unused lane of a later column takes the tied lane of the column before.
  localparam bit SPARE_LANES = (ROW - 1 < LANES);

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

  // Dispatch links and result links by slot
  logic [N-1:0]    link_valid;
  logic [N-1:0]    link_sop;
  logic [N-1:0]    link_eop;
  logic [3*N-1:0]  link_bytes;
  logic [64*N-1:0] link_data;
  logic [N-1:0]    link_credit;
  logic [N-1:0]    result_valid;
  logic [64*N-1:0] result_data;
  logic [N-1:0]    result_ready;

  dpi_dispatch #(.ENGINES(ENGINES)) u_dispatch (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .in_up      (in_up),
    .in_link_up (in_link_up),
    .in_valid   (in_valid),
    .in_sop     (in_sop),
    .in_eop     (in_eop),
    .in_slot    (in_slot),
    .in_bytes   (in_bytes),
    .in_data    (in_data),
    .in_credit  (in_credit),
    .dl_valid   (link_valid),
    .dl_sop     (link_sop),
    .dl_eop     (link_eop),
    .dl_bytes   (link_bytes),
    .dl_data    (link_data),
    .dl_credit  (link_credit)
  );

  dpi_merge #(.ENGINES(ENGINES)) u_merge (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .rl_valid  (result_valid),
    .rl_data   (result_data),
    .rl_ready  (result_ready),
    .out_valid (out_valid),
    .out_data  (out_data),
    .out_ready (out_ready)
  );

  // Ring controller
  logic        ring_to_engines_valid;
  logic [15:0] ring_to_engines_data;
  logic        ring_from_engines_valid;
  logic [15:0] ring_from_engines_data;

  dpi_ring_ctrl #(.ENGINES(ENGINES)) u_ring_ctrl (
    .ring_clk                (ring_clk),
    .ring_rst                (ring_rst),
    .clk                     (clk),
    .rst                     (rst),
    .scan_en                 (scan_en),
    .ring_in_valid           (ring_in_valid),
    .ring_in_data            (ring_in_data),
    .ring_out_valid          (ring_out_valid),
    .ring_out_data           (ring_out_data),
    .ring_to_engines_valid   (ring_to_engines_valid),
    .ring_to_engines_data    (ring_to_engines_data),
    .ring_from_engines_valid (ring_from_engines_valid),
    .ring_from_engines_data  (ring_from_engines_data)
  );

  // Engine pins, slot s at [s], lane i of slot s at [s*LANES + i]
  logic [N-1:0]          engine_dl_valid;
  logic [N-1:0]          engine_dl_sop;
  logic [N-1:0]          engine_dl_eop;
  logic [3*N-1:0]        engine_dl_bytes;
  logic [64*N-1:0]       engine_dl_data;
  logic [N-1:0]          engine_dl_credit;
  logic [N-1:0]          engine_rl_valid;
  logic [64*N-1:0]       engine_rl_data;
  logic [N-1:0]          engine_rl_ready;

  logic [N*LANES-1:0]    engine_dlane_in_valid;
  logic [N*LANES-1:0]    engine_dlane_in_sop;
  logic [N*LANES-1:0]    engine_dlane_in_eop;
  logic [3*N*LANES-1:0]  engine_dlane_in_bytes;
  logic [64*N*LANES-1:0] engine_dlane_in_data;
  logic [N*LANES-1:0]    engine_dlane_in_credit;
  logic [N*LANES-1:0]    engine_dlane_out_valid;
  logic [N*LANES-1:0]    engine_dlane_out_sop;
  logic [N*LANES-1:0]    engine_dlane_out_eop;
  logic [3*N*LANES-1:0]  engine_dlane_out_bytes;
  logic [64*N*LANES-1:0] engine_dlane_out_data;
  logic [N*LANES-1:0]    engine_dlane_out_credit;

  logic [N*LANES-1:0]    engine_rlane_in_valid;
  logic [64*N*LANES-1:0] engine_rlane_in_data;
  logic [N*LANES-1:0]    engine_rlane_in_ready;
  logic [N*LANES-1:0]    engine_rlane_out_valid;
  logic [64*N*LANES-1:0] engine_rlane_out_data;
  logic [N*LANES-1:0]    engine_rlane_out_ready;

  logic [N-1:0]          engine_ring_in_valid;
  logic [16*N-1:0]       engine_ring_in_data;
  logic [N-1:0]          engine_ring_out_valid;
  logic [16*N-1:0]       engine_ring_out_data;

  // Engine resets
  // The engines get the cluster's synchronized resets, and each engine synchronizes them again.
  // In test mode both levels pass the pins straight through.
  logic engine_rst_n;
  logic engine_ring_rst_n;

  assign engine_rst_n      = ~rst;
  assign engine_ring_rst_n = ~ring_rst;

  // Engine slots
  dpi_engine u_engine [N-1:0] (
    .dl_valid         (engine_dl_valid),
    .dl_sop           (engine_dl_sop),
    .dl_eop           (engine_dl_eop),
    .dl_bytes         (engine_dl_bytes),
    .dl_data          (engine_dl_data),
    .dl_credit        (engine_dl_credit),
    .rl_valid         (engine_rl_valid),
    .rl_data          (engine_rl_data),
    .rl_ready         (engine_rl_ready),
    .dlane_in_valid   (engine_dlane_in_valid),
    .dlane_in_sop     (engine_dlane_in_sop),
    .dlane_in_eop     (engine_dlane_in_eop),
    .dlane_in_bytes   (engine_dlane_in_bytes),
    .dlane_in_data    (engine_dlane_in_data),
    .dlane_in_credit  (engine_dlane_in_credit),
    .dlane_out_valid  (engine_dlane_out_valid),
    .dlane_out_sop    (engine_dlane_out_sop),
    .dlane_out_eop    (engine_dlane_out_eop),
    .dlane_out_bytes  (engine_dlane_out_bytes),
    .dlane_out_data   (engine_dlane_out_data),
    .dlane_out_credit (engine_dlane_out_credit),
    .rlane_in_valid   (engine_rlane_in_valid),
    .rlane_in_data    (engine_rlane_in_data),
    .rlane_in_ready   (engine_rlane_in_ready),
    .rlane_out_valid  (engine_rlane_out_valid),
    .rlane_out_data   (engine_rlane_out_data),
    .rlane_out_ready  (engine_rlane_out_ready),
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (engine_ring_rst_n),
    .ring_in_valid    (engine_ring_in_valid),
    .ring_in_data     (engine_ring_in_data),
    .ring_out_valid   (engine_ring_out_valid),
    .ring_out_data    (engine_ring_out_data),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in[ENGINE_SCAN-1:0]),
    .scan_out         (scan_out[ENGINE_SCAN-1:0])
  );

  // The top's own chains are stitched in the layout
  assign scan_out[CHAINS-1:ENGINE_SCAN] = '0;

  // Ring through the slots in order
  assign engine_ring_in_valid[0]    = ring_to_engines_valid;
  assign engine_ring_in_data[15:0]  = ring_to_engines_data;
  assign ring_from_engines_valid    = engine_ring_out_valid[N-1];
  assign ring_from_engines_data     = engine_ring_out_data[16*(N-1) +: 16];

  for (genvar slot = 1; slot < N; slot++) begin : ring_chain
    assign engine_ring_in_valid[slot]        = engine_ring_out_valid[slot-1];
    assign engine_ring_in_data[16*slot +: 16] = engine_ring_out_data[16*(slot-1) +: 16];
  end

  // Lanes
  for (genvar slot = 0; slot < N; slot++) begin : placement
    localparam bit NORTH = (slot < ROW);
    localparam int COLUMN = NORTH ? slot : N - 1 - slot;
    localparam int WEST = NORTH ? slot - 1 : slot + 1;
    localparam int EAST = NORTH ? slot + 1 : slot - 1;

    if (COLUMN == 0) begin : first_column

      // Own links from dispatch and to merge
      assign engine_dl_valid[slot]            = link_valid[slot];
      assign engine_dl_sop[slot]              = link_sop[slot];
      assign engine_dl_eop[slot]              = link_eop[slot];
      assign engine_dl_bytes[3*slot +: 3]     = link_bytes[3*slot +: 3];
      assign engine_dl_data[64*slot +: 64]    = link_data[64*slot +: 64];
      assign link_credit[slot]                = engine_dl_credit[slot];
      assign result_valid[slot]               = engine_rl_valid[slot];
      assign result_data[64*slot +: 64]       = engine_rl_data[64*slot +: 64];
      assign engine_rl_ready[slot]            = result_ready[slot];

      // Lane i serves column i + 1 of this row, where that column exists
      for (genvar lane = 0; lane < LANES; lane++) begin : west_edge
        localparam int TARGET = NORTH ? lane + 1 : N - 2 - lane;
        localparam int PIN = slot * LANES + lane;

        if (lane < ROW - 1) begin : served
          assign engine_dlane_in_valid[PIN]        = link_valid[TARGET];
          assign engine_dlane_in_sop[PIN]          = link_sop[TARGET];
          assign engine_dlane_in_eop[PIN]          = link_eop[TARGET];
          assign engine_dlane_in_bytes[3*PIN +: 3] = link_bytes[3*TARGET +: 3];
          assign engine_dlane_in_data[64*PIN +: 64] = link_data[64*TARGET +: 64];
          assign link_credit[TARGET]               = engine_dlane_in_credit[PIN];
          assign result_valid[TARGET]              = engine_rlane_out_valid[PIN];
          assign result_data[64*TARGET +: 64]      = engine_rlane_out_data[64*PIN +: 64];
          assign engine_rlane_out_ready[PIN]       = result_ready[TARGET];
        end else begin : unused
          assign engine_dlane_in_valid[PIN]         = 1'b0;
          assign engine_dlane_in_sop[PIN]           = 1'b0;
          assign engine_dlane_in_eop[PIN]           = 1'b0;
          assign engine_dlane_in_bytes[3*PIN +: 3]  = '0;
          assign engine_dlane_in_data[64*PIN +: 64] = '0;
          assign engine_rlane_out_ready[PIN]        = 1'b0;
        end
      end

    end else begin : later_column

      // Own links from lane 0 of the column before
      assign engine_dl_valid[slot]         = engine_dlane_out_valid[WEST*LANES];
      assign engine_dl_sop[slot]           = engine_dlane_out_sop[WEST*LANES];
      assign engine_dl_eop[slot]           = engine_dlane_out_eop[WEST*LANES];
      assign engine_dl_bytes[3*slot +: 3]  = engine_dlane_out_bytes[3*WEST*LANES +: 3];
      assign engine_dl_data[64*slot +: 64] = engine_dlane_out_data[64*WEST*LANES +: 64];
      assign engine_rl_ready[slot]         = engine_rlane_in_ready[WEST*LANES];

      // Lane i from lane i + 1 of the column before
      for (genvar lane = 0; lane < LANES; lane++) begin : west_edge
        localparam int PIN = slot * LANES + lane;
        localparam int FROM = WEST * LANES + lane + 1;

        if (lane < LANES - 1 && (COLUMN + lane + 1 < ROW || !SPARE_LANES)) begin : fed
          assign engine_dlane_in_valid[PIN]         = engine_dlane_out_valid[FROM];
          assign engine_dlane_in_sop[PIN]           = engine_dlane_out_sop[FROM];
          assign engine_dlane_in_eop[PIN]           = engine_dlane_out_eop[FROM];
          assign engine_dlane_in_bytes[3*PIN +: 3]  = engine_dlane_out_bytes[3*FROM +: 3];
          assign engine_dlane_in_data[64*PIN +: 64] = engine_dlane_out_data[64*FROM +: 64];
          assign engine_rlane_out_ready[PIN]        = engine_rlane_in_ready[FROM];
        end else begin : tied
          assign engine_dlane_in_valid[PIN]         = 1'b0;
          assign engine_dlane_in_sop[PIN]           = 1'b0;
          assign engine_dlane_in_eop[PIN]           = 1'b0;
          assign engine_dlane_in_bytes[3*PIN +: 3]  = '0;
          assign engine_dlane_in_data[64*PIN +: 64] = '0;
          assign engine_rlane_out_ready[PIN]        = 1'b0;
        end
      end

    end

    if (COLUMN == ROW - 1) begin : last_column

      // East edge inputs with no neighbour
      assign engine_dlane_out_credit[slot*LANES +: LANES]       = '0;
      assign engine_rlane_in_valid[slot*LANES +: LANES]         = '0;
      assign engine_rlane_in_data[64*slot*LANES +: 64*LANES]    = '0;

    end else begin : inner_column

      // Credits and results from the column after
      for (genvar lane = 0; lane < LANES; lane++) begin : east_edge
        localparam int PIN = slot * LANES + lane;
        localparam int FROM = EAST * LANES + lane - 1;

        if (lane == 0) begin : own_link
          assign engine_dlane_out_credit[PIN]       = engine_dl_credit[EAST];
          assign engine_rlane_in_valid[PIN]         = engine_rl_valid[EAST];
          assign engine_rlane_in_data[64*PIN +: 64] = engine_rl_data[64*EAST +: 64];
        end else if (COLUMN + lane + 1 < ROW || !SPARE_LANES) begin : lane_link
          assign engine_dlane_out_credit[PIN]       = engine_dlane_in_credit[FROM];
          assign engine_rlane_in_valid[PIN]         = engine_rlane_out_valid[FROM];
          assign engine_rlane_in_data[64*PIN +: 64] = engine_rlane_out_data[64*FROM +: 64];
        end else begin : unused
          assign engine_dlane_out_credit[PIN]       = 1'b0;
          assign engine_rlane_in_valid[PIN]         = 1'b0;
          assign engine_rlane_in_data[64*PIN +: 64] = '0;
        end
      end

    end
  end
