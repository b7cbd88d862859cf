// Match stage

module pfe_match_stage
  import pfe_engine_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       scan_en,
  input  logic                       hash_payload,
  input  logic                       hash_config,
  input  logic                       hash_end,
  input  logic                       hash_load,
  input  logic [2:0]                 config_opcode,
  input  logic [3:0]                 config_tag,
  input  logic [7:0]                 config_index,
  input  logic                       config_half,
  input  logic [OFFSET_BITS-1:0]     beat_offset,
  input  logic [LANES-1:0]           lane_enable,
  input  logic [LANES-1:0]           last_lane,
  input  logic [7:0]                 current_slot,
  input  logic [8*GROUPS-1:0]        context_vector,
  input  logic [LANES-1:0][63:0]     bitmaps,
  input  logic                       status_done,
  input  logic [16:0]                status_mask,
  output logic                       match_busy,
  output logic                       match_payload,
  output logic                       match_end,
  output logic [7:0]                 match_slot,
  output logic [OFFSET_BITS-1:0]     match_offset,
  output logic                       match_config,
  output logic [38:0]                match_record,
  output logic [LANES*GROUPS-1:0]    match_flags,
  output logic [8*GROUPS-1:0]        vector
);

  localparam int WIDTH = 8 * GROUPS;

  logic                 match_clk;
  logic                 vector_clk;
  logic [LANES-1:0]     match_enable;
  logic [LANES-1:0]     match_last;
  logic [2:0]           match_opcode;
  logic [3:0]           match_tag;
  logic [7:0]           match_index;
  logic                 match_half;
  logic [WIDTH-1:0]     next_vector;
  logic [63:0]          read_bitmap;
  logic [31:0]          result;

  // Hold the beat
  always_ff @(posedge clk) begin
    if (reset) begin
      match_payload <= 1'b0;
      match_config <= 1'b0;
    end else begin
      match_payload <= hash_payload;
      match_config <= hash_config;
    end
  end

  assign match_busy = match_payload | match_config;

  pfe_clock_gate u_match_gate (
    .clk(clk),
    .enable(hash_payload | hash_config),
    .scan_en(scan_en),
    .gated_clk(match_clk)
  );

  always_ff @(posedge match_clk) begin
    match_end <= hash_end;
    match_slot <= current_slot;
    match_offset <= beat_offset;
    match_enable <= lane_enable;
    match_last <= last_lane;
    match_opcode <= config_opcode;
    match_tag <= config_tag;
    match_index <= config_index;
    match_half <= config_half;
  end

  // Shift-AND over the sixteen bank outputs
  pfe_shift_and #(
    .GROUPS(GROUPS)
  ) u_network (
    .vector(vector),
    .bitmaps(bitmaps),
    .lane_enable(match_enable),
    .last_lane(match_last),
    .next_vector(next_vector),
    .flags(match_flags)
  );

  // Load the match vector at a first beat, else update it
  pfe_clock_gate u_vector_gate (
    .clk(clk),
    .enable(hash_load | match_payload),
    .scan_en(scan_en),
    .gated_clk(vector_clk)
  );

  always_ff @(posedge vector_clk) begin
    if (hash_load) begin
      vector <= context_vector;
    end else begin
      vector <= next_vector;
    end
  end

  // Answer a configuration packet. A table read enables only the addressed
  // bank and every other bank returns all ones, so an AND selects the bank.
  always_comb begin
    read_bitmap = '1;
    for (int lane = 0; lane < LANES; lane++) begin
      read_bitmap = read_bitmap & bitmaps[lane];
    end
  end

  always_comb begin
    case (match_opcode)
      OPCODE_TABLE_WRITE: result = {24'd0, match_index};
      OPCODE_TABLE_READ: result = match_half ? read_bitmap[63:32] : read_bitmap[31:0];
      OPCODE_CLEAR_SLOT: result = {24'd0, match_index};
      OPCODE_STATUS: result = {10'd0, status_mask, status_done, 4'(GROUPS)};
      OPCODE_RESERVED: result = 32'hFFFF_FFFF;
      default: result = 32'd0;
    endcase
  end

  assign match_record = {match_opcode, match_tag, result};

endmodule
