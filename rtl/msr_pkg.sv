package msr_pkg;

  // header fields
  localparam int HDR_W = 128;
  localparam int HDR_CONN_LSB = 0;
  localparam int HDR_MSG_LSB = 24;
  localparam int HDR_INDEX_LSB = 38;
  localparam int HDR_KEY_LSB = 46;
  localparam int HDR_HANDLE_LSB = 70;

  // posting and context fields
  localparam int POST_W = 128;
  localparam int POST_CONN_LSB = 0;
  localparam int POST_MSG_LSB = 24;
  localparam int POST_LAST_LSB = 38;
  localparam int POST_KEY_LSB = 46;
  localparam int POST_COOKIE_LSB = 70;
  localparam int POST_BASE_LSB = 94;

  // placement record fields
  localparam int PLC_W = 96;
  localparam int PLC_PLACED = 0;
  localparam int PLC_DUPLICATE = 1;
  localparam int PLC_MISS = 2;
  localparam int PLC_LAST = 3;
  localparam int PLC_ADDR_LSB = 4;
  localparam int PLC_HANDLE_LSB = 38;

  // completion record fields
  localparam int CPL_W = 64;
  localparam int CPL_COOKIE_LSB = 2;
  localparam int CPL_MSG_LSB = 26;
  localparam int CPL_CONN_LSB = 40;
  localparam logic [1:0] CPL_DONE = 2'd0;
  localparam logic [1:0] CPL_REJECT_FULL = 2'd1;
  localparam logic [1:0] CPL_REJECT_DUPLICATE = 2'd2;

  // field widths
  localparam int CONN_W = 24;
  localparam int MSG_W = 14;
  localparam int INDEX_W = 8;
  localparam int KEY_W = 24;
  localparam int HANDLE_W = 58;
  localparam int COOKIE_W = 24;
  localparam int BASE_W = 34;
  localparam int TAG_W = 28;
  localparam int PORT_W = 3;

  // slice transfers carry the port beside the record
  localparam int SLICE_HDR_W = HDR_W + PORT_W;
  localparam int SLICE_PLC_W = PLC_W + PORT_W;

  // queue depths
  localparam int SLICE_QUEUE_DEPTH = 6;
  localparam int LANE_QUEUE_DEPTH = 8;
  localparam int PORT_QUEUE_DEPTH = 14;

  // top input buffers and the spray grant queue
  localparam int HDR_BUFFER_DEPTH = 4;
  localparam int POST_BUFFER_DEPTH = 3;
  localparam int GRANT_QUEUE_DEPTH = 4;

  // bijective mix of {conn, msg}: [2:0] slice, [3] lane, [9:4] set, [37:10] tag
  function automatic logic [37:0] msg_hash(input logic [23:0] conn, input logic [13:0] msg);
    logic [34:0] mixed;
    logic [34:0] shifted;
    logic [2:0] folded;
    mixed = {conn[23:3], msg};
    shifted = mixed >> 14;
    folded = conn[2:0] ^ conn[5:3] ^ conn[8:6] ^ conn[11:9] ^ conn[14:12] ^ conn[17:15] ^ conn[20:18] ^ conn[23:21];
    return {mixed ^ shifted, folded};
  endfunction

endpackage
