module ordering_tracker (
  input  logic clk_div2,
  input  logic clk_core,
  input  logic por_div2_rst_n,
  input  logic div2_rst_n,
  input  logic core_rst_n,
  input  logic slot_even_next,
  input  logic scan_en,
  input  logic core_in_reset_div2,
  input  logic div4_in_reset_div2,
  input  logic [31:0] timeout_tick,
  input  logic [2:0] timeout_limit,
  input  logic [7:0] queue_enabled,
  input  logic [7:0] queue_enable_pulse,
  input  logic trk_alloc_valid,
  input  logic trk_alloc_kind,
  input  logic [3:0] trk_alloc_status,
  input  logic [7:0] trk_alloc_slot,
  input  logic [5:0] trk_alloc_tag,
  input  logic [2:0] trk_alloc_queue,
  input  logic [15:0] trk_alloc_offset,
  input  logic [6:0] trk_alloc_blocks,
  input  logic [15:0] trk_alloc_block_count,
  input  logic [63:9] trk_alloc_flush_addr,
  input  logic trk_alloc_last,
  output logic [255:0] slot_free,
  output logic [255:0] slot_gen,
  output logic ring_rd_valid,
  output logic [7:0] ring_rd_row,
  input  logic [127:0] ring_rd_data,
  input  logic cqe_event_valid,
  output logic cqe_event_ready,
  input  logic [7:0] cqe_event_row,
  input  logic cpl_event_valid,
  output logic cpl_event_ready,
  input  logic [9:0] cpl_event_tag,
  input  logic cpl_event_ok,
  output logic cqe_done_valid,
  output logic [2:0] cqe_done_queue,
  output logic [4:0] cqe_done_sq_head,
  output logic [4:0] cqe_done_cq_row,
  output logic flush_valid,
  input  logic flush_ready,
  output logic [63:2] flush_addr,
  output logic [9:0] flush_tag,
  output logic ntc_valid,
  input  logic ntc_ready,
  output logic [127:0] ntc_data,
  output logic tag_release_valid,
  output logic [5:0] tag_release_tag,
  output logic [15:0] stale_cqe_count,
  output logic [15:0] stale_flush_count,
  output logic [15:0] timeout_count,
  output logic [15:0] ntc_dropped_count,
  input  logic [2:0] ntc_lost,
  input  logic [5:0] count_clear
);

  import p2p_pkg::*;

  localparam logic [1:0] SLOT_FREE       = 2'd0;
  localparam logic [1:0] SLOT_WAIT_CQE   = 2'd1;
  localparam logic [1:0] SLOT_WAIT_FLUSH = 2'd2;
  localparam logic [1:0] SLOT_RETIRE     = 2'd3;

  localparam logic [2:0] ITEM_CQE_OK      = 3'd0;
  localparam logic [2:0] ITEM_CQE_ERROR   = 3'd1;
  localparam logic [2:0] ITEM_FLUSH_OK    = 3'd2;
  localparam logic [2:0] ITEM_FLUSH_ERROR = 3'd3;
  localparam logic [2:0] ITEM_TIMEOUT     = 3'd4;
  localparam logic [2:0] ITEM_DISABLED    = 3'd5;

  localparam int FLUSH_DEPTH = 8;

  // allocation register
  logic        alloc_valid;
  logic        alloc_kind;
  logic [3:0]  alloc_status;
  logic [7:0]  alloc_slot;
  logic [5:0]  alloc_tag;
  logic [2:0]  alloc_queue;
  logic [15:0] alloc_offset;
  logic [6:0]  alloc_blocks;
  logic [15:0] alloc_block_count;
  logic [63:9] alloc_flush_addr;
  logic        alloc_last;
  logic        alloc_clk;
  logic        alloc_segment;
  logic        alloc_busy;
  logic        alloc_record;
  logic        alloc_fail;
  logic [15:0] alloc_fail_offset;

  // slot table
  logic [1:0]   slot_state [256];
  logic [255:0] slot_gen_bit;
  logic [255:0] slot_quarantined;
  logic [2:0]   slot_age [256];
  logic [255:0] slot_bank;
  logic [255:0] slot_orphan;
  logic [1:0]   state_next [256];
  logic [255:0] gen_next;
  logic [255:0] quarantined_next;
  logic [2:0]   age_next [256];
  logic [255:0] bank_next;
  logic [255:0] orphan_next;

  // event acceptance
  logic       cqe_ready_q;
  logic       cpl_ready_q;
  logic       cqe_accept;
  logic       cqe_take;
  logic       cpl_accept;
  logic [1:0] event_count;
  logic [9:0] event_tag [2];
  logic       event_ok [2];
  logic [1:0] event_count_next;

  // cqe register
  logic        cqe_valid;
  logic        cqe_clk;
  logic [7:0]  cqe_row;
  logic [15:0] cqe_cid;
  logic [14:0] cqe_status;
  logic [4:0]  cqe_sq_head;

  // check stage
  logic       check_cqe;
  logic       check_cpl;
  logic [7:0] check_slot;
  logic [1:0] check_state;
  logic       check_gen;
  logic       check_quarantined;
  logic       check_bank;
  logic       check_orphan;
  logic       cqe_match;
  logic       cqe_late;
  logic       cqe_flush;
  logic       cqe_error;
  logic       cqe_stale;
  logic       cpl_orphan;
  logic       cpl_match;
  logic       cpl_late;
  logic       cpl_finish;
  logic       cpl_stale;
  logic       check_release;
  logic       check_retire;
  logic       check_wait_flush;
  logic       check_clear_orphan;
  logic       check_touch;
  logic [7:0] scan;
  logic [1:0] scan_state;
  logic [7:0] queue_disabled;
  logic       scan_disabled;
  logic       scan_candidate;
  logic       scan_turn;
  logic       scan_grant;
  logic       timeout_grant;
  logic [31:0] tick_count;
  logic        tick;
  logic        item_load;
  logic [2:0]  item_kind;
  logic [7:0]  item_slot;

  // port b pipeline
  logic        read_valid;
  logic [2:0]  read_kind;
  logic [7:0]  read_slot;
  logic        read_gen;
  logic        read_bank;
  logic [14:0] read_status;
  logic        read_clk;
  logic        wait_valid;
  logic [2:0]  wait_kind;
  logic [7:0]  wait_slot;
  logic        wait_gen;
  logic        wait_bank;
  logic [14:0] wait_status;
  logic        wait_clk;
  logic        finish_valid_q;
  logic [2:0]  finish_kind;
  logic [7:0]  finish_slot;
  logic        finish_gen;
  logic        finish_bank;
  logic [14:0] finish_nvme;
  logic [5:0]  finish_tag;
  logic [15:0] finish_offset;
  logic [63:2] finish_flush_addr;
  logic        finish_clk;

  // context macros
  logic         even_next;
  logic         stage_enable;
  logic [7:0]   stage_address;
  logic         capture_clk;
  logic [5:0]   capture_tag;
  logic [15:0]  capture_offset;
  logic [63:2]  capture_flush_addr;
  logic [127:0] context_read;
  logic [127:0] context_write_data;
  logic         port_a_enable;
  logic         macro_enable;
  logic         macro_write;
  logic [7:0]   macro_address;

  // finish stage
  logic        finish_record;
  logic [3:0]  finish_status;
  logic        finish_fail;
  logic        finish_release;
  logic        flush_push;
  logic [63:2] flush_push_addr;
  logic [9:0]  flush_push_tag;

  // flush queue
  logic [63:2] flush_queue_addr [FLUSH_DEPTH];
  logic [9:0]  flush_queue_tag [FLUSH_DEPTH];
  logic [2:0]  flush_head;
  logic [2:0]  flush_tail;
  logic [3:0]  flush_count;
  logic        flush_pop;
  logic [3:0]  reserved;
  logic [3:0]  reserved_next;

  // record table
  logic [63:0] record_active;
  logic [63:0] record_walk_done;
  logic [8:0]  record_outstanding [64];
  logic [63:0] record_failed;
  logic [15:0] record_fail_offset [64];
  logic [3:0]  record_fail_status [64];
  logic [14:0] record_fail_nvme [64];
  logic [15:0] record_block_count [64];
  logic [2:0]  record_queue [64];
  logic        merge_same;
  logic        a_base_active;
  logic        a_walk_done;
  logic [8:0]  a_outstanding;
  logic        a_failed;
  logic [15:0] a_fail_offset;
  logic [3:0]  a_fail_status;
  logic [14:0] a_fail_nvme;
  logic [15:0] a_block_count;
  logic [2:0]  a_queue;
  logic        f_walk_done;
  logic [8:0]  f_outstanding;
  logic        f_failed;
  logic [15:0] f_fail_offset;
  logic [3:0]  f_fail_status;
  logic [14:0] f_fail_nvme;
  logic [63:0] record_write_alloc;
  logic [63:0] record_write_finish;
  logic [63:0] record_release;

  // notices
  logic [63:0] busy_pending;
  logic [2:0]  busy_queue [64];
  logic [63:0] record_complete;
  logic        pick_busy;
  logic        pick_record;
  logic [5:0]  pick_tag;
  logic        notice_q_valid;
  logic        notice_q_busy;
  logic [5:0]  notice_q_tag;
  logic [3:0]  notice_q_status;
  logic [15:0] notice_q_good;
  logic [14:0] notice_q_nvme;
  logic [2:0]  notice_q_queue;
  logic        notice_clk;
  logic        notice_sent;
  logic        notice_dropped;
  logic        notice_load;
  logic        busy_merged;
  logic [2:0]  dropped;

  // allocation register
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= trk_alloc_valid;
    end
  end

  clock_gate u_alloc_gate (
    .clk         (clk_div2),
    .enable      (trk_alloc_valid),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    alloc_kind <= trk_alloc_kind;
    alloc_status <= trk_alloc_status;
    alloc_slot <= trk_alloc_slot;
    alloc_tag <= trk_alloc_tag;
    alloc_queue <= trk_alloc_queue;
    alloc_offset <= trk_alloc_offset;
    alloc_blocks <= trk_alloc_blocks;
    alloc_block_count <= trk_alloc_block_count;
    alloc_flush_addr <= trk_alloc_flush_addr;
    alloc_last <= trk_alloc_last;
  end

  assign alloc_segment = alloc_valid && alloc_kind == SEG_KIND_SEGMENT;
  assign alloc_busy = alloc_valid && alloc_kind == SEG_KIND_ERROR && alloc_status == STATUS_TAG_BUSY;
  assign alloc_record = alloc_valid && !alloc_busy;
  assign alloc_fail = alloc_valid && alloc_kind == SEG_KIND_ERROR && !alloc_busy;

  // entry checks fail before the first block whatever offset the item carries. QUEUE_DISABLED keeps its offset,
  // since a disable also ends a walk part way through
  always_comb begin
    alloc_fail_offset = alloc_offset;
    if (alloc_status == STATUS_MISALIGNED || alloc_status == STATUS_ZERO_LENGTH
        || alloc_status == STATUS_WINDOW_MISS) begin
      alloc_fail_offset = 16'd0;
    end
  end

  // event acceptance
  // no event is taken while the core drains or is in reset, so that no new sram access starts
  assign cqe_event_ready = cqe_ready_q && !core_in_reset_div2;
  assign cpl_event_ready = cpl_ready_q && !core_in_reset_div2;
  assign cqe_accept = cqe_event_valid && cqe_event_ready;
  assign cqe_take = cqe_accept && queue_enabled[cqe_event_row[7:5]];
  assign cpl_accept = cpl_event_valid && cpl_event_ready;

  // ring read request
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      ring_rd_valid <= 1'b0;
    end else begin
      ring_rd_valid <= cqe_take;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (cqe_take) begin
      ring_rd_row <= cqe_event_row;
    end
  end

  // cqe register
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      cqe_valid <= 1'b0;
    end else begin
      cqe_valid <= ring_rd_valid;
    end
  end

  clock_gate u_cqe_gate (
    .clk         (clk_div2),
    .enable      (ring_rd_valid),
    .test_enable (scan_en),
    .gated_clk   (cqe_clk)
  );

  always_ff @(posedge cqe_clk) begin
    cqe_row <= ring_rd_row;
    cqe_sq_head <= ring_rd_data[68:64];
    cqe_cid <= ring_rd_data[111:96];
    cqe_status <= ring_rd_data[127:113];
  end

  // check stage: the cqe first, then the head completion, then the timeout scan
  assign check_cqe = cqe_valid;
  assign check_cpl = !cqe_valid && event_count != 2'd0;
  assign check_slot = cqe_valid ? cqe_cid[7:0] : event_tag[0][7:0];
  assign check_state = slot_state[check_slot];
  assign check_gen = slot_gen_bit[check_slot];
  assign check_quarantined = slot_quarantined[check_slot];
  assign check_bank = slot_bank[check_slot];
  assign check_orphan = slot_orphan[check_slot];

  assign cqe_match = check_state == SLOT_WAIT_CQE && check_gen == cqe_cid[8] && cqe_cid[15:9] == 7'd0;
  assign cqe_late = check_cqe && cqe_match && check_quarantined;
  assign cqe_flush = check_cqe && cqe_match && !check_quarantined && cqe_status == 15'd0;
  assign cqe_error = check_cqe && cqe_match && !check_quarantined && cqe_status != 15'd0;
  assign cqe_stale = check_cqe && !cqe_match;

  assign cpl_orphan = check_orphan && event_tag[0][9] != check_bank;
  assign cpl_match = !cpl_orphan && check_state == SLOT_WAIT_FLUSH && check_gen == event_tag[0][8]
                     && check_bank == event_tag[0][9];
  assign cpl_late = check_cpl && cpl_match && check_quarantined;
  assign cpl_finish = check_cpl && cpl_match && !check_quarantined;
  assign cpl_stale = check_cpl && !cpl_match;

  assign check_release = cqe_late || cpl_late;
  assign check_retire = cqe_error || cpl_finish;
  assign check_wait_flush = cqe_flush;
  assign check_clear_orphan = check_cpl && cpl_orphan;
  assign check_touch = check_release || check_retire || check_wait_flush;

  // timeout tick and scan
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      tick_count <= 32'd0;
    end else if (timeout_tick == 32'd0 || tick) begin
      tick_count <= 32'd0;
    end else begin
      tick_count <= tick_count + 32'd1;
    end
  end

  assign tick = timeout_tick != 32'd0 && tick_count >= timeout_tick - 32'd1;

  // queue disable, registered for timing. the scan ends every segment of a disabled queue that waits for its cqe
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      queue_disabled <= 8'hff;
    end else begin
      queue_disabled <= ~queue_enabled;
    end
  end

  assign scan_state = slot_state[scan];
  assign scan_disabled = queue_disabled[scan[7:5]] && scan_state == SLOT_WAIT_CQE && !slot_quarantined[scan];
  assign scan_candidate = scan_disabled
                          || (timeout_tick != 32'd0
                              && (scan_state == SLOT_WAIT_CQE || scan_state == SLOT_WAIT_FLUSH)
                              && !slot_quarantined[scan] && slot_age[scan] >= timeout_limit);
  assign scan_turn = !cqe_valid && event_count == 2'd0 && !core_in_reset_div2;
  assign scan_grant = scan_candidate && scan_turn;
  assign timeout_grant = scan_grant && !scan_disabled;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      scan <= 8'd0;
    end else if (!scan_candidate || scan_grant) begin
      scan <= scan + 8'd1;
    end
  end

  // port b request
  assign item_load = cqe_flush || cqe_error || cpl_finish || scan_grant;
  assign item_slot = scan_grant ? scan : check_slot;

  always_comb begin
    item_kind = scan_disabled ? ITEM_DISABLED : ITEM_TIMEOUT;
    if (cqe_flush) begin
      item_kind = ITEM_CQE_OK;
    end else if (cqe_error) begin
      item_kind = ITEM_CQE_ERROR;
    end else if (cpl_finish && event_ok[0]) begin
      item_kind = ITEM_FLUSH_OK;
    end else if (cpl_finish) begin
      item_kind = ITEM_FLUSH_ERROR;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      finish_valid_q <= 1'b0;
    end else begin
      read_valid <= item_load;
      wait_valid <= read_valid;
      finish_valid_q <= wait_valid;
    end
  end

  clock_gate u_read_gate (
    .clk         (clk_div2),
    .enable      (item_load),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_kind <= item_kind;
    read_slot <= item_slot;
    read_gen <= slot_gen_bit[item_slot];
    read_bank <= slot_bank[item_slot];
    read_status <= cqe_error ? cqe_status : 15'd0;
  end

  clock_gate u_wait_gate (
    .clk         (clk_div2),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (wait_clk)
  );

  always_ff @(posedge wait_clk) begin
    wait_kind <= read_kind;
    wait_slot <= read_slot;
    wait_gen <= read_gen;
    wait_bank <= read_bank;
    wait_status <= read_status;
  end

  clock_gate u_finish_gate (
    .clk         (clk_div2),
    .enable      (wait_valid),
    .test_enable (scan_en),
    .gated_clk   (finish_clk)
  );

  // the clk_core capture register changes at odd edges only, once per read, so this even-edge load sees each
  // row exactly once
  always_ff @(posedge finish_clk) begin
    finish_kind <= wait_kind;
    finish_slot <= wait_slot;
    finish_gen <= wait_gen;
    finish_bank <= wait_bank;
    finish_nvme <= wait_status;
    finish_tag <= capture_tag;
    finish_offset <= capture_offset;
    finish_flush_addr <= capture_flush_addr;
  end

  // context macros
  // port a: allocation writes from clk_div2 registers, taken at the odd edge
  // port b: reads from clk_core staging registers loaded at the odd edge and taken at the even edge after it
  always_ff @(posedge clk_core) begin
    even_next <= !slot_even_next;
  end

  // the staging and capture registers have no reset, so a read issued before a core reset still returns its row
  always_ff @(posedge clk_core) begin
    if (!even_next) begin
      stage_enable <= read_valid;
      stage_address <= read_slot;
    end
  end

  assign port_a_enable = alloc_segment;
  // the flush read is of the last dword of the segment's last block, so the block's address is registered and its
  // dword bits are a constant
  assign context_write_data = {34'd0, alloc_flush_addr, 7'h7f, alloc_blocks, alloc_offset, alloc_queue, alloc_tag};

  assign macro_enable = even_next ? stage_enable : port_a_enable;
  assign macro_write = !even_next && port_a_enable;
  assign macro_address = even_next ? stage_address : alloc_slot;

  sram_256x64 u_context_bank0 (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (context_write_data[63:0]),
    .read_data  (context_read[63:0])
  );

  sram_256x64 u_context_bank1 (
    .clk        (clk_core),
    .enable     (macro_enable),
    .write      (macro_write),
    .address    (macro_address),
    .write_data (context_write_data[127:64]),
    .read_data  (context_read[127:64])
  );

  clock_gate u_capture_gate (
    .clk         (clk_core),
    .enable      (!even_next && stage_enable),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    capture_tag <= context_read[5:0];
    capture_offset <= context_read[24:9];
    capture_flush_addr <= context_read[93:32];
  end

  // finish stage
  assign finish_record = finish_valid_q && finish_kind != ITEM_CQE_OK;
  assign finish_release = finish_valid_q && (finish_kind == ITEM_CQE_ERROR || finish_kind == ITEM_FLUSH_OK
                                             || finish_kind == ITEM_FLUSH_ERROR);
  assign flush_push = finish_valid_q && finish_kind == ITEM_CQE_OK;
  assign flush_push_addr = finish_flush_addr;
  assign flush_push_tag = {finish_bank, finish_gen, finish_slot};

  always_comb begin
    finish_status = STATUS_OK;
    case (finish_kind)
      ITEM_CQE_ERROR:   finish_status = STATUS_COMMAND_ERROR;
      ITEM_FLUSH_ERROR: finish_status = STATUS_FLUSH_ERROR;
      ITEM_TIMEOUT:     finish_status = STATUS_TIMEOUT;
      ITEM_DISABLED:    finish_status = STATUS_QUEUE_DISABLED;
      default:          finish_status = STATUS_OK;
    endcase
  end

  assign finish_fail = finish_status != STATUS_OK;

  // slot table next state
  always_comb begin
    for (int s = 0; s < 256; s++) begin
      logic waiting;
      logic enable_release;
      state_next[s] = slot_state[s];
      gen_next[s] = slot_gen_bit[s];
      quarantined_next[s] = slot_quarantined[s];
      age_next[s] = slot_age[s];
      bank_next[s] = slot_bank[s];
      orphan_next[s] = slot_orphan[s];
      waiting = (slot_state[s] == SLOT_WAIT_CQE || slot_state[s] == SLOT_WAIT_FLUSH) && !slot_quarantined[s];

      if (tick && waiting && age_next[s] != 3'd7) begin
        age_next[s] = slot_age[s] + 3'd1;
      end

      // a re-enable leaves a slot that k writes in the same cycle to k; a slot waiting for its flush
      // is released only when it has no orphan yet, and its next flush read uses the other tag bank
      enable_release = queue_enable_pulse[s / 32] && slot_quarantined[s] && !(check_touch && check_slot == 8'(s))
                       && (slot_state[s] == SLOT_WAIT_CQE || (slot_state[s] == SLOT_WAIT_FLUSH && !slot_orphan[s]));
      if (enable_release) begin
        state_next[s] = SLOT_FREE;
        gen_next[s] = !slot_gen_bit[s];
        quarantined_next[s] = 1'b0;
        if (slot_state[s] == SLOT_WAIT_FLUSH) begin
          orphan_next[s] = 1'b1;
          bank_next[s] = !slot_bank[s];
        end
      end

      if (finish_release && finish_slot == 8'(s)) begin
        state_next[s] = SLOT_FREE;
        gen_next[s] = !slot_gen_bit[s];
      end

      if (scan_grant && scan == 8'(s)) begin
        quarantined_next[s] = 1'b1;
      end

      if (check_slot == 8'(s)) begin
        if (check_clear_orphan) begin
          orphan_next[s] = 1'b0;
        end
        if (check_wait_flush) begin
          state_next[s] = SLOT_WAIT_FLUSH;
          age_next[s] = 3'd0;
        end
        if (check_retire) begin
          state_next[s] = SLOT_RETIRE;
        end
        if (check_release) begin
          state_next[s] = SLOT_FREE;
          gen_next[s] = !slot_gen_bit[s];
          quarantined_next[s] = 1'b0;
        end
      end

      if (alloc_segment && alloc_slot == 8'(s)) begin
        state_next[s] = SLOT_WAIT_CQE;
        age_next[s] = 3'd0;
      end
    end
  end

  // slot table, one clock gate per queue
  for (genvar q = 0; q < 8; q++) begin : g_slot_group
    logic             group_enable;
    logic             group_clk;
    logic [31:0][1:0] group_state;
    logic [31:0]      group_gen;
    logic [31:0]      group_quarantined;
    logic [31:0][2:0] group_age;
    logic [31:0]      group_bank;
    logic [31:0]      group_orphan;

    // the gate is clocked ahead of the group, so its enable is decoded from the events that can write a slot of
    // the group and never from a slot's next state. the scan term leaves out the candidate check and its 256:1 select,
    // and it is open while timeouts are on or the group's queue is disabled.
    // power-on reset opens it at its own first edge, at which div2_rst_n, registered from it, is still high
    assign group_enable = !por_div2_rst_n || !div2_rst_n || tick || queue_enable_pulse[q]
                          || (finish_release && finish_slot[7:5] == 3'(q))
                          || ((timeout_tick != 32'd0 || queue_disabled[q]) && scan_turn && scan[7:5] == 3'(q))
                          || ((check_cqe || check_cpl) && check_slot[7:5] == 3'(q))
                          || (alloc_segment && alloc_slot[7:5] == 3'(q));

    clock_gate u_slot_gate (
      .clk         (clk_div2),
      .enable      (group_enable),
      .test_enable (scan_en),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      for (int i = 0; i < 32; i++) begin
        if (!por_div2_rst_n) begin
          group_state[i] <= SLOT_FREE;
          group_gen[i] <= 1'b0;
          group_quarantined[i] <= 1'b0;
          group_age[i] <= 3'd0;
          group_bank[i] <= 1'b0;
          group_orphan[i] <= 1'b0;
        end else if (!div2_rst_n) begin
          // a clk_div2 reset alone keeps generation, bank and orphan, because a flush read sent before it can
          // still complete. a slot waiting for its flush becomes an orphan on the other bank, as at a re-enable,
          // and one that already has an orphan stays quarantined until its own completion. every step is
          // idempotent, since the reset lasts several cycles
          group_state[i] <= group_state[i] == SLOT_WAIT_FLUSH && group_orphan[i] ? SLOT_WAIT_FLUSH : SLOT_FREE;
          group_quarantined[i] <= group_state[i] == SLOT_WAIT_FLUSH && group_orphan[i];
          group_gen[i] <= group_state[i] == SLOT_FREE || (group_state[i] == SLOT_WAIT_FLUSH && group_orphan[i])
                          ? group_gen[i] : !group_gen[i];
          group_age[i] <= 3'd0;
          group_bank[i] <= group_state[i] == SLOT_WAIT_FLUSH && !group_orphan[i] ? !group_bank[i] : group_bank[i];
          group_orphan[i] <= group_orphan[i] || group_state[i] == SLOT_WAIT_FLUSH;
        end else begin
          group_state[i] <= state_next[32*q+i];
          group_gen[i] <= gen_next[32*q+i];
          group_quarantined[i] <= quarantined_next[32*q+i];
          group_age[i] <= age_next[32*q+i];
          group_bank[i] <= bank_next[32*q+i];
          group_orphan[i] <= orphan_next[32*q+i];
        end
      end
    end

    for (genvar i = 0; i < 32; i++) begin : g_slot
      assign slot_state[32*q+i] = group_state[i];
      assign slot_age[32*q+i] = group_age[i];
    end

    assign slot_gen_bit[32*q +: 32] = group_gen;
    assign slot_quarantined[32*q +: 32] = group_quarantined;
    assign slot_bank[32*q +: 32] = group_bank;
    assign slot_orphan[32*q +: 32] = group_orphan;
  end

  always_comb begin
    for (int s = 0; s < 256; s++) begin
      slot_free[s] = slot_state[s] == SLOT_FREE && !slot_quarantined[s] && !(alloc_segment && alloc_slot == 8'(s));
    end
  end

  assign slot_gen = slot_gen_bit;

  // completion queue
  always_comb begin
    event_count_next = event_count;
    if (check_cpl) begin
      event_count_next = event_count_next - 2'd1;
    end
    if (cpl_accept) begin
      event_count_next = event_count_next + 2'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      event_count <= 2'd0;
      cpl_ready_q <= 1'b1;
    end else begin
      event_count <= event_count_next;
      cpl_ready_q <= event_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (check_cpl) begin
      event_tag[0] <= event_tag[1];
      event_ok[0] <= event_ok[1];
    end
    if (cpl_accept) begin
      if (event_count - 2'(check_cpl) == 2'd0) begin
        event_tag[0] <= cpl_event_tag;
        event_ok[0] <= cpl_event_ok;
      end else begin
        event_tag[1] <= cpl_event_tag;
        event_ok[1] <= cpl_event_ok;
      end
    end
  end

  // flush queue; every accepted cqe reserves an entry, so the finish stage never waits
  // fabric_tx takes a flush in the middle of a clk_div2 cycle, so none is offered in the cycle that ends at the
  // reset's edge, where the slot that it belongs to is freed
  assign flush_valid = flush_count != 4'd0 && !core_in_reset_div2 && div2_rst_n;
  assign flush_pop = flush_valid && flush_ready;
  assign flush_addr = flush_queue_addr[flush_head];
  assign flush_tag = flush_queue_tag[flush_head];

  always_comb begin
    reserved_next = reserved;
    if (cqe_take) begin
      reserved_next = reserved_next + 4'd1;
    end
    if (check_cqe && !cqe_flush) begin
      reserved_next = reserved_next - 4'd1;
    end
    if (flush_pop) begin
      reserved_next = reserved_next - 4'd1;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      flush_head <= 3'd0;
      flush_tail <= 3'd0;
      flush_count <= 4'd0;
      reserved <= 4'd0;
      cqe_ready_q <= 1'b1;
    end else begin
      if (flush_pop) begin
        flush_head <= flush_head + 3'd1;
      end
      if (flush_push) begin
        flush_tail <= flush_tail + 3'd1;
      end
      flush_count <= flush_count + 4'(flush_push) - 4'(flush_pop);
      reserved <= reserved_next;
      // after a completion has lost the check stage, one cycle without a new cqe lets it through
      cqe_ready_q <= reserved_next != 4'(FLUSH_DEPTH) && !(event_count != 2'd0 && !check_cpl);
    end
  end

  for (genvar i = 0; i < FLUSH_DEPTH; i++) begin : g_flush_entry
    logic        entry_clk;
    logic [63:2] entry_addr;
    logic [9:0]  entry_tag;

    clock_gate u_entry_gate (
      .clk         (clk_div2),
      .enable      (flush_push && flush_tail == 3'(i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_addr <= flush_push_addr;
      entry_tag <= flush_push_tag;
    end

    assign flush_queue_addr[i] = entry_addr;
    assign flush_queue_tag[i] = entry_tag;
  end

  // record updates: the allocation and the finish stage may meet on one tag and are merged into one write,
  // the record's failure first, then the finish stage's, then the allocation's, lowest offset kept
  assign merge_same = alloc_record && finish_record && alloc_tag == finish_tag;

  always_comb begin
    logic [8:0] count;
    a_base_active = record_active[alloc_tag];
    a_walk_done = a_base_active && record_walk_done[alloc_tag];
    count = a_base_active ? record_outstanding[alloc_tag] : 9'd0;
    a_failed = a_base_active && record_failed[alloc_tag];
    a_fail_offset = record_fail_offset[alloc_tag];
    a_fail_status = record_fail_status[alloc_tag];
    a_fail_nvme = record_fail_nvme[alloc_tag];
    a_block_count = a_base_active ? record_block_count[alloc_tag] : alloc_block_count;
    a_queue = a_base_active ? record_queue[alloc_tag] : alloc_queue;

    if (alloc_segment) begin
      count = count + 9'd1;
    end
    if (merge_same) begin
      count = count - 9'd1;
      if (finish_fail && (!a_failed || finish_offset < a_fail_offset)) begin
        a_failed = 1'b1;
        a_fail_offset = finish_offset;
        a_fail_status = finish_status;
        a_fail_nvme = finish_nvme;
      end
    end
    if (alloc_fail && (!a_failed || alloc_fail_offset < a_fail_offset)) begin
      a_failed = 1'b1;
      a_fail_offset = alloc_fail_offset;
      a_fail_status = alloc_status;
      a_fail_nvme = 15'd0;
    end
    if (alloc_last) begin
      a_walk_done = 1'b1;
    end
    a_outstanding = count;
  end

  always_comb begin
    f_walk_done = record_walk_done[finish_tag];
    f_outstanding = record_outstanding[finish_tag] - 9'd1;
    f_failed = record_failed[finish_tag];
    f_fail_offset = record_fail_offset[finish_tag];
    f_fail_status = record_fail_status[finish_tag];
    f_fail_nvme = record_fail_nvme[finish_tag];
    if (finish_fail && (!f_failed || finish_offset < f_fail_offset)) begin
      f_failed = 1'b1;
      f_fail_offset = finish_offset;
      f_fail_status = finish_status;
      f_fail_nvme = finish_nvme;
    end
  end

  always_comb begin
    for (int t = 0; t < 64; t++) begin
      record_write_alloc[t] = alloc_record && alloc_tag == 6'(t);
      record_write_finish[t] = finish_record && finish_tag == 6'(t) && !merge_same;
      record_release[t] = notice_load && pick_record && pick_tag == 6'(t);
    end
  end

  for (genvar t = 0; t < 64; t++) begin : g_record
    logic        record_clk;
    logic        active;
    logic        walk_done;
    logic [8:0]  outstanding;
    logic        failed;
    logic [15:0] fail_offset;
    logic [3:0]  fail_status;
    logic [14:0] fail_nvme;
    logic [15:0] block_count;
    logic [2:0]  queue;

    clock_gate u_record_gate (
      .clk         (clk_div2),
      .enable      (!div2_rst_n || record_write_alloc[t] || record_write_finish[t] || record_release[t]),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    always_ff @(posedge record_clk) begin
      if (!div2_rst_n) begin
        active <= 1'b0;
      end else if (record_write_alloc[t]) begin
        active <= 1'b1;
      end else if (record_release[t]) begin
        active <= 1'b0;
      end
    end

    always_ff @(posedge record_clk) begin
      if (record_write_alloc[t]) begin
        walk_done <= a_walk_done;
        outstanding <= a_outstanding;
        failed <= a_failed;
        fail_offset <= a_fail_offset;
        fail_status <= a_fail_status;
        fail_nvme <= a_fail_nvme;
        block_count <= a_block_count;
        queue <= a_queue;
      end else if (record_write_finish[t]) begin
        walk_done <= f_walk_done;
        outstanding <= f_outstanding;
        failed <= f_failed;
        fail_offset <= f_fail_offset;
        fail_status <= f_fail_status;
        fail_nvme <= f_fail_nvme;
      end
    end

    assign record_active[t] = active;
    assign record_walk_done[t] = walk_done;
    assign record_outstanding[t] = outstanding;
    assign record_failed[t] = failed;
    assign record_fail_offset[t] = fail_offset;
    assign record_fail_status[t] = fail_status;
    assign record_fail_nvme[t] = fail_nvme;
    assign record_block_count[t] = block_count;
    assign record_queue[t] = queue;
  end

  // notice selection from the registered tables: TAG_BUSY first, then the lowest complete tag
  always_comb begin
    for (int t = 0; t < 64; t++) begin
      record_complete[t] = record_active[t] && record_walk_done[t] && record_outstanding[t] == 9'd0;
    end
  end

  always_comb begin
    pick_busy = 1'b0;
    pick_record = 1'b0;
    pick_tag = 6'd0;
    for (int t = 63; t >= 0; t--) begin
      if (record_complete[t]) begin
        pick_record = 1'b1;
        pick_tag = 6'(t);
      end
    end
    for (int t = 63; t >= 0; t--) begin
      if (busy_pending[t]) begin
        pick_busy = 1'b1;
        pick_record = 1'b0;
        pick_tag = 6'(t);
      end
    end
  end

  assign ntc_valid = notice_q_valid && !div4_in_reset_div2;
  assign notice_sent = ntc_valid && ntc_ready;
  assign notice_dropped = notice_q_valid && div4_in_reset_div2;
  assign notice_load = (!notice_q_valid || notice_sent || notice_dropped) && (pick_busy || pick_record);

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      notice_q_valid <= 1'b0;
    end else if (notice_load) begin
      notice_q_valid <= 1'b1;
    end else if (notice_sent || notice_dropped) begin
      notice_q_valid <= 1'b0;
    end
  end

  clock_gate u_notice_gate (
    .clk         (clk_div2),
    .enable      (notice_load),
    .test_enable (scan_en),
    .gated_clk   (notice_clk)
  );

  always_ff @(posedge notice_clk) begin
    notice_q_busy <= pick_busy;
    notice_q_tag <= pick_tag;
    if (pick_busy) begin
      notice_q_status <= STATUS_TAG_BUSY;
      notice_q_good <= 16'd0;
      notice_q_nvme <= 15'd0;
      notice_q_queue <= busy_queue[pick_tag];
    end else if (record_failed[pick_tag]) begin
      notice_q_status <= record_fail_status[pick_tag];
      notice_q_good <= record_fail_offset[pick_tag];
      notice_q_nvme <= record_fail_nvme[pick_tag];
      notice_q_queue <= record_queue[pick_tag];
    end else begin
      notice_q_status <= STATUS_OK;
      notice_q_good <= record_block_count[pick_tag];
      notice_q_nvme <= 15'd0;
      notice_q_queue <= record_queue[pick_tag];
    end
  end

  always_comb begin
    ntc_data = '0;
    ntc_data[5:0] = notice_q_tag;
    ntc_data[11:8] = notice_q_status;
    ntc_data[31:16] = notice_q_good;
    ntc_data[46:32] = notice_q_nvme;
    ntc_data[50:48] = notice_q_queue;
  end

  // TAG_BUSY items; a second one for a tag whose notice still waits is dropped and counted
  assign busy_merged = alloc_busy && busy_pending[alloc_tag] && !(notice_load && pick_busy && pick_tag == alloc_tag);

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      busy_pending <= 64'd0;
    end else begin
      for (int t = 0; t < 64; t++) begin
        if (alloc_busy && alloc_tag == 6'(t)) begin
          busy_pending[t] <= 1'b1;
        end else if (notice_load && pick_busy && pick_tag == 6'(t)) begin
          busy_pending[t] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    for (int t = 0; t < 64; t++) begin
      if (alloc_busy && alloc_tag == 6'(t) && !busy_merged) begin
        busy_queue[t] <= alloc_queue;
      end
    end
  end

  // tag release for every request notice sent or dropped
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      tag_release_valid <= 1'b0;
    end else begin
      tag_release_valid <= (notice_sent || notice_dropped) && !notice_q_busy;
    end
  end

  always_ff @(posedge clk_div2) begin
    tag_release_tag <= notice_q_tag;
  end

  // sq and cq head to the queue manager, for every cqe that reaches the check stage
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      cqe_done_valid <= 1'b0;
    end else begin
      cqe_done_valid <= check_cqe;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (check_cqe) begin
      cqe_done_queue <= cqe_row[7:5];
      cqe_done_sq_head <= cqe_sq_head;
      cqe_done_cq_row <= cqe_row[4:0];
    end
  end

  // counters
  assign dropped = 3'(notice_dropped) + 3'(busy_merged) + ntc_lost;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      stale_cqe_count <= 16'd0;
      stale_flush_count <= 16'd0;
      timeout_count <= 16'd0;
      ntc_dropped_count <= 16'd0;
    end else begin
      if (count_clear[0]) begin
        stale_cqe_count <= 16'(cqe_stale);
      end else if (cqe_stale && stale_cqe_count != 16'hffff) begin
        stale_cqe_count <= stale_cqe_count + 16'd1;
      end
      if (count_clear[1]) begin
        stale_flush_count <= 16'(cpl_stale);
      end else if (cpl_stale && stale_flush_count != 16'hffff) begin
        stale_flush_count <= stale_flush_count + 16'd1;
      end
      if (count_clear[3]) begin
        timeout_count <= 16'(timeout_grant);
      end else if (timeout_grant && timeout_count != 16'hffff) begin
        timeout_count <= timeout_count + 16'd1;
      end
      if (count_clear[5]) begin
        ntc_dropped_count <= 16'(dropped);
      end else if (ntc_dropped_count > 16'hffff - 16'(dropped)) begin
        ntc_dropped_count <= 16'hffff;
      end else begin
        ntc_dropped_count <= ntc_dropped_count + 16'(dropped);
      end
    end
  end

endmodule
