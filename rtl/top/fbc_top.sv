// Top level of the frame-buffer compressor with its lanes and shared logic.
module fbc_top #(
  parameter int NUM_LANES = 6
) (
  input  logic [255:0]             pix_data,
  input  logic                     pix_valid,
  input  logic                     pix_sof,
  output logic                     pix_ready,

  output logic                     axi_awvalid,
  input  logic                     axi_awready,
  output logic [39:0]              axi_awaddr,
  output logic [7:0]               axi_awlen,
  output logic [2:0]               axi_awsize,
  output logic [1:0]               axi_awburst,
  output logic [3:0]               axi_awid,
  output logic                     axi_wvalid,
  input  logic                     axi_wready,
  output logic [255:0]             axi_wdata,
  output logic [31:0]              axi_wstrb,
  output logic                     axi_wlast,
  input  logic                     axi_bvalid,
  output logic                     axi_bready,
  input  logic [1:0]               axi_bresp,

  input  logic                     ahb_hsel,
  input  logic [7:0]               ahb_haddr,
  input  logic [1:0]               ahb_htrans,
  input  logic                     ahb_hwrite,
  input  logic [2:0]               ahb_hsize,
  input  logic [31:0]              ahb_hwdata,
  input  logic                     ahb_hready,
  output logic [31:0]              ahb_hrdata,
  output logic                     ahb_hreadyout,
  output logic                     ahb_hresp,
  output logic                     ahb_irq,

  input  logic                     clk_core,
  input  logic                     clk_fabric,
  input  logic                     rst_core_n,
  input  logic                     rst_fabric_n,
  input  logic                     scan_en,
  input  logic                     scan_mode,
  input  logic [4*NUM_LANES+5:0]   scan_in,
  output logic [4*NUM_LANES+5:0]   scan_out
);

  localparam int LANE_WORD_LATENCY = 3;

  // CORE RESET

  logic                 core_rst_n;
  logic [NUM_LANES-1:0] lane_rst_n;

  fbc_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_pin_n  (rst_core_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (core_rst_n)
  );

  // One reset flop for each lane, placed near it, carries the reset across the strip.
  always_ff @(posedge clk_core) begin
    lane_rst_n <= {NUM_LANES{core_rst_n}};
  end

  // INPUT SKID

  logic         skid_ready;
  logic         beat_valid;
  logic [255:0] beat_data;
  logic         beat_sof;
  logic         beat_take;

  fbc_skid #(
    .WIDTH (257)
  ) u_skid (
    .clk       (clk_core),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (pix_valid),
    .in_data   ({pix_sof, pix_data}),
    .in_ready  (skid_ready),
    .out_valid (beat_valid),
    .out_data  ({beat_sof, beat_data}),
    .out_ready (beat_take)
  );

  assign pix_ready = skid_ready & core_rst_n;

  // SOF BEATS IN THE SKID REGISTER

  logic sof_accepted;
  logic sof_taken;

  assign sof_accepted = pix_valid & pix_ready & pix_sof;
  assign sof_taken = beat_valid & beat_take & beat_sof;

  // STAGING POOL

  logic           pool_write;
  logic [255:0]   pool_write_data;
  logic [3:0]     pool_write_pair;
  logic           pool_has_pair_free;
  logic [1:0][4:0] pool_read_index;
  logic [1:0]     pool_read_en;
  logic [1:0][127:0] pool_read_data;

  fbc_staging_pool u_pool (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .write_en      (pool_write),
    .write_data    (pool_write_data),
    .write_pair    (pool_write_pair),
    .has_pair_free (pool_has_pair_free),
    .read_index    (pool_read_index),
    .read_en       (pool_read_en),
    .read_data     (pool_read_data)
  );

  // DISTRIBUTOR

  logic                 start_allowed;
  logic [19:0]          frame_tiles;
  logic [1:0]           desc_busy;
  logic                 desc_capture;
  logic                 desc_capture_index;
  logic                 order_push;
  logic [2:0]           order_lane;
  logic                 order_tile;
  logic                 order_write;
  logic                 order_first;
  logic                 order_last;
  logic                 order_desc;
  logic                 order_pop;
  logic [NUM_LANES-1:0] lane_in_valid;
  logic [1:0][127:0]    stream_data;
  logic [NUM_LANES-1:0] lane_in_credit;

  fbc_distributor #(
    .NUM_LANES (NUM_LANES)
  ) u_distributor (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .beat_valid         (beat_valid),
    .beat_data          (beat_data),
    .beat_sof           (beat_sof),
    .beat_take          (beat_take),
    .pool_write         (pool_write),
    .pool_write_data    (pool_write_data),
    .pool_write_pair    (pool_write_pair),
    .pool_has_pair_free (pool_has_pair_free),
    .pool_read_index    (pool_read_index),
    .pool_read_en       (pool_read_en),
    .pool_read_data     (pool_read_data),
    .start_allowed      (start_allowed),
    .frame_tiles        (frame_tiles),
    .desc_busy          (desc_busy),
    .desc_capture       (desc_capture),
    .desc_capture_index (desc_capture_index),
    .order_push         (order_push),
    .order_lane         (order_lane),
    .order_tile         (order_tile),
    .order_write        (order_write),
    .order_first        (order_first),
    .order_last         (order_last),
    .order_desc         (order_desc),
    .order_pop          (order_pop),
    .lane_in_valid      (lane_in_valid),
    .stream_data        (stream_data),
    .lane_in_credit     (lane_in_credit)
  );

  // FRAME DESCRIPTORS

  logic             cfg_ready;
  logic             cfg_enable;
  logic [39:9]      cfg_frame_base;
  logic [39:5]      cfg_header_base;
  logic [19:0]      cfg_tiles;
  logic             desc_release;
  logic             desc_release_index;
  logic [1:0][39:9] desc_frame_base;
  logic [1:0][39:5] desc_header_base;

  fbc_frame_desc u_frame_desc (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_ready       (cfg_ready),
    .cfg_enable      (cfg_enable),
    .cfg_frame_base  (cfg_frame_base),
    .cfg_header_base (cfg_header_base),
    .cfg_tiles       (cfg_tiles),
    .settings_push   (sof_accepted),
    .settings_pop    (sof_taken),
    .start_allowed   (start_allowed),
    .frame_tiles     (frame_tiles),
    .busy            (desc_busy),
    .capture         (desc_capture),
    .capture_index   (desc_capture_index),
    .release_valid   (desc_release),
    .release_index   (desc_release_index),
    .frame_base      (desc_frame_base),
    .header_base     (desc_header_base)
  );

  // LANES AND STATIONS

  logic [NUM_LANES-1:0]        lane_out_ready;
  logic [NUM_LANES-1:0][4:0]   lane_out_size;
  logic [NUM_LANES-1:0]        lane_out_raw;
  logic [NUM_LANES-1:0]        lane_out_valid;
  logic [NUM_LANES-1:0][255:0] lane_out_data;
  logic [NUM_LANES-1:0]        lane_out_last;
  logic [NUM_LANES-1:0]        lane_out_credit;
  logic [NUM_LANES-1:0]        chain_valid;
  logic [NUM_LANES-1:0][255:0] chain_data;
  logic [NUM_LANES-1:0]        chain_last;

  fbc_lane u_lane_0 (
    .clk_core    (clk_core),
    .rst_core_n  (lane_rst_n[0]),
    .in_valid    (lane_in_valid[0]),
    .in_data     (stream_data[0]),
    .in_credit   (lane_in_credit[0]),
    .out_ready   (lane_out_ready[0]),
    .out_size    (lane_out_size[0]),
    .out_raw     (lane_out_raw[0]),
    .out_valid   (lane_out_valid[0]),
    .out_data    (lane_out_data[0]),
    .out_last    (lane_out_last[0]),
    .out_credit  (lane_out_credit[0]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[3:0]),
    .scan_out    (scan_out[3:0])
  );

  fbc_lane u_lane_1 (
    .clk_core    (clk_core),
    .rst_core_n  (lane_rst_n[1]),
    .in_valid    (lane_in_valid[1]),
    .in_data     (stream_data[1]),
    .in_credit   (lane_in_credit[1]),
    .out_ready   (lane_out_ready[1]),
    .out_size    (lane_out_size[1]),
    .out_raw     (lane_out_raw[1]),
    .out_valid   (lane_out_valid[1]),
    .out_data    (lane_out_data[1]),
    .out_last    (lane_out_last[1]),
    .out_credit  (lane_out_credit[1]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[7:4]),
    .scan_out    (scan_out[7:4])
  );

  fbc_lane u_lane_2 (
    .clk_core    (clk_core),
    .rst_core_n  (lane_rst_n[2]),
    .in_valid    (lane_in_valid[2]),
    .in_data     (stream_data[0]),
    .in_credit   (lane_in_credit[2]),
    .out_ready   (lane_out_ready[2]),
    .out_size    (lane_out_size[2]),
    .out_raw     (lane_out_raw[2]),
    .out_valid   (lane_out_valid[2]),
    .out_data    (lane_out_data[2]),
    .out_last    (lane_out_last[2]),
    .out_credit  (lane_out_credit[2]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[11:8]),
    .scan_out    (scan_out[11:8])
  );

  fbc_lane u_lane_3 (
    .clk_core    (clk_core),
    .rst_core_n  (lane_rst_n[3]),
    .in_valid    (lane_in_valid[3]),
    .in_data     (stream_data[1]),
    .in_credit   (lane_in_credit[3]),
    .out_ready   (lane_out_ready[3]),
    .out_size    (lane_out_size[3]),
    .out_raw     (lane_out_raw[3]),
    .out_valid   (lane_out_valid[3]),
    .out_data    (lane_out_data[3]),
    .out_last    (lane_out_last[3]),
    .out_credit  (lane_out_credit[3]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[15:12]),
    .scan_out    (scan_out[15:12])
  );

  fbc_lane u_lane_4 (
    .clk_core    (clk_core),
    .rst_core_n  (lane_rst_n[4]),
    .in_valid    (lane_in_valid[4]),
    .in_data     (stream_data[0]),
    .in_credit   (lane_in_credit[4]),
    .out_ready   (lane_out_ready[4]),
    .out_size    (lane_out_size[4]),
    .out_raw     (lane_out_raw[4]),
    .out_valid   (lane_out_valid[4]),
    .out_data    (lane_out_data[4]),
    .out_last    (lane_out_last[4]),
    .out_credit  (lane_out_credit[4]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[19:16]),
    .scan_out    (scan_out[19:16])
  );

  fbc_lane u_lane_5 (
    .clk_core    (clk_core),
    .rst_core_n  (lane_rst_n[5]),
    .in_valid    (lane_in_valid[5]),
    .in_data     (stream_data[1]),
    .in_credit   (lane_in_credit[5]),
    .out_ready   (lane_out_ready[5]),
    .out_size    (lane_out_size[5]),
    .out_raw     (lane_out_raw[5]),
    .out_valid   (lane_out_valid[5]),
    .out_data    (lane_out_data[5]),
    .out_last    (lane_out_last[5]),
    .out_credit  (lane_out_credit[5]),
    .scan_en     (scan_en),
    .scan_in     (scan_in[23:20]),
    .scan_out    (scan_out[23:20])
  );

  if (NUM_LANES == 8) begin : lanes_6_7
    fbc_lane u_lane_6 (
      .clk_core    (clk_core),
      .rst_core_n  (lane_rst_n[6]),
      .in_valid    (lane_in_valid[6]),
      .in_data     (stream_data[0]),
      .in_credit   (lane_in_credit[6]),
      .out_ready   (lane_out_ready[6]),
      .out_size    (lane_out_size[6]),
      .out_raw     (lane_out_raw[6]),
      .out_valid   (lane_out_valid[6]),
      .out_data    (lane_out_data[6]),
      .out_last    (lane_out_last[6]),
      .out_credit  (lane_out_credit[6]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[27:24]),
      .scan_out    (scan_out[27:24])
    );

    fbc_lane u_lane_7 (
      .clk_core    (clk_core),
      .rst_core_n  (lane_rst_n[7]),
      .in_valid    (lane_in_valid[7]),
      .in_data     (stream_data[1]),
      .in_credit   (lane_in_credit[7]),
      .out_ready   (lane_out_ready[7]),
      .out_size    (lane_out_size[7]),
      .out_raw     (lane_out_raw[7]),
      .out_valid   (lane_out_valid[7]),
      .out_data    (lane_out_data[7]),
      .out_last    (lane_out_last[7]),
      .out_credit  (lane_out_credit[7]),
      .scan_en     (scan_en),
      .scan_in     (scan_in[31:28]),
      .scan_out    (scan_out[31:28])
    );

    fbc_station u_station_6 (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .lane_valid (lane_out_valid[6]),
      .lane_data  (lane_out_data[6]),
      .lane_last  (lane_out_last[6]),
      .up_valid   (chain_valid[4]),
      .up_data    (chain_data[4]),
      .up_last    (chain_last[4]),
      .down_valid (chain_valid[6]),
      .down_data  (chain_data[6]),
      .down_last  (chain_last[6])
    );

    fbc_station u_station_7 (
      .clk        (clk_core),
      .rst_n      (core_rst_n),
      .scan_en    (scan_en),
      .lane_valid (lane_out_valid[7]),
      .lane_data  (lane_out_data[7]),
      .lane_last  (lane_out_last[7]),
      .up_valid   (chain_valid[5]),
      .up_data    (chain_data[5]),
      .up_last    (chain_last[5]),
      .down_valid (chain_valid[7]),
      .down_data  (chain_data[7]),
      .down_last  (chain_last[7])
    );
  end

  // Stations of lanes 0 to 5, west to east on each strip
  fbc_station u_station_0 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[0]),
    .lane_data  (lane_out_data[0]),
    .lane_last  (lane_out_last[0]),
    .up_valid   (1'b0),
    .up_data    ('0),
    .up_last    (1'b0),
    .down_valid (chain_valid[0]),
    .down_data  (chain_data[0]),
    .down_last  (chain_last[0])
  );

  fbc_station u_station_1 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[1]),
    .lane_data  (lane_out_data[1]),
    .lane_last  (lane_out_last[1]),
    .up_valid   (1'b0),
    .up_data    ('0),
    .up_last    (1'b0),
    .down_valid (chain_valid[1]),
    .down_data  (chain_data[1]),
    .down_last  (chain_last[1])
  );

  fbc_station u_station_2 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[2]),
    .lane_data  (lane_out_data[2]),
    .lane_last  (lane_out_last[2]),
    .up_valid   (chain_valid[0]),
    .up_data    (chain_data[0]),
    .up_last    (chain_last[0]),
    .down_valid (chain_valid[2]),
    .down_data  (chain_data[2]),
    .down_last  (chain_last[2])
  );

  fbc_station u_station_3 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[3]),
    .lane_data  (lane_out_data[3]),
    .lane_last  (lane_out_last[3]),
    .up_valid   (chain_valid[1]),
    .up_data    (chain_data[1]),
    .up_last    (chain_last[1]),
    .down_valid (chain_valid[3]),
    .down_data  (chain_data[3]),
    .down_last  (chain_last[3])
  );

  fbc_station u_station_4 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[4]),
    .lane_data  (lane_out_data[4]),
    .lane_last  (lane_out_last[4]),
    .up_valid   (chain_valid[2]),
    .up_data    (chain_data[2]),
    .up_last    (chain_last[2]),
    .down_valid (chain_valid[4]),
    .down_data  (chain_data[4]),
    .down_last  (chain_last[4])
  );

  fbc_station u_station_5 (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .lane_valid (lane_out_valid[5]),
    .lane_data  (lane_out_data[5]),
    .lane_last  (lane_out_last[5]),
    .up_valid   (chain_valid[3]),
    .up_data    (chain_data[3]),
    .up_last    (chain_last[3]),
    .down_valid (chain_valid[5]),
    .down_data  (chain_data[5]),
    .down_last  (chain_last[5])
  );

  // The top's own chains are stitched after placement.
  assign scan_out[4*NUM_LANES+5:4*NUM_LANES] = '0;

  // CREDIT ISSUER

  logic        aw_push;
  logic [39:5] aw_addr;
  logic [3:0]  aw_len;
  logic        aw_room;
  logic        info_push;
  logic        info_marker;
  logic        info_written;
  logic        info_desc;
  logic        burst_done;
  logic        fifo_pop;
  logic        slot_word;
  logic        slot_drop;
  logic        slot_header;
  logic        slot_last;
  logic [7:0]  header_present;
  logic [7:0]  header_raw;
  logic [39:0] header_size;

  fbc_credit_issuer #(
    .NUM_LANES         (NUM_LANES),
    .LANE_WORD_LATENCY (LANE_WORD_LATENCY)
  ) u_issuer (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .order_push      (order_push),
    .order_lane      (order_lane),
    .order_tile      (order_tile),
    .order_write     (order_write),
    .order_first     (order_first),
    .order_last      (order_last),
    .order_desc      (order_desc),
    .order_pop       (order_pop),
    .lane_out_ready  (lane_out_ready),
    .lane_out_size   (lane_out_size),
    .lane_out_raw    (lane_out_raw),
    .lane_out_credit (lane_out_credit),
    .frame_base      (desc_frame_base),
    .header_base     (desc_header_base),
    .aw_push         (aw_push),
    .aw_addr         (aw_addr),
    .aw_len          (aw_len),
    .aw_room         (aw_room),
    .info_push       (info_push),
    .info_marker     (info_marker),
    .info_written    (info_written),
    .info_desc       (info_desc),
    .burst_done      (burst_done),
    .fifo_pop        (fifo_pop),
    .slot_word       (slot_word),
    .slot_drop       (slot_drop),
    .slot_header     (slot_header),
    .slot_last       (slot_last),
    .header_present  (header_present),
    .header_raw      (header_raw),
    .header_size     (header_size)
  );

  // MERGE AND WRITE FIFO

  logic         merge_write;
  logic [255:0] merge_data;
  logic         merge_header;
  logic         merge_last;
  logic         fifo_valid;
  logic [255:0] fifo_data;
  logic         fifo_header;
  logic         fifo_last;

  fbc_merge u_merge (
    .clk            (clk_core),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .south_valid    (chain_valid[NUM_LANES-2]),
    .south_data     (chain_data[NUM_LANES-2]),
    .south_last     (chain_last[NUM_LANES-2]),
    .north_valid    (chain_valid[NUM_LANES-1]),
    .north_data     (chain_data[NUM_LANES-1]),
    .north_last     (chain_last[NUM_LANES-1]),
    .slot_word      (slot_word),
    .slot_drop      (slot_drop),
    .slot_header    (slot_header),
    .slot_last      (slot_last),
    .header_present (header_present),
    .header_raw     (header_raw),
    .header_size    (header_size),
    .fifo_write     (merge_write),
    .fifo_data      (merge_data),
    .fifo_header    (merge_header),
    .fifo_last      (merge_last)
  );

  fbc_write_fifo #(
    .DEPTH (12),
    .WIDTH (258)
  ) u_write_fifo (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .write_en   (merge_write),
    .write_data ({merge_last, merge_header, merge_data}),
    .head_valid (fifo_valid),
    .head_data  ({fifo_last, fifo_header, fifo_data}),
    .pop        (fifo_pop)
  );

  // AXI WRITE MASTER

  logic error_event;
  logic frame_event;

  fbc_axi_master u_axi_master (
    .clk                (clk_core),
    .rst_n              (core_rst_n),
    .scan_en            (scan_en),
    .aw_push            (aw_push),
    .aw_addr            (aw_addr),
    .aw_len             (aw_len),
    .aw_room            (aw_room),
    .info_push          (info_push),
    .info_marker        (info_marker),
    .info_written       (info_written),
    .info_desc          (info_desc),
    .burst_done         (burst_done),
    .fifo_valid         (fifo_valid),
    .fifo_data          (fifo_data),
    .fifo_header        (fifo_header),
    .fifo_last          (fifo_last),
    .fifo_pop           (fifo_pop),
    .error_event        (error_event),
    .frame_event        (frame_event),
    .desc_release       (desc_release),
    .desc_release_index (desc_release_index),
    .axi_awvalid        (axi_awvalid),
    .axi_awready        (axi_awready),
    .axi_awaddr         (axi_awaddr),
    .axi_awlen          (axi_awlen),
    .axi_awsize         (axi_awsize),
    .axi_awburst        (axi_awburst),
    .axi_awid           (axi_awid),
    .axi_wvalid         (axi_wvalid),
    .axi_wready         (axi_wready),
    .axi_wdata          (axi_wdata),
    .axi_wstrb          (axi_wstrb),
    .axi_wlast          (axi_wlast),
    .axi_bvalid         (axi_bvalid),
    .axi_bready         (axi_bready),
    .axi_bresp          (axi_bresp)
  );

  // CONTROL

  fbc_control u_control (
    .clk_fabric       (clk_fabric),
    .rst_fabric_n     (rst_fabric_n),
    .scan_mode        (scan_mode),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .ahb_irq          (ahb_irq),
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .cfg_ready        (cfg_ready),
    .cfg_enable       (cfg_enable),
    .cfg_frame_base   (cfg_frame_base),
    .cfg_header_base  (cfg_header_base),
    .cfg_tiles        (cfg_tiles),
    .core_error_event (error_event),
    .core_frame_event (frame_event)
  );

endmodule
