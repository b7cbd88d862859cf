// Four-state cell and macro models for Icarus

`timescale 1ns/1ps

// Clock gate
// An unknown enable gives an unknown gated clock, which Icarus counts as an
// edge, so registers behind it load their D input rather than going unknown.
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire ENA,
  input  wire SE,
  input  wire CLK
);

  reg enable_latch;

  always @(CLK or ENA or SE)
    if (CLK === 1'b0)
      enable_latch = ENA | SE;

  assign GCLK = CLK & enable_latch;

endmodule

// Bank macro
// Contents start unknown, as in silicon, and a cycle after an edge without
// ce_in reads unknown, as the kit's model does.
module fakeram_256x64 (
  output reg  [63:0] rd_out,
  input  wire [7:0]  addr_in,
  input  wire        we_in,
  input  wire [63:0] wd_in,
  input  wire        clk,
  input  wire        ce_in
);

  reg [63:0] memory [0:255];
  integer address;

  always @(posedge clk)
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {64{1'bx}};
    end else begin
      for (address = 0; address < 256; address = address + 1)
        memory[address] <= {64{1'bx}};
      rd_out <= {64{1'bx}};
    end

endmodule

// Context macro
module fakeram_256x128 (
  output reg  [127:0] rd_out,
  input  wire [7:0]   addr_in,
  input  wire         we_in,
  input  wire [127:0] wd_in,
  input  wire         clk,
  input  wire         ce_in
);

  reg [127:0] memory [0:255];
  integer address;

  always @(posedge clk)
    if (ce_in === 1'b1 && ^{we_in, addr_in} !== 1'bx) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end else if (ce_in === 1'b0) begin
      rd_out <= {128{1'bx}};
    end else begin
      for (address = 0; address < 256; address = address + 1)
        memory[address] <= {128{1'bx}};
      rd_out <= {128{1'bx}};
    end

endmodule
