module p2p_initiator #(
  parameter int NUM_WINDOWS = 8
) (
  // fabric receive
  input  logic         fab_rx_valid,
  output logic         fab_rx_ready,
  output logic         fab_rx_np_ready,
  input  logic         fab_rx_sop,
  input  logic         fab_rx_eop,
  input  logic [127:0] fab_rx_hdr,
  input  logic [511:0] fab_rx_data,
  input  logic [15:0]  fab_rx_dwen,
  output logic         fab_rx_cr_valid,
  output logic [2:0]   fab_rx_cr_type,
  output logic [7:0]   fab_rx_cr_count,

  // fabric transmit
  output logic         fab_tx_valid,
  input  logic         fab_tx_ready,
  output logic         fab_tx_sop,
  output logic         fab_tx_eop,
  output logic [127:0] fab_tx_hdr,
  output logic [511:0] fab_tx_data,
  output logic [15:0]  fab_tx_dwen,
  input  logic         fab_tx_cr_valid,
  input  logic [2:0]   fab_tx_cr_type,
  input  logic [7:0]   fab_tx_cr_count,

  // axi4-lite slave
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [15:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [15:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // controller queues
  input  logic         ec_req_valid,
  output logic         ec_req_ready,
  input  logic [127:0] ec_req_data,
  output logic         ec_ntc_valid,
  input  logic         ec_ntc_ready,
  output logic [127:0] ec_ntc_data,

  // clock, reset and test
  input  logic         clk_core,
  input  logic         div_sync,
  input  logic         scan_clk,
  input  logic         por_n,
  input  logic         rst_core_n,
  input  logic         rst_div2_n,
  input  logic         rst_div4_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // clocks and resets
  logic clk_root;
  logic clk_div2;
  logic clk_div4;
  logic slot_even_next;
  logic por_core_rst_n;
  logic core_rst_n;
  logic div2_rst_n;
  logic div4_rst_n;
  logic core_draining;
  logic core_idle;
  logic phase_error;
  logic por_div2_rst_n;
  logic phase_error_clear;
  logic core_in_reset_div2;
  logic div2_in_reset_core;
  logic div2_in_reset_div4;
  logic div4_in_reset_div2;
  logic core_ports_open;
  logic div2_ports_open;
  logic div2_request_open;
  logic div4_ports_open;
  logic rx_idle;
  logic cpl_idle;
  logic tx_idle;

  // registers
  logic [15:0]  device_id;
  logic [63:16] aperture_base;
  logic [31:0]  timeout_tick;
  logic [2:0]   timeout_limit;
  logic [7:0]   queue_enabled;
  logic [7:0]   queue_enable_pulse;
  logic [255:0] nsid;
  logic [495:0] sq_db_addr;
  logic [495:0] cq_db_addr;
  logic [255:0] queue_status;
  logic [5:0]   count_clear;
  logic [15:0]  stale_cqe_count;
  logic [15:0]  stale_flush_count;
  logic [15:0]  rx_dropped_count;
  logic [15:0]  timeout_count;
  logic [15:0]  ur_count;
  logic [15:0]  ntc_dropped_count;

  // window programming
  logic                   win_apply_valid;
  logic [4:0]             win_apply_index;
  logic                   win_apply_enable;
  logic [51:0]            win_apply_base;
  logic [51:0]            win_apply_end;
  logic [51:0]            win_apply_trans;
  logic                   win_apply_done;
  logic                   win_apply_refused;
  logic [NUM_WINDOWS-1:0] win_enabled;

  // requests and notices on clk_div2
  logic         req_valid;
  logic         req_ready;
  logic [127:0] req_data;
  logic         ntc_valid;
  logic         ntc_ready;
  logic [127:0] ntc_data;
  logic [2:0]   ntc_lost;
  logic         tag_release_valid;
  logic [5:0]   tag_release_tag;

  // segments
  logic         seg_valid;
  logic         seg_ready;
  logic         seg_kind;
  logic [3:0]   seg_status;
  logic [5:0]   seg_tag;
  logic [2:0]   seg_queue;
  logic [63:0]  seg_addr;
  logic [39:0]  seg_lba;
  logic [6:0]   seg_blocks;
  logic [15:0]  seg_offset;
  logic [15:0]  seg_block_count;
  logic         seg_last;

  // slot allocation
  logic [7:0]   qm_alloc_ready;
  logic [39:0]  qm_alloc_index;
  logic         qm_alloc_take;
  logic [2:0]   qm_alloc_queue;
  logic         qm_commit_valid;
  logic [2:0]   qm_commit_queue;
  logic [255:0] slot_free;
  logic [255:0] slot_gen;

  logic         trk_alloc_valid;
  logic         trk_alloc_kind;
  logic [3:0]   trk_alloc_status;
  logic [7:0]   trk_alloc_slot;
  logic [5:0]   trk_alloc_tag;
  logic [2:0]   trk_alloc_queue;
  logic [15:0]  trk_alloc_offset;
  logic [6:0]   trk_alloc_blocks;
  logic [15:0]  trk_alloc_block_count;
  logic [63:9]  trk_alloc_flush_addr;
  logic         trk_alloc_last;

  // sqe and prp row writes
  logic         sqe_wr_valid;
  logic [7:0]   sqe_wr_row;
  logic [511:0] sqe_wr_data;
  logic         prp_wr_valid;
  logic [7:0]   prp_wr_row;
  logic [511:0] prp_wr_data;

  // completer
  logic         np_valid;
  logic [127:0] np_hdr;
  logic         np_slot_ok;
  logic         cpl_valid;
  logic         cpl_ready;
  logic [127:0] cpl_hdr;
  logic [511:0] cpl_data;
  logic [15:0]  cpl_dwen;

  // cqe ring and receive events
  logic         ring_rd_valid;
  logic [7:0]   ring_rd_row;
  logic [127:0] ring_rd_data;
  logic         cqe_event_valid;
  logic         cqe_event_ready;
  logic [7:0]   cqe_event_row;
  logic         cpl_event_valid;
  logic         cpl_event_ready;
  logic [9:0]   cpl_event_tag;
  logic         cpl_event_ok;
  logic         cqe_done_valid;
  logic [2:0]   cqe_done_queue;
  logic [4:0]   cqe_done_sq_head;
  logic [4:0]   cqe_done_cq_row;

  // transmit requests
  logic         flush_valid;
  logic         flush_ready;
  logic [63:2]  flush_addr;
  logic [9:0]   flush_tag;
  logic         db_valid;
  logic         db_ready;
  logic [63:2]  db_addr;
  logic [15:0]  db_value;

  assign core_idle = rx_idle && cpl_idle && tx_idle;

  // scan chains are stitched after placement
  assign scan_out = 16'd0;

  clock_reset u_clock_reset (
    .clk_core           (clk_core),
    .scan_clk           (scan_clk),
    .scan_mode          (scan_mode),
    .div_sync           (div_sync),
    .por_n              (por_n),
    .rst_core_n         (rst_core_n),
    .rst_div2_n         (rst_div2_n),
    .rst_div4_n         (rst_div4_n),
    .core_idle          (core_idle),
    .phase_error_clear  (phase_error_clear),
    .clk_root           (clk_root),
    .clk_div2           (clk_div2),
    .clk_div4           (clk_div4),
    .slot_even_next     (slot_even_next),
    .por_core_rst_n     (por_core_rst_n),
    .core_rst_n         (core_rst_n),
    .div2_rst_n         (div2_rst_n),
    .div4_rst_n         (div4_rst_n),
    .core_draining      (core_draining),
    .phase_error        (phase_error),
    .por_div2_rst_n     (por_div2_rst_n),
    .core_in_reset_div2 (core_in_reset_div2),
    .div2_in_reset_core (div2_in_reset_core),
    .div2_in_reset_div4 (div2_in_reset_div4),
    .div4_in_reset_div2 (div4_in_reset_div2),
    .core_ports_open    (core_ports_open),
    .div2_ports_open    (div2_ports_open),
    .div2_request_open  (div2_request_open),
    .div4_ports_open    (div4_ports_open)
  );

  fabric_rx u_fabric_rx (
    .clk_core           (clk_root),
    .core_rst_n         (core_rst_n),
    .por_core_rst_n     (por_core_rst_n),
    .slot_even_next     (slot_even_next),
    .core_draining      (core_draining),
    .div2_in_reset_core (div2_in_reset_core),
    .core_ports_open    (core_ports_open),
    .div2_ports_open    (div2_ports_open),
    .scan_en            (scan_en),
    .fab_rx_valid       (fab_rx_valid),
    .fab_rx_ready       (fab_rx_ready),
    .fab_rx_np_ready    (fab_rx_np_ready),
    .fab_rx_sop         (fab_rx_sop),
    .fab_rx_eop         (fab_rx_eop),
    .fab_rx_hdr         (fab_rx_hdr),
    .fab_rx_data        (fab_rx_data),
    .fab_rx_dwen        (fab_rx_dwen),
    .fab_rx_cr_valid    (fab_rx_cr_valid),
    .fab_rx_cr_type     (fab_rx_cr_type),
    .fab_rx_cr_count    (fab_rx_cr_count),
    .aperture_base      (aperture_base),
    .queue_enabled      (queue_enabled),
    .np_valid           (np_valid),
    .np_hdr             (np_hdr),
    .np_slot_ok         (np_slot_ok),
    .ring_rd_valid      (ring_rd_valid),
    .ring_rd_row        (ring_rd_row),
    .ring_rd_data       (ring_rd_data),
    .cqe_event_valid    (cqe_event_valid),
    .cqe_event_ready    (cqe_event_ready),
    .cqe_event_row      (cqe_event_row),
    .cpl_event_valid    (cpl_event_valid),
    .cpl_event_ready    (cpl_event_ready),
    .cpl_event_tag      (cpl_event_tag),
    .cpl_event_ok       (cpl_event_ok),
    .rx_dropped_count   (rx_dropped_count),
    .rx_dropped_clear   (count_clear[2]),
    .rx_idle            (rx_idle)
  );

  completer u_completer (
    .clk_core           (clk_root),
    .core_rst_n         (core_rst_n),
    .div2_in_reset_core (div2_in_reset_core),
    .slot_even_next     (slot_even_next),
    .scan_en            (scan_en),
    .device_id          (device_id),
    .aperture_base      (aperture_base),
    .np_valid           (np_valid),
    .np_hdr             (np_hdr),
    .np_slot_ok         (np_slot_ok),
    .sqe_wr_valid       (sqe_wr_valid),
    .sqe_wr_row         (sqe_wr_row),
    .sqe_wr_data        (sqe_wr_data),
    .prp_wr_valid       (prp_wr_valid),
    .prp_wr_row         (prp_wr_row),
    .prp_wr_data        (prp_wr_data),
    .cpl_valid          (cpl_valid),
    .cpl_ready          (cpl_ready),
    .cpl_hdr            (cpl_hdr),
    .cpl_data           (cpl_data),
    .cpl_dwen           (cpl_dwen),
    .ur_count           (ur_count),
    .ur_clear           (count_clear[4]),
    .cpl_idle           (cpl_idle)
  );

  fabric_tx u_fabric_tx (
    .clk_core        (clk_root),
    .core_rst_n      (core_rst_n),
    .por_core_rst_n  (por_core_rst_n),
    .core_ports_open (core_ports_open),
    .slot_even_next  (slot_even_next),
    .scan_en         (scan_en),
    .device_id       (device_id),
    .fab_tx_valid    (fab_tx_valid),
    .fab_tx_ready    (fab_tx_ready),
    .fab_tx_sop      (fab_tx_sop),
    .fab_tx_eop      (fab_tx_eop),
    .fab_tx_hdr      (fab_tx_hdr),
    .fab_tx_data     (fab_tx_data),
    .fab_tx_dwen     (fab_tx_dwen),
    .fab_tx_cr_valid (fab_tx_cr_valid),
    .fab_tx_cr_type  (fab_tx_cr_type),
    .fab_tx_cr_count (fab_tx_cr_count),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_hdr         (cpl_hdr),
    .cpl_data        (cpl_data),
    .cpl_dwen        (cpl_dwen),
    .flush_valid     (flush_valid),
    .flush_ready     (flush_ready),
    .flush_addr      (flush_addr),
    .flush_tag       (flush_tag),
    .db_valid        (db_valid),
    .db_ready        (db_ready),
    .db_addr         (db_addr),
    .db_value        (db_value),
    .tx_idle         (tx_idle)
  );

  controller_queues u_controller_queues (
    .clk_div2           (clk_div2),
    .clk_div4           (clk_div4),
    .div2_rst_n         (div2_rst_n),
    .div4_rst_n         (div4_rst_n),
    .div2_in_reset_div4 (div2_in_reset_div4),
    .div4_in_reset_div2 (div4_in_reset_div2),
    .div2_request_open  (div2_request_open),
    .div4_ports_open    (div4_ports_open),
    .scan_en            (scan_en),
    .ec_req_valid       (ec_req_valid),
    .ec_req_ready       (ec_req_ready),
    .ec_req_data        (ec_req_data),
    .ec_ntc_valid       (ec_ntc_valid),
    .ec_ntc_ready       (ec_ntc_ready),
    .ec_ntc_data        (ec_ntc_data),
    .req_valid          (req_valid),
    .req_ready          (req_ready),
    .req_data           (req_data),
    .ntc_valid          (ntc_valid),
    .ntc_ready          (ntc_ready),
    .ntc_data           (ntc_data),
    .ntc_lost           (ntc_lost)
  );

  window_translator #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_window_translator (
    .clk_div2          (clk_div2),
    .div2_rst_n        (div2_rst_n),
    .scan_en           (scan_en),
    .req_valid         (req_valid),
    .req_ready         (req_ready),
    .req_data          (req_data),
    .queue_enabled     (queue_enabled),
    .win_apply_valid   (win_apply_valid),
    .win_apply_index   (win_apply_index),
    .win_apply_enable  (win_apply_enable),
    .win_apply_base    (win_apply_base),
    .win_apply_end     (win_apply_end),
    .win_apply_trans   (win_apply_trans),
    .win_apply_done    (win_apply_done),
    .win_apply_refused (win_apply_refused),
    .win_enabled       (win_enabled),
    .tag_release_valid (tag_release_valid),
    .tag_release_tag   (tag_release_tag),
    .seg_valid         (seg_valid),
    .seg_ready         (seg_ready),
    .seg_kind          (seg_kind),
    .seg_status        (seg_status),
    .seg_tag           (seg_tag),
    .seg_queue         (seg_queue),
    .seg_addr          (seg_addr),
    .seg_lba           (seg_lba),
    .seg_blocks        (seg_blocks),
    .seg_offset        (seg_offset),
    .seg_block_count   (seg_block_count),
    .seg_last          (seg_last)
  );

  command_builder u_command_builder (
    .clk_div2              (clk_div2),
    .div2_rst_n            (div2_rst_n),
    .scan_en               (scan_en),
    .core_in_reset_div2    (core_in_reset_div2),
    .aperture_base         (aperture_base),
    .nsid                  (nsid),
    .queue_enabled         (queue_enabled),
    .seg_valid             (seg_valid),
    .seg_ready             (seg_ready),
    .seg_kind              (seg_kind),
    .seg_status            (seg_status),
    .seg_tag               (seg_tag),
    .seg_queue             (seg_queue),
    .seg_addr              (seg_addr),
    .seg_lba               (seg_lba),
    .seg_blocks            (seg_blocks),
    .seg_offset            (seg_offset),
    .seg_block_count       (seg_block_count),
    .seg_last              (seg_last),
    .qm_alloc_ready        (qm_alloc_ready),
    .qm_alloc_index        (qm_alloc_index),
    .qm_alloc_take         (qm_alloc_take),
    .qm_alloc_queue        (qm_alloc_queue),
    .qm_commit_valid       (qm_commit_valid),
    .qm_commit_queue       (qm_commit_queue),
    .slot_gen              (slot_gen),
    .sqe_wr_valid          (sqe_wr_valid),
    .sqe_wr_row            (sqe_wr_row),
    .sqe_wr_data           (sqe_wr_data),
    .prp_wr_valid          (prp_wr_valid),
    .prp_wr_row            (prp_wr_row),
    .prp_wr_data           (prp_wr_data),
    .trk_alloc_valid       (trk_alloc_valid),
    .trk_alloc_kind        (trk_alloc_kind),
    .trk_alloc_status      (trk_alloc_status),
    .trk_alloc_slot        (trk_alloc_slot),
    .trk_alloc_tag         (trk_alloc_tag),
    .trk_alloc_queue       (trk_alloc_queue),
    .trk_alloc_offset      (trk_alloc_offset),
    .trk_alloc_blocks      (trk_alloc_blocks),
    .trk_alloc_block_count (trk_alloc_block_count),
    .trk_alloc_flush_addr  (trk_alloc_flush_addr),
    .trk_alloc_last        (trk_alloc_last)
  );

  ordering_tracker u_ordering_tracker (
    .clk_div2              (clk_div2),
    .clk_core              (clk_root),
    .por_div2_rst_n        (por_div2_rst_n),
    .div2_rst_n            (div2_rst_n),
    .core_rst_n            (core_rst_n),
    .slot_even_next        (slot_even_next),
    .scan_en               (scan_en),
    .core_in_reset_div2    (core_in_reset_div2),
    .div4_in_reset_div2    (div4_in_reset_div2),
    .timeout_tick          (timeout_tick),
    .timeout_limit         (timeout_limit),
    .queue_enabled         (queue_enabled),
    .queue_enable_pulse    (queue_enable_pulse),
    .trk_alloc_valid       (trk_alloc_valid),
    .trk_alloc_kind        (trk_alloc_kind),
    .trk_alloc_status      (trk_alloc_status),
    .trk_alloc_slot        (trk_alloc_slot),
    .trk_alloc_tag         (trk_alloc_tag),
    .trk_alloc_queue       (trk_alloc_queue),
    .trk_alloc_offset      (trk_alloc_offset),
    .trk_alloc_blocks      (trk_alloc_blocks),
    .trk_alloc_block_count (trk_alloc_block_count),
    .trk_alloc_flush_addr  (trk_alloc_flush_addr),
    .trk_alloc_last        (trk_alloc_last),
    .slot_free             (slot_free),
    .slot_gen              (slot_gen),
    .ring_rd_valid         (ring_rd_valid),
    .ring_rd_row           (ring_rd_row),
    .ring_rd_data          (ring_rd_data),
    .cqe_event_valid       (cqe_event_valid),
    .cqe_event_ready       (cqe_event_ready),
    .cqe_event_row         (cqe_event_row),
    .cpl_event_valid       (cpl_event_valid),
    .cpl_event_ready       (cpl_event_ready),
    .cpl_event_tag         (cpl_event_tag),
    .cpl_event_ok          (cpl_event_ok),
    .cqe_done_valid        (cqe_done_valid),
    .cqe_done_queue        (cqe_done_queue),
    .cqe_done_sq_head      (cqe_done_sq_head),
    .cqe_done_cq_row       (cqe_done_cq_row),
    .flush_valid           (flush_valid),
    .flush_ready           (flush_ready),
    .flush_addr            (flush_addr),
    .flush_tag             (flush_tag),
    .ntc_valid             (ntc_valid),
    .ntc_ready             (ntc_ready),
    .ntc_data              (ntc_data),
    .tag_release_valid     (tag_release_valid),
    .tag_release_tag       (tag_release_tag),
    .stale_cqe_count       (stale_cqe_count),
    .stale_flush_count     (stale_flush_count),
    .timeout_count         (timeout_count),
    .ntc_dropped_count     (ntc_dropped_count),
    .ntc_lost              (ntc_lost),
    .count_clear           (count_clear)
  );

  queue_manager u_queue_manager (
    .clk_div2           (clk_div2),
    .div2_rst_n         (div2_rst_n),
    .scan_en            (scan_en),
    .core_in_reset_div2 (core_in_reset_div2),
    .queue_enabled      (queue_enabled),
    .queue_enable_pulse (queue_enable_pulse),
    .sq_db_addr         (sq_db_addr),
    .cq_db_addr         (cq_db_addr),
    .slot_free          (slot_free),
    .qm_alloc_ready     (qm_alloc_ready),
    .qm_alloc_index     (qm_alloc_index),
    .qm_alloc_take      (qm_alloc_take),
    .qm_alloc_queue     (qm_alloc_queue),
    .qm_commit_valid    (qm_commit_valid),
    .qm_commit_queue    (qm_commit_queue),
    .cqe_done_valid     (cqe_done_valid),
    .cqe_done_queue     (cqe_done_queue),
    .cqe_done_sq_head   (cqe_done_sq_head),
    .cqe_done_cq_row    (cqe_done_cq_row),
    .db_valid           (db_valid),
    .db_ready           (db_ready),
    .db_addr            (db_addr),
    .db_value           (db_value),
    .queue_status       (queue_status)
  );

  axil_regs #(
    .NUM_WINDOWS (NUM_WINDOWS)
  ) u_axil_regs (
    .clk_div2           (clk_div2),
    .por_div2_rst_n     (por_div2_rst_n),
    .div2_rst_n         (div2_rst_n),
    .div2_ports_open    (div2_ports_open),
    .scan_en            (scan_en),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_awaddr        (axil_awaddr),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_bresp         (axil_bresp),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_araddr        (axil_araddr),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .device_id          (device_id),
    .aperture_base      (aperture_base),
    .timeout_tick       (timeout_tick),
    .timeout_limit      (timeout_limit),
    .queue_enabled      (queue_enabled),
    .queue_enable_pulse (queue_enable_pulse),
    .nsid               (nsid),
    .sq_db_addr         (sq_db_addr),
    .cq_db_addr         (cq_db_addr),
    .queue_status       (queue_status),
    .win_apply_valid    (win_apply_valid),
    .win_apply_index    (win_apply_index),
    .win_apply_enable   (win_apply_enable),
    .win_apply_base     (win_apply_base),
    .win_apply_end      (win_apply_end),
    .win_apply_trans    (win_apply_trans),
    .win_apply_done     (win_apply_done),
    .win_apply_refused  (win_apply_refused),
    .win_enabled        (win_enabled),
    .phase_error        (phase_error),
    .phase_error_clear  (phase_error_clear),
    .core_in_reset_div2 (core_in_reset_div2),
    .div4_in_reset_div2 (div4_in_reset_div2),
    .stale_cqe_count    (stale_cqe_count),
    .stale_flush_count  (stale_flush_count),
    .rx_dropped_count   (rx_dropped_count),
    .timeout_count      (timeout_count),
    .ur_count           (ur_count),
    .ntc_dropped_count  (ntc_dropped_count),
    .count_clear        (count_clear)
  );

endmodule
