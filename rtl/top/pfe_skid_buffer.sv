// Two-entry skid buffer

module pfe_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             in_fire;
  logic             head_free;
  logic             head_load;
  logic             skid_load;
  logic             head_clk;
  logic             skid_clk;

  // Decode the handshake
  assign in_fire = in_valid & in_ready;
  assign head_free = ~out_valid | out_ready;
  assign head_load = head_free & (skid_valid | in_fire);
  assign skid_load = in_fire & ~head_free;

  // Track occupancy
  // in_ready has a flop of its own, so it stays low during reset and
  // rises in the cycle after.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
      in_ready <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= skid_valid | in_fire;
      end
      skid_valid <= ~head_free & (skid_valid | in_fire);
      in_ready <= head_free | ~(skid_valid | in_fire);
    end
  end

  // Gate the data registers
  pfe_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  pfe_clock_gate u_skid_gate (
    .clk       (clk),
    .enable    (skid_load),
    .scan_en   (scan_en),
    .gated_clk (skid_clk)
  );

  // Load head and skid
  always_ff @(posedge head_clk) begin
    out_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

endmodule
