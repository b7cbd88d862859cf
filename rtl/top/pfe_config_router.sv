// All-engines configuration router

module pfe_config_router
  import pfe_beat_pkg::*;
(
  input  logic                                      clk,
  input  logic                                      rst_n,
  input  logic                                      scan_en,

  // Broadcast packets waiting at the north port registers
  input  logic [PORTS-1:0]                          request,
  input  logic [PORTS-1:0][CONFIG_FIELDS_WIDTH-1:0] request_fields,
  output logic [PORTS-1:0]                          release_port,

  // Broadcast bus along the spine
  output logic                                      broadcast_launch,
  output logic [BEAT_WIDTH-1:0]                     broadcast_beat,
  input  logic [PORTS-1:0]                          broadcast_pending
);

  logic                           busy;
  logic [2:0]                     last_port;
  logic [2:0]                     grant_port;
  logic [PORTS-1:0]               grant_select;
  logic                           grant_found;
  logic                           grant;
  logic [CONFIG_FIELDS_WIDTH-1:0] source_fields;
  logic                           taken;
  logic [CONFIG_FIELDS_WIDTH-1:0] fields;
  logic                           fields_clk;

  // Pick the next requesting port after the last one served
  always_comb begin
    grant_found = 1'b0;
    grant_port = last_port;
    for (int step = PORTS; step >= 1; step--) begin
      if (request[last_port + 3'(step)]) begin
        grant_found = 1'b1;
        grant_port = last_port + 3'(step);
      end
    end
  end

  // Serve one packet at a time
  // No grant is made in the release cycle, because the released port still
  // shows its request until the edge that ends that cycle.
  assign grant = grant_found & ~busy & ~|release_port;
  assign taken = busy & ~broadcast_launch & ~|broadcast_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      broadcast_launch <= 1'b0;
      last_port <= 3'd0;
      release_port <= '0;
    end else begin
      broadcast_launch <= grant;
      release_port <= '0;
      if (grant) begin
        busy <= 1'b1;
        last_port <= grant_port;
      end else if (taken) begin
        busy <= 1'b0;
        release_port[last_port] <= 1'b1;
      end
    end
  end

  // Hold the granted packet on the bus
  always_comb begin
    grant_select = '0;
    grant_select[grant_port] = 1'b1;
    source_fields = '0;
    for (int port = 0; port < PORTS; port++) begin
      source_fields = source_fields | ({CONFIG_FIELDS_WIDTH{grant_select[port]}} & request_fields[port]);
    end
  end

  pfe_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (grant),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  always_ff @(posedge fields_clk) begin
    fields <= source_fields;
  end

  // Rebuild the packet with zero in every ignored field
  assign broadcast_beat[BEAT_CFG] = 1'b1;
  assign broadcast_beat[BEAT_LAST] = 1'b1;
  assign broadcast_beat[BEAT_FIRST] = 1'b1;
  assign broadcast_beat[BEAT_FIRST-1:BEAT_COUNT] = '0;
  assign broadcast_beat[127:64] = fields[83:20];
  assign broadcast_beat[63:29] = '0;
  assign broadcast_beat[28:16] = fields[19:7];
  assign broadcast_beat[15:12] = '0;
  assign broadcast_beat[11:8] = fields[6:3];
  assign broadcast_beat[CONFIG_ALL] = 1'b1;
  assign broadcast_beat[6:3] = '0;
  assign broadcast_beat[2:0] = fields[2:0];

endmodule
