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
  output logic [CONFIG_FIELDS_WIDTH-1:0]            broadcast_fields,
  input  logic [PORTS-1:0]                          broadcast_pending
);

  logic [PORTS-1:0]               request_seen;
  logic [PORTS-1:0]               pending_seen;
  logic                           busy;
  logic [2:0]                     last_port;
  logic [2:0]                     grant_port;
  logic                           grant_found;
  logic                           grant;
  logic [PORTS-1:0]               select;
  logic                           capture;
  logic                           launch_seen;
  logic                           release_seen;
  logic                           taken;
  logic [CONFIG_FIELDS_WIDTH-1:0] source_fields;
  logic                           fields_clk;

  // Register the requests and the engines' pending flags
  // Both come from the far ends of the die, so each wire ends at a flop
  // here and the arbitration works on local copies one cycle old.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= '0;
      pending_seen <= '0;
    end else begin
      request_seen <= request;
      pending_seen <= broadcast_pending;
    end
  end

  // Pick the next requesting port after the last one served
  always_comb begin
    grant_found = 1'b0;
    grant_port = last_port;
    for (int step = PORTS; step >= 1; step--) begin
      if (request_seen[last_port + 3'(step)]) begin
        grant_found = 1'b1;
        grant_port = last_port + 3'(step);
      end
    end
  end

  // Serve one packet at a time
  // A released port shows its old request in request_seen for two more
  // cycles (the release cycle and the one after), so no grant is made in
  // either. The launch is followed for two cycles as well, until the
  // engines' pending flags have reached pending_seen.
  assign grant = grant_found & ~busy & ~|release_port & ~release_seen;
  assign taken = busy & ~capture & ~broadcast_launch & ~launch_seen & ~|pending_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      capture <= 1'b0;
      broadcast_launch <= 1'b0;
      launch_seen <= 1'b0;
      release_seen <= 1'b0;
      last_port <= 3'd0;
      select <= '0;
      release_port <= '0;
    end else begin
      capture <= grant;
      broadcast_launch <= capture;
      launch_seen <= broadcast_launch;
      release_seen <= |release_port;
      release_port <= '0;
      if (grant) begin
        busy <= 1'b1;
        last_port <= grant_port;
        select <= PORTS'(1) << grant_port;
      end else if (taken) begin
        busy <= 1'b0;
        release_port[last_port] <= 1'b1;
      end
    end
  end

  // Capture the granted packet in the cycle after the grant
  // The source port holds its packet until it is released, so the select
  // is a flop and the fields cross the die with one AND-OR at the end.
  always_comb begin
    source_fields = '0;
    for (int port = 0; port < PORTS; port++) begin
      source_fields = source_fields | ({CONFIG_FIELDS_WIDTH{select[port]}} & request_fields[port]);
    end
  end

  pfe_clock_gate u_fields_gate (
    .clk       (clk),
    .enable    (capture),
    .scan_en   (scan_en),
    .gated_clk (fields_clk)
  );

  // Hold the packet on the bus
  always_ff @(posedge fields_clk) begin
    broadcast_fields <= source_fields;
  end

endmodule
