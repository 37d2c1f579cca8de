module fabric_rx
  import p2p_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic por_core_rst_n,
  input  logic slot_even_next,
  input  logic core_draining,
  input  logic div2_in_reset_core,
  input  logic core_ports_open,
  input  logic div2_ports_open,
  input  logic scan_en,
  input  logic fab_rx_valid,
  output logic fab_rx_ready,
  output logic fab_rx_np_ready,
  input  logic fab_rx_sop,
  input  logic fab_rx_eop,
  input  logic [127:0] fab_rx_hdr,
  input  logic [511:0] fab_rx_data,
  input  logic [15:0] fab_rx_dwen,
  output logic fab_rx_cr_valid,
  output logic [2:0] fab_rx_cr_type,
  output logic [7:0] fab_rx_cr_count,
  input  logic [63:16] aperture_base,
  input  logic [7:0] queue_enabled,
  output logic np_valid,
  output logic [127:0] np_hdr,
  input  logic np_slot_ok,
  input  logic ring_rd_valid,
  input  logic [7:0] ring_rd_row,
  output logic [127:0] ring_rd_data,
  output logic cqe_event_valid,
  input  logic cqe_event_ready,
  output logic [7:0] cqe_event_row,
  output logic cpl_event_valid,
  input  logic cpl_event_ready,
  output logic [9:0] cpl_event_tag,
  output logic cpl_event_ok,
  output logic [15:0] rx_dropped_count,
  input  logic rx_dropped_clear,
  output logic rx_idle
);

  localparam int CQE_DEPTH = 16;
  localparam int CQE_DATA_DEPTH = 10;
  localparam int FLUSH_DEPTH = 16;

  logic         even_edge_next;

  logic         accept;
  logic         incoming_completion;
  logic         incoming_posted;
  logic         incoming_nonposted;
  logic         long_hit;
  logic         short_hit;
  logic         long_cqe;
  logic         short_cqe;
  logic         incoming_cqe;
  logic [10:0]  incoming_event;
  logic [1:0]   incoming_slice;
  logic [127:0] incoming_slice_data;
  logic         receive_valid;
  logic         receive_sop;
  logic         receive_eop;
  logic [127:0] receive_hdr;
  logic [127:0] receive_data;
  logic         receive_completion;
  logic         receive_posted;
  logic         receive_nonposted;
  logic         receive_cqe;
  logic         receive_long;
  logic [7:0]   receive_cqe_row;
  logic [8:0]   posted_data_credits;
  logic [10:0]  receive_event;
  logic         receive_clock;
  logic         in_packet;

  logic         header_beat;
  logic         single_beat;
  logic         long_start;
  logic         stray_beat;
  logic         drop_event;

  logic         cqe_push;
  logic [127:0] cqe_data_store [CQE_DATA_DEPTH];
  logic [7:0]   cqe_row_store [CQE_DEPTH];
  logic [CQE_DATA_DEPTH-1:0] data_tail_select;
  logic [3:0]   data_head;
  logic [4:0]   data_stored;
  logic [4:0]   cqe_tail;
  logic [CQE_DEPTH-1:0] cqe_tail_select;
  logic [4:0]   cqe_write;
  logic [4:0]   cqe_head;
  logic [4:0]   cqe_stored;
  logic         cqe_full;
  logic         cqe_event_taken;
  logic         cqe_event_load;
  logic         cqe_event_free;

  logic         ring_write_valid;
  logic         ring_write_load;
  logic         ring_write_clock;
  logic [7:0]   ring_write_row;
  logic [127:0] ring_write_data;
  logic         ring_enable;
  logic [7:0]   ring_address;

  logic         flush_push;
  logic [10:0]  flush_store [FLUSH_DEPTH];
  logic [4:0]   flush_tail;
  logic [4:0]   flush_head;
  logic [4:0]   flush_stored;
  logic [4:0]   flush_stored_next;
  logic         flush_pop;
  logic         flush_event_taken;
  logic         flush_full;
  logic         room_after_accept;
  logic         room_after_idle;

  logic         receive_open;
  logic         receive_ready;
  logic         receive_np_ready;
  logic         credit_valid;

  logic         drop_seen;
  logic         drop_held;
  logic         clear_held;
  logic [17:0]  drop_sum;

  logic [9:0]   pending_ph;
  logic [9:0]   pending_pd;
  logic [9:0]   pending_nph;
  logic         posted_freed;
  logic [9:0]   increment_nph;
  logic         freed_ph;
  logic [8:0]   freed_pd;
  logic [4:0]   freed_held;
  logic         freed_event;
  logic [9:0]   left_ph;
  logic [9:0]   left_pd;
  logic [9:0]   left_nph;
  logic [4:0]   cqe_held;
  logic         return_ph;
  logic         return_pd;
  logic         return_nph;
  logic         last_return_pd;
  logic [7:0]   return_count;

  // local phase copy
  always_ff @(posedge clk_core) begin
    even_edge_next <= !slot_even_next;
  end

  // receive register
  assign accept = fab_rx_valid && fab_rx_ready;

  clock_gate u_receive_gate (
    .clk         (clk_core),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (receive_clock)
  );

  // class and cqe decode of the beat being accepted, registered with it
  assign incoming_completion = fab_rx_hdr[28:25] == 4'b0101;
  assign incoming_posted = (fab_rx_hdr[28:24] == TYPE_MEMORY && fab_rx_hdr[30]) || fab_rx_hdr[28:27] == 2'b10;
  assign incoming_nonposted = !incoming_completion && !incoming_posted;

  // both header forms are decoded and fmt[0] picks one at the end. a cqe write has offset[15] set and
  // offset[11:9] and offset[3:2] clear
  assign long_hit = {fab_rx_hdr[95:64], fab_rx_hdr[127:112]} == aperture_base;
  assign short_hit = aperture_base[63:32] == 32'd0 && fab_rx_hdr[95:80] == aperture_base[31:16];
  assign long_cqe = long_hit && fab_rx_hdr[111] && fab_rx_hdr[107:105] == 3'd0 && fab_rx_hdr[99:98] == 2'd0;
  assign short_cqe = short_hit && fab_rx_hdr[79] && fab_rx_hdr[75:73] == 3'd0 && fab_rx_hdr[67:66] == 2'd0;

  assign incoming_cqe = fab_rx_hdr[28:24] == TYPE_MEMORY
                     && fab_rx_hdr[30]
                     && fab_rx_hdr[9:0] == 10'd4
                     && (fab_rx_hdr[29] ? long_cqe : short_cqe);

  assign incoming_event = {fab_rx_hdr[23], fab_rx_hdr[19], fab_rx_hdr[79:72],
                           fab_rx_hdr[47:45] == CPL_SC && fab_rx_hdr[31:29] == FMT_3DW_DATA};

  // only a cqe write uses the payload, so just its 16-byte slice is kept
  assign incoming_slice = fab_rx_hdr[29] ? fab_rx_hdr[101:100] : fab_rx_hdr[69:68];

  always_comb begin
    case (incoming_slice)
      2'd0: incoming_slice_data = fab_rx_data[127:0];
      2'd1: incoming_slice_data = fab_rx_data[255:128];
      2'd2: incoming_slice_data = fab_rx_data[383:256];
      default: incoming_slice_data = fab_rx_data[511:384];
    endcase
  end

  always_ff @(posedge receive_clock) begin
    receive_sop <= fab_rx_sop;
    receive_eop <= fab_rx_eop;
    receive_hdr <= fab_rx_hdr;
    receive_data <= incoming_slice_data;
    receive_completion <= incoming_completion;
    receive_posted <= incoming_posted;
    receive_nonposted <= incoming_nonposted;
    receive_cqe <= incoming_cqe;
    receive_long <= fab_rx_hdr[29];
    receive_event <= incoming_event;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      receive_valid <= 1'b0;
    end else begin
      receive_valid <= accept;
    end
  end

  assign header_beat = receive_valid && receive_sop && !in_packet;
  assign single_beat = header_beat && receive_eop;
  assign long_start = header_beat && !receive_eop;
  assign stray_beat = receive_valid && !receive_sop && !in_packet;

  // a malformed tlp is discarded up to its last beat
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      in_packet <= 1'b0;
    end else if (receive_valid) begin
      in_packet <= in_packet ? !receive_eop : (receive_sop && !receive_eop);
    end
  end

  // the cqe row comes from the registered header, which keeps the load on fmt[0] at the port low
  assign receive_cqe_row = receive_long ? {receive_hdr[110:108], receive_hdr[104:100]}
                                        : {receive_hdr[78:76], receive_hdr[72:68]};

  assign cqe_push = single_beat
                 && receive_posted
                 && receive_cqe
                 && queue_enabled[receive_cqe_row[7:5]]
                 && !cqe_full;

  assign flush_push = single_beat && receive_completion && !flush_full;

  assign drop_event = long_start
                   || stray_beat
                   || (single_beat && receive_posted && !cqe_push)
                   || (single_beat && receive_completion && !flush_push);

  // reads to the completer
  assign np_valid = single_beat && receive_nonposted;
  assign np_hdr = receive_hdr;

  // cqe buffer
  // entries from cqe_write to cqe_tail wait for a ring write slot, entries from cqe_head to cqe_write are in
  // the ring and wait for the event register. rows are kept for all 16 posted credits, data only for those
  // not yet written, since with 16 cqes back to back at most 9 wait for a write slot. the write entries are
  // picked by one-hot copies of the tail pointers
  assign cqe_stored = cqe_tail - cqe_head;
  assign data_stored = cqe_tail - cqe_write;
  assign cqe_full = cqe_stored == 5'(CQE_DEPTH) || data_stored == 5'(CQE_DATA_DEPTH);

  for (genvar i = 0; i < CQE_DEPTH; i++) begin : g_cqe_row
    logic       entry_clock;
    logic [7:0] entry_row;

    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (cqe_push && cqe_tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_row <= receive_cqe_row;
    end

    assign cqe_row_store[i] = entry_row;
  end

  for (genvar i = 0; i < CQE_DATA_DEPTH; i++) begin : g_cqe_data
    logic         entry_clock;
    logic [127:0] entry_data;

    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (cqe_push && data_tail_select[i]),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data <= receive_data;
    end

    assign cqe_data_store[i] = entry_data;
  end

  // ring write register, loaded at an odd edge and written at the even edge after it
  assign ring_write_load = !even_edge_next && cqe_write != cqe_tail;

  clock_gate u_ring_write_gate (
    .clk         (clk_core),
    .enable      (ring_write_load),
    .test_enable (scan_en),
    .gated_clk   (ring_write_clock)
  );

  always_ff @(posedge ring_write_clock) begin
    ring_write_row <= cqe_row_store[cqe_write[3:0]];
    ring_write_data <= cqe_data_store[data_head];
  end

  // cqe events to the tracker
  // cqe_event_ready is sampled at the odd edge and the event register changes only at even edges
  assign cqe_event_load = even_edge_next && (!cqe_event_valid || cqe_event_taken);
  assign cqe_event_free = even_edge_next && cqe_event_valid && cqe_event_taken;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      cqe_tail <= 5'd0;
      cqe_write <= 5'd0;
      cqe_head <= 5'd0;
      cqe_tail_select <= CQE_DEPTH'(1);
      data_tail_select <= CQE_DATA_DEPTH'(1);
      data_head <= 4'd0;
      ring_write_valid <= 1'b0;
      cqe_event_valid <= 1'b0;
      cqe_event_taken <= 1'b0;
    end else begin
      if (cqe_push) begin
        cqe_tail <= cqe_tail + 5'd1;
        cqe_tail_select <= {cqe_tail_select[CQE_DEPTH-2:0], cqe_tail_select[CQE_DEPTH-1]};
        data_tail_select <= {data_tail_select[CQE_DATA_DEPTH-2:0], data_tail_select[CQE_DATA_DEPTH-1]};
      end
      if (ring_write_load) begin
        cqe_write <= cqe_write + 5'd1;
        data_head <= data_head == 4'(CQE_DATA_DEPTH - 1) ? 4'd0 : data_head + 4'd1;
      end
      ring_write_valid <= ring_write_load;
      if (even_edge_next) begin
        cqe_event_taken <= 1'b0;
      end else begin
        cqe_event_taken <= cqe_event_valid && cqe_event_ready;
      end
      if (cqe_event_load) begin
        cqe_event_valid <= cqe_head != cqe_write;
        if (cqe_head != cqe_write) begin
          cqe_head <= cqe_head + 5'd1;
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (cqe_event_load && cqe_head != cqe_write) begin
      cqe_event_row <= cqe_row_store[cqe_head[3:0]];
    end
  end

  // cqe ring: fabric_rx writes at even edges, the tracker reads at odd edges
  assign ring_enable = even_edge_next ? ring_write_valid : ring_rd_valid;
  assign ring_address = even_edge_next ? ring_write_row : ring_rd_row;

  sram_256x128 u_cqe_ring (
    .clk        (clk_core),
    .enable     (ring_enable),
    .write      (even_edge_next),
    .address    (ring_address),
    .write_data (ring_write_data),
    .read_data  (ring_rd_data)
  );

  // flush completion events to the tracker
  assign flush_pop = even_edge_next && flush_head != flush_tail && (!cpl_event_valid || flush_event_taken);
  assign flush_stored = flush_tail - flush_head;
  assign flush_stored_next = flush_stored + {4'd0, flush_push} - {4'd0, flush_pop};
  assign flush_full = flush_stored == 5'(FLUSH_DEPTH);

  for (genvar i = 0; i < FLUSH_DEPTH; i++) begin : g_flush_entry
    logic        entry_clock;
    logic [10:0] entry_event;

    clock_gate u_entry_gate (
      .clk         (clk_core),
      .enable      (flush_push && flush_tail[3:0] == 4'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_event <= receive_event;
    end

    assign flush_store[i] = entry_event;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flush_tail <= 5'd0;
      flush_head <= 5'd0;
      cpl_event_valid <= 1'b0;
      flush_event_taken <= 1'b0;
    end else begin
      if (flush_push) begin
        flush_tail <= flush_tail + 5'd1;
      end
      if (flush_pop) begin
        flush_head <= flush_head + 5'd1;
      end
      if (even_edge_next) begin
        flush_event_taken <= 1'b0;
        if (!cpl_event_valid || flush_event_taken) begin
          cpl_event_valid <= flush_head != flush_tail;
        end
      end else begin
        flush_event_taken <= cpl_event_valid && cpl_event_ready;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (flush_pop) begin
      {cpl_event_tag, cpl_event_ok} <= flush_store[flush_head[3:0]];
    end
  end

  // ready
  // completions have no credits, so the flush buffer keeps room for the beat in the receive register and
  // the one that may be accepted next. the accepted beat only selects between precomputed terms
  assign receive_open = !core_draining && !div2_in_reset_core;
  assign room_after_accept = flush_stored_next <= 5'(FLUSH_DEPTH - 2);
  assign room_after_idle = flush_stored_next <= 5'(FLUSH_DEPTH - 1);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      receive_ready <= 1'b0;
      receive_np_ready <= 1'b0;
    end else begin
      receive_ready <= receive_open && (accept ? room_after_accept : room_after_idle);
      receive_np_ready <= receive_open && np_slot_ok
                       && (accept ? room_after_accept && !incoming_nonposted : room_after_idle);
    end
  end

  // the registered flags reach the ready registers a few edges into a reset, so the port hold-offs close the
  // ports from the synchronizers' last stages
  assign fab_rx_ready = receive_ready && core_ports_open && div2_ports_open;
  assign fab_rx_np_ready = receive_np_ready && core_ports_open && div2_ports_open;

  // idle only once ready has fallen, so that nothing is accepted between the drain's idle sample and the reset
  assign rx_idle = !receive_ready
                && !receive_valid
                && cqe_tail == cqe_head
                && !cqe_event_valid
                && flush_tail == flush_head
                && !cpl_event_valid;

  // dropped count, changed only at even edges
  // it belongs to the register file, so a clk_div2 reset clears it and a core reset leaves it
  assign drop_sum = {2'b00, clear_held ? 16'd0 : rx_dropped_count} + {17'd0, drop_held} + {17'd0, drop_seen};

  always_ff @(posedge clk_core) begin
    if (div2_in_reset_core) begin
      rx_dropped_count <= 16'd0;
      drop_seen <= 1'b0;
      drop_held <= 1'b0;
      clear_held <= 1'b0;
    end else begin
      drop_seen <= drop_event;
      if (even_edge_next) begin
        rx_dropped_count <= drop_sum[17:16] != 2'b00 ? 16'hFFFF : drop_sum[15:0];
        drop_held <= 1'b0;
        clear_held <= 1'b0;
      end else begin
        drop_held <= drop_seen;
        clear_held <= rx_dropped_clear;
      end
    end
  end

  // receive credit return
  // the pending counts are reset by por alone; while the core is in reset the credits of everything that the
  // reset discards are added once, at its first edge, and sent when it ends. posted credits are registered
  // once before they are added, which keeps the cqe decode off the counters
  assign posted_data_credits = !receive_hdr[30] ? 9'd0
                             : (receive_hdr[9:0] == 10'd0 ? 9'd256
                                                          : {1'b0, receive_hdr[9:2]} + 9'(receive_hdr[1:0] != 2'b00));
  assign posted_freed = header_beat && receive_posted && (!core_rst_n || !cqe_push);
  assign cqe_held = cqe_stored + {4'd0, cqe_event_valid};
  assign increment_nph = {9'd0, header_beat && receive_nonposted};

  always_ff @(posedge clk_core) begin
    if (!por_core_rst_n) begin
      freed_ph <= 1'b0;
      freed_pd <= 9'd0;
      freed_held <= 5'd0;
      freed_event <= 1'b0;
    end else begin
      freed_ph <= posted_freed;
      freed_pd <= posted_freed ? posted_data_credits : 9'd0;
      freed_held <= core_rst_n ? 5'd0 : cqe_held;
      freed_event <= core_rst_n && cqe_event_free;
    end
  end

  // non-posted header credits go first so that a read's credit is back within a few cycles
  assign return_nph = core_rst_n && pending_nph != 10'd0;
  assign return_pd = core_rst_n && !return_nph && pending_pd != 10'd0 && (!last_return_pd || pending_ph == 10'd0);
  assign return_ph = core_rst_n && !return_nph && !return_pd && pending_ph != 10'd0;

  always_comb begin
    if (return_nph) begin
      return_count = pending_nph[9:8] != 2'b00 ? 8'hFF : pending_nph[7:0];
    end else if (return_pd) begin
      return_count = pending_pd[9:8] != 2'b00 ? 8'hFF : pending_pd[7:0];
    end else begin
      return_count = pending_ph[9:8] != 2'b00 ? 8'hFF : pending_ph[7:0];
    end
  end

  // a return sends the whole count, up to 255
  assign left_ph = return_ph ? (pending_ph[9:8] != 2'b00 ? pending_ph - 10'd255 : 10'd0) : pending_ph;
  assign left_pd = return_pd ? (pending_pd[9:8] != 2'b00 ? pending_pd - 10'd255 : 10'd0) : pending_pd;
  assign left_nph = return_nph ? (pending_nph[9:8] != 2'b00 ? pending_nph - 10'd255 : 10'd0) : pending_nph;

  always_ff @(posedge clk_core) begin
    if (!por_core_rst_n) begin
      pending_ph <= 10'd16;
      pending_pd <= 10'd16;
      pending_nph <= 10'd8;
      last_return_pd <= 1'b1;
      credit_valid <= 1'b0;
    end else begin
      pending_ph <= left_ph + {9'd0, freed_ph} + {5'd0, freed_held} + {9'd0, freed_event};
      pending_pd <= left_pd + {1'b0, freed_pd} + {5'd0, freed_held} + {9'd0, freed_event};
      pending_nph <= left_nph + increment_nph;
      credit_valid <= return_nph || return_pd || return_ph;
      if (return_pd || return_ph) begin
        last_return_pd <= return_pd;
      end
    end
  end

  // a return withheld by power-on reset is not owed, since the full credit amounts are returned after it
  assign fab_rx_cr_valid = credit_valid && por_core_rst_n;

  always_ff @(posedge clk_core) begin
    fab_rx_cr_count <= return_count;
    fab_rx_cr_type <= return_nph ? CREDIT_NPH : (return_pd ? CREDIT_PD : CREDIT_PH);
  end

endmodule
