// March C- memory test

module pfe_bist
  import pfe_engine_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   request,
  input  logic [3:0]             request_tag,
  input  logic                   idle,
  input  logic                   response_room,
  input  logic [LANES-1:0][63:0] bank_data,
  input  logic [127:0]           context_data,
  output logic                   busy,
  output logic                   active,
  output logic                   macro_enable,
  output logic                   macro_write,
  output logic [7:0]             address,
  output logic                   pattern,
  output logic                   clear,
  output logic                   respond,
  output logic [38:0]            record,
  output logic                   done,
  output logic [16:0]            mask
);

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_WAIT,
    STATE_RUN,
    STATE_FINISH,
    STATE_RESPOND
  } state_t;

  state_t      state;
  logic [3:0]  tag;
  logic [2:0]  element;
  logic        second;
  logic        two_steps;
  logic        descending;
  logic        step_read;
  logic        step_write;
  logic        step_done;
  logic        last_address;
  logic        check;
  logic        expect_ones;
  logic [16:0] mismatch;

  // Run the elements w0 up, r0 w1 up, r1 w0 up, r0 w1 down, r1 w0 down and r0 down
  assign two_steps = (element != 3'd0) & (element != 3'd5);
  assign descending = element >= 3'd3;
  assign step_read = (element == 3'd5) | (two_steps & ~second);
  assign step_write = (element == 3'd0) | (two_steps & second);
  assign step_done = ~two_steps | second;
  assign last_address = descending ? (address == 8'd0) : (address == 8'd255);

  // Drive all seventeen macros with the same operation
  assign busy = state != STATE_IDLE;
  assign active = state == STATE_RUN;
  assign macro_enable = active;
  assign macro_write = active & step_write;
  assign pattern = element[0];

  // Sequence the test
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
    end else begin
      case (state)
        STATE_IDLE: begin
          if (request) begin
            state <= STATE_WAIT;
          end
        end
        STATE_WAIT: begin
          if (idle) begin
            state <= STATE_RUN;
          end
        end
        STATE_RUN: begin
          if (step_done & last_address & (element == 3'd5)) begin
            state <= STATE_FINISH;
          end
        end
        STATE_FINISH: begin
          state <= STATE_RESPOND;
        end
        STATE_RESPOND: begin
          if (response_room) begin
            state <= STATE_IDLE;
          end
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (request) begin
      tag <= request_tag;
    end
  end

  // Step through the addresses. Element 3 starts at the top, where element 2 ended, so the address holds there.
  always_ff @(posedge clk) begin
    if (reset | (state != STATE_RUN)) begin
      element <= 3'd0;
      second <= 1'b0;
      address <= 8'd0;
    end else begin
      second <= two_steps & ~second;
      if (step_done) begin
        if (last_address) begin
          element <= element + 3'd1;
        end
        if (~(last_address & (element == 3'd2))) begin
          address <= descending ? address - 8'd1 : address + 8'd1;
        end
      end
    end
  end

  // Compare read data one cycle after each read
  always_ff @(posedge clk) begin
    if (reset) begin
      check <= 1'b0;
    end else begin
      check <= active & step_read;
    end
  end

  always_ff @(posedge clk) begin
    expect_ones <= ~element[0];
  end

  always_comb begin
    for (int bank = 0; bank < LANES; bank++) begin
      mismatch[bank] = expect_ones ? ~&bank_data[bank] : |bank_data[bank];
    end
    mismatch[16] = expect_ones ? ~&context_data : |context_data;
  end

  // Collect the failing macros
  always_ff @(posedge clk) begin
    if (reset | ((state == STATE_WAIT) & idle)) begin
      mask <= '0;
    end else if (check) begin
      mask <= mask | mismatch;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      done <= 1'b0;
    end else if (respond) begin
      done <= 1'b1;
    end
  end

  // Answer and clear every slot at the end
  assign respond = (state == STATE_RESPOND) & response_room;
  assign clear = respond;
  assign record = {OPCODE_BIST, tag, |mask, 14'd0, mask};

endmodule
