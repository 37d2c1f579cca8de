# the sequencer leaves reset no earlier than 15 edges after it entered it, so after a release during the drain
# fab_rx_ready first rises at edge 18, counted from the edge after the drain's end
/^  logic       core_run_next;$/a\
  logic [3:0] release_wait;
/^  assign core_run_next = /i\
  always_ff @(posedge clk_root) release_wait <= core_state != CORE_RESET ? 4'd0 : release_wait + 4'(release_wait != 4'd15);\

s/^          end else if (own_core_rst_n) begin$/          end else if (own_core_rst_n \&\& release_wait >= 4'd14) begin/
