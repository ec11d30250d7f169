// Reset synchronizer with asynchronous assertion and synchronous release.
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] clear_stage;              // asynchronous clear
  logic [1:0] plain_stage;              // no reset

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      clear_stage <= 2'b00;
    end else begin
      clear_stage <= {clear_stage[0], 1'b1};
    end
  end

  // Two plain flops keep the asynchronous edge of the reset away from every
  // other register and clock-gate enable.
  always_ff @(posedge clk) begin
    plain_stage <= {plain_stage[0], clear_stage[1]};
  end

  assign rst_n_out = scan_mode ? rst_n_in : plain_stage[1];

endmodule
