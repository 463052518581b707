package aou_slice_pkg;

  import aou_pkg::*;

  localparam int ENTRY_W = $clog2(HAZ_ENTRIES);
  localparam int ROW_W = ENTRY_W + 1;
  localparam int STREAM_W = $clog2(STREAMS);
  localparam int SLOT_W = $clog2(STREAM_DEPTH);
  localparam int OFFSET_W = 25;
  localparam int WORD_W = 45;

  // target store write buffer
  localparam int WB_DEPTH = 4;

  // cache reads and result writes waiting for a cache request
  localparam int CACHE_READ_DEPTH = 2;
  localparam int CACHE_WRITE_DEPTH = 3;

  // holders of one hazard entry never exceed the queue slots plus the ingress buffer
  localparam int HOLDER_W = $clog2(STREAMS * STREAM_DEPTH + SLICE_REQ_CREDITS + 1);

  // header row of the stream queues
  localparam int HDR_OPCODE = 0;
  localparam int HDR_ID = 4;
  localparam int HDR_PORT = 13;
  localparam int HDR_HOST = 15;
  localparam int HDR_REQUEST_ERROR = 16;
  localparam int HDR_WORD = 17;

endpackage
