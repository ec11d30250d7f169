// Behavioural model of the 256x64 single-port RAM macro.
module fakeram_256x64 (
  rd_out,
  wd_in,
  addr_in,
  we_in,
  ce_in,
  clk
);

  output reg [63:0] rd_out;
  input      [63:0] wd_in;
  input      [7:0]  addr_in;
  input             we_in;
  input             ce_in;
  input             clk;

  reg [63:0] memory [0:255];

  // A write replaces the whole word and leaves the read data as it was.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end else begin
        rd_out <= memory[addr_in];
      end
    end
  end

endmodule
