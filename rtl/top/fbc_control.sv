// Control block: AHB-Lite registers and the crossings to and from the core.
module fbc_control (
  input  logic        clk_fabric,
  input  logic        rst_fabric_n,  // raw pin
  input  logic        scan_mode,

  input  logic        ahb_hsel,
  input  logic [7:0]  ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [2:0]  ahb_hsize,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,
  output logic        ahb_irq,

  input  logic        clk_core,
  input  logic        core_rst_n,    // synchronized
  output logic        cfg_ready,
  output logic        cfg_enable,
  output logic [39:9] cfg_frame_base,
  output logic [39:5] cfg_header_base,
  output logic [19:0] cfg_tiles,
  input  logic        core_error_event,
  input  logic        core_frame_event
);

  // FABRIC RESET

  logic fabric_rst_n;

  fbc_reset_sync u_fabric_reset_sync (
    .clk        (clk_fabric),
    .rst_pin_n  (rst_fabric_n),
    .scan_mode  (scan_mode),
    .rst_sync_n (fabric_rst_n)
  );

  // REGISTERS

  logic        set_enable;
  logic [39:9] set_frame_base;
  logic [39:5] set_header_base;
  logic [19:0] set_tiles;
  logic        commit;
  logic        commit_busy;
  logic        core_ready;
  logic [7:0]  error_count;
  logic [15:0] frame_count;
  logic [1:0]  irq_status;
  logic [1:0]  irq_clear;

  fbc_ahb_slave u_ahb_slave (
    .clk             (clk_fabric),
    .rst_n           (fabric_rst_n),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_irq         (ahb_irq),
    .set_enable      (set_enable),
    .set_frame_base  (set_frame_base),
    .set_header_base (set_header_base),
    .set_tiles       (set_tiles),
    .commit          (commit),
    .commit_busy     (commit_busy),
    .core_ready      (core_ready),
    .error_count     (error_count),
    .frame_count     (frame_count),
    .irq_status      (irq_status),
    .irq_clear       (irq_clear)
  );

  // CONFIGURATION CROSSING

  logic        request;
  logic        acknowledge;
  logic        hold_enable;
  logic [39:9] hold_frame_base;
  logic [39:5] hold_header_base;
  logic [19:0] hold_tiles;

  fbc_config_send u_config_send (
    .clk              (clk_fabric),
    .rst_n            (fabric_rst_n),
    .set_enable       (set_enable),
    .set_frame_base   (set_frame_base),
    .set_header_base  (set_header_base),
    .set_tiles        (set_tiles),
    .commit           (commit),
    .commit_busy      (commit_busy),
    .request          (request),
    .acknowledge      (acknowledge),
    .cfg_ready        (cfg_ready),
    .core_ready       (core_ready),
    .hold_enable      (hold_enable),
    .hold_frame_base  (hold_frame_base),
    .hold_header_base (hold_header_base),
    .hold_tiles       (hold_tiles)
  );

  fbc_config_receive u_config_receive (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .request          (request),
    .acknowledge      (acknowledge),
    .hold_enable      (hold_enable),
    .hold_frame_base  (hold_frame_base),
    .hold_header_base (hold_header_base),
    .hold_tiles       (hold_tiles),
    .cfg_ready        (cfg_ready),
    .cfg_enable       (cfg_enable),
    .cfg_frame_base   (cfg_frame_base),
    .cfg_header_base  (cfg_header_base),
    .cfg_tiles        (cfg_tiles)
  );

  // STATUS CROSSING

  fbc_status_cross u_status_cross (
    .clk_core         (clk_core),
    .core_rst_n       (core_rst_n),
    .cfg_ready        (cfg_ready),
    .core_error_event (core_error_event),
    .core_frame_event (core_frame_event),
    .clk_fabric       (clk_fabric),
    .fabric_rst_n     (fabric_rst_n),
    .core_ready       (core_ready),
    .irq_clear        (irq_clear),
    .error_count      (error_count),
    .frame_count      (frame_count),
    .irq_status       (irq_status)
  );

endmodule
