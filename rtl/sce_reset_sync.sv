// Reset synchronizer: asserts at once, releases on the second clock edge

module sce_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_n_out
);

  logic [1:0] stage;

  // The only asynchronous reset in the design. It stays out of the scan chains.
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b00;
    end else begin
      stage <= {stage[0], 1'b1};
    end
  end

  // transparent in test
  assign rst_n_out = scan_mode ? rst_n_in : stage[1];

endmodule
