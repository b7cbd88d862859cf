// Engine reference model for the testbenches

`timescale 1ns/1ps

package pfe_bench_pkg;

  localparam int LANES = 16;
  localparam int BUCKETS = 256;
  localparam int SLOTS = 256;
  localparam int MACROS = 17;
  localparam int CONTEXT_MACRO = 16;

  // A March C- run touches every word ten times, one access a cycle
  localparam int BIST_MIN_CYCLES = 10 * 256;

  // March C- reads every word five times and writes it five times
  localparam int BIST_READS = 5 * 256;
  localparam int BIST_WRITES = 5 * 256;

  localparam int OP_NOP = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_READ = 2;
  localparam int OP_CLEAR = 3;
  localparam int OP_CLEAR_ALL = 4;
  localparam int OP_BIST = 5;
  localparam int OP_STATUS = 6;
  localparam int OP_RESERVED = 7;

  typedef bit [7:0] byte_q [$];

  // Macro accesses, counted by the memory models on every clock edge with ce_in high.
  // Index 0 to 15 is the bank of that lane and 16 the context macro, summed over engines.
  longint unsigned macro_reads [MACROS];
  longint unsigned macro_writes [MACROS];

  function automatic void count_access(int macro, logic write);
    if (macro < 0 || macro >= MACROS)
      return;
    if (write)
      macro_writes[macro]++;
    else
      macro_reads[macro]++;
  endfunction

  typedef struct {
    logic [127:0] data;
    logic [4:0]   count;
    logic         start;
    logic         last;
    logic [7:0]   slot;
    logic         cfg;
    int           gap;
  } beat_t;

  typedef beat_t beat_q [$];

  typedef struct {
    bit [39:0]   data;
    bit [39:0]   care;
    int unsigned beat;
    bit          response;
    int          opcode;
    int          index;
  } record_t;

  // Record formats
  function automatic bit [39:0] candidate_record(int slot, int group, bit [27:0] offset);
    return {1'b0, slot[7:0], group[2:0], offset};
  endfunction

  function automatic bit [39:0] response_record(int opcode, int tag, bit [31:0] result);
    return {1'b1, opcode[2:0], tag[3:0], result};
  endfunction

  function automatic string describe_record(logic [39:0] value);
    if ($isunknown(value))
      return $sformatf("unknown record %h", value);
    if (value[39] == 1'b0)
      return $sformatf("candidate slot %0d group %0d offset %0d", value[38:31], value[30:28], value[27:0]);
    return $sformatf("response opcode %0d tag %0d result %08h", value[38:36], value[35:32], value[31:0]);
  endfunction

  function automatic string describe_expected(record_t expected);
    string text;
    text = describe_record(expected.data);
    if (expected.care != '1)
      text = {text, $sformatf(" (bits %h not checked)", ~expected.care)};
    return $sformatf("%s, from beat %0d", text, expected.beat);
  endfunction

  function automatic bit record_matches(record_t expected, logic [39:0] seen);
    if ($isunknown(seen & expected.care))
      return 0;
    return ((seen ^ expected.data) & expected.care) == '0;
  endfunction

  // Hash
  function automatic bit [7:0] rotate_left(bit [7:0] value, int amount);
    return (value << amount) | (value >> (8 - amount));
  endfunction

  function automatic bit [7:0] window_bucket(bit [7:0] first, bit [7:0] second, bit [7:0] third, bit [7:0] fourth);
    return first ^ rotate_left(second, 1) ^ rotate_left(third, 2) ^ rotate_left(fourth, 3);
  endfunction

  // Random numbers independent of the simulator's own generator
  class prng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next());
      void'(next());
    endfunction

    function bit [31:0] next();
      bit [63:0] product;
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int unsigned below(int unsigned limit);
      if (limit <= 1)
        return 0;
      return next() % limit;
    endfunction

    function int range(int low, int high);
      return low + int'(below(high - low + 1));
    endfunction

    function bit permille(int unsigned chance);
      return below(1000) < chance;
    endfunction

    function bit [63:0] word64();
      return {next(), next()};
    endfunction

    function bit [127:0] word128();
      return {next(), next(), next(), next()};
    endfunction

    function bit [7:0] byte8();
      bit [31:0] value;
      value = next();
      return value[7:0];
    endfunction

    function byte_q bytes(int count);
      byte_q result;
      repeat (count)
        result.push_back(byte8());
      return result;
    endfunction
  endclass

  // Bucket table built from signatures and random bitmaps
  class signature_table;
    bit [63:0] bucket [BUCKETS];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (bucket[h])
        bucket[h] = '0;
    endfunction

    function void copy_from(signature_table other);
      foreach (bucket[h])
        bucket[h] = other.bucket[h];
    endfunction

    // Fill positions 0 to 6 and position 7 of every group at two densities
    function void add_random(prng rng, int lower_permille, int top_permille);
      foreach (bucket[h])
        for (int position = 0; position < 64; position++)
          if (rng.permille(position % 8 == 7 ? top_permille : lower_permille))
            bucket[h][position] = 1'b1;
    endfunction

    // Load the last window at position 7 and open the positions below the first window
    function void add_signature(int group, byte_q signature);
      int length;
      int first_position;
      length = signature.size();
      if (length < 4 || length > 11)
        $fatal(1, "signature of %0d bytes cannot be loaded", length);
      first_position = 11 - length;
      foreach (bucket[h])
        for (int position = 0; position < first_position; position++)
          bucket[h][8 * group + position] = 1'b1;
      for (int window = 0; window <= length - 4; window++)
        bucket[window_bucket(signature[window], signature[window + 1], signature[window + 2], signature[window + 3])]
          [8 * group + first_position + window] = 1'b1;
    endfunction
  endclass

  // Beat builders
  function automatic beat_t config_beat(prng rng, int opcode, int tag, int index = 0, int bank = 0,
                                        int half = 0, bit [63:0] bitmap = '0, int all = 0);
    beat_t beat;
    bit [127:0] data;
    data = '0;
    beat.count = 5'd16;
    beat.slot = 8'd0;

    // Fill every ignored field with noise
    if (rng != null) begin
      data = rng.word128();
      data[7] = 1'b0;
      beat.count = 5'(rng.below(32));
      beat.slot = rng.byte8();
    end

    data[2:0] = 3'(opcode);
    data[7] = all[0];
    data[11:8] = 4'(tag);
    if (opcode == OP_WRITE || opcode == OP_READ || opcode == OP_CLEAR)
      data[23:16] = 8'(index);
    if (opcode == OP_READ) begin
      data[27:24] = 4'(bank);
      data[28] = half[0];
    end
    if (opcode == OP_WRITE)
      data[127:64] = bitmap;

    beat.data = data;
    beat.start = 1'b1;
    beat.last = 1'b1;
    beat.cfg = 1'b1;
    beat.gap = 0;
    return beat;
  endfunction

  // Split a segment into beats of beat_size bytes (random sizes for 0), with noise past st_count
  function automatic beat_q segment_beats(prng rng, int slot, byte_q bytes, int beat_size = 16, int max_gap = 0);
    beat_q beats;
    int position;
    position = 0;
    while (position < bytes.size()) begin
      beat_t beat;
      int size;
      size = beat_size > 0 ? beat_size : rng.range(1, 16);
      if (size > bytes.size() - position)
        size = bytes.size() - position;
      beat.data = rng.word128();
      for (int lane = 0; lane < size; lane++)
        beat.data[8 * lane +: 8] = bytes[position + lane];
      beat.count = 5'(size);
      beat.start = position == 0;
      beat.last = position + size == bytes.size();
      beat.slot = position == 0 ? 8'(slot) : rng.byte8();
      beat.cfg = 1'b0;
      beat.gap = position == 0 || max_gap == 0 ? 0 : rng.range(0, max_gap);
      beats.push_back(beat);
      position += size;
    end
    return beats;
  endfunction

  // Transaction-level model of one engine
  class engine_model;
    int groups;

    bit [63:0] table_word [BUCKETS];
    bit        table_known [BUCKETS];

    bit        slot_valid [SLOTS];
    bit [63:0] slot_vector [SLOTS];
    bit [23:0] slot_bytes [SLOTS];
    int        slot_real [SLOTS];
    bit [27:0] slot_offset [SLOTS];

    bit        in_segment;
    bit [7:0]  segment_slot;
    bit        bist_ended;
    bit [16:0] last_bist_mask;

    bit [16:0] fault_mask;
    int        fault_word;
    int        fault_bit;
    bit        fault_value;

    record_t     expected [$];
    string       bench_error;
    int unsigned beats;
    int unsigned segments;
    int unsigned payload_bytes;
    int unsigned candidates;
    int unsigned responses;

    // Macro accesses that the stream asks for, since the last clear_accesses()
    int unsigned access_starts;
    int unsigned access_ends;
    int unsigned access_windows [LANES];
    int unsigned access_lanes [LANES];
    int unsigned access_table_reads [LANES];
    int unsigned access_table_writes;
    int unsigned access_bists;

    function new(int groups = 8);
      this.groups = groups;
      fault_mask = '0;
      fault_word = 0;
      fault_bit = 0;
      fault_value = 1'b0;
      bench_error = "";
      beats = 0;
      segments = 0;
      payload_bytes = 0;
      candidates = 0;
      responses = 0;
      foreach (slot_vector[s]) begin
        slot_vector[s] = '0;
        slot_bytes[s] = '0;
        slot_real[s] = 0;
        slot_offset[s] = '0;
      end
      segment_slot = '0;
      clear_accesses();
      forget_table();
      reset();
    endfunction

    function void clear_accesses();
      access_starts = 0;
      access_ends = 0;
      access_table_writes = 0;
      access_bists = 0;
      foreach (access_windows[lane]) begin
        access_windows[lane] = 0;
        access_lanes[lane] = 0;
        access_table_reads[lane] = 0;
      end
    endfunction

    function void forget_table();
      foreach (table_word[h]) begin
        table_word[h] = '0;
        table_known[h] = 1'b0;
      end
    endfunction

    // Take every bucket as known and zero, as the bench's macro models start
    function void assume_zero_table();
      foreach (table_word[h]) begin
        table_word[h] = '0;
        table_known[h] = 1'b1;
      end
    endfunction

    function bit table_ready();
      foreach (table_known[h])
        if (!table_known[h])
          return 0;
      return 1;
    endfunction

    // Records still expected at a reset are lost, and their table writes may or may not have acted
    function void reset();
      foreach (expected[i])
        if (expected[i].response && expected[i].opcode == OP_WRITE)
          table_known[expected[i].index] = 1'b0;
      expected.delete();
      foreach (slot_valid[s])
        slot_valid[s] = 1'b0;
      in_segment = 1'b0;
      bist_ended = 1'b0;
      last_bist_mask = '0;
    endfunction

    // Every macro in the mask has the same stuck bit
    function void plant_fault(bit [16:0] mask, int word, int bit_index, bit value);
      fault_mask = mask;
      fault_word = word;
      fault_bit = bit_index;
      fault_value = value;
    endfunction

    function bit [16:0] bist_mask();
      return fault_mask;
    endfunction

    // Bitmap that bank "lane" returns for bucket "index"
    function bit [63:0] bank_word(int lane, int index);
      bit [63:0] word;
      word = table_word[index];
      if (fault_mask[lane] && fault_word == index)
        word[fault_bit] = fault_value;
      return word;
    endfunction

    function void push(bit [39:0] data, bit [39:0] care, bit response, int opcode, int index);
      record_t record;
      record.data = data;
      record.care = care;
      record.beat = beats;
      record.response = response;
      record.opcode = opcode;
      record.index = index;
      expected.push_back(record);
    endfunction

    // Apply one transferred beat and return how many records it adds
    function int beat(beat_t value);
      int added;
      added = value.cfg ? configure(value) : payload(value);
      beats++;
      return added;
    endfunction

    function int configure(beat_t value);
      int opcode;
      int tag;
      int index;
      int bank;
      bit half;
      bit [63:0] bitmap;
      bit [31:0] result;
      bit [39:0] care;
      bit [16:0] mask;

      if (!(value.start && value.last) || in_segment) begin
        bench_error = "configuration packet outside a segment boundary";
        return 0;
      end

      opcode = int'(value.data[2:0]);
      tag = int'(value.data[11:8]);
      index = int'(value.data[23:16]);
      bank = int'(value.data[27:24]);
      half = value.data[28];
      bitmap = value.data[127:64];
      result = '0;
      care = '1;

      case (opcode)
        OP_WRITE: begin
          table_word[index] = bitmap;
          table_known[index] = 1'b1;
          result = 32'(index);
          access_table_writes++;
        end
        OP_READ: begin
          bit [63:0] word;
          word = bank_word(bank, index);
          result = half ? word[63:32] : word[31:0];
          if (!table_known[index])
            care[31:0] = '0;
          access_table_reads[bank]++;
        end
        OP_CLEAR: begin
          slot_valid[index] = 1'b0;
          result = 32'(index);
        end
        OP_CLEAR_ALL: begin
          foreach (slot_valid[s])
            slot_valid[s] = 1'b0;
        end
        OP_BIST: begin
          mask = bist_mask();
          result = {mask != 0, 14'd0, mask};
          foreach (table_known[h])
            table_known[h] = 1'b0;
          foreach (slot_valid[s])
            slot_valid[s] = 1'b0;
          bist_ended = 1'b1;
          last_bist_mask = mask;
          access_bists++;
        end
        OP_STATUS: result = {10'd0, last_bist_mask, bist_ended, 4'(groups)};
        OP_RESERVED: result = '1;
        default: result = '0;
      endcase

      push(response_record(opcode, tag, result), care, 1'b1, opcode, index);
      responses++;
      return 1;
    endfunction

    function int payload(beat_t value);
      int added;
      int slot;
      added = 0;

      if (value.count < 1 || value.count > 16) begin
        bench_error = $sformatf("payload beat with st_count %0d", value.count);
        return 0;
      end

      // Open or continue the flow
      if (value.start) begin
        if (in_segment) begin
          bench_error = "segment started before the previous one ended";
          return 0;
        end
        in_segment = 1'b1;
        segment_slot = value.slot;
        segments++;
        access_starts++;
        if (!slot_valid[segment_slot]) begin
          slot_valid[segment_slot] = 1'b1;
          slot_vector[segment_slot] = '1;
          slot_bytes[segment_slot] = '0;
          slot_real[segment_slot] = 0;
          slot_offset[segment_slot] = '0;
        end
      end else if (!in_segment) begin
        bench_error = "continuation beat without a segment";
        return 0;
      end
      slot = int'(segment_slot);

      // Walk the valid lanes in order
      for (int lane = 0; lane < int'(value.count); lane++) begin
        bit [7:0] current;
        current = value.data[8 * lane +: 8];
        access_lanes[lane]++;
        if (slot_real[slot] >= 3) begin
          bit [7:0] index;
          bit [63:0] bitmap;
          access_windows[lane]++;
          index = window_bucket(slot_bytes[slot][7:0], slot_bytes[slot][15:8], slot_bytes[slot][23:16], current);
          if (!table_known[index])
            bench_error = $sformatf("payload hashed bucket %0d, whose contents are not known", index);
          bitmap = bank_word(lane, index);
          for (int group = 0; group < groups; group++) begin
            bit [7:0] vector;
            vector = ((slot_vector[slot][8 * group +: 8] << 1) | 8'd1) & bitmap[8 * group +: 8];
            slot_vector[slot][8 * group +: 8] = vector;
            if (vector[7]) begin
              push(candidate_record(slot, group, slot_offset[slot]), '1, 1'b0, 0, 0);
              candidates++;
              added++;
            end
          end
        end
        slot_bytes[slot] = {current, slot_bytes[slot][23:8]};
        if (slot_real[slot] < 3)
          slot_real[slot]++;
        slot_offset[slot]++;
      end

      payload_bytes += value.count;
      if (value.last) begin
        in_segment = 1'b0;
        access_ends++;
      end
      return added;
    endfunction
  endclass

endpackage
