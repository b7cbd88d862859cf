// Context memory wrapper

module pfe_context_ram (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic         chip_enable;
  logic         write_enable;
  logic         read_done;
  logic [127:0] macro_data;

  // Hold the macro idle in shift and in reset
  assign chip_enable = enable & ~scan_en & ~reset;
  assign write_enable = write & chip_enable;

  fakeram_256x128 u_macro (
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

  // Pass data only after a read, since the model gives X after an idle edge
  assign read_data = macro_data & {128{read_done}};

endmodule
