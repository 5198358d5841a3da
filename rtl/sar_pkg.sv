package sar_pkg;

  // sizing
  parameter int QP_COUNT = 8;
  parameter int ROW_BITS = 5;
  parameter int ROW_INDEX_BITS = $clog2(QP_COUNT);
  parameter int CHANNELS = 4;
  parameter int POOL_PAGES = 128;
  parameter int PAGE_BITS = 7;
  parameter int BANKS = 8;
  parameter int SCAN_CHAINS_CHANNEL = 4;
  parameter int SCAN_CHAINS_TOP = 4;
  parameter int SCAN_CHAINS = CHANNELS * SCAN_CHAINS_CHANNEL + SCAN_CHAINS_TOP;
  parameter int STAT_EVENTS = 11;

  // qp_in record types
  parameter logic [3:0] REC_KEYS = 4'd1;
  parameter logic [3:0] REC_ROCE_ADDR = 4'd2;
  parameter logic [3:0] REC_ROCE_QP = 4'd3;
  parameter logic [3:0] REC_IB_ADDR = 4'd4;
  parameter logic [3:0] REC_SEG_PSN = 4'd5;
  parameter logic [3:0] REC_REASM_PSN = 4'd6;
  parameter logic [3:0] REC_FLUSH = 4'd7;

  // qp_out record types
  parameter logic [3:0] OUT_DROP = 4'd1;
  parameter logic [3:0] OUT_SEG_ERROR = 4'd2;
  parameter logic [3:0] OUT_IB_PSN_ERROR = 4'd3;
  parameter logic [3:0] OUT_FLUSH_DONE = 4'd4;
  parameter logic [3:0] OUT_RECORD_ERROR = 4'd5;

  // drop reasons
  parameter logic [2:0] DROP_OUT_OF_ORDER = 3'd0;
  parameter logic [2:0] DROP_DUPLICATE = 3'd1;
  parameter logic [2:0] DROP_BAD_ICRC = 3'd2;
  parameter logic [2:0] DROP_NO_SPACE = 3'd3;

  // event counters
  parameter int EV_IB_RX = 0;
  parameter int EV_ROCE_TX = 1;
  parameter int EV_ROCE_RX = 2;
  parameter int EV_IB_TX = 3;
  parameter int EV_DROP_ORDER = 4;
  parameter int EV_DROP_DUPLICATE = 5;
  parameter int EV_DROP_ICRC = 6;
  parameter int EV_DROP_SPACE = 7;
  parameter int EV_SEG_ERROR = 8;
  parameter int EV_IB_PSN_ERROR = 9;
  parameter int EV_UNKNOWN = 10;

  // base transport opcodes, reliable connection
  parameter logic [7:0] OP_SEND_FIRST = 8'h00;
  parameter logic [7:0] OP_SEND_MIDDLE = 8'h01;
  parameter logic [7:0] OP_SEND_LAST = 8'h02;
  parameter logic [7:0] OP_SEND_ONLY = 8'h04;

  // register offsets
  parameter logic [11:0] REG_ID = 12'h000;
  parameter logic [11:0] REG_CONTROL = 12'h004;
  parameter logic [11:0] REG_STATUS = 12'h008;
  parameter logic [11:0] REG_POOL_LIMIT = 12'h00C;
  parameter logic [11:0] REG_SRC_MAC_HI = 12'h010;
  parameter logic [11:0] REG_SRC_MAC_LO = 12'h014;
  parameter logic [11:0] REG_SRC_IP = 12'h018;
  parameter logic [11:0] REG_IP_CONFIG = 12'h01C;
  parameter logic [11:0] REG_IB_CONFIG = 12'h020;
  parameter logic [11:0] REG_POOL_FREE = 12'h024;
  parameter logic [11:0] REG_COUNTER_BASE = 12'h100;
  parameter logic [31:0] ID_VALUE = 32'h5341_5201;

endpackage
