// Stream port register, spine

module pfe_stream_spine
  import pfe_beat_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  // Own port from the north strip
  input  logic                  own_valid,
  output logic                  own_ready,
  input  logic [BEAT_WIDTH-1:0] own_beat,

  // Broadcast bus
  input  logic                  broadcast_launch,
  input  logic [BEAT_WIDTH-1:0] broadcast_beat,
  output logic                  broadcast_pending,

  // Engine stream port
  output logic                  engine_valid,
  input  logic                  engine_ready,
  output logic [BEAT_WIDTH-1:0] engine_beat
);

  logic                  buffer_ready;
  logic                  in_segment;
  logic                  broadcast_turn;
  logic                  in_valid;
  logic [BEAT_WIDTH-1:0] in_beat;

  // Choose between the own port and the broadcast bus
  // A waiting broadcast goes in only between segments of the own port,
  // and then ahead of the port's next segment.
  assign broadcast_turn = broadcast_pending & ~in_segment;
  assign own_ready = buffer_ready & ~broadcast_turn;
  assign in_valid = broadcast_turn | own_valid;
  assign in_beat = broadcast_turn ? broadcast_beat : own_beat;

  // Track segments of the own port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
    end else if (own_valid & own_ready) begin
      in_segment <= ~own_beat[BEAT_LAST];
    end
  end

  // Hold the broadcast until this engine has taken it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      broadcast_pending <= 1'b0;
    end else if (broadcast_launch) begin
      broadcast_pending <= 1'b1;
    end else if (broadcast_turn & buffer_ready) begin
      broadcast_pending <= 1'b0;
    end
  end

  // Register the port next to the engine
  pfe_skid_buffer #(
    .WIDTH (BEAT_WIDTH)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (in_valid),
    .in_ready  (buffer_ready),
    .in_data   (in_beat),
    .out_valid (engine_valid),
    .out_ready (engine_ready),
    .out_data  (engine_beat)
  );

endmodule
