module reset_sync #(
  parameter int TAPS = 1
) (
  input  logic            clk,
  input  logic            raw_rst_n,
  input  logic            scan_mode,
  output logic [TAPS-1:0] rst_n
);

  logic [2:0] stage;

  // assertion and release are both synchronous: the scan flops have no asynchronous clear
  always_ff @(posedge clk) begin
    stage <= {stage[1:0], raw_rst_n};
  end

  // the last stage, and with more taps the stages before it, in order
  assign rst_n = stage[2 -: TAPS] | {TAPS{scan_mode}};

endmodule
