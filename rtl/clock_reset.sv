module clock_reset (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic div_sync,
  input  logic por_n,
  input  logic rst_core_n,
  input  logic rst_div2_n,
  input  logic rst_div4_n,
  input  logic core_idle,
  input  logic phase_error_clear,
  output logic clk_root,
  output logic clk_div2,
  output logic clk_div4,
  output logic slot_even_next,
  output logic por_core_rst_n,
  output logic core_rst_n,
  output logic div2_rst_n,
  output logic div4_rst_n,
  output logic core_draining,
  output logic phase_error,
  output logic por_div2_rst_n,
  output logic core_in_reset_div2,
  output logic div2_in_reset_core,
  output logic div2_in_reset_div4,
  output logic div4_in_reset_div2,
  output logic core_ports_open,
  output logic div2_ports_open,
  output logic div2_request_open,
  output logic div4_ports_open
);

  localparam logic [1:0] CORE_RUN   = 2'd0;
  localparam logic [1:0] CORE_DRAIN = 2'd1;
  localparam logic [1:0] CORE_RESET = 2'd2;

  logic [1:0] phase;
  logic       por_release_seen;
  logic       por_div4_rst_n;
  logic       own_core_rst_n;
  logic       own_div2_rst_n;
  logic       own_div4_rst_n;
  logic       div2_early_core_rst_n;
  logic [1:0] core_state;
  logic [8:0] drain_count;
  logic [1:0] reset_hold;
  logic       core_run_next;

  // root clock
  clock_mux u_root_mux (
    .clk_a    (clk_core),
    .clk_b    (scan_clk),
    .select_b (scan_mode),
    .clk_out  (clk_root)
  );

  // power-on reset in the root domain
  reset_sync u_por_core_sync (
    .clk       (clk_root),
    .raw_rst_n (por_n),
    .scan_mode (scan_mode),
    .rst_n     (por_core_rst_n)
  );

  // phase counter
  // while power-on reset is active, and in the cycle that releases it, div_sync loads the phase so that
  // the divided clocks rise with the switch's own
  always_ff @(posedge clk_root) begin
    por_release_seen <= por_core_rst_n;
    if (!(por_core_rst_n && por_release_seen) && div_sync) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!por_core_rst_n) begin
      phase_error <= 1'b0;
    end else if (por_release_seen && div_sync && phase != 2'd3) begin
      phase_error <= 1'b1;
    end else if (phase_error_clear) begin
      phase_error <= 1'b0;
    end
  end

  assign slot_even_next = phase[0];

  // divider gates
  clock_gate u_div2_gate (
    .clk         (clk_root),
    .enable      (phase[0]),
    .test_enable (scan_mode),
    .gated_clk   (clk_div2)
  );

  clock_gate u_div4_gate (
    .clk         (clk_root),
    .enable      (phase == 2'd3),
    .test_enable (scan_mode),
    .gated_clk   (clk_div4)
  );

  // domain reset synchronizers
  reset_sync u_core_reset_sync (
    .clk       (clk_root),
    .raw_rst_n (rst_core_n),
    .scan_mode (scan_mode),
    .rst_n     (own_core_rst_n)
  );

  reset_sync u_por_div2_sync (
    .clk       (clk_div2),
    .raw_rst_n (por_n),
    .scan_mode (scan_mode),
    .rst_n     (por_div2_rst_n)
  );

  reset_sync u_div2_reset_sync (
    .clk       (clk_div2),
    .raw_rst_n (rst_div2_n),
    .scan_mode (scan_mode),
    .rst_n     (own_div2_rst_n)
  );

  // clk_div2's reset taken on the root clock as well, for the request hold-off
  reset_sync u_div2_early_sync (
    .clk       (clk_root),
    .raw_rst_n (rst_div2_n),
    .scan_mode (scan_mode),
    .rst_n     (div2_early_core_rst_n)
  );

  reset_sync u_por_div4_sync (
    .clk       (clk_div4),
    .raw_rst_n (por_n),
    .scan_mode (scan_mode),
    .rst_n     (por_div4_rst_n)
  );

  reset_sync u_div4_reset_sync (
    .clk       (clk_div4),
    .raw_rst_n (rst_div4_n),
    .scan_mode (scan_mode),
    .rst_n     (own_div4_rst_n)
  );

  // core reset sequencer
  // a core reset first drains the fabric units, so that no accepted TLP is lost and no sent TLP is cut,
  // then holds the domain in reset while rst_core_n stays low
  always_ff @(posedge clk_root) begin
    if (!por_core_rst_n) begin
      core_state <= CORE_RESET;
      drain_count <= 9'd0;
      reset_hold <= 2'd0;
    end else begin
      case (core_state)
        CORE_RUN: begin
          if (!own_core_rst_n) begin
            core_state <= CORE_DRAIN;
            drain_count <= 9'd0;
          end
        end
        CORE_DRAIN: begin
          drain_count <= drain_count + 9'd1;
          if (core_idle || drain_count == 9'd511) begin
            core_state <= CORE_RESET;
            reset_hold <= 2'd0;
          end
        end
        default: begin
          if (reset_hold != 2'd3) begin
            reset_hold <= reset_hold + 2'd1;
          end else if (own_core_rst_n) begin
            core_state <= CORE_RUN;
          end
        end
      endcase
    end
  end

  assign core_run_next = por_core_rst_n && core_state != CORE_RESET;

  always_ff @(posedge clk_root) begin
    core_rst_n <= core_run_next;
    core_draining <= core_state == CORE_DRAIN;
  end

  // the core flag is taken from core_rst_n's input, because the builder's row writes land at the clk_core edge
  // after a clk_div2 edge. taken from core_rst_n, it missed a core reset that began at a clk_div2 edge for one
  // clk_div2 cycle, and a row write could land at the reset's first edge
  always_ff @(posedge clk_div2) begin
    div2_rst_n <= por_div2_rst_n && own_div2_rst_n;
    core_in_reset_div2 <= !core_run_next;
    div4_in_reset_div2 <= !div4_rst_n;
  end

  always_ff @(posedge clk_div4) begin
    div4_rst_n <= por_div4_rst_n && own_div4_rst_n;
    div2_in_reset_div4 <= !div2_rst_n;
  end

  always_ff @(posedge clk_root) begin
    div2_in_reset_core <= !div2_rst_n;
  end

  // port hold-offs
  // the ports of a domain close on its synchronizers' last stages, two edges before the joined reset register
  // resets the domain, and open again only once that register has risen. the core closes when the sequencer
  // enters reset, after the drain. the request ready register on clk_div4 also takes clk_div2's reset from the
  // root clock's synchronizers, whose last stages fall by clk_div2's edge 2, so that the port is low at every
  // clk_div4 edge after clk_div2's edge 4 whichever clk_div4 phase those edges have
  assign core_ports_open = core_run_next && core_rst_n;
  assign div2_ports_open = por_div2_rst_n && own_div2_rst_n && div2_rst_n;
  assign div2_request_open = por_core_rst_n && div2_early_core_rst_n && div2_ports_open;
  assign div4_ports_open = por_div4_rst_n && own_div4_rst_n && div4_rst_n;

endmodule
