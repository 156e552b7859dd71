// Kanab-KGEN: Classic McEliece public-key generator, m = 12, n = 3,488, t = 64
module kgen #(
  parameter int LANES = 3
) (
  input  logic        core_clk,
  input  logic        ctrl_clk,
  input  logic        core_rst_n,
  input  logic        ctrl_rst_n,

  // input stream
  input  logic [63:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tlast,
  output logic        s_axis_tready,

  // output stream
  output logic [63:0] m_axis_tdata,
  output logic        m_axis_tvalid,
  output logic        m_axis_tlast,
  input  logic        m_axis_tready,

  // control interface
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  output logic [1:0]  s_axil_bresp,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  input  logic [7:0]  s_axil_araddr,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic        irq,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  if (LANES != 2 && LANES != 3 && LANES != 6) begin : gen_lanes_check
    $error("kgen: LANES must be 2, 3 or 6");
  end

  localparam int CHANNELS = LANES < 3 ? LANES : 3;

  // Scan chains are stitched in the layout.
  assign scan_out = 16'd0;

  // resets
  logic core_reset;
  logic ctrl_reset;

  kgen_sync u_core_reset_sync (
    .clock(core_clk),
    .d    (!core_rst_n),
    .q    (core_reset)
  );

  kgen_sync u_ctrl_reset_sync (
    .clock(ctrl_clk),
    .d    (!ctrl_rst_n),
    .q    (ctrl_reset)
  );

  // register file
  logic        start_request;
  logic        start_acknowledge;
  logic        core_busy;
  logic        status_key_done;
  logic        status_retry;
  logic        status_format_error;
  logic [2:0]  event_request;
  logic [2:0]  event_acknowledge;
  logic [31:0] candidates;
  logic [9:0]  fail_pivot;
  logic [31:0] elim_cycles;
  logic [31:0] product_cycles;

  kgen_regs #(
    .LANES(LANES)
  ) u_regs (
    .clock              (ctrl_clk),
    .reset              (ctrl_reset),
    .s_axil_awaddr      (s_axil_awaddr),
    .s_axil_awvalid     (s_axil_awvalid),
    .s_axil_awready     (s_axil_awready),
    .s_axil_wdata       (s_axil_wdata),
    .s_axil_wstrb       (s_axil_wstrb),
    .s_axil_wvalid      (s_axil_wvalid),
    .s_axil_wready      (s_axil_wready),
    .s_axil_bresp       (s_axil_bresp),
    .s_axil_bvalid      (s_axil_bvalid),
    .s_axil_bready      (s_axil_bready),
    .s_axil_araddr      (s_axil_araddr),
    .s_axil_arvalid     (s_axil_arvalid),
    .s_axil_arready     (s_axil_arready),
    .s_axil_rdata       (s_axil_rdata),
    .s_axil_rresp       (s_axil_rresp),
    .s_axil_rvalid      (s_axil_rvalid),
    .s_axil_rready      (s_axil_rready),
    .irq                (irq),
    .start_request      (start_request),
    .start_acknowledge  (start_acknowledge),
    .core_busy          (core_busy),
    .core_in_reset      (core_reset),
    .status_key_done    (status_key_done),
    .status_retry       (status_retry),
    .status_format_error(status_format_error),
    .event_request      (event_request),
    .event_acknowledge  (event_acknowledge),
    .candidates         (candidates),
    .fail_pivot         (fail_pivot),
    .elim_cycles        (elim_cycles),
    .product_cycles     (product_cycles)
  );

  // sequencer
  logic        load_start;
  logic        loading;
  logic        load_done;
  logic        load_error;
  logic        column_request;
  logic [11:0] column_index;
  logic        column_ready;
  logic        word_valid;
  logic [63:0] word_data;
  logic        word_last;
  logic        source_identity;
  logic        source_fill;
  logic [3:0]  source_word;
  logic [10:0] source_column;
  logic [5:0]  command_read;
  logic        command_capture;
  logic        command_eliminate;
  logic [7:0]  command_address;
  logic        pivot_capture;
  logic [1:0]  pivot_tile;
  logic        pivot_forward;
  logic [9:0]  pass_index;
  logic        rank_fail;
  logic        product_enable;
  logic        column_valid;
  logic        column_first;
  logic        column_last;
  logic        key_start;
  logic        reserve;
  logic        space;
  logic        key_sent;

  // column bus: source register, then one register per channel
  logic        bus_valid [4];
  logic        bus_fill [4];
  logic [3:0]  bus_word [4];
  logic [10:0] bus_column [4];
  logic [63:0] bus_data [4];

  kgen_sequencer #(
    .LANES(LANES)
  ) u_sequencer (
    .clock              (core_clk),
    .reset              (core_reset),
    .start_request      (start_request),
    .start_acknowledge  (start_acknowledge),
    .core_busy          (core_busy),
    .status_key_done    (status_key_done),
    .status_retry       (status_retry),
    .status_format_error(status_format_error),
    .event_request      (event_request),
    .event_acknowledge  (event_acknowledge),
    .candidates         (candidates),
    .fail_pivot         (fail_pivot),
    .elim_cycles        (elim_cycles),
    .product_cycles     (product_cycles),
    .load_start         (load_start),
    .loading            (loading),
    .load_done          (load_done),
    .load_error         (load_error),
    .column_request     (column_request),
    .column_index       (column_index),
    .column_ready       (column_ready),
    .word_valid         (word_valid),
    .word_last          (word_last),
    .source_identity    (source_identity),
    .source_fill        (source_fill),
    .source_word        (source_word),
    .source_column      (source_column),
    .tail_valid         (bus_valid[3]),
    .tail_fill          (bus_fill[3]),
    .tail_word          (bus_word[3]),
    .tail_column        (bus_column[3]),
    .command_read       (command_read),
    .command_capture    (command_capture),
    .command_eliminate  (command_eliminate),
    .command_address    (command_address),
    .pivot_capture      (pivot_capture),
    .pivot_tile         (pivot_tile),
    .pivot_forward      (pivot_forward),
    .pass_index         (pass_index),
    .rank_fail          (rank_fail),
    .product_enable     (product_enable),
    .column_valid       (column_valid),
    .column_first       (column_first),
    .column_last        (column_last),
    .key_start          (key_start),
    .reserve            (reserve),
    .space              (space),
    .key_sent           (key_sent)
  );

  // The loader and the evaluator share the polynomial and support memories by phase, which also keeps the enables
  // of each memory exclusive from a random power-up state.
  logic        loader_poly_write_enable;
  logic [5:0]  loader_poly_address;
  logic [20:0] loader_poly_write_data;
  logic        loader_support_write_enable;
  logic [10:0] loader_support_address;
  logic [38:0] loader_support_write_data;
  logic        evaluator_poly_read_enable;
  logic [5:0]  evaluator_poly_address;
  logic [20:0] poly_read_data;
  logic        evaluator_support_read_enable;
  logic [10:0] evaluator_support_address;
  logic [38:0] support_read_data;

  kgen_loader u_loader (
    .clock               (core_clk),
    .reset               (core_reset),
    .load_start          (load_start),
    .s_axis_tdata        (s_axis_tdata),
    .s_axis_tvalid       (s_axis_tvalid),
    .s_axis_tready       (s_axis_tready),
    .s_axis_tlast        (s_axis_tlast),
    .poly_write_enable   (loader_poly_write_enable),
    .poly_address        (loader_poly_address),
    .poly_write_data     (loader_poly_write_data),
    .support_write_enable(loader_support_write_enable),
    .support_address     (loader_support_address),
    .support_write_data  (loader_support_write_data),
    .load_done           (load_done),
    .load_error          (load_error)
  );

  kgen_evaluator u_evaluator (
    .clock              (core_clk),
    .reset              (core_reset),
    .scan_enable        (scan_en),
    .column_request     (column_request),
    .column_index       (column_index),
    .column_ready       (column_ready),
    .poly_read_enable   (evaluator_poly_read_enable),
    .poly_address       (evaluator_poly_address),
    .poly_read_data     (poly_read_data),
    .support_read_enable(evaluator_support_read_enable),
    .support_address    (evaluator_support_address),
    .support_read_data  (support_read_data),
    .word_valid         (word_valid),
    .word_data          (word_data),
    .word_last          (word_last)
  );

  kgen_sram_64x21 u_poly_sram (
    .clock       (core_clk),
    .read_enable (evaluator_poly_read_enable && !loading),
    .write_enable(loader_poly_write_enable && loading),
    .address     (loading ? loader_poly_address : evaluator_poly_address),
    .write_data  (loader_poly_write_data),
    .read_data   (poly_read_data)
  );

  kgen_sram_2048x39 u_support_sram (
    .clock       (core_clk),
    .read_enable (evaluator_support_read_enable && !loading),
    .write_enable(loader_support_write_enable && loading),
    .address     (loading ? loader_support_address : evaluator_support_address),
    .write_data  (loader_support_write_data),
    .read_data   (support_read_data)
  );

  // Column bus. Identity column r of the I tiles has its one in row r, so in word r / 64.
  logic [9:0]  identity_row;
  logic [63:0] identity_data;

  assign identity_row = source_column[9:0] - 10'd768;
  assign identity_data = (source_word == identity_row[9:6]) ? (64'd1 << identity_row[5:0]) : 64'd0;

  always_ff @(posedge core_clk) begin
    if (core_reset) begin
      bus_valid[0] <= 1'b0;
    end else begin
      bus_valid[0] <= word_valid || source_identity;
    end
  end

  always_ff @(posedge core_clk) begin
    bus_fill[0] <= source_fill;
    bus_word[0] <= source_word;
    bus_column[0] <= source_column;
    bus_data[0] <= source_identity ? identity_data : word_data;
  end

  for (genvar stage = 1; stage < 4; stage++) begin : gen_bus
    always_ff @(posedge core_clk) begin
      if (core_reset) begin
        bus_valid[stage] <= 1'b0;
      end else begin
        bus_valid[stage] <= bus_valid[stage-1];
      end
    end

    always_ff @(posedge core_clk) begin
      bus_fill[stage] <= bus_fill[stage-1];
      bus_word[stage] <= bus_word[stage-1];
      bus_column[stage] <= bus_column[stage-1];
      bus_data[stage] <= bus_data[stage-1];
    end
  end

  // matrix tile signals, [tile][band]
  logic [2:0]        tile_read_enable [6];
  logic [2:0]        tile_write_enable [6];
  logic [2:0][7:0]   tile_address [6];
  logic [2:0][255:0] tile_write_data [6];
  logic [2:0][255:0] tile_read_data [6];

  // mask units, one per channel; the first one searches
  logic [767:0]     pivot_central;
  logic [9:0]       channel_mask_pivot [CHANNELS];
  logic [9:0]       channel_mask_add [CHANNELS];
  logic             channel_mask_add_enable [CHANNELS];
  logic             channel_rank_fail [CHANNELS];
  logic [767:0]     channel_pivot_column [CHANNELS];
  logic [2:0][9:0]  channel_pivot_index [CHANNELS];
  logic [2:0][9:0]  channel_add_index [CHANNELS];
  logic             channel_add_enable [CHANNELS];

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : gen_channel
    kgen_mask_unit #(
      .SEARCH(channel == 0)
    ) u_mask_unit (
      .clock            (core_clk),
      .pivot_central    (pivot_central),
      .pass_index       (pass_index),
      .mask_pivot       (channel_mask_pivot[channel]),
      .mask_add         (channel_mask_add[channel]),
      .mask_add_enable  (channel_mask_add_enable[channel]),
      .rank_fail        (channel_rank_fail[channel]),
      .shared_pivot     (channel_mask_pivot[0]),
      .shared_add       (channel_mask_add[0]),
      .shared_add_enable(channel_mask_add_enable[0]),
      .pivot_column     (channel_pivot_column[channel]),
      .pivot_index      (channel_pivot_index[channel]),
      .add_index        (channel_add_index[channel]),
      .add_enable       (channel_add_enable[channel])
    );
  end

  assign rank_fail = channel_rank_fail[0];

  // lanes
  logic [2:0][255:0] lane_read_word [LANES];
  logic [2:0][255:0] lane_write_word [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int TILES = 6 / LANES;
    localparam int CHANNEL = lane % CHANNELS;
    localparam int BUS = 1 + lane % 3;

    logic [TILES-1:0][2:0]        read_enable;
    logic [TILES-1:0][2:0]        write_enable;
    logic [TILES-1:0][2:0][7:0]   address;
    logic [TILES-1:0][2:0][255:0] read_data;

    kgen_lane #(
      .LANES(LANES),
      .INDEX(lane)
    ) u_lane (
      .clock            (core_clk),
      .reset            (core_reset),
      .command_read     (command_read),
      .command_capture  (command_capture),
      .command_eliminate(command_eliminate),
      .command_address  (command_address),
      .bus_valid        (bus_valid[BUS]),
      .bus_fill         (bus_fill[BUS]),
      .bus_word         (bus_word[BUS]),
      .bus_column       (bus_column[BUS]),
      .bus_data         (bus_data[BUS]),
      .pivot_column     (channel_pivot_column[CHANNEL]),
      .pivot_index      (channel_pivot_index[CHANNEL]),
      .add_index        (channel_add_index[CHANNEL]),
      .add_enable       (channel_add_enable[CHANNEL]),
      .tile_read_enable (read_enable),
      .tile_write_enable(write_enable),
      .tile_address     (address),
      .tile_read_data   (read_data),
      .read_word        (lane_read_word[lane]),
      .write_word       (lane_write_word[lane])
    );

    for (genvar slot = 0; slot < TILES; slot++) begin : gen_slot
      assign tile_read_enable[lane + LANES * slot] = read_enable[slot];
      assign tile_write_enable[lane + LANES * slot] = write_enable[slot];
      assign tile_address[lane + LANES * slot] = address[slot];
      assign tile_write_data[lane + LANES * slot] = lane_write_word[lane];
      assign read_data[slot] = tile_read_data[lane + LANES * slot];
    end
  end

  // central pivot register, fed by the lane that read the pivot column
  logic [767:0] pivot_source;

  always_comb begin
    pivot_source = '0;
    for (int tile = 0; tile < 3; tile++) begin
      if (pivot_tile == 2'(tile)) begin
        pivot_source = pivot_forward ? lane_write_word[tile % LANES] : lane_read_word[tile % LANES];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (pivot_capture) begin
      pivot_central <= pivot_source;
    end
  end

  // matrix memories, band b of tile t
  kgen_sram_256x256 u_band0_tile0 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[0][0]),
    .write_enable(tile_write_enable[0][0]),
    .address     (tile_address[0][0]),
    .write_data  (tile_write_data[0][0]),
    .read_data   (tile_read_data[0][0])
  );

  kgen_sram_256x256 u_band0_tile1 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[1][0]),
    .write_enable(tile_write_enable[1][0]),
    .address     (tile_address[1][0]),
    .write_data  (tile_write_data[1][0]),
    .read_data   (tile_read_data[1][0])
  );

  kgen_sram_256x256 u_band0_tile2 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[2][0]),
    .write_enable(tile_write_enable[2][0]),
    .address     (tile_address[2][0]),
    .write_data  (tile_write_data[2][0]),
    .read_data   (tile_read_data[2][0])
  );

  kgen_sram_256x256 u_band0_tile3 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[3][0]),
    .write_enable(tile_write_enable[3][0]),
    .address     (tile_address[3][0]),
    .write_data  (tile_write_data[3][0]),
    .read_data   (tile_read_data[3][0])
  );

  kgen_sram_256x256 u_band0_tile4 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[4][0]),
    .write_enable(tile_write_enable[4][0]),
    .address     (tile_address[4][0]),
    .write_data  (tile_write_data[4][0]),
    .read_data   (tile_read_data[4][0])
  );

  kgen_sram_256x256 u_band0_tile5 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[5][0]),
    .write_enable(tile_write_enable[5][0]),
    .address     (tile_address[5][0]),
    .write_data  (tile_write_data[5][0]),
    .read_data   (tile_read_data[5][0])
  );

  kgen_sram_256x256 u_band1_tile0 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[0][1]),
    .write_enable(tile_write_enable[0][1]),
    .address     (tile_address[0][1]),
    .write_data  (tile_write_data[0][1]),
    .read_data   (tile_read_data[0][1])
  );

  kgen_sram_256x256 u_band1_tile1 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[1][1]),
    .write_enable(tile_write_enable[1][1]),
    .address     (tile_address[1][1]),
    .write_data  (tile_write_data[1][1]),
    .read_data   (tile_read_data[1][1])
  );

  kgen_sram_256x256 u_band1_tile2 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[2][1]),
    .write_enable(tile_write_enable[2][1]),
    .address     (tile_address[2][1]),
    .write_data  (tile_write_data[2][1]),
    .read_data   (tile_read_data[2][1])
  );

  kgen_sram_256x256 u_band1_tile3 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[3][1]),
    .write_enable(tile_write_enable[3][1]),
    .address     (tile_address[3][1]),
    .write_data  (tile_write_data[3][1]),
    .read_data   (tile_read_data[3][1])
  );

  kgen_sram_256x256 u_band1_tile4 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[4][1]),
    .write_enable(tile_write_enable[4][1]),
    .address     (tile_address[4][1]),
    .write_data  (tile_write_data[4][1]),
    .read_data   (tile_read_data[4][1])
  );

  kgen_sram_256x256 u_band1_tile5 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[5][1]),
    .write_enable(tile_write_enable[5][1]),
    .address     (tile_address[5][1]),
    .write_data  (tile_write_data[5][1]),
    .read_data   (tile_read_data[5][1])
  );

  kgen_sram_256x256 u_band2_tile0 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[0][2]),
    .write_enable(tile_write_enable[0][2]),
    .address     (tile_address[0][2]),
    .write_data  (tile_write_data[0][2]),
    .read_data   (tile_read_data[0][2])
  );

  kgen_sram_256x256 u_band2_tile1 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[1][2]),
    .write_enable(tile_write_enable[1][2]),
    .address     (tile_address[1][2]),
    .write_data  (tile_write_data[1][2]),
    .read_data   (tile_read_data[1][2])
  );

  kgen_sram_256x256 u_band2_tile2 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[2][2]),
    .write_enable(tile_write_enable[2][2]),
    .address     (tile_address[2][2]),
    .write_data  (tile_write_data[2][2]),
    .read_data   (tile_read_data[2][2])
  );

  kgen_sram_256x256 u_band2_tile3 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[3][2]),
    .write_enable(tile_write_enable[3][2]),
    .address     (tile_address[3][2]),
    .write_data  (tile_write_data[3][2]),
    .read_data   (tile_read_data[3][2])
  );

  kgen_sram_256x256 u_band2_tile4 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[4][2]),
    .write_enable(tile_write_enable[4][2]),
    .address     (tile_address[4][2]),
    .write_data  (tile_write_data[4][2]),
    .read_data   (tile_read_data[4][2])
  );

  kgen_sram_256x256 u_band2_tile5 (
    .clock       (core_clk),
    .read_enable (tile_read_enable[5][2]),
    .write_enable(tile_write_enable[5][2]),
    .address     (tile_address[5][2]),
    .write_data  (tile_write_data[5][2]),
    .read_data   (tile_read_data[5][2])
  );

  // product slices, slice k on A^-1 tile 3 + k, chained slice 0, 1, 2
  logic        chain_valid [3];
  logic [63:0] chain_data [3];

  kgen_product_slice #(
    .INDEX(0)
  ) u_product_slice_0 (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .enable         (product_enable),
    .bus_valid      (bus_valid[1]),
    .bus_fill       (bus_fill[1]),
    .bus_word       (bus_word[1]),
    .bus_column     (bus_column[1]),
    .bus_data       (bus_data[1]),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .column_last    (column_last),
    .tile_read_data (tile_read_data[3]),
    .chain_in_valid (1'b0),
    .chain_in_data  (64'd0),
    .chain_out_valid(chain_valid[0]),
    .chain_out_data (chain_data[0])
  );

  kgen_product_slice #(
    .INDEX(1)
  ) u_product_slice_1 (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .enable         (product_enable),
    .bus_valid      (bus_valid[2]),
    .bus_fill       (bus_fill[2]),
    .bus_word       (bus_word[2]),
    .bus_column     (bus_column[2]),
    .bus_data       (bus_data[2]),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .column_last    (column_last),
    .tile_read_data (tile_read_data[4]),
    .chain_in_valid (chain_valid[0]),
    .chain_in_data  (chain_data[0]),
    .chain_out_valid(chain_valid[1]),
    .chain_out_data (chain_data[1])
  );

  kgen_product_slice #(
    .INDEX(2)
  ) u_product_slice_2 (
    .clock          (core_clk),
    .reset          (core_reset),
    .scan_enable    (scan_en),
    .enable         (product_enable),
    .bus_valid      (bus_valid[3]),
    .bus_fill       (bus_fill[3]),
    .bus_word       (bus_word[3]),
    .bus_column     (bus_column[3]),
    .bus_data       (bus_data[3]),
    .column_valid   (column_valid),
    .column_first   (column_first),
    .column_last    (column_last),
    .tile_read_data (tile_read_data[5]),
    .chain_in_valid (chain_valid[1]),
    .chain_in_data  (chain_data[1]),
    .chain_out_valid(chain_valid[2]),
    .chain_out_data (chain_data[2])
  );

  // staging and output stream
  logic         staging_read_enable;
  logic         staging_write_enable;
  logic [5:0]   staging_address;
  logic [255:0] staging_write_data;
  logic [255:0] staging_read_data;

  kgen_staging u_staging (
    .clock              (core_clk),
    .reset              (core_reset),
    .key_start          (key_start),
    .reserve            (reserve),
    .space              (space),
    .key_sent           (key_sent),
    .chain_valid        (chain_valid[2]),
    .chain_data         (chain_data[2]),
    .memory_read_enable (staging_read_enable),
    .memory_write_enable(staging_write_enable),
    .memory_address     (staging_address),
    .memory_write_data  (staging_write_data),
    .memory_read_data   (staging_read_data),
    .m_axis_tdata       (m_axis_tdata),
    .m_axis_tvalid      (m_axis_tvalid),
    .m_axis_tlast       (m_axis_tlast),
    .m_axis_tready      (m_axis_tready)
  );

  kgen_sram_64x256 u_staging_sram (
    .clock       (core_clk),
    .read_enable (staging_read_enable),
    .write_enable(staging_write_enable),
    .address     (staging_address),
    .write_data  (staging_write_data),
    .read_data   (staging_read_data)
  );

endmodule
