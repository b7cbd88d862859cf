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
  input  logic                           broadcast_launch,
  input  logic [CONFIG_FIELDS_WIDTH-1:0] broadcast_fields,
  output logic                           broadcast_pending,

  // Engine stream port
  output logic                  engine_valid,
  input  logic                  engine_ready,
  output logic [BEAT_WIDTH-1:0] engine_beat
);

  localparam int SLICE = 16;
  localparam int SLICES = BEAT_WIDTH / SLICE;

  logic                           buffer_ready;
  logic                           in_segment;
  logic                           segment_next;
  logic                           pending_next;
  logic                           broadcast_turn;
  logic [SLICES-1:0]              turn_copy;
  logic                           in_valid;
  logic [BEAT_WIDTH-1:0]          held_beat;
  logic [BEAT_WIDTH-1:0]          in_beat;
  logic [CONFIG_FIELDS_WIDTH-1:0] held_fields;
  logic                           held_clk;

  // Copy the broadcast next to the engine
  // The bus runs from the centre of the spine to its ends, so it ends at
  // this copy and only the copy feeds the port mux below.
  pfe_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (broadcast_launch),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_fields <= broadcast_fields;
  end

  // Choose between the own port and the broadcast
  // A waiting broadcast goes in only between segments of the own port,
  // and then ahead of the port's next segment.
  assign broadcast_turn = broadcast_pending & ~in_segment;
  assign own_ready = buffer_ready & ~broadcast_turn;
  assign in_valid = broadcast_turn | own_valid;

  // Track segments of the own port
  always_comb begin
    segment_next = in_segment;
    if (own_valid & own_ready) begin
      segment_next = ~own_beat[BEAT_LAST];
    end
  end

  // Hold the broadcast until this engine has taken it
  always_comb begin
    pending_next = broadcast_pending;
    if (broadcast_launch) begin
      pending_next = 1'b1;
    end else if (broadcast_turn & buffer_ready) begin
      pending_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_segment <= 1'b0;
      broadcast_pending <= 1'b0;
    end else begin
      in_segment <= segment_next;
      broadcast_pending <= pending_next;
    end
  end

  // Steer the beat by slices
  // Each 16-bit slice of the mux takes its select from a flop of its own
  // that always equals broadcast_turn, because one select net would reach
  // 144 bits spread along the engine's whole pin edge.
  assign held_beat = config_beat(held_fields);

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        turn_copy[slice] <= 1'b0;
      end else begin
        turn_copy[slice] <= pending_next & ~segment_next;
      end
    end

    assign in_beat[SLICE*slice +: SLICE] = turn_copy[slice] ? held_beat[SLICE*slice +: SLICE] : own_beat[SLICE*slice +: SLICE];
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
