// Context store

module pfe_context
  import pfe_engine_pkg::*;
#(
  parameter int GROUPS = 8
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   input_valid,
  input  logic                   input_start,
  input  logic                   input_cfg,
  input  logic [7:0]             input_slot,
  input  logic [2:0]             input_opcode,
  input  logic [7:0]             input_index,
  output logic [7:0]             current_slot,
  output logic                   context_hold,
  output logic [8*GROUPS-1:0]    context_vector,
  output logic [CARRY_BITS-1:0]  context_carry,
  output logic [1:0]             context_real,
  output logic [OFFSET_BITS-1:0] context_offset,
  input  logic                   writeback_valid,
  input  logic [7:0]             writeback_slot,
  input  logic [8*GROUPS-1:0]    writeback_vector,
  input  logic [CARRY_BITS-1:0]  writeback_carry,
  input  logic [1:0]             writeback_real,
  input  logic [OFFSET_BITS-1:0] writeback_offset,
  output logic                   writeback_empty,
  input  logic                   bist_active,
  input  logic                   bist_enable,
  input  logic                   bist_write,
  input  logic [7:0]             bist_address,
  input  logic                   bist_pattern,
  input  logic                   bist_clear,
  output logic [127:0]           read_data
);

  localparam int WIDTH = 8 * GROUPS;
  localparam int WORD_BITS = VECTOR_LSB + WIDTH;
  localparam int POINTER_BITS = $clog2(WRITEBACK_DEPTH);

  logic                      lookup;
  logic                      clear_slot;
  logic                      clear_all;
  logic                      wipe;
  logic [7:0]                target;
  logic                      valid_change;
  logic                      valid_clk;
  logic [255:0]              valid_slots;
  logic                      slot_valid;
  logic                      current_present;
  logic                      current_hit;
  logic [WRITEBACK_DEPTH-1:0] entry_valid;
  logic [7:0]                entry_slot [WRITEBACK_DEPTH];
  logic [WORD_BITS-1:0]      entry_word [WRITEBACK_DEPTH];
  logic [WRITEBACK_DEPTH-1:0] entry_clk;
  logic [POINTER_BITS-1:0]   write_pointer;
  logic [POINTER_BITS-1:0]   read_pointer;
  logic                      push;
  logic                      pop;
  logic [WRITEBACK_DEPTH-1:0] buffer_hit;
  logic [WRITEBACK_DEPTH-1:0] buffer_pick;
  logic [POINTER_BITS-1:0]   age_index;
  logic                      source_fresh;
  logic                      source_macro;
  logic [WRITEBACK_DEPTH-1:0] source_buffer;
  logic [WORD_BITS-1:0]      context_word;
  logic                      macro_enable;
  logic                      macro_write;
  logic [7:0]                macro_address;
  logic [127:0]              macro_write_data;

  // Decode the input stage
  assign lookup = input_valid & input_start & ~input_cfg;
  assign clear_slot = input_valid & input_cfg & (input_opcode == OPCODE_CLEAR_SLOT);
  assign clear_all = input_valid & input_cfg & (input_opcode == OPCODE_CLEAR_ALL);
  assign wipe = reset | clear_all | bist_clear;
  assign target = input_cfg ? input_index : input_slot;

  // Set and clear valid bits in stream order
  assign valid_change = wipe | lookup | clear_slot;

  pfe_clock_gate u_valid_gate (
    .clk(clk),
    .enable(valid_change),
    .scan_en(scan_en),
    .gated_clk(valid_clk)
  );

  always_ff @(posedge valid_clk) begin
    for (int slot = 0; slot < 256; slot++) begin
      if (wipe) begin
        valid_slots[slot] <= 1'b0;
      end else if (target == 8'(slot)) begin
        valid_slots[slot] <= lookup;
      end
    end
  end

  // Track the latest segment, whose state is still in the pipeline registers
  always_ff @(posedge clk) begin
    if (reset) begin
      current_present <= 1'b0;
    end else if (lookup) begin
      current_present <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup) begin
      current_slot <= input_slot;
    end
  end

  // Find the youngest buffered write-back of the slot
  assign slot_valid = valid_slots[input_slot];
  assign current_hit = current_present & (current_slot == input_slot);

  always_comb begin
    for (int index = 0; index < WRITEBACK_DEPTH; index++) begin
      buffer_hit[index] = entry_valid[index] & (entry_slot[index] == input_slot);
    end
  end

  always_comb begin
    buffer_pick = '0;
    for (int age = WRITEBACK_DEPTH; age >= 1; age--) begin
      age_index = write_pointer - POINTER_BITS'(age);
      if (buffer_hit[age_index]) begin
        buffer_pick = '0;
        buffer_pick[age_index] = 1'b1;
      end
    end
  end

  // Choose the context source for the hash stage
  always_ff @(posedge clk) begin
    source_fresh <= ~slot_valid;
    context_hold <= slot_valid & current_hit;
    source_buffer <= {WRITEBACK_DEPTH{slot_valid & ~current_hit}} & buffer_pick;
    source_macro <= slot_valid & ~current_hit & ~|buffer_pick;
  end

  // Select the starting context
  always_comb begin
    context_word = {WORD_BITS{source_macro}} & read_data[WORD_BITS-1:0];
    for (int index = 0; index < WRITEBACK_DEPTH; index++) begin
      context_word = context_word | ({WORD_BITS{source_buffer[index]}} & entry_word[index]);
    end
  end

  assign context_vector = context_word[VECTOR_LSB +: WIDTH] | {WIDTH{source_fresh}};
  assign context_carry = context_word[CARRY_LSB +: CARRY_BITS];
  assign context_real = context_word[REAL_LSB +: 2];
  assign context_offset = context_word[OFFSET_LSB +: OFFSET_BITS];

  // Buffer the write-backs. Two entries are enough because segment ends and
  // start reads each come at most every other cycle. Only a protocol error can
  // push into a full buffer, and that write-back is dropped.
  assign push = writeback_valid & ~entry_valid[write_pointer];
  assign pop = ~lookup & ~bist_active & entry_valid[read_pointer];
  assign writeback_empty = ~|entry_valid;

  for (genvar index = 0; index < WRITEBACK_DEPTH; index++) begin : g_entry
    logic [7:0]           slot;
    logic [WORD_BITS-1:0] word;

    pfe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_BITS'(index))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      slot <= writeback_slot;
      word <= {writeback_vector, writeback_offset, writeback_real, writeback_carry};
    end

    assign entry_slot[index] = slot;
    assign entry_word[index] = word;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (push) begin
        entry_valid[write_pointer] <= 1'b1;
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        entry_valid[read_pointer] <= 1'b0;
        read_pointer <= read_pointer + 1'b1;
      end
    end
  end

  // Share the single port between start reads, write-backs and the BIST
  assign macro_enable = bist_active ? bist_enable : (lookup | pop);
  assign macro_write = bist_active ? bist_write : pop;
  assign macro_address = bist_active ? bist_address : (lookup ? input_slot : entry_slot[read_pointer]);
  assign macro_write_data = bist_active ? {128{bist_pattern}} : 128'(entry_word[read_pointer]);

  pfe_context_ram u_ram (
    .clk(clk),
    .reset(reset),
    .scan_en(scan_en),
    .enable(macro_enable),
    .write(macro_write),
    .address(macro_address),
    .write_data(macro_write_data),
    .read_data(read_data)
  );

endmodule
