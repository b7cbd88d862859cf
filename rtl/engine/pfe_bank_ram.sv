// Filter bank wrapper

module pfe_bank_ram (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        chip_enable;
  logic        write_enable;
  logic        read_done;
  logic [63:0] macro_data;

  // Hold the macro idle in shift and in reset
  assign chip_enable = enable & ~scan_en & ~reset;
  assign write_enable = write & chip_enable;

  fakeram_256x64 u_macro (
    .rd_out(macro_data),
    .addr_in(address),
    .we_in(write_enable),
    .wd_in(write_data),
    .clk(clk),
    .ce_in(chip_enable)
  );

  // Mark cycles that follow a read
  always_ff @(posedge clk) begin
    read_done <= chip_enable & ~write;
  end

  // Return all ones after a cycle without a read. A lane whose window starts
  // before the flow is not read, and the match vector is still all ones there,
  // so the lane changes nothing. This also keeps the model's X inside.
  assign read_data = macro_data | {64{~read_done}};

endmodule
