// Beat and record layout of the top

package pfe_beat_pkg;

  // Ports and engines
  localparam int PORTS = 8;
  localparam int COLUMNS = 4;

  // Stream beat as carried by the top
  localparam int BEAT_WIDTH = 144;
  localparam int BEAT_COUNT = 128;
  localparam int BEAT_SLOT = 133;
  localparam int BEAT_FIRST = 141;
  localparam int BEAT_LAST = 142;
  localparam int BEAT_CFG = 143;

  // Configuration packet fields in the payload
  localparam int CONFIG_ALL = 7;
  localparam int CONFIG_FIELDS_WIDTH = 84;

  // Candidate and response record of one engine
  localparam int RECORD_WIDTH = 40;

endpackage
