// Candidate queue and output register

module pfe_candidate_queue
  import pfe_engine_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push,
  input  logic [39:0] record,
  output logic        full,
  output logic        cd_valid,
  input  logic        cd_ready,
  output logic [39:0] cd_data
);

  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  logic [QUEUE_DEPTH-1:0]  entry_clk;
  logic [39:0]             entry [QUEUE_DEPTH];
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS:0]   count;
  logic                    load;
  logic                    output_clk;

  // Queue entries
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    pfe_clock_gate u_entry_gate (
      .clk(clk),
      .enable(push & (write_pointer == POINTER_BITS'(index))),
      .scan_en(scan_en),
      .gated_clk(entry_clk[index])
    );

    logic [39:0] stored;

    always_ff @(posedge entry_clk[index]) begin
      stored <= record;
    end

    assign entry[index] = stored;
  end

  assign full = count == (POINTER_BITS + 1)'(QUEUE_DEPTH);
  assign load = (count != '0) & (~cd_valid | cd_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (load) begin
        read_pointer <= read_pointer + 1'b1;
      end
      count <= count + (POINTER_BITS + 1)'(push) - (POINTER_BITS + 1)'(load);
    end
  end

  // Output register
  always_ff @(posedge clk) begin
    if (reset) begin
      cd_valid <= 1'b0;
    end else if (load) begin
      cd_valid <= 1'b1;
    end else if (cd_ready) begin
      cd_valid <= 1'b0;
    end
  end

  pfe_clock_gate u_output_gate (
    .clk(clk),
    .enable(load | reset),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (reset) begin
      cd_data <= '0;
    end else begin
      cd_data <= entry[read_pointer];
    end
  end

endmodule
