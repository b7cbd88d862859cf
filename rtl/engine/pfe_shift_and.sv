// Shift-AND network

module pfe_shift_and
  import pfe_engine_pkg::*;
#(
  parameter int GROUPS = 8
) (
  // Bit 7 of every group shifts out and is not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*GROUPS-1:0]      vector,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [LANES-1:0][63:0]   bitmaps,
  input  logic [LANES-1:0]         lane_enable,
  input  logic [LANES-1:0]         last_lane,
  output logic [8*GROUPS-1:0]      next_vector,
  output logic [LANES*GROUPS-1:0]  flags
);

  localparam int WIDTH = 8 * GROUPS;

  logic [LANES-1:0][WIDTH-1:0] lane_vector;

  // Unroll the lane steps so that every bit is one AND of at most eight terms.
  // Bit k of a group after lane j is the diagonal B[j][k] & B[j-1][k-1] & ...
  // down to position 0, or down to lane 0 and then the old vector bit.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      for (genvar position = 0; position < 8; position++) begin : g_position
        logic [7:0] terms;

        for (genvar step = 0; step < 8; step++) begin : g_step
          if (step <= position && lane >= step) begin : g_bitmap
            assign terms[step] = bitmaps[lane - step][8*group + position - step];
          end else if (step <= position && lane + 1 == step) begin : g_vector
            assign terms[step] = vector[8*group + position - step];
          end else begin : g_open
            assign terms[step] = 1'b1;
          end
        end

        assign lane_vector[lane][8*group + position] = &terms;
      end
    end
  end

  // Keep the vector after the last byte of the beat
  for (genvar bit_index = 0; bit_index < WIDTH; bit_index++) begin : g_select
    logic [LANES-1:0] column;

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign column[lane] = last_lane[lane] & lane_vector[lane][bit_index];
    end

    assign next_vector[bit_index] = |column;
  end

  // Flag group ends at hashed lanes only
  for (genvar lane = 0; lane < LANES; lane++) begin : g_flag_lane
    for (genvar group = 0; group < GROUPS; group++) begin : g_flag_group
      assign flags[lane*GROUPS + group] = lane_enable[lane] & lane_vector[lane][8*group + 7];
    end
  end

endmodule
