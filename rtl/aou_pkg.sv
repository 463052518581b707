package aou_pkg;

  // sizing
  localparam int HAZ_ENTRIES = 32;
  localparam int STREAMS = 8;
  localparam int STREAM_DEPTH = 16;
  localparam int SLICES = 4;
  localparam int PORTS = 4;
  localparam int HOST_ENTRIES_PER_SLICE = 16;

  // credits held across the slice boundary
  localparam int SLICE_REQ_CREDITS = 7;
  localparam int SLICE_RSP_CREDITS = 7;
  localparam int SLICE_LLC_CREDITS = 6;
  localparam int SLICE_HOST_STAGE_CREDITS = 3;

  // scan chains
  localparam int SLICE_SCAN_CHAINS = 20;
  localparam int TOP_CLK_SCAN_CHAINS = 44;
  localparam int TOP_HCLK_SCAN_CHAINS = 1;
  localparam int SCAN_CHAINS = SLICES * SLICE_SCAN_CHAINS + TOP_CLK_SCAN_CHAINS + TOP_HCLK_SCAN_CHAINS;

  // port widths
  localparam int FAB_REQ_W = 192;
  localparam int FAB_RSP_W = 96;
  localparam int LLC_REQ_W = 126;
  localparam int LLC_RET_W = 72;
  localparam int D2H_W = 128;
  localparam int H2D_W = 96;
  localparam int SLICE_REQ_W = 192;
  localparam int SLICE_HOST_W = 192;

  // opcodes
  localparam logic [3:0] OP_ADD = 4'd0;
  localparam logic [3:0] OP_SMIN = 4'd1;
  localparam logic [3:0] OP_SMAX = 4'd2;
  localparam logic [3:0] OP_UMIN = 4'd3;
  localparam logic [3:0] OP_UMAX = 4'd4;
  localparam logic [3:0] OP_AND = 4'd5;
  localparam logic [3:0] OP_OR = 4'd6;
  localparam logic [3:0] OP_XOR = 4'd7;
  localparam logic [3:0] OP_SWAP = 4'd8;
  localparam logic [3:0] OP_CAS = 4'd9;
  localparam logic [3:0] OP_FADD = 4'd10;

  // response status
  localparam logic [1:0] ST_OK = 2'd0;
  localparam logic [1:0] ST_DATA_ERROR = 2'd1;
  localparam logic [1:0] ST_REQUEST_ERROR = 2'd2;

  // fabric request fields
  localparam int FRQ_OPCODE = 0;
  localparam int FRQ_STREAM = 4;
  localparam int FRQ_ID = 7;
  localparam int FRQ_ADDR = 16;
  localparam int FRQ_OPERAND = 64;
  localparam int FRQ_COMPARE = 128;

  // fabric response fields
  localparam int FRS_DATA = 0;
  localparam int FRS_ID = 64;
  localparam int FRS_STREAM = 73;
  localparam int FRS_OPCODE = 76;
  localparam int FRS_STATUS = 80;
  localparam int FRS_PORT = 82;

  // slice request and host atomic fields
  localparam int SRQ_OPCODE = 0;
  localparam int SRQ_STREAM = 4;
  localparam int SRQ_ID = 7;
  localparam int SRQ_PORT = 16;
  localparam int SRQ_MISALIGNED = 18;
  localparam int SRQ_WORD = 19;
  localparam int SRQ_OPERAND = 64;
  localparam int SRQ_COMPARE = 128;

  // cache request fields
  localparam int LRQ_RD = 0;
  localparam int LRQ_RD_TAG = 1;
  localparam int LRQ_RD_WORD = 8;
  localparam int LRQ_WR = 33;
  localparam int LRQ_WR_WORD = 34;
  localparam int LRQ_WR_DATA = 59;

  // cache return fields
  localparam int LRT_DATA = 0;
  localparam int LRT_TAG = 64;
  localparam int LRT_ERROR = 71;

  // link channel fields
  localparam int D2H_TAG = 0;
  localparam int D2H_OPCODE = 6;
  localparam int D2H_ADDR = 10;
  localparam int H2D_TAG = 0;
  localparam int H2D_STATUS = 6;
  localparam int H2D_DATA = 8;

  // register offsets
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_WINDOW = 8'h08;
  localparam logic [7:0] REG_BIAS = 8'h0c;
  localparam logic [7:0] REG_MBIST_CTRL = 8'h10;
  localparam logic [7:0] REG_MBIST_FAIL = 8'h14;
  localparam logic [7:0] REG_D2H_CREDITS = 8'h18;
  localparam logic [31:0] ID_VALUE = 32'h414f5501;

  // page hash: window offset bits [27:12] folded to a slice number
  function automatic logic [1:0] page_slice(input logic [15:0] page);
    logic [1:0] slice;
    slice = 2'b00;
    for (int bit_index = 0; bit_index < 16; bit_index += 2) begin
      slice[0] = slice[0] ^ page[bit_index];
      slice[1] = slice[1] ^ page[bit_index + 1];
    end
    return slice;
  endfunction

endpackage
