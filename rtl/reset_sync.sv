module reset_sync (
  input  logic clk,
  input  logic raw_rst_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic [2:0] stage;

  // assertion and release are both synchronous: the scan flops have no asynchronous clear
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], raw_rst_n};
  end

  assign rst_n = stage[2] | scan_mode;

endmodule
