// Hash stage

module pfe_hash_stage
  import pfe_engine_pkg::*;
(
  input  logic                        clk,
  input  logic                        reset,
  input  logic                        scan_en,
  input  logic                        input_valid,
  input  logic [127:0]                input_data,
  input  logic [4:0]                  input_count,
  input  logic                        input_start,
  input  logic                        input_end,
  input  logic                        input_cfg,
  input  logic                        bist_request,
  input  logic                        context_hold,
  input  logic [CARRY_BITS-1:0]       context_carry,
  input  logic [1:0]                  context_real,
  input  logic [OFFSET_BITS-1:0]      context_offset,
  input  logic                        bist_active,
  input  logic                        bist_enable,
  input  logic                        bist_write,
  input  logic [7:0]                  bist_address,
  input  logic                        bist_pattern,
  output logic                        hash_valid,
  output logic                        hash_payload,
  output logic                        hash_config,
  output logic                        hash_end,
  output logic                        hash_load,
  output logic [2:0]                  config_opcode,
  output logic [3:0]                  config_tag,
  output logic [7:0]                  config_index,
  output logic                        config_half,
  output logic [OFFSET_BITS-1:0]      beat_offset,
  output logic [LANES-1:0]            lane_enable,
  output logic [LANES-1:0]            last_lane,
  output logic [CARRY_BITS-1:0]       flow_carry,
  output logic [1:0]                  flow_real,
  output logic [OFFSET_BITS-1:0]      flow_offset,
  output logic [LANES-1:0]            bank_enable,
  output logic [LANES-1:0]            bank_write,
  output logic [LANES-1:0][7:0]       bank_address,
  output logic [63:0]                 bank_write_data
);

  logic                   hash_clk;
  logic [127:0]           hash_data;
  logic [3:0]             config_bank;
  logic [4:0]             hash_count;
  logic                   hash_start;
  logic                   hash_cfg;
  logic                   use_context;
  logic [CARRY_BITS-1:0]  state_carry;
  logic [1:0]             state_real;
  logic [151:0]           window_bytes;
  logic [LANES-1:0][7:0]  bucket;
  logic [CARRY_BITS-1:0]  carry_next;
  logic [2:0]             real_sum;
  logic                   flow_clk;
  logic [OFFSET_BITS-1:0] flow_base;
  logic [4:0]             flow_count;
  logic                   table_write;
  logic                   table_read;

  function automatic logic [7:0] rotate_left(input logic [7:0] value, input int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  // Hold the beat
  pfe_clock_gate u_hash_gate (
    .clk(clk),
    .enable(input_valid),
    .scan_en(scan_en),
    .gated_clk(hash_clk)
  );

  always_ff @(posedge hash_clk) begin
    hash_data <= input_data;
    hash_count <= input_count;
    hash_start <= input_start;
    hash_end <= input_end;
    hash_cfg <= input_cfg;
  end

  // Drop the BIST packet here, since the BIST answers it when the test ends
  always_ff @(posedge clk) begin
    if (reset) begin
      hash_valid <= 1'b0;
    end else begin
      hash_valid <= input_valid & ~bist_request;
    end
  end

  assign hash_payload = hash_valid & ~hash_cfg;
  assign hash_config = hash_valid & hash_cfg;

  // Split the packet fields
  assign config_opcode = hash_data[2:0];
  assign config_tag = hash_data[11:8];
  assign config_index = hash_data[23:16];
  assign config_bank = hash_data[27:24];
  assign config_half = hash_data[28];

  // Add the previous beat's count here, from registers, so that no adder follows the context read
  assign flow_offset = flow_base + OFFSET_BITS'(flow_count);

  // Take the flow state from the context on a first beat, else from the previous beat
  assign use_context = hash_start & ~context_hold;
  assign hash_load = hash_payload & use_context;
  assign state_carry = use_context ? context_carry : flow_carry;
  assign state_real = use_context ? context_real : flow_real;
  assign beat_offset = use_context ? context_offset : flow_offset;

  // Hash the window that ends at each lane
  assign window_bytes = {hash_data, state_carry};

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bucket[lane] = window_bytes[8*lane +: 8]
                   ^ rotate_left(window_bytes[8*lane + 8 +: 8], 1)
                   ^ rotate_left(window_bytes[8*lane + 16 +: 8], 2)
                   ^ rotate_left(window_bytes[8*lane + 24 +: 8], 3);
    end
  end

  // Enable lanes below the count whose window lies inside the flow
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_enable[lane] = (5'(lane) < hash_count) & ((lane >= 3) | (state_real >= 2'(3 - lane)));
      last_lane[lane] = hash_count == 5'(lane + 1);
    end
  end

  // Carry the last three bytes, the real byte count and the next offset
  always_comb begin
    carry_next = window_bytes[CARRY_BITS-1:0];
    for (int count = 1; count <= LANES; count++) begin
      if (hash_count == 5'(count)) begin
        carry_next = window_bytes[8*count +: CARRY_BITS];
      end
    end
  end

  assign real_sum = {1'b0, state_real} + ((hash_count > 5'd3) ? 3'd3 : hash_count[2:0]);

  pfe_clock_gate u_flow_gate (
    .clk(clk),
    .enable(hash_payload),
    .scan_en(scan_en),
    .gated_clk(flow_clk)
  );

  always_ff @(posedge flow_clk) begin
    flow_carry <= carry_next;
    flow_real <= (real_sum > 3'd3) ? 2'd3 : real_sum[1:0];
    flow_base <= beat_offset;
    flow_count <= hash_count;
  end

  // Drive the banks from the hash, a configuration packet or the BIST
  assign table_write = hash_config & (config_opcode == OPCODE_TABLE_WRITE);
  assign table_read = hash_config & (config_opcode == OPCODE_TABLE_READ);

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      bank_enable[lane] = bist_enable | table_write | (hash_payload & lane_enable[lane])
                        | (table_read & (config_bank == 4'(lane)));
      bank_write[lane] = bist_write | table_write;
      if (bist_active) begin
        bank_address[lane] = bist_address;
      end else if (hash_cfg) begin
        bank_address[lane] = config_index;
      end else begin
        bank_address[lane] = bucket[lane];
      end
    end
  end

  assign bank_write_data = bist_active ? {64{bist_pattern}} : hash_data[127:64];

endmodule
