// Stream port register, north strip

module pfe_stream_north
  import pfe_beat_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Stream port pins
  input  logic                           st_valid,
  output logic                           st_ready,
  input  logic [BEAT_WIDTH-1:0]          st_beat,

  // Own path to the spine
  output logic                           own_valid,
  input  logic                           own_ready,
  output logic [BEAT_WIDTH-1:0]          head_beat,

  // Configuration router
  output logic                           broadcast_request,
  output logic [CONFIG_FIELDS_WIDTH-1:0] broadcast_fields,
  input  logic                           broadcast_release
);

  logic buffer_ready;
  logic head_valid;
  logic head_ready;
  logic head_broadcast;
  logic in_broadcast;
  logic hold;

  // Close the port behind a broadcast packet
  // The port takes nothing after an all-engines packet until the router
  // releases it, which keeps the packet in its place in the port's order.
  assign in_broadcast = st_beat[BEAT_CFG] & st_beat[CONFIG_ALL];
  assign st_ready = buffer_ready & ~hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= 1'b0;
    end else if (broadcast_release) begin
      hold <= 1'b0;
    end else if (st_valid & st_ready & in_broadcast) begin
      hold <= 1'b1;
    end
  end

  // Register the port
  pfe_skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (st_valid & ~hold),
    .in_ready  (buffer_ready),
    .in_data   (st_beat),
    .out_valid (head_valid),
    .out_ready (head_ready),
    .out_data  (head_beat)
  );

  // Steer the head to the spine or the router
  // A broadcast head leaves only on the router's release.
  assign head_broadcast = head_beat[BEAT_CFG] & head_beat[CONFIG_ALL];
  assign own_valid = head_valid & ~head_broadcast;
  assign broadcast_request = head_valid & head_broadcast;
  assign head_ready = head_broadcast ? broadcast_release : own_ready;

  // Pass the fields that an engine reads
  assign broadcast_fields = config_fields(head_beat);

endmodule
