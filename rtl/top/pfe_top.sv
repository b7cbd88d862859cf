// Emmonsite-PFE top level

module pfe_top
  import pfe_beat_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // Stream ports, north edge
  input  logic [7:0]    st_valid,
  output logic [7:0]    st_ready,
  input  logic [1023:0] st_data,
  input  logic [39:0]   st_count,
  input  logic [7:0]    st_start,
  input  logic [7:0]    st_end,
  input  logic [63:0]   st_slot,
  input  logic [7:0]    st_cfg,

  // Candidate port, south edge
  output logic          cd_valid,
  input  logic          cd_ready,
  output logic [42:0]   cd_data,

  // Scan, west edge
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out
);

  localparam int NODE_WIDTH = RECORD_WIDTH + 1;
  localparam int PAIR_WIDTH = RECORD_WIDTH + 2;
  localparam int ROOT_WIDTH = RECORD_WIDTH + 3;

  logic                                      reset_pin_n;
  logic                                      reset_centre_n;
  logic [COLUMNS-1:0]                        reset_column_n;
  logic [1:0]                                reset_release_n;
  logic                                      reset_north_n;

  logic [PORTS-1:0][BEAT_WIDTH-1:0]          port_beat;
  logic [PORTS-1:0]                          own_valid;
  logic [PORTS-1:0]                          own_ready;
  logic [PORTS-1:0][BEAT_WIDTH-1:0]          head_beat;
  logic [PORTS-1:0]                          broadcast_request;
  logic [PORTS-1:0][CONFIG_FIELDS_WIDTH-1:0] broadcast_fields;
  logic [PORTS-1:0]                          broadcast_release;
  logic                                      broadcast_launch;
  logic [CONFIG_FIELDS_WIDTH-1:0]            broadcast_bus;
  logic [PORTS-1:0]                          broadcast_pending;

  logic [PORTS-1:0]                          engine_valid;
  logic [PORTS-1:0]                          engine_ready;
  logic [PORTS-1:0][BEAT_WIDTH-1:0]          engine_beat;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [PORTS-1:0][7:0]                     engine_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [PORTS-1:0]                          record_valid;
  logic [PORTS-1:0]                          record_ready;
  logic [PORTS-1:0][RECORD_WIDTH-1:0]        record_data;
  logic [COLUMNS-1:0]                        column_valid;
  logic [COLUMNS-1:0]                        column_ready;
  logic [COLUMNS-1:0][NODE_WIDTH-1:0]        column_data;
  logic [1:0]                                pair_valid;
  logic [1:0]                                pair_ready;
  logic [1:0][PAIR_WIDTH-1:0]                pair_data;
  logic                                      root_valid;
  logic                                      root_ready;
  logic [ROOT_WIDTH-1:0]                     root_data;

  // Carry the reset to the engines
  // rst_n is registered at its pin, at the spine centre and next to each
  // column.
  always_ff @(posedge clk) begin
    reset_pin_n <= rst_n;
    reset_centre_n <= reset_pin_n;
  end

  // Keep one flop per column
  // Synthesis would otherwise merge the copies into one flop far from the
  // outer engines.
  for (genvar column = 0; column < COLUMNS; column++) begin : g_reset
    (* keep *)
    always_ff @(posedge clk) begin
      reset_column_n[column] <= reset_centre_n;
    end
  end

  // Release the north port registers with the engines
  // They enter reset from the pin copy but leave it at the same edge as
  // the engines' flops, two registers behind the column copies, so no
  // st_ready rises before every engine is out of reset.
  (* keep *)
  always_ff @(posedge clk) begin
    reset_release_n <= {reset_release_n[0], reset_centre_n};
  end

  assign reset_north_n = reset_pin_n & reset_release_n[1];

  // Register each stream port at its pins and next to its engine
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign port_beat[port] = {
      st_cfg[port],
      st_end[port],
      st_start[port],
      st_slot[8*port +: 8],
      st_count[5*port +: 5],
      st_data[128*port +: 128]
    };

    pfe_stream_north u_north (
      .clk               (clk),
      .rst_n             (reset_north_n),
      .scan_en           (scan_en),
      .st_valid          (st_valid[port]),
      .st_ready          (st_ready[port]),
      .st_beat           (port_beat[port]),
      .own_valid         (own_valid[port]),
      .own_ready         (own_ready[port]),
      .head_beat         (head_beat[port]),
      .broadcast_request (broadcast_request[port]),
      .broadcast_fields  (broadcast_fields[port]),
      .broadcast_release (broadcast_release[port])
    );

    pfe_stream_spine u_spine (
      .clk               (clk),
      .rst_n             (reset_column_n[port % COLUMNS]),
      .scan_en           (scan_en),
      .own_valid         (own_valid[port]),
      .own_ready         (own_ready[port]),
      .own_beat          (head_beat[port]),
      .broadcast_launch  (broadcast_launch),
      .broadcast_fields  (broadcast_bus),
      .broadcast_pending (broadcast_pending[port]),
      .engine_valid      (engine_valid[port]),
      .engine_ready      (engine_ready[port]),
      .engine_beat       (engine_beat[port])
    );
  end

  // Route all-engines packets
  pfe_config_router u_router (
    .clk               (clk),
    .rst_n             (reset_centre_n),
    .scan_en           (scan_en),
    .request           (broadcast_request),
    .request_fields    (broadcast_fields),
    .release_port      (broadcast_release),
    .broadcast_launch  (broadcast_launch),
    .broadcast_fields  (broadcast_bus),
    .broadcast_pending (broadcast_pending)
  );

  // Instantiate the engines
  // Engine k stands in column k mod 4, in the north row for 0 to 3 and in
  // the south row for 4 to 7. Scan inputs are tied low until the chains
  // are stitched.
  pfe_engine u_engine_0 (
    .clk      (clk),
    .rst_n    (reset_column_n[0]),
    .st_valid (engine_valid[0]),
    .st_ready (engine_ready[0]),
    .st_data  (engine_beat[0][BEAT_COUNT-1:0]),
    .st_count (engine_beat[0][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[0][BEAT_FIRST]),
    .st_end   (engine_beat[0][BEAT_LAST]),
    .st_slot  (engine_beat[0][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[0][BEAT_CFG]),
    .cd_valid (record_valid[0]),
    .cd_ready (record_ready[0]),
    .cd_data  (record_data[0]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[0])
  );

  pfe_engine u_engine_1 (
    .clk      (clk),
    .rst_n    (reset_column_n[1]),
    .st_valid (engine_valid[1]),
    .st_ready (engine_ready[1]),
    .st_data  (engine_beat[1][BEAT_COUNT-1:0]),
    .st_count (engine_beat[1][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[1][BEAT_FIRST]),
    .st_end   (engine_beat[1][BEAT_LAST]),
    .st_slot  (engine_beat[1][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[1][BEAT_CFG]),
    .cd_valid (record_valid[1]),
    .cd_ready (record_ready[1]),
    .cd_data  (record_data[1]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[1])
  );

  pfe_engine u_engine_2 (
    .clk      (clk),
    .rst_n    (reset_column_n[2]),
    .st_valid (engine_valid[2]),
    .st_ready (engine_ready[2]),
    .st_data  (engine_beat[2][BEAT_COUNT-1:0]),
    .st_count (engine_beat[2][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[2][BEAT_FIRST]),
    .st_end   (engine_beat[2][BEAT_LAST]),
    .st_slot  (engine_beat[2][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[2][BEAT_CFG]),
    .cd_valid (record_valid[2]),
    .cd_ready (record_ready[2]),
    .cd_data  (record_data[2]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[2])
  );

  pfe_engine u_engine_3 (
    .clk      (clk),
    .rst_n    (reset_column_n[3]),
    .st_valid (engine_valid[3]),
    .st_ready (engine_ready[3]),
    .st_data  (engine_beat[3][BEAT_COUNT-1:0]),
    .st_count (engine_beat[3][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[3][BEAT_FIRST]),
    .st_end   (engine_beat[3][BEAT_LAST]),
    .st_slot  (engine_beat[3][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[3][BEAT_CFG]),
    .cd_valid (record_valid[3]),
    .cd_ready (record_ready[3]),
    .cd_data  (record_data[3]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[3])
  );

  pfe_engine u_engine_4 (
    .clk      (clk),
    .rst_n    (reset_column_n[0]),
    .st_valid (engine_valid[4]),
    .st_ready (engine_ready[4]),
    .st_data  (engine_beat[4][BEAT_COUNT-1:0]),
    .st_count (engine_beat[4][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[4][BEAT_FIRST]),
    .st_end   (engine_beat[4][BEAT_LAST]),
    .st_slot  (engine_beat[4][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[4][BEAT_CFG]),
    .cd_valid (record_valid[4]),
    .cd_ready (record_ready[4]),
    .cd_data  (record_data[4]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[4])
  );

  pfe_engine u_engine_5 (
    .clk      (clk),
    .rst_n    (reset_column_n[1]),
    .st_valid (engine_valid[5]),
    .st_ready (engine_ready[5]),
    .st_data  (engine_beat[5][BEAT_COUNT-1:0]),
    .st_count (engine_beat[5][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[5][BEAT_FIRST]),
    .st_end   (engine_beat[5][BEAT_LAST]),
    .st_slot  (engine_beat[5][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[5][BEAT_CFG]),
    .cd_valid (record_valid[5]),
    .cd_ready (record_ready[5]),
    .cd_data  (record_data[5]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[5])
  );

  pfe_engine u_engine_6 (
    .clk      (clk),
    .rst_n    (reset_column_n[2]),
    .st_valid (engine_valid[6]),
    .st_ready (engine_ready[6]),
    .st_data  (engine_beat[6][BEAT_COUNT-1:0]),
    .st_count (engine_beat[6][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[6][BEAT_FIRST]),
    .st_end   (engine_beat[6][BEAT_LAST]),
    .st_slot  (engine_beat[6][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[6][BEAT_CFG]),
    .cd_valid (record_valid[6]),
    .cd_ready (record_ready[6]),
    .cd_data  (record_data[6]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[6])
  );

  pfe_engine u_engine_7 (
    .clk      (clk),
    .rst_n    (reset_column_n[3]),
    .st_valid (engine_valid[7]),
    .st_ready (engine_ready[7]),
    .st_data  (engine_beat[7][BEAT_COUNT-1:0]),
    .st_count (engine_beat[7][BEAT_SLOT-1:BEAT_COUNT]),
    .st_start (engine_beat[7][BEAT_FIRST]),
    .st_end   (engine_beat[7][BEAT_LAST]),
    .st_slot  (engine_beat[7][BEAT_FIRST-1:BEAT_SLOT]),
    .st_cfg   (engine_beat[7][BEAT_CFG]),
    .cd_valid (record_valid[7]),
    .cd_ready (record_ready[7]),
    .cd_data  (record_data[7]),
    .scan_en  (scan_en),
    .scan_in  (8'd0),
    .scan_out (engine_scan_out[7])
  );

  // Merge north and south engines of each column
  for (genvar column = 0; column < COLUMNS; column++) begin : g_column
    pfe_merge_node #(
      .WIDTH (RECORD_WIDTH)
    ) u_node (
      .clk       (clk),
      .rst_n     (reset_column_n[column]),
      .scan_en   (scan_en),
      .a_valid   (record_valid[column]),
      .a_ready   (record_ready[column]),
      .a_data    (record_data[column]),
      .b_valid   (record_valid[column + COLUMNS]),
      .b_ready   (record_ready[column + COLUMNS]),
      .b_data    (record_data[column + COLUMNS]),
      .out_valid (column_valid[column]),
      .out_ready (column_ready[column]),
      .out_data  (column_data[column])
    );
  end

  // Merge neighbouring columns
  for (genvar pair = 0; pair < 2; pair++) begin : g_pair
    pfe_merge_node #(
      .WIDTH (NODE_WIDTH)
    ) u_node (
      .clk       (clk),
      .rst_n     (reset_centre_n),
      .scan_en   (scan_en),
      .a_valid   (column_valid[2*pair]),
      .a_ready   (column_ready[2*pair]),
      .a_data    (column_data[2*pair]),
      .b_valid   (column_valid[2*pair + 1]),
      .b_ready   (column_ready[2*pair + 1]),
      .b_data    (column_data[2*pair + 1]),
      .out_valid (pair_valid[pair]),
      .out_ready (pair_ready[pair]),
      .out_data  (pair_data[pair])
    );
  end

  // Merge west and east at the centre
  pfe_merge_node #(
    .WIDTH (PAIR_WIDTH)
  ) u_root (
    .clk       (clk),
    .rst_n     (reset_centre_n),
    .scan_en   (scan_en),
    .a_valid   (pair_valid[0]),
    .a_ready   (pair_ready[0]),
    .a_data    (pair_data[0]),
    .b_valid   (pair_valid[1]),
    .b_ready   (pair_ready[1]),
    .b_data    (pair_data[1]),
    .out_valid (root_valid),
    .out_ready (root_ready),
    .out_data  (root_data)
  );

  // Register the candidate port
  // The tree puts column bit 1 on top, then column bit 0, then the row,
  // so the engine number {row, column} is reordered here.
  pfe_skid_buffer #(
    .WIDTH (ROOT_WIDTH)
  ) u_output (
    .clk       (clk),
    .rst_n     (reset_pin_n),
    .scan_en   (scan_en),
    .in_valid  (root_valid),
    .in_ready  (root_ready),
    .in_data   ({root_data[RECORD_WIDTH], root_data[RECORD_WIDTH+2], root_data[RECORD_WIDTH+1], root_data[RECORD_WIDTH-1:0]}),
    .out_valid (cd_valid),
    .out_ready (cd_ready),
    .out_data  (cd_data)
  );

  // Tie the scan outputs until the chains are stitched
  assign scan_out = '0;

endmodule
