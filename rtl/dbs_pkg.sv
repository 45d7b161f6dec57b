// Shared sizes, packet codes and update fields
package dbs_pkg;

  // grid and banks
  localparam int GRID_BITS = 7;
  localparam int CELL_BITS = 16;
  localparam int WORD_BITS = 64;
  localparam int BANK_ADDR_BITS = 9;
  localparam int RDO_ADDR_BITS = 10;

  // update: {y[6:0], x[6:0], increment[15:0]}
  localparam int UPD_BITS = 30;

  // update in one bank's lane of a partition's grid port, without the
  // partition and bank bits: {y[6:2], x[6:3], x[1:0], increment[15:0]}
  localparam int GRID_UPD_BITS = 27;

  // per-bank update queue, 4 to 16 entries
  localparam int UPDATE_QUEUE_DEPTH = 9;

  // Credit loops across the partition boundary. A lane's update credits are
  // shared by its four destinations, and its crossbar input holds that many
  // updates.
  localparam int BIN_CREDITS = 4;
  localparam int LANE_UPD_CREDITS = 24;

  // configuration packet types, header bits [31:28]
  localparam logic [3:0] CFG_MOTION = 4'd1;
  localparam logic [3:0] CFG_POSE = 4'd2;
  localparam logic [3:0] CFG_LANE = 4'd3;
  localparam logic [3:0] CFG_GRID = 4'd4;
  localparam logic [3:0] CFG_START = 4'd5;

  // payload words of each type, header bits [3:0]
  localparam logic [3:0] LEN_MOTION = 4'd2;
  localparam logic [3:0] LEN_POSE = 4'd3;
  localparam logic [3:0] LEN_LANE = 4'd2;
  localparam logic [3:0] LEN_GRID = 4'd2;
  localparam logic [3:0] LEN_START = 4'd1;

  // frame commands to the partitions
  localparam logic [1:0] FRM_START = 2'd0;
  localparam logic [1:0] FRM_END = 2'd1;
  localparam logic [1:0] FRM_SCROLL = 2'd2;

  // partition status flags
  localparam int STS_FRAMING = 0;
  localparam int STS_SATURATED = 1;
  localparam int STS_GRID_READY = 2;
  localparam int STS_INCOMPLETE = 3;

endpackage
