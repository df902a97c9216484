// AHB-Lite slave with the control and status registers on the fabric clock.
module fbc_ahb_slave (
  input  logic        clk,
  input  logic        rst_n,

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

  output logic        set_enable,
  output logic [39:9] set_frame_base,
  output logic [39:5] set_header_base,
  output logic [19:0] set_tiles,
  output logic        commit,        // write of COMMIT with bit 0 set
  input  logic        commit_busy,

  input  logic        core_ready,
  input  logic [7:0]  error_count,
  input  logic [15:0] frame_count,
  input  logic [1:0]  irq_status,
  output logic [1:0]  irq_clear
);

  localparam logic [1:0] TRANS_NONSEQ = 2'b10;
  localparam logic [1:0] TRANS_SEQ    = 2'b11;

  localparam logic [3:0] REG_CTRL          = 4'd0;
  localparam logic [3:0] REG_FRAME_BASE    = 4'd1;
  localparam logic [3:0] REG_FRAME_BASE_H  = 4'd2;
  localparam logic [3:0] REG_HEADER_BASE   = 4'd3;
  localparam logic [3:0] REG_HEADER_BASE_H = 4'd4;
  localparam logic [3:0] REG_TILES         = 4'd5;
  localparam logic [3:0] REG_COMMIT        = 4'd6;
  localparam logic [3:0] REG_STATUS        = 4'd7;
  localparam logic [3:0] REG_IRQ_STATUS    = 4'd8;
  localparam logic [3:0] REG_IRQ_ENABLE    = 4'd9;

  // ADDRESS PHASE

  logic       address_phase;
  logic       address_bad;

  assign address_phase = ahb_hsel && ahb_hready && ((ahb_htrans == TRANS_NONSEQ) || (ahb_htrans == TRANS_SEQ));
  assign address_bad = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || (ahb_haddr > 8'h24);

  // DATA PHASE

  // The data-phase flops are not cleared by rst_n. A transfer captured while
  // the slave is in reset stays open, with hreadyout low, until rst_n rises.
  // With no transfer open, hreadyout returns high, so a bus that ties HREADY
  // to this slave's HREADYOUT cannot stay stalled from a random power-up state.
  logic       data_open;     // captured, no response given yet
  logic       data_write;
  logic       data_bad;
  logic [3:0] data_index;
  logic       error_first;   // first cycle of an ERROR response
  logic       access;

  assign access = data_open && rst_n && !data_bad;

  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      data_open <= address_phase && !(rst_n && address_bad);
      error_first <= address_phase && rst_n && address_bad;
      data_write <= ahb_hwrite;
      data_bad <= address_bad;
      data_index <= ahb_haddr[5:2];
      ahb_hreadyout <= !address_phase;
      ahb_hresp <= address_phase && rst_n && address_bad;
    end else if (error_first) begin
      error_first <= 1'b0;
      ahb_hreadyout <= 1'b1;
    end else if (data_open && rst_n) begin
      data_open <= 1'b0;
      error_first <= data_bad;
      ahb_hreadyout <= !data_bad;
      ahb_hresp <= data_bad;
    end else if (!data_open && !error_first) begin
      ahb_hreadyout <= 1'b1;
      ahb_hresp <= 1'b0;
    end
  end

  // SETTINGS AND ENABLES

  logic       write_strobe;
  logic [1:0] irq_enable;

  assign write_strobe = access && data_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_enable <= 1'b0;
      set_frame_base <= '0;
      set_header_base <= '0;
      set_tiles <= '0;
      irq_enable <= '0;
    end else if (write_strobe) begin
      case (data_index)
        REG_CTRL:          set_enable <= ahb_hwdata[0];
        REG_FRAME_BASE:    set_frame_base[31:9] <= ahb_hwdata[31:9];
        REG_FRAME_BASE_H:  set_frame_base[39:32] <= ahb_hwdata[7:0];
        REG_HEADER_BASE:   set_header_base[31:5] <= ahb_hwdata[31:5];
        REG_HEADER_BASE_H: set_header_base[39:32] <= ahb_hwdata[7:0];
        REG_TILES:         set_tiles <= ahb_hwdata[19:0];
        REG_IRQ_ENABLE:    irq_enable <= ahb_hwdata[1:0];
        default:           ;
      endcase
    end
  end

  assign commit = write_strobe && (data_index == REG_COMMIT) && ahb_hwdata[0];
  assign irq_clear = (write_strobe && (data_index == REG_IRQ_STATUS)) ? ahb_hwdata[1:0] : 2'b00;

  // READ DATA

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (data_index)
      REG_CTRL:          read_value[0] = set_enable;
      REG_FRAME_BASE:    read_value[31:9] = set_frame_base[31:9];
      REG_FRAME_BASE_H:  read_value[7:0] = set_frame_base[39:32];
      REG_HEADER_BASE:   read_value[31:5] = set_header_base[31:5];
      REG_HEADER_BASE_H: read_value[7:0] = set_header_base[39:32];
      REG_TILES:         read_value[19:0] = set_tiles;
      REG_COMMIT:        read_value[0] = commit_busy;
      REG_STATUS:        read_value = {frame_count, error_count, 7'd0, core_ready};
      REG_IRQ_STATUS:    read_value[1:0] = irq_status;
      REG_IRQ_ENABLE:    read_value[1:0] = irq_enable;
      default:           ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= '0;
    end else if (access && !data_write) begin
      ahb_hrdata <= read_value;
    end else begin
      ahb_hrdata <= '0;
    end
  end

  // INTERRUPT

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_irq <= 1'b0;
    end else begin
      ahb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
