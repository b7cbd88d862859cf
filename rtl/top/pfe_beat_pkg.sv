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

  // Take the fields that an engine reads from a configuration beat
  function automatic logic [CONFIG_FIELDS_WIDTH-1:0] config_fields(logic [BEAT_WIDTH-1:0] beat);
    return {beat[127:64], beat[28:16], beat[11:8], beat[2:0]};
  endfunction

  // Rebuild an all-engines packet with zero in every ignored field
  function automatic logic [BEAT_WIDTH-1:0] config_beat(logic [CONFIG_FIELDS_WIDTH-1:0] fields);
    logic [BEAT_WIDTH-1:0] beat;
    beat = '0;
    beat[BEAT_CFG] = 1'b1;
    beat[BEAT_LAST] = 1'b1;
    beat[BEAT_FIRST] = 1'b1;
    beat[127:64] = fields[83:20];
    beat[28:16] = fields[19:7];
    beat[11:8] = fields[6:3];
    beat[CONFIG_ALL] = 1'b1;
    beat[2:0] = fields[2:0];
    return beat;
  endfunction

endpackage
