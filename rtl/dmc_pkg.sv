package dmc_pkg;

  // request word
  localparam int REQUEST_BITS = 46;
  localparam int ROW_BITS = 18;
  localparam int COL_BITS = 6;
  localparam int BANK_BITS = 4;
  localparam int ID_BITS = 12;
  localparam int QOS_BITS = 4;

  typedef struct packed {
    logic                 write;
    logic                 rank;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
    logic [ID_BITS-1:0]   id;
    logic [QOS_BITS-1:0]  qos;
  } request_t;

  // timing set
  localparam int TSET_PARAMS = 26;

  typedef struct packed {
    logic [5:0]  trcd;
    logic [5:0]  trp;
    logic [6:0]  tras;
    logic [4:0]  trrd;
    logic [6:0]  tfaw;
    logic [3:0]  tccd_s;
    logic [4:0]  tccd_l;
    logic [5:0]  twtr_s;
    logic [5:0]  twtr_l;
    logic [5:0]  trtw;
    logic [6:0]  twr;
    logic [4:0]  trtp;
    logic [8:0]  trfcpb;
    logic [7:0]  tpbr2pbr;
    logic [11:0] trefipb;
    logic [3:0]  trank;
    logic [4:0]  twcksync;
    logic [7:0]  twckidle;
    logic [7:0]  tpdidle;
    logic [4:0]  txp;
    logic [4:0]  tcspd;
    logic [11:0] tsridle;
    logic [6:0]  tsr;
    logic [8:0]  txsr;
    logic [5:0]  rl;
    logic [5:0]  wl;
  } tset_t;

  // minimum delays at 900 MHz, intervals at 200 MHz
  localparam tset_t TSET_RESET = '{
    trcd:     6'd17,
    trp:      6'd19,
    tras:     7'd38,
    trrd:     5'd5,
    tfaw:     7'd18,
    tccd_s:   4'd2,
    tccd_l:   5'd4,
    twtr_s:   6'd19,
    twtr_l:   6'd24,
    trtw:     6'd14,
    twr:      7'd44,
    trtp:     5'd9,
    trfcpb:   9'd126,
    tpbr2pbr: 8'd81,
    trefipb:  12'd97,
    trank:    4'd3,
    twcksync: 5'd6,
    twckidle: 8'd40,
    tpdidle:  8'd40,
    txp:      5'd7,
    tcspd:    5'd7,
    tsridle:  12'd400,
    tsr:      7'd14,
    txsr:     9'd259,
    rl:       6'd20,
    wl:       6'd11
  };

  // legal minimum of each parameter, by register index
  function automatic logic [11:0] tset_minimum(input logic [4:0] index);
    case (index)
      5'd0:    tset_minimum = 12'd3;
      5'd1:    tset_minimum = 12'd2;
      5'd2:    tset_minimum = 12'd3;
      5'd5:    tset_minimum = 12'd2;
      5'd6:    tset_minimum = 12'd2;
      5'd14:   tset_minimum = 12'd16;
      5'd15:   tset_minimum = 12'd2;
      default: tset_minimum = 12'd1;
    endcase
  endfunction

  // width of each parameter, by register index
  function automatic logic [3:0] tset_width(input logic [4:0] index);
    case (index)
      5'd0, 5'd1, 5'd7, 5'd8, 5'd9, 5'd24, 5'd25: tset_width = 4'd6;
      5'd2, 5'd4, 5'd10, 5'd22:                    tset_width = 4'd7;
      5'd3, 5'd6, 5'd11, 5'd16, 5'd19, 5'd20:      tset_width = 4'd5;
      5'd5, 5'd15:                                 tset_width = 4'd4;
      5'd12, 5'd23:                                tset_width = 4'd9;
      5'd13, 5'd17, 5'd18:                         tset_width = 4'd8;
      5'd14, 5'd21:                                tset_width = 4'd12;
      default:                                     tset_width = 4'd0;
    endcase
  endfunction

  // dfi commands
  typedef enum logic [3:0] {
    CMD_NOP    = 4'd0,
    CMD_ACT1   = 4'd1,
    CMD_ACT2   = 4'd2,
    CMD_WR16   = 4'd3,
    CMD_RD16   = 4'd4,
    CMD_PREPB  = 4'd5,
    CMD_PREAB  = 4'd6,
    CMD_REFPB  = 4'd7,
    CMD_CASWS  = 4'd8,
    CMD_MRW1   = 4'd9,
    CMD_MRW2   = 4'd10,
    CMD_SRE    = 4'd11,
    CMD_SRX    = 4'd12,
    CMD_PDE    = 4'd13,
    CMD_PDX    = 4'd14,
    CMD_WCKSTOP = 4'd15
  } command_t;

  // registered pick, one command per cycle
  typedef struct packed {
    logic                 valid;
    command_t             command;
    logic                 is_cas;
    logic                 is_act1;
    logic                 is_pre;
    logic                 is_refresh;
    logic                 is_rank_command;
    logic                 rank;
    logic [BANK_BITS-1:0] bank;
    logic [ROW_BITS-1:0]  row;
    logic [COL_BITS-1:0]  col;
    logic                 write;
  } pick_t;

  localparam pick_t PICK_IDLE = '0;

  // pick without its row and column, for the replicas that only decode it
  typedef struct packed {
    logic                 valid;
    command_t             command;
    logic                 is_cas;
    logic                 is_act1;
    logic                 is_pre;
    logic                 is_refresh;
    logic                 is_rank_command;
    logic                 rank;
    logic [BANK_BITS-1:0] bank;
    logic                 write;
  } pick_control_t;

  // verilator lint_off UNUSEDSIGNAL
  function automatic pick_control_t pick_control(input pick_t pick);
    pick_control.valid = pick.valid;
    pick_control.command = pick.command;
    pick_control.is_cas = pick.is_cas;
    pick_control.is_act1 = pick.is_act1;
    pick_control.is_pre = pick.is_pre;
    pick_control.is_refresh = pick.is_refresh;
    pick_control.is_rank_command = pick.is_rank_command;
    pick_control.rank = pick.rank;
    pick_control.bank = pick.bank;
    pick_control.write = pick.write;
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // per channel geometry
  localparam int BANKS = 16;
  localparam int PAIRS = 8;
  localparam int BANK_GROUPS = 4;
  localparam int REFRESH_DEBT_MAX = 8;
  localparam int REFRESH_DEBT_URGENT = 6;

  // data path
  localparam int DP_CREDITS = 4;
  localparam int DP_DELAY = 2;

  // queue payload word, {epoch, qos, id} in the low bits
  localparam int PAYLOAD_BITS = 1 + QOS_BITS + ID_BITS;

endpackage
