// Partial-parity bank on a 128x64 register file.
module bank_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  fakeregfile_128x64 macro (
    .rdata_out (read_data),
    .wdata_in  (write_data),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .wclk      (clk),
    .rclk      (clk)
  );

  // NO READ OF A PENDING WRITE
  // The accumulate loop has no forwarding path, so a read of the word being
  // written at the same edge would return stale parity.
  always @(posedge clk) begin
    if (read_enable && write_enable) begin
      assert (read_address != write_address);
    end
  end

endmodule
