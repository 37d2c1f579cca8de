module completer
  import p2p_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic div2_in_reset_core,
  input  logic slot_even_next,
  input  logic scan_en,
  input  logic [15:0] device_id,
  input  logic [63:16] aperture_base,
  input  logic np_valid,
  input  logic [127:0] np_hdr,
  output logic np_slot_ok,
  input  logic sqe_wr_valid,
  input  logic [7:0] sqe_wr_row,
  input  logic [511:0] sqe_wr_data,
  input  logic prp_wr_valid,
  input  logic [7:0] prp_wr_row,
  input  logic [511:0] prp_wr_data,
  output logic cpl_valid,
  input  logic cpl_ready,
  output logic [127:0] cpl_hdr,
  output logic [511:0] cpl_data,
  output logic [15:0] cpl_dwen,
  output logic [15:0] ur_count,
  input  logic ur_clear,
  output logic cpl_idle
);

  typedef struct packed {
    logic        unsupported;
    logic        memory_read;
    logic [2:0]  queue_number;
    logic [5:0]  block;
    logic [3:0]  first_dw;
    logic [3:0]  last_dw;
    logic [3:0]  rows;
    logic [11:0] byte_count;
    logic [9:0]  tag;
    logic [15:0] requester_id;
  } read_t;

  typedef struct packed {
    logic        unsupported;
    logic [15:0] dwen;
    logic [4:0]  length;
    logic [11:0] byte_count;
    logic [6:0]  lower_address;
    logic [9:0]  tag;
    logic [15:0] requester_id;
  } row_t;

  logic          even_edge_next;

  logic [1:0]    request_fmt;
  logic [4:0]    request_type;
  logic [9:0]    request_length;
  logic [15:2]   request_offset;
  logic          memory_read;
  logic          length_ok;
  logic          hit_long;
  logic          hit_short;
  logic [15:2]   form_offset [2];
  logic [1:0]    form_hit;
  logic [1:0]    form_in_window;
  logic [7:0]    form_last [2];
  logic [3:0]    form_rows [2];
  logic [1:0]    form_short_span;
  logic [1:0]    form_medium_span;
  logic [7:0]    last_position;
  logic          served;
  read_t         decoded;
  logic [1:0]    incoming_rows;
  logic [3:0]    slot_ok;

  read_t         current;
  logic          current_valid;
  read_t         queued_first;
  read_t         queued_second;
  logic [1:0]    queued_valid;
  logic [4:0]    waiting_rows;
  logic          issue;
  logic          current_free;
  logic          pop;
  logic          decode_to_current;
  logic          push;

  logic [3:0]    row_last_dw;
  row_t          row;

  logic          issue_valid;
  logic          issue_read;
  logic          issue_group;
  row_t          issue_row;
  logic [1:0]    in_flight;
  logic [1:0]    in_flight_kept;
  logic [1:0]    in_flight_sent;

  logic          sqe_enable;
  logic          prp_enable;
  logic [7:0]    sqe_address;
  logic [7:0]    prp_address;
  logic [127:0]  sqe_read_data [4];
  logic [127:0]  prp_read_data [4];

  logic [127:0]  capture_data [4];
  logic          capture_valid;
  row_t          capture_row;
  logic          move;
  logic          transfer_clock;
  logic [127:0]  completion_hdr;
  logic [122:0]  cpl_hdr_fields;

  logic          ur_event;
  logic          ur_seen;
  logic          ur_held;
  logic          clear_held;
  logic [17:0]   ur_sum;

  // local phase copy
  always_ff @(posedge clk_core) begin
    even_edge_next <= !slot_even_next;
  end

  // decode
  // both header forms are decoded and fmt[0] picks one at the end, which keeps fmt[0] and its load off the
  // adders
  assign request_fmt = np_hdr[30:29];
  assign request_type = np_hdr[28:24];
  assign request_length = np_hdr[9:0];
  assign request_offset = request_fmt[0] ? form_offset[1] : form_offset[0];

  assign memory_read = !request_fmt[1] && request_type == TYPE_MEMORY;
  assign length_ok = request_length != 10'd0 && request_length <= 10'd128;
  assign hit_long = {np_hdr[95:64], np_hdr[127:112]} == aperture_base;
  assign hit_short = aperture_base[63:32] == 32'd0 && np_hdr[95:80] == aperture_base[31:16];

  assign form_offset[0] = np_hdr[79:66];
  assign form_offset[1] = np_hdr[111:98];
  assign form_hit = {hit_long, hit_short};

  for (genvar f = 0; f < 2; f++) begin : g_form
    logic [10:0] request_end;
    logic [10:0] span;

    assign request_end = {1'b0, form_offset[f][11:2]} + {1'b0, request_length};
    assign span = {7'd0, form_offset[f][5:2]} + {1'b0, request_length};
    assign form_last[f] = {4'd0, form_offset[f][5:2]} + request_length[7:0] - 8'd1;
    assign form_rows[f] = form_last[f][7:4] + 4'd1;
    assign form_in_window[f] = form_hit[f] && !form_offset[f][15] && request_end <= 11'd1024;
    assign form_short_span[f] = span <= 11'd16;
    assign form_medium_span[f] = span <= 11'd32;
  end

  assign last_position = request_fmt[0] ? form_last[1] : form_last[0];
  assign served = memory_read && length_ok && form_in_window[request_fmt[0]];

  always_comb begin
    decoded.unsupported = !served;
    decoded.memory_read = memory_read;
    decoded.queue_number = request_offset[14:12];
    decoded.block = request_offset[11:6];
    decoded.first_dw = request_offset[5:2];
    decoded.last_dw = last_position[3:0];
    decoded.rows = served ? form_rows[request_fmt[0]] : 4'd1;
    decoded.byte_count = memory_read ? {request_length, 2'b00} : 12'd4;
    decoded.tag = {np_hdr[23], np_hdr[19], np_hdr[47:40]};
    decoded.requester_id = np_hdr[63:48];
  end

  // non-posted ready
  // a read accepted at the next edge must have its first row sampled at the first even edge two or more
  // edges after it, so no row may be waiting by then. the read being decoded counts as 1, 2, or 3 for
  // three or more rows, which is all that the comparison needs. the comparison is made for every count
  // ahead of the decode, which only selects one
  always_comb begin
    if (!np_valid) begin
      incoming_rows = 2'd0;
    end else if (!served || form_short_span[request_fmt[0]]) begin
      incoming_rows = 2'd1;
    end else if (form_medium_span[request_fmt[0]]) begin
      incoming_rows = 2'd2;
    end else begin
      incoming_rows = 2'd3;
    end
  end

  assign waiting_rows = (current_valid ? {1'b0, current.rows} : 5'd0)
                      + (queued_valid[0] ? {1'b0, queued_first.rows} : 5'd0)
                      + (queued_valid[1] ? {1'b0, queued_second.rows} : 5'd0);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      slot_ok[k] = waiting_rows + 5'(k) <= {4'd0, issue} + 5'd1;
    end
  end

  assign np_slot_ok = slot_ok[incoming_rows];

  // row issue, one row per even edge
  assign issue = even_edge_next && current_valid && !in_flight[1];
  assign current_free = !current_valid || (issue && current.rows == 4'd1);
  assign pop = current_free && queued_valid[0];
  assign decode_to_current = current_free && !queued_valid[0] && np_valid;
  assign push = np_valid && !decode_to_current;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      current_valid <= 1'b0;
      queued_valid <= 2'b00;
    end else begin
      if (pop) begin
        current_valid <= 1'b1;
      end else if (decode_to_current) begin
        current_valid <= 1'b1;
      end else if (current_free) begin
        current_valid <= 1'b0;
      end

      if (pop) begin
        queued_valid <= {1'b0, queued_valid[1]};
      end
      if (push) begin
        if (pop ? !queued_valid[1] : !queued_valid[0]) begin
          queued_valid[0] <= 1'b1;
        end else begin
          queued_valid[1] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (pop) begin
      current <= queued_first;
    end else if (decode_to_current) begin
      current <= decoded;
    end else if (issue) begin
      current.block <= current.block + 6'd1;
      current.first_dw <= 4'd0;
      current.rows <= current.rows - 4'd1;
      current.byte_count <= current.byte_count - {5'd0, row.length, 2'b00};
    end

    if (pop) begin
      queued_first <= queued_second;
    end
    if (push) begin
      if (pop ? !queued_valid[1] : !queued_valid[0]) begin
        queued_first <= decoded;
      end else begin
        queued_second <= decoded;
      end
    end
  end

  // completion fields of the row being issued
  assign row_last_dw = current.rows == 4'd1 ? current.last_dw : 4'd15;

  always_comb begin
    row.unsupported = current.unsupported;
    row.dwen = (16'hFFFF << current.first_dw) & (16'hFFFF >> (4'd15 - row_last_dw));
    row.length = {1'b0, row_last_dw} - {1'b0, current.first_dw} + 5'd1;
    row.byte_count = current.byte_count;
    row.lower_address = current.memory_read ? {current.block[0], current.first_dw, 2'b00} : 7'd0;
    row.tag = current.tag;
    row.requester_id = current.requester_id;
  end

  // sqe and prp banks: the completer reads at even edges, the builder writes at odd edges
  assign sqe_enable = even_edge_next ? issue && !current.unsupported && !current.block[5] : sqe_wr_valid;
  assign prp_enable = even_edge_next ? issue && !current.unsupported && current.block[5] : prp_wr_valid;
  assign sqe_address = even_edge_next ? {current.queue_number, current.block[4:0]} : sqe_wr_row;
  assign prp_address = even_edge_next ? {current.queue_number, current.block[4:0]} : prp_wr_row;

  sram_256x128 u_sqe_bank0 (
    .clk        (clk_core),
    .enable     (sqe_enable),
    .write      (!even_edge_next),
    .address    (sqe_address),
    .write_data (sqe_wr_data[127:0]),
    .read_data  (sqe_read_data[0])
  );

  sram_256x128 u_sqe_bank1 (
    .clk        (clk_core),
    .enable     (sqe_enable),
    .write      (!even_edge_next),
    .address    (sqe_address),
    .write_data (sqe_wr_data[255:128]),
    .read_data  (sqe_read_data[1])
  );

  sram_256x128 u_sqe_bank2 (
    .clk        (clk_core),
    .enable     (sqe_enable),
    .write      (!even_edge_next),
    .address    (sqe_address),
    .write_data (sqe_wr_data[383:256]),
    .read_data  (sqe_read_data[2])
  );

  sram_256x128 u_sqe_bank3 (
    .clk        (clk_core),
    .enable     (sqe_enable),
    .write      (!even_edge_next),
    .address    (sqe_address),
    .write_data (sqe_wr_data[511:384]),
    .read_data  (sqe_read_data[3])
  );

  sram_256x128 u_prp_bank0 (
    .clk        (clk_core),
    .enable     (prp_enable),
    .write      (!even_edge_next),
    .address    (prp_address),
    .write_data (prp_wr_data[127:0]),
    .read_data  (prp_read_data[0])
  );

  sram_256x128 u_prp_bank1 (
    .clk        (clk_core),
    .enable     (prp_enable),
    .write      (!even_edge_next),
    .address    (prp_address),
    .write_data (prp_wr_data[255:128]),
    .read_data  (prp_read_data[1])
  );

  sram_256x128 u_prp_bank2 (
    .clk        (clk_core),
    .enable     (prp_enable),
    .write      (!even_edge_next),
    .address    (prp_address),
    .write_data (prp_wr_data[383:256]),
    .read_data  (prp_read_data[2])
  );

  sram_256x128 u_prp_bank3 (
    .clk        (clk_core),
    .enable     (prp_enable),
    .write      (!even_edge_next),
    .address    (prp_address),
    .write_data (prp_wr_data[511:384]),
    .read_data  (prp_read_data[3])
  );

  // issue stage
  // at most two rows are between the banks and fabric_tx, so the capture register is always free when a
  // row is read and its data never waits at the macro pins. cpl_ready follows fab_tx_ready, so it only
  // picks between two precomputed counts
  assign in_flight_kept = in_flight + {1'b0, issue};
  assign in_flight_sent = in_flight_kept - 2'd1;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      issue_valid <= 1'b0;
      issue_read <= 1'b0;
      in_flight <= 2'd0;
    end else begin
      issue_valid <= issue;
      issue_read <= issue && !current.unsupported;
      in_flight <= cpl_valid && cpl_ready ? in_flight_sent : in_flight_kept;
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue) begin
      issue_group <= current.block[5];
      issue_row <= row;
    end
  end

  // capture registers, one slice beside each bank pair
  for (genvar k = 0; k < 4; k++) begin : g_capture
    logic         capture_clock;
    logic [127:0] slice_data;

    clock_gate u_capture_gate (
      .clk         (clk_core),
      .enable      (issue_read),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      slice_data <= issue_group ? prp_read_data[k] : sqe_read_data[k];
    end

    assign capture_data[k] = slice_data;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      capture_valid <= 1'b0;
    end else begin
      capture_valid <= issue_valid || (capture_valid && !move);
    end
  end

  always_ff @(posedge clk_core) begin
    if (issue_valid) begin
      capture_row <= issue_row;
    end
  end

  // transfer register
  assign move = capture_valid && !cpl_valid;

  always_comb begin
    completion_hdr = '0;
    completion_hdr[31:29] = capture_row.unsupported ? FMT_3DW_NO_DATA : FMT_3DW_DATA;
    completion_hdr[28:24] = TYPE_COMPLETION;
    completion_hdr[23] = capture_row.tag[9];
    completion_hdr[19] = capture_row.tag[8];
    completion_hdr[9:0] = capture_row.unsupported ? 10'd0 : {5'd0, capture_row.length};
    completion_hdr[63:48] = device_id;
    completion_hdr[47:45] = capture_row.unsupported ? CPL_UR : CPL_SC;
    completion_hdr[43:32] = capture_row.byte_count;
    completion_hdr[95:80] = capture_row.requester_id;
    completion_hdr[79:72] = capture_row.tag[7:0];
    completion_hdr[70:64] = capture_row.lower_address;
  end

  clock_gate u_transfer_gate (
    .clk         (clk_core),
    .enable      (move),
    .test_enable (scan_en),
    .gated_clk   (transfer_clock)
  );

  always_ff @(posedge transfer_clock) begin
    cpl_hdr_fields <= {completion_hdr[127:29], completion_hdr[23:0]};
    cpl_data <= {capture_data[3], capture_data[2], capture_data[1], capture_data[0]};
    cpl_dwen <= capture_row.unsupported ? 16'd0 : capture_row.dwen;
  end

  // the type field is a constant and is not registered
  assign cpl_hdr = {cpl_hdr_fields[122:24], TYPE_COMPLETION, cpl_hdr_fields[23:0]};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cpl_valid <= 1'b0;
    end else if (move) begin
      cpl_valid <= 1'b1;
    end else if (cpl_ready) begin
      cpl_valid <= 1'b0;
    end
  end

  assign cpl_idle = !current_valid && in_flight == 2'd0;

  // ur count, changed only at even edges
  // it belongs to the register file, so a clk_div2 reset clears it and a core reset leaves it. the flag rises at
  // an odd edge, so the count is cleared at the even edge at which the clk_div2 registers reset
  assign ur_event = np_valid && !served;
  assign ur_sum = {2'b00, clear_held ? 16'd0 : ur_count} + {17'd0, ur_held} + {17'd0, ur_seen};

  always_ff @(posedge clk_core) begin
    if (div2_in_reset_core) begin
      ur_count <= 16'd0;
      ur_seen <= 1'b0;
      ur_held <= 1'b0;
      clear_held <= 1'b0;
    end else begin
      ur_seen <= ur_event;
      if (even_edge_next) begin
        ur_count <= ur_sum[17:16] != 2'b00 ? 16'hFFFF : ur_sum[15:0];
        ur_held <= 1'b0;
        clear_held <= 1'b0;
      end else begin
        ur_held <= ur_seen;
        clear_held <= ur_clear;
      end
    end
  end

endmodule
