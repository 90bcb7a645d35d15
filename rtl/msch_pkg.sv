// Shared types and constants of the Macrame-MSCH scheduler.
package msch_pkg;

  // SIZES
  localparam int NUM_PORTS   = 8;
  localparam int NUM_RANKS   = 2;
  localparam int NUM_BANKS   = 16;
  localparam int ROW_BITS    = 17;
  localparam int ID_BITS     = 12;

  // PORT INDICES
  localparam int PORT_DISP = 0;
  localparam int PORT_CAM  = 1;
  localparam int PORT_GPU  = 2;
  localparam int PORT_CPU  = 3;
  localparam int PORT_VID  = 4;
  localparam int PORT_NPU  = 5;
  localparam int PORT_DSP  = 6;
  localparam int PORT_SYS  = 7;

  // REQUEST WORD
  typedef struct packed {
    logic        precharge;   // 63
    logic [15:0] budget;      // 62:47, deadline stamp once accepted
    logic [1:0]  cls;         // 46:45
    logic [3:0]  length;      // 44:41, bursts minus one
    logic [11:0] id;          // 40:29
    logic        write;       // 28
    logic [16:0] row;         // 27:11
    logic        rank;        // 10
    logic [3:0]  bank;        // 9:6
    logic [5:0]  column;      // 5:0
  } request_t;

  // CONFIGURATION SEEN BY THE CORE
  typedef struct packed {
    logic        enable;
    logic        refresh_en;
    logic        init_start;
    logic [7:0]  t_rcd;
    logic [7:0]  t_rppb;
    logic [7:0]  t_ras;
    logic [7:0]  t_rc;
    logic [7:0]  t_rrd;
    logic [7:0]  t_faw;
    logic [7:0]  t_ccd_s;
    logic [7:0]  t_ccd_l;
    logic [7:0]  t_wtr_s;
    logic [7:0]  t_wtr_l;
    logic [7:0]  t_rtw;
    logic [7:0]  t_wr;
    logic [7:0]  t_rtp;
    logic [7:0]  t_pbr2act;
    logic [7:0]  t_pbr2pbr;
    logic [7:0]  t_rpab;
    logic [8:0]  t_rfcpb;
    logic [7:0]  t_wcksync;
    logic [7:0]  t_wckidle;
    logic [7:0]  t_rtrs;
    logic [15:0] t_refipb;
    logic [3:0]  ref_postpone;
    logic [3:0]  ref_pullin;
    logic [15:0] port_class;    // [2p+1:2p]
    logic [31:0] group_weight;  // [8g+7:8g]
    logic [7:0]  group_hold;
    logic [NUM_PORTS-1:0][11:0] reg_rate;
    logic [NUM_PORTS-1:0][11:0] reg_depth;
    logic [NUM_PORTS-1:0]       reg_enable;
    logic [31:0] aging;         // [8c+7:8c]
    logic [NUM_PORTS-1:0] urgent_ports;
  } config_t;

  // DFI COMMAND WORD OPCODES, dfi_address[2:0]
  localparam logic [2:0] OP_ACT1 = 3'b111;
  localparam logic [2:0] OP_ACT2 = 3'b011;
  localparam logic [2:0] OP_RD16 = 3'b100;
  localparam logic [2:0] OP_WR16 = 3'b110;
  localparam logic [2:0] OP_CAS  = 3'b001;
  localparam logic [2:0] OP_MISC = 3'b000;

  // dfi_address[6:3] under OP_MISC
  localparam logic [3:0] MISC_PRE   = 4'b0001;
  localparam logic [3:0] MISC_PREAB = 4'b0011;
  localparam logic [3:0] MISC_REFPB = 4'b0100;

endpackage
