module command_builder
  import p2p_pkg::*;
(
  input  logic         clk_div2,
  input  logic         div2_rst_n,
  input  logic         scan_en,
  input  logic         core_in_reset_div2,
  input  logic [63:16] aperture_base,
  input  logic [255:0] nsid,
  input  logic [7:0]   queue_enabled,
  input  logic         seg_valid,
  output logic         seg_ready,
  input  logic         seg_kind,
  input  logic [3:0]   seg_status,
  input  logic [5:0]   seg_tag,
  input  logic [2:0]   seg_queue,
  input  logic [63:0]  seg_addr,
  input  logic [39:0]  seg_lba,
  input  logic [6:0]   seg_blocks,
  input  logic [15:0]  seg_offset,
  input  logic [15:0]  seg_block_count,
  input  logic         seg_last,
  input  logic [7:0]   qm_alloc_ready,
  input  logic [39:0]  qm_alloc_index,
  output logic         qm_alloc_take,
  output logic [2:0]   qm_alloc_queue,
  output logic         qm_commit_valid,
  output logic [2:0]   qm_commit_queue,
  input  logic [255:0] slot_gen,
  output logic         sqe_wr_valid,
  output logic [7:0]   sqe_wr_row,
  output logic [511:0] sqe_wr_data,
  output logic         prp_wr_valid,
  output logic [7:0]   prp_wr_row,
  output logic [511:0] prp_wr_data,
  output logic         trk_alloc_valid,
  output logic         trk_alloc_kind,
  output logic [3:0]   trk_alloc_status,
  output logic [7:0]   trk_alloc_slot,
  output logic [5:0]   trk_alloc_tag,
  output logic [2:0]   trk_alloc_queue,
  output logic [15:0]  trk_alloc_offset,
  output logic [6:0]   trk_alloc_blocks,
  output logic [15:0]  trk_alloc_block_count,
  output logic [63:9]  trk_alloc_flush_addr,
  output logic         trk_alloc_last
);

  // slot take
  logic [7:0]   queue_disabled;
  logic         seg_disabled;
  logic         take;
  logic         take_segment;
  logic [4:0]   take_index;
  logic [7:0]   take_slot;
  logic [15:0]  command_id;

  // command fields
  logic [6:0]   last_block;
  logic [3:0]   page_count;
  logic [63:15] block_next;
  logic [63:12] second_page;
  logic [63:0]  list_pointer;
  logic [63:0]  prp2;
  logic [31:0]  namespace_id;
  logic [511:0] sqe_data;
  logic [511:8] sqe_wr_fields;

  // pipeline state
  logic         sqe_pending;
  logic         prp_pending;
  logic         alloc_pending;
  logic         sqe_advance;
  logic         prp_advance;
  logic         sqe_clk;
  logic         prp_clk;
  logic         alloc_clk;

  // prp list row
  logic [63:12] list_page;
  logic [3:0]   list_count;
  logic [63:15] list_block_next;
  logic [511:0] prp_data;

  assign take_index = qm_alloc_index[5*seg_queue +: 5];
  assign take_slot = {seg_queue, take_index};
  // a segment of a disabled queue is taken at once as a QUEUE_DISABLED item, so that a walk waiting for a slot
  // of that queue ends. the registered enable has the same delay as qm_alloc_ready
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      queue_disabled <= 8'hff;
    end else begin
      queue_disabled <= ~queue_enabled;
    end
  end

  assign seg_disabled = seg_kind == SEG_KIND_SEGMENT && queue_disabled[seg_queue];
  assign take = seg_valid && !core_in_reset_div2
                && (seg_kind == SEG_KIND_ERROR || seg_disabled || (!sqe_pending && qm_alloc_ready[seg_queue]));
  assign take_segment = take && seg_kind == SEG_KIND_SEGMENT && !seg_disabled;
  assign seg_ready = take;
  assign qm_alloc_take = take_segment;
  assign qm_alloc_queue = seg_queue;

  // submission queue entry
  assign command_id = {7'd0, slot_gen[take_slot], take_slot};
  assign last_block = seg_blocks - 7'd1;
  assign page_count = 4'((7'(seg_addr[11:9]) + seg_blocks + 7'd7) >> 3);
  assign block_next = seg_addr[63:15] + 49'd1;
  assign second_page = {seg_addr[14:12] == 3'd7 ? block_next : seg_addr[63:15], seg_addr[14:12] + 3'd1};
  assign list_pointer = {aperture_base, 1'b0, seg_queue, 1'b1, take_index, 6'd0};
  assign namespace_id = nsid[32*seg_queue +: 32];

  always_comb begin
    if (page_count == 4'd1) begin
      prp2 = '0;
    end else if (page_count == 4'd2) begin
      prp2 = {second_page, 12'd0};
    end else begin
      prp2 = list_pointer;
    end
  end

  always_comb begin
    sqe_data = '0;
    sqe_data[31:0] = {command_id, 2'b00, 4'd0, 2'b00, 8'h02};
    sqe_data[63:32] = namespace_id;
    sqe_data[255:192] = seg_addr;
    sqe_data[319:256] = prp2;
    sqe_data[383:320] = 64'(seg_lba);
    sqe_data[415:384] = 32'(last_block);
  end

  // cycle a: sqe row and tracker alloc
  assign sqe_advance = sqe_pending && !core_in_reset_div2;
  assign sqe_wr_valid = sqe_advance;
  assign trk_alloc_valid = alloc_pending && !core_in_reset_div2;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      sqe_pending <= 1'b0;
      alloc_pending <= 1'b0;
    end else begin
      if (take_segment) begin
        sqe_pending <= 1'b1;
      end else if (sqe_advance) begin
        sqe_pending <= 1'b0;
      end
      if (take) begin
        alloc_pending <= 1'b1;
      end else if (!core_in_reset_div2) begin
        alloc_pending <= 1'b0;
      end
    end
  end

  clock_gate u_sqe_gate (
    .clk         (clk_div2),
    .enable      (take_segment),
    .test_enable (scan_en),
    .gated_clk   (sqe_clk)
  );

  always_ff @(posedge sqe_clk) begin
    sqe_wr_row <= take_slot;
    sqe_wr_fields <= sqe_data[511:8];
    list_page <= seg_addr[63:12];
    list_block_next <= block_next;
    list_count <= page_count;
  end

  // the opcode byte is a constant and is not registered
  assign sqe_wr_data = {sqe_wr_fields, sqe_data[7:0]};

  clock_gate u_alloc_gate (
    .clk         (clk_div2),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (alloc_clk)
  );

  always_ff @(posedge alloc_clk) begin
    trk_alloc_kind <= seg_disabled ? SEG_KIND_ERROR : seg_kind;
    trk_alloc_status <= seg_disabled ? STATUS_QUEUE_DISABLED : seg_status;
    trk_alloc_slot <= take_slot;
    trk_alloc_tag <= seg_tag;
    trk_alloc_queue <= seg_queue;
    trk_alloc_offset <= seg_offset;
    trk_alloc_blocks <= seg_blocks;
    trk_alloc_block_count <= seg_block_count;
    // the block of the flush read, which reads that block's last dword
    trk_alloc_flush_addr <= seg_addr[63:9] + 55'(last_block);
    trk_alloc_last <= seg_last;
  end

  // cycle b: prp list row
  // entry k holds page k + 1 of the segment, so only the carry out of the low three page bits reaches the
  // upper bits. the incremented upper bits are registered with the list page, which keeps the 49-bit carry
  // out of this cycle
  always_comb begin
    logic [3:0] low_page;
    prp_data = '0;
    for (int k = 0; k < 8; k++) begin
      low_page = 4'(list_page[14:12]) + 4'(k + 1);
      if (4'(k + 1) < list_count) begin
        prp_data[64*k +: 64] = {low_page[3] ? list_block_next : list_page[63:15], low_page[2:0], 12'd0};
      end
    end
  end

  assign prp_advance = prp_pending && !core_in_reset_div2;
  assign prp_wr_valid = prp_advance;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      prp_pending <= 1'b0;
      qm_commit_valid <= 1'b0;
    end else begin
      if (sqe_advance) begin
        prp_pending <= 1'b1;
      end else if (prp_advance) begin
        prp_pending <= 1'b0;
      end
      qm_commit_valid <= prp_advance;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (prp_advance) begin
      qm_commit_queue <= prp_wr_row[7:5];
    end
  end

  clock_gate u_prp_gate (
    .clk         (clk_div2),
    .enable      (sqe_advance),
    .test_enable (scan_en),
    .gated_clk   (prp_clk)
  );

  always_ff @(posedge prp_clk) begin
    prp_wr_row <= sqe_wr_row;
    prp_wr_data <= prp_data;
  end

endmodule
