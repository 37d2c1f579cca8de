module window_translator
  import p2p_pkg::*;
#(
  parameter int NUM_WINDOWS = 16
) (
  input  logic                   clk_div2,
  input  logic                   div2_rst_n,
  input  logic                   scan_en,
  input  logic                   req_valid,
  output logic                   req_ready,
  input  logic [127:0]           req_data,
  input  logic [7:0]             queue_enabled,
  input  logic                   win_apply_valid,
  input  logic [4:0]             win_apply_index,
  input  logic                   win_apply_enable,
  input  logic [51:0]            win_apply_base,
  input  logic [51:0]            win_apply_end,
  input  logic [51:0]            win_apply_trans,
  output logic                   win_apply_done,
  output logic                   win_apply_refused,
  output logic [NUM_WINDOWS-1:0] win_enabled,
  input  logic                   tag_release_valid,
  input  logic [5:0]             tag_release_tag,
  output logic                   seg_valid,
  input  logic                   seg_ready,
  output logic                   seg_kind,
  output logic [3:0]             seg_status,
  output logic [5:0]             seg_tag,
  output logic [2:0]             seg_queue,
  output logic [63:0]            seg_addr,
  output logic [39:0]            seg_lba,
  output logic [6:0]             seg_blocks,
  output logic [15:0]            seg_offset,
  output logic [15:0]            seg_block_count,
  output logic                   seg_last
);

  // window registers
  logic [NUM_WINDOWS-1:0] window_enable;
  logic [NUM_WINDOWS-1:0] window_write;
  logic [NUM_WINDOWS-1:0] window_clk;
  logic [63:12]           window_base [NUM_WINDOWS];
  logic [63:12]           window_end [NUM_WINDOWS];
  logic [63:12]           window_offset [NUM_WINDOWS];
  logic [63:12]           apply_offset;

  // apply sequencer
  logic         apply_busy;
  logic         apply_start;
  logic         apply_disable;
  logic         apply_empty;
  logic         apply_commit;
  logic         apply_finish;
  logic         apply_conflict;
  logic [4:0]   scan_index;
  logic         scan_enable;
  logic [63:12] scan_base;
  logic [63:12] scan_end;
  logic         probe_valid;
  logic         probe_enable;
  logic [4:0]   probe_index;
  logic [63:12] probe_base;
  logic [63:12] probe_end;
  logic         probe_overlap;

  // request fields
  logic [63:0] request_addr;
  logic [38:0] request_lba;
  logic [15:0] request_blocks;
  logic [2:0]  request_queue;
  logic [5:0]  request_tag;
  logic        request_take;
  logic [3:0]  entry_status;
  logic [63:0] tag_claimed;
  logic        request_clk;

  // walk state
  logic        walk_active;
  logic        walk_first;
  logic [3:0]  walk_status;
  logic [63:9] walk_addr;
  logic [64:9] walk_end;
  logic [24:9] walk_start;
  logic [38:0] walk_lba;
  logic [15:0] walk_count;
  logic [5:0]  walk_tag;
  logic [2:0]  walk_queue;
  logic        walk_disabled;

  // walk step
  logic [NUM_WINDOWS-1:0] window_match;
  logic [NUM_WINDOWS-1:0] end_in_block;
  logic [NUM_WINDOWS-1:0] end_before_request;
  logic [NUM_WINDOWS-1:0] pick_end;
  logic [NUM_WINDOWS-1:0] pick_request;
  logic [64:15]           block_next;
  logic                   request_in_block;
  logic                   window_hit;
  logic [63:12]           selected_end;
  logic [63:12]           selected_offset;
  logic                   selected_pick_end;
  logic                   selected_pick_request;
  logic [63:9]            walk_next;
  logic                   walk_error;
  logic                   walk_emit;
  logic                   walk_stop;
  logic [3:0]             walk_item_status;

  // second stage
  logic         output_free;
  logic         stage_free;
  logic         stage_advance;
  logic         stage_valid;
  logic         stage_kind;
  logic [3:0]   stage_status;
  logic         stage_last;
  logic [63:9]  stage_addr;
  logic [15:9]  stage_next;
  logic [63:12] stage_offset;
  logic         stage_clk;
  logic [6:0]   stage_blocks;
  logic [15:0]  stage_block_offset;
  logic         output_clk;

  assign win_enabled = window_enable;

  // window apply
  assign apply_start = win_apply_valid && !apply_busy;
  assign apply_disable = apply_start && !win_apply_enable;
  assign apply_empty = win_apply_end <= win_apply_base;
  assign apply_finish = apply_busy && scan_index == 5'(NUM_WINDOWS) && !probe_valid;
  assign apply_commit = apply_finish && !apply_conflict;
  assign apply_offset = win_apply_trans - win_apply_base;
  assign probe_overlap = probe_valid && probe_enable && probe_index != win_apply_index && win_apply_base < probe_end && probe_base < win_apply_end;

  always_comb begin
    scan_enable = 1'b0;
    scan_base = '0;
    scan_end = '0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (scan_index == 5'(w)) begin
        scan_enable = window_enable[w];
        scan_base = window_base[w];
        scan_end = window_end[w];
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      apply_busy <= 1'b0;
      apply_conflict <= 1'b0;
      scan_index <= '0;
      probe_valid <= 1'b0;
      win_apply_done <= 1'b0;
      win_apply_refused <= 1'b0;
    end else begin
      win_apply_done <= 1'b0;
      win_apply_refused <= 1'b0;
      if (apply_start) begin
        if (!win_apply_enable || apply_empty) begin
          win_apply_done <= 1'b1;
          win_apply_refused <= win_apply_enable;
        end else begin
          apply_busy <= 1'b1;
          apply_conflict <= 1'b0;
          scan_index <= '0;
          probe_valid <= 1'b0;
        end
      end else if (apply_busy) begin
        probe_valid <= scan_index != 5'(NUM_WINDOWS);
        if (scan_index != 5'(NUM_WINDOWS)) begin
          scan_index <= scan_index + 5'd1;
        end
        if (probe_overlap) begin
          apply_conflict <= 1'b1;
        end
        if (apply_finish) begin
          apply_busy <= 1'b0;
          win_apply_done <= 1'b1;
          win_apply_refused <= apply_conflict;
        end
      end
    end
  end

  always_ff @(posedge clk_div2) begin
    probe_enable <= scan_enable;
    probe_index <= scan_index;
    probe_base <= scan_base;
    probe_end <= scan_end;
  end

  for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
    logic [63:12] base_value;
    logic [63:12] end_value;
    logic [63:12] offset_value;

    assign window_write[w] = apply_commit && win_apply_index == 5'(w);

    clock_gate u_window_gate (
      .clk         (clk_div2),
      .enable      (window_write[w]),
      .test_enable (scan_en),
      .gated_clk   (window_clk[w])
    );

    always_ff @(posedge window_clk[w]) begin
      base_value <= win_apply_base;
      end_value <= win_apply_end;
      offset_value <= apply_offset;
    end

    assign window_base[w] = base_value;
    assign window_end[w] = end_value;
    assign window_offset[w] = offset_value;

    always_ff @(posedge clk_div2) begin
      if (!div2_rst_n) begin
        window_enable[w] <= 1'b0;
      end else if (window_write[w]) begin
        window_enable[w] <= 1'b1;
      end else if (apply_disable && win_apply_index == 5'(w)) begin
        window_enable[w] <= 1'b0;
      end
    end

    // match and own limit, in parallel for every window
    assign window_match[w] = window_enable[w] && walk_addr[63:12] >= window_base[w] && walk_addr[63:12] < window_end[w];
    assign end_in_block[w] = window_end[w][63:15] == walk_addr[63:15];
    assign end_before_request[w] = {1'b0, window_end[w], 3'b000} < walk_end;
    assign pick_end[w] = end_in_block[w] && end_before_request[w];
    assign pick_request[w] = end_in_block[w] ? !end_before_request[w] : request_in_block;
  end

  // request entry
  assign request_addr = req_data[63:0];
  assign request_lba = req_data[102:64];
  assign request_blocks = req_data[118:103];
  assign request_queue = req_data[121:119];
  assign request_tag = req_data[127:122];
  assign request_take = req_valid && req_ready;
  assign req_ready = div2_rst_n && !walk_active && stage_free;

  always_comb begin
    if (tag_claimed[request_tag]) begin
      entry_status = STATUS_TAG_BUSY;
    end else if (request_addr[8:0] != '0) begin
      entry_status = STATUS_MISALIGNED;
    end else if (request_blocks == '0) begin
      entry_status = STATUS_ZERO_LENGTH;
    end else if (!queue_enabled[request_queue]) begin
      entry_status = STATUS_QUEUE_DISABLED;
    end else begin
      entry_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      tag_claimed <= '0;
    end else begin
      if (tag_release_valid) begin
        tag_claimed[tag_release_tag] <= 1'b0;
      end
      if (request_take && entry_status != STATUS_TAG_BUSY) begin
        tag_claimed[request_tag] <= 1'b1;
      end
    end
  end

  clock_gate u_request_gate (
    .clk         (clk_div2),
    .enable      (request_take),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    walk_end <= {1'b0, request_addr[63:9]} + 56'(request_blocks);
    walk_start <= request_addr[24:9];
    walk_lba <= request_lba;
    walk_count <= request_blocks;
    walk_tag <= request_tag;
    walk_queue <= request_queue;
  end

  // walk loop
  // the next address is a pure select of values computed before the one-hot select, so that the loop closes in
  // one clk_div2 cycle
  assign block_next = {1'b0, walk_addr[63:15]} + 50'd1;
  assign request_in_block = walk_end[64:15] == {1'b0, walk_addr[63:15]} || (walk_end[64:15] == block_next && walk_end[14:9] == '0);
  assign window_hit = window_match != '0;

  // enabled windows never overlap, because every enable is checked against all enabled windows and a disable
  // takes effect at once, so the match vector is already the one-hot select of the lowest-numbered match
  always_comb begin
    selected_end = '0;
    selected_offset = '0;
    selected_pick_end = 1'b0;
    selected_pick_request = 1'b0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      selected_end = selected_end | ({52{window_match[w]}} & window_end[w]);
      selected_offset = selected_offset | ({52{window_match[w]}} & window_offset[w]);
      selected_pick_end = selected_pick_end | (window_match[w] & pick_end[w]);
      selected_pick_request = selected_pick_request | (window_match[w] & pick_request[w]);
    end
  end

  always_comb begin
    if (selected_pick_request) begin
      walk_next = walk_end[63:9];
    end else if (selected_pick_end) begin
      walk_next = {selected_end, 3'b000};
    end else begin
      walk_next = {block_next[63:15], 6'b000000};
    end
  end

  assign walk_error = walk_status != STATUS_OK || walk_disabled || !window_hit;
  assign walk_emit = walk_active && stage_free;
  assign walk_stop = walk_error || selected_pick_request;

  always_comb begin
    if (walk_status != STATUS_OK) begin
      walk_item_status = walk_status;
    end else if (walk_disabled) begin
      walk_item_status = STATUS_QUEUE_DISABLED;
    end else if (!window_hit && walk_first) begin
      walk_item_status = STATUS_WINDOW_MISS;
    end else if (!window_hit) begin
      walk_item_status = STATUS_WINDOW_MISS_MIDWAY;
    end else begin
      walk_item_status = STATUS_OK;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      walk_active <= 1'b0;
      walk_first <= 1'b0;
      walk_status <= STATUS_OK;
    end else if (request_take) begin
      walk_active <= 1'b1;
      walk_first <= 1'b1;
      walk_status <= entry_status;
    end else if (walk_emit) begin
      walk_first <= 1'b0;
      if (walk_stop) begin
        walk_active <= 1'b0;
      end
    end
  end

  // queue disable, registered for timing. the entry check covers the first cycle of a walk
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n || request_take) begin
      walk_disabled <= 1'b0;
    end else begin
      walk_disabled <= !queue_enabled[walk_queue];
    end
  end

  always_ff @(posedge clk_div2) begin
    if (request_take) begin
      walk_addr <= request_addr[63:9];
    end else if (walk_emit) begin
      walk_addr <= walk_next;
    end
  end

  // stage register
  assign output_free = !seg_valid || seg_ready;
  assign stage_free = !stage_valid || output_free;
  assign stage_advance = stage_valid && output_free;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      stage_valid <= 1'b0;
    end else if (walk_emit) begin
      stage_valid <= 1'b1;
    end else if (output_free) begin
      stage_valid <= 1'b0;
    end
  end

  clock_gate u_stage_gate (
    .clk         (clk_div2),
    .enable      (walk_emit),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_kind <= walk_error ? SEG_KIND_ERROR : SEG_KIND_SEGMENT;
    stage_status <= walk_item_status;
    stage_last <= walk_stop;
    stage_addr <= walk_addr;
    stage_next <= walk_next[15:9];
    stage_offset <= selected_offset;
  end

  // translation, block count and lba
  assign stage_blocks = stage_next - stage_addr[15:9];
  assign stage_block_offset = stage_addr[24:9] - walk_start;

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      seg_valid <= 1'b0;
    end else if (stage_advance) begin
      seg_valid <= 1'b1;
    end else if (seg_ready) begin
      seg_valid <= 1'b0;
    end
  end

  clock_gate u_output_gate (
    .clk         (clk_div2),
    .enable      (stage_advance),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    seg_kind <= stage_kind;
    seg_status <= stage_status;
    seg_tag <= walk_tag;
    seg_queue <= walk_queue;
    seg_addr <= {stage_addr[63:12] + stage_offset, stage_addr[11:9], 9'd0};
    seg_lba <= 40'(walk_lba) + 40'(stage_block_offset);
    seg_blocks <= stage_kind == SEG_KIND_ERROR ? 7'd0 : stage_blocks;
    seg_offset <= stage_block_offset;
    seg_block_count <= walk_count;
    seg_last <= stage_last;
  end

endmodule
