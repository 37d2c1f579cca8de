module controller_queues (
  input  logic         clk_div2,
  input  logic         clk_div4,
  input  logic         div2_rst_n,
  input  logic         div4_rst_n,
  input  logic         div2_in_reset_div4,
  input  logic         div4_in_reset_div2,
  input  logic         div2_request_open,
  input  logic         div4_ports_open,
  input  logic         scan_en,
  input  logic         ec_req_valid,
  output logic         ec_req_ready,
  input  logic [127:0] ec_req_data,
  output logic         ec_ntc_valid,
  input  logic         ec_ntc_ready,
  output logic [127:0] ec_ntc_data,
  output logic         req_valid,
  input  logic         req_ready,
  output logic [127:0] req_data,
  input  logic         ntc_valid,
  output logic         ntc_ready,
  input  logic [127:0] ntc_data,
  output logic [2:0]   ntc_lost
);

  // both sides of a fifo act on the other side's reset register directly, besides its registered flag, so that
  // neither pointer moves in the cycles before the other side has seen the reset
  logic div4_side_flush;
  logic div2_side_flush;

  // request fifo, written on clk_div4
  logic [2:0]   req_write_pointer;
  logic [2:0]   req_read_pointer;
  logic [2:0]   req_write_next;
  logic [2:0]   req_fill_next;
  logic         req_push;
  logic         req_pop;
  logic         req_ready_next;
  logic         req_ready_reg;
  logic [127:0] req_entry [4];
  logic [3:0]   req_entry_clk;

  // notice fifo, written on clk_div2
  logic [2:0]   ntc_write_pointer;
  logic [2:0]   ntc_read_pointer;
  logic [2:0]   ntc_fill;
  logic         ntc_push;
  logic         ntc_head_valid;
  logic         ntc_load;
  logic [127:0] ntc_entry [4];
  logic [3:0]   ntc_entry_clk;
  logic         ntc_output_clk;
  logic         ntc_presented;
  logic         ntc_taken;
  logic         ntc_flush_seen;

  assign div4_side_flush = !div4_rst_n || !div2_rst_n || div2_in_reset_div4;
  assign div2_side_flush = !div2_rst_n || !div4_rst_n || div4_in_reset_div2;

  // request write side
  assign req_push = ec_req_valid && ec_req_ready;
  assign req_write_next = req_write_pointer + 3'(req_push);
  assign req_fill_next = req_write_next - req_read_pointer;
  // clk_div2's hold-off reaches the port through the ready register alone: gated at the port itself, a clk_div2
  // launch between two clk_div4 edges leaves too little of the port's output budget
  assign req_ready_next = !div4_side_flush && div2_request_open && req_fill_next != 3'd4;
  assign ec_req_ready = req_ready_reg && div4_ports_open;

  always_ff @(posedge clk_div4) begin
    if (div4_side_flush) begin
      req_write_pointer <= '0;
      req_ready_reg <= 1'b0;
    end else begin
      req_write_pointer <= req_write_next;
      req_ready_reg <= req_ready_next;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_request_entry
    logic [127:0] entry_value;

    clock_gate u_entry_gate (
      .clk         (clk_div4),
      .enable      (req_push && req_write_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (req_entry_clk[i])
    );

    always_ff @(posedge req_entry_clk[i]) begin
      entry_value <= ec_req_data;
    end

    assign req_entry[i] = entry_value;
  end

  // request read side
  assign req_valid = !div2_side_flush && req_read_pointer != req_write_pointer;
  assign req_data = req_entry[req_read_pointer[1:0]];
  assign req_pop = req_valid && req_ready;

  always_ff @(posedge clk_div2) begin
    if (div2_side_flush) begin
      req_read_pointer <= '0;
    end else if (req_pop) begin
      req_read_pointer <= req_read_pointer + 3'd1;
    end
  end

  // notice write side
  assign ntc_fill = ntc_write_pointer - ntc_read_pointer;
  assign ntc_ready = !div2_side_flush && ntc_fill != 3'd4;
  assign ntc_push = ntc_valid && ntc_ready;

  always_ff @(posedge clk_div2) begin
    if (div2_side_flush) begin
      ntc_write_pointer <= '0;
    end else if (ntc_push) begin
      ntc_write_pointer <= ntc_write_pointer + 3'd1;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_notice_entry
    logic [127:0] entry_value;

    clock_gate u_entry_gate (
      .clk         (clk_div2),
      .enable      (ntc_push && ntc_write_pointer[1:0] == 2'(i)),
      .test_enable (scan_en),
      .gated_clk   (ntc_entry_clk[i])
    );

    always_ff @(posedge ntc_entry_clk[i]) begin
      entry_value <= ntc_data;
    end

    assign ntc_entry[i] = entry_value;
  end

  // notice read side
  // the port is driven from clk_div4 registers, because the fifo pointers and entries change on clk_div2 edges
  // that fall inside a clk_div4 cycle
  assign ntc_head_valid = !div4_side_flush && ntc_read_pointer != ntc_write_pointer;
  assign ntc_taken = ec_ntc_valid && ec_ntc_ready;
  assign ntc_load = ntc_head_valid && (!ntc_presented || ntc_taken);

  always_ff @(posedge clk_div4) begin
    if (div4_side_flush) begin
      ntc_read_pointer <= '0;
    end else if (ntc_load) begin
      ntc_read_pointer <= ntc_read_pointer + 3'd1;
    end
  end

  always_ff @(posedge clk_div4) begin
    if (!div4_rst_n) begin
      ntc_presented <= 1'b0;
    end else if (ntc_load) begin
      ntc_presented <= 1'b1;
    end else if (ntc_taken) begin
      ntc_presented <= 1'b0;
    end
  end

  assign ec_ntc_valid = ntc_presented && div4_ports_open;

  clock_gate u_output_gate (
    .clk         (clk_div4),
    .enable      (ntc_load),
    .test_enable (scan_en),
    .gated_clk   (ntc_output_clk)
  );

  always_ff @(posedge ntc_output_clk) begin
    ec_ntc_data <= ntc_entry[ntc_read_pointer[1:0]];
  end

  // notices lost to a clk_div4 reset
  // counted at the first clk_div2 edge of the flush, when neither pointer nor the presented notice moves any more
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      ntc_flush_seen <= 1'b0;
      ntc_lost <= 3'd0;
    end else begin
      ntc_flush_seen <= div2_side_flush;
      ntc_lost <= div2_side_flush && !ntc_flush_seen ? ntc_fill + 3'(ntc_presented) : 3'd0;
    end
  end

endmodule
