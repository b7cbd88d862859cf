// Round-robin candidate merge node

module pfe_merge_node #(
  parameter int WIDTH = 40
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Input 0
  input  logic             a_valid,
  output logic             a_ready,
  input  logic [WIDTH-1:0] a_data,

  // Input 1
  input  logic             b_valid,
  output logic             b_ready,
  input  logic [WIDTH-1:0] b_data,

  // Merged output, input number in the top bit
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH:0]   out_data
);

  logic select_b;
  logic buffer_ready;
  logic this_valid;
  logic other_valid;

  // Offer one input a cycle
  // The choice is held in a flop, so neither ready depends on the other
  // input's valid and no path runs from one engine's cd_valid to another
  // engine's cd_ready. A newly valid input can wait one cycle for its turn.
  assign this_valid = select_b ? b_valid : a_valid;
  assign other_valid = select_b ? a_valid : b_valid;
  assign a_ready = buffer_ready & ~select_b;
  assign b_ready = buffer_ready & select_b;

  // Turn to the other input once this one has moved or is idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_b <= 1'b0;
    end else if (other_valid & ~(this_valid & ~buffer_ready)) begin
      select_b <= ~select_b;
    end
  end

  // Register the merged record
  pfe_skid_buffer #(
    .WIDTH (WIDTH + 1)
  ) u_buffer (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (this_valid),
    .in_ready  (buffer_ready),
    .in_data   ({select_b, select_b ? b_data : a_data}),
    .out_valid (out_valid),
    .out_ready (out_ready),
    .out_data  (out_data)
  );

endmodule
