module queue_manager (
  input  logic         clk_div2,
  input  logic         div2_rst_n,
  input  logic         scan_en,
  input  logic         core_in_reset_div2,
  input  logic [7:0]   queue_enabled,
  input  logic [7:0]   queue_enable_pulse,
  input  logic [495:0] sq_db_addr,
  input  logic [495:0] cq_db_addr,
  input  logic [255:0] slot_free,
  output logic [7:0]   qm_alloc_ready,
  output logic [39:0]  qm_alloc_index,
  input  logic         qm_alloc_take,
  input  logic [2:0]   qm_alloc_queue,
  input  logic         qm_commit_valid,
  input  logic [2:0]   qm_commit_queue,
  input  logic         cqe_done_valid,
  input  logic [2:0]   cqe_done_queue,
  input  logic [4:0]   cqe_done_sq_head,
  input  logic [4:0]   cqe_done_cq_row,
  output logic         db_valid,
  input  logic         db_ready,
  output logic [63:2]  db_addr,
  output logic [15:0]  db_value,
  output logic [255:0] queue_status
);

  // queue table
  logic [4:0] sq_alloc [8];
  logic [4:0] sq_tail [8];
  logic [4:0] sq_head [8];
  logic [4:0] cq_head [8];
  logic [7:0] cq_phase;
  logic [7:0] queue_take;
  logic [7:0] queue_commit;
  logic [7:0] queue_done;
  logic [7:0] queue_update;
  logic [7:0] queue_clk;
  logic [7:0] ready_next;

  // doorbells
  // request index is 2 * queue + kind, kind 0 for the sq tail and 1 for the cq head
  logic [7:0]  sq_db_pending;
  logic [7:0]  cq_db_pending;
  logic [15:0] db_request;
  logic [15:0] db_request_upper;
  logic [3:0]  db_pointer;
  logic        db_pending;
  logic [3:0]  db_pick;
  logic        db_found;
  logic        db_issue;
  logic [15:0] db_issue_mask;
  logic [2:0]  db_queue;

  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic [4:0] alloc_value;
    logic [4:0] tail_value;
    logic [4:0] head_value;
    logic [4:0] cq_head_value;
    logic       phase_value;

    assign queue_take[q] = qm_alloc_take && qm_alloc_queue == 3'(q);
    assign queue_commit[q] = qm_commit_valid && qm_commit_queue == 3'(q);
    assign queue_done[q] = cqe_done_valid && cqe_done_queue == 3'(q);
    assign queue_update[q] = !div2_rst_n || queue_enable_pulse[q] || queue_take[q] || queue_commit[q] || queue_done[q];

    clock_gate u_queue_gate (
      .clk         (clk_div2),
      .enable      (queue_update[q]),
      .test_enable (scan_en),
      .gated_clk   (queue_clk[q])
    );

    always_ff @(posedge queue_clk[q]) begin
      if (!div2_rst_n || queue_enable_pulse[q]) begin
        alloc_value <= '0;
        tail_value <= '0;
        head_value <= '0;
        cq_head_value <= '0;
        phase_value <= 1'b1;
      end else begin
        if (queue_take[q]) begin
          alloc_value <= alloc_value + 5'd1;
        end
        if (queue_commit[q]) begin
          tail_value <= tail_value + 5'd1;
        end
        if (queue_done[q]) begin
          head_value <= cqe_done_sq_head;
          cq_head_value <= cqe_done_cq_row + 5'd1;
          if (cqe_done_cq_row == 5'd31) begin
            phase_value <= !phase_value;
          end
        end
      end
    end

    assign sq_alloc[q] = alloc_value;
    assign sq_tail[q] = tail_value;
    assign sq_head[q] = head_value;
    assign cq_head[q] = cq_head_value;
    assign cq_phase[q] = phase_value;

    // allocation readiness
    // a take or a queue reset clears the registered ready for one cycle, so that it never reflects a pointer
    // that has already moved
    assign ready_next[q] = queue_enabled[q] && slot_free[{3'(q), sq_alloc[q]}] && sq_alloc[q] + 5'd1 != sq_head[q] && !queue_take[q] && !queue_enable_pulse[q];
    assign qm_alloc_index[5*q +: 5] = sq_alloc[q];
    assign queue_status[32*q +: 32] = {7'd0, cq_phase[q], 3'd0, cq_head[q], 3'd0, sq_head[q], 3'd0, sq_tail[q]};

    always_ff @(posedge clk_div2) begin
      if (!div2_rst_n) begin
        sq_db_pending[q] <= 1'b0;
        cq_db_pending[q] <= 1'b0;
      end else if (queue_enable_pulse[q]) begin
        sq_db_pending[q] <= 1'b0;
        cq_db_pending[q] <= 1'b0;
      end else begin
        if (queue_commit[q]) begin
          sq_db_pending[q] <= 1'b1;
        end else if (db_issue_mask[2*q]) begin
          sq_db_pending[q] <= 1'b0;
        end
        if (queue_done[q]) begin
          cq_db_pending[q] <= 1'b1;
        end else if (db_issue_mask[2*q+1]) begin
          cq_db_pending[q] <= 1'b0;
        end
      end
    end

    assign db_request[2*q] = sq_db_pending[q] && queue_enabled[q];
    assign db_request[2*q+1] = cq_db_pending[q] && queue_enabled[q];
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      qm_alloc_ready <= '0;
    end else begin
      qm_alloc_ready <= ready_next;
    end
  end

  // round robin pick, starting at the request after the last one issued
  assign db_request_upper = db_request & ~((16'd1 << db_pointer) - 16'd1);

  always_comb begin
    db_found = 1'b0;
    db_pick = '0;
    for (int i = 15; i >= 0; i--) begin
      if (db_request[i]) begin
        db_found = 1'b1;
        db_pick = 4'(i);
      end
    end
    for (int i = 15; i >= 0; i--) begin
      if (db_request_upper[i]) begin
        db_pick = 4'(i);
      end
    end
  end

  // one doorbell outstanding, held until ready is seen
  assign db_issue = db_found && (!db_pending || db_ready) && !core_in_reset_div2;
  assign db_issue_mask = db_issue ? 16'd1 << db_pick : 16'd0;
  assign db_queue = db_pick[3:1];

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      db_pending <= 1'b0;
      db_pointer <= '0;
    end else if (db_issue) begin
      db_pending <= 1'b1;
      db_pointer <= db_pick + 4'd1;
    end else if (db_ready) begin
      db_pending <= 1'b0;
    end
  end

  // fabric_tx takes a request in the middle of a clk_div2 cycle, so none is offered in the cycle that ends at the
  // reset's edge, where it would be sent for a queue that the reset has disabled. none is offered while the core
  // is in reset either, where fabric_tx could take it at an edge that also clears db_ready, and the request
  // would be offered again after the reset as well as sent from its hold register
  assign db_valid = db_pending && div2_rst_n && !core_in_reset_div2;

  always_ff @(posedge clk_div2) begin
    if (db_issue) begin
      if (db_pick[0]) begin
        db_addr <= cq_db_addr[62*db_queue +: 62];
        db_value <= {11'd0, cq_head[db_queue]};
      end else begin
        db_addr <= sq_db_addr[62*db_queue +: 62];
        db_value <= {11'd0, sq_tail[db_queue]};
      end
    end
  end

endmodule
