// Input stage

module pfe_input_stage
  import pfe_engine_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         st_valid,
  output logic         st_ready,
  input  logic [127:0] st_data,
  input  logic [4:0]   st_count,
  input  logic         st_start,
  input  logic         st_end,
  input  logic [7:0]   st_slot,
  input  logic         st_cfg,
  input  logic [3:0]   backlog,
  input  logic         bist_busy,
  output logic         input_valid,
  output logic [127:0] input_data,
  output logic [4:0]   input_count,
  output logic         input_start,
  output logic         input_end,
  output logic [7:0]   input_slot,
  output logic         input_cfg,
  output logic         bist_request
);

  logic       transfer;
  logic       input_clk;
  logic [3:0] pending;
  logic       room;
  logic       ready_next;

  assign transfer = st_valid & st_ready;

  // Capture the beat
  pfe_clock_gate u_input_gate (
    .clk(clk),
    .enable(transfer),
    .scan_en(scan_en),
    .gated_clk(input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= st_data;
    input_count <= st_count;
    input_start <= st_start;
    input_end <= st_end;
    input_slot <= st_slot;
    input_cfg <= st_cfg;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= transfer;
    end
  end

  // Decode a BIST packet
  assign bist_request = input_valid & input_cfg & (input_data[2:0] == OPCODE_BIST);

  // Count every entry the vector buffer may still have to take
  assign pending = backlog + {3'd0, input_valid} + {3'd0, transfer};
  assign room = pending < 4'(VECTOR_DEPTH);

  // Drop ready after a segment, for a BIST and for a full candidate path
  assign ready_next = room & ~bist_busy & ~bist_request & ~(transfer & (st_end | st_cfg));

  always_ff @(posedge clk) begin
    if (reset) begin
      st_ready <= 1'b0;
    end else begin
      st_ready <= ready_next;
    end
  end

endmodule
