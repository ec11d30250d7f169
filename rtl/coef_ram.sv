// Coefficient storage on a 256x64 single-port RAM.
module coef_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  fakeram_256x64 macro (
    .rd_out  (read_data),
    .wd_in   (write_data),
    .addr_in (address),
    .we_in   (write_enable),
    .ce_in   (enable),
    .clk     (clk)
  );

endmodule
