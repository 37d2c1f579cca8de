module fabric_tx
  import p2p_pkg::*;
(
  input  logic clk_core,
  input  logic core_rst_n,
  input  logic por_core_rst_n,
  input  logic core_ports_open,
  input  logic slot_even_next,
  input  logic scan_en,
  input  logic [15:0] device_id,
  output logic fab_tx_valid,
  input  logic fab_tx_ready,
  output logic fab_tx_sop,
  output logic fab_tx_eop,
  output logic [127:0] fab_tx_hdr,
  output logic [511:0] fab_tx_data,
  output logic [15:0] fab_tx_dwen,
  input  logic fab_tx_cr_valid,
  input  logic [2:0] fab_tx_cr_type,
  input  logic [7:0] fab_tx_cr_count,
  input  logic cpl_valid,
  output logic cpl_ready,
  input  logic [127:0] cpl_hdr,
  input  logic [511:0] cpl_data,
  input  logic [15:0] cpl_dwen,
  input  logic flush_valid,
  output logic flush_ready,
  input  logic [63:2] flush_addr,
  input  logic [9:0] flush_tag,
  input  logic db_valid,
  output logic db_ready,
  input  logic [63:2] db_addr,
  input  logic [15:0] db_value,
  output logic tx_idle
);

  logic         even_edge_next;

  logic         flush_hold_valid;
  logic         flush_hold_long;
  logic [63:2]  flush_hold_addr;
  logic [9:0]   flush_hold_tag;
  logic [15:0]  flush_hold_requester;
  logic         flush_hold_load;
  logic         flush_hold_clock;

  logic         db_hold_valid;
  logic         db_hold_long;
  logic [63:2]  db_hold_addr;
  logic [15:0]  db_hold_value;
  logic [15:0]  db_hold_requester;
  logic         db_hold_load;
  logic         db_hold_clock;

  logic         grant_ph;
  logic         grant_pd;
  logic         grant_nph;
  logic         grant_cplh;
  logic         grant_cpld;
  logic [7:0]   grant_count;
  logic         grant_some;

  logic [11:0]  credit_ph;
  logic [11:0]  credit_pd;
  logic [11:0]  credit_nph;
  logic [11:0]  credit_cplh;
  logic [11:0]  credit_cpld;
  logic [11:0]  next_ph;
  logic [11:0]  next_pd;
  logic [11:0]  next_nph;
  logic [11:0]  next_cplh;
  logic [11:0]  next_cpld;
  logic         ph_available;
  logic         pd_available;
  logic         nph_available;
  logic         cplh_available;
  logic [4:1]   cpld_available;
  logic [2:0]   cpld_held;
  logic [2:0]   cpld_granted;
  logic [2:0]   cpld_needed;
  logic [3:0]   cpld_have;
  logic [2:0]   cpld_short;
  logic         port_cplh;
  logic         port_cpld;
  logic         cpl_taken;
  logic         flush_taken;
  logic         db_taken;
  logic         cpl_open;
  logic         cplh_held;
  logic         cpld_held_enough;
  logic         nph_enough;
  logic         ph_enough;
  logic         pd_enough;

  logic         cpl_has_data;
  logic [2:0]   cpl_data_credits;
  logic         cpl_eligible;
  logic         port_cpl_type;
  logic         cpl_ready_now;
  logic         cpl_first;
  logic         flush_eligible;
  logic         db_eligible;
  logic         select_cpl;
  logic         select_flush;
  logic         select_db;
  logic         db_first;
  logic         transmit_free;
  logic         transmit_fill;
  logic         transmit_load;
  logic         transmit_clock;

  logic [127:0] flush_hdr;
  logic [127:0] db_hdr;
  logic [127:0] transmit_hdr;
  logic [511:0] transmit_data;
  logic [15:0]  transmit_dwen;

  logic [1:0]   held_kind;
  logic [2:0]   held_cpld;
  logic         transmit_valid;
  logic         transmit_loaded;
  logic         refund;
  logic         refund_held;

  // local phase copy
  always_ff @(posedge clk_core) begin
    even_edge_next <= !slot_even_next;
  end

  // flush and doorbell requests from clk_div2
  // a request is taken only at an odd edge and ready changes only at even edges, so each clk_div2 transfer
  // is seen exactly once
  assign flush_hold_load = !even_edge_next && flush_valid && flush_ready;
  assign db_hold_load = !even_edge_next && db_valid && db_ready;

  clock_gate u_flush_hold_gate (
    .clk         (clk_core),
    .enable      (flush_hold_load),
    .test_enable (scan_en),
    .gated_clk   (flush_hold_clock)
  );

  // each held request keeps the requester ID of the cycle in which it is taken, so that a clk_div2 reset that
  // clears DEVICE_ID while it waits does not change the ID that it carries
  always_ff @(posedge flush_hold_clock) begin
    flush_hold_addr <= flush_addr;
    flush_hold_tag <= flush_tag;
    flush_hold_requester <= device_id;
    flush_hold_long <= flush_addr[63:32] != 32'd0;
  end

  clock_gate u_db_hold_gate (
    .clk         (clk_core),
    .enable      (db_hold_load),
    .test_enable (scan_en),
    .gated_clk   (db_hold_clock)
  );

  always_ff @(posedge db_hold_clock) begin
    db_hold_addr <= db_addr;
    db_hold_value <= db_value;
    db_hold_requester <= device_id;
    db_hold_long <= db_addr[63:32] != 32'd0;
  end

  // the held requests survive a core reset: one taken in the cycle that starts the reset is already counted
  // as sent by the tracker, so it goes out after the reset instead of being lost
  always_ff @(posedge clk_core) begin
    if (!por_core_rst_n) begin
      flush_hold_valid <= 1'b0;
      db_hold_valid <= 1'b0;
    end else begin
      if (flush_hold_load) begin
        flush_hold_valid <= 1'b1;
      end else if (transmit_load && select_flush) begin
        flush_hold_valid <= 1'b0;
      end
      if (db_hold_load) begin
        db_hold_valid <= 1'b1;
      end else if (transmit_load && select_db) begin
        db_hold_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      flush_ready <= 1'b0;
      db_ready <= 1'b0;
    end else begin
      if (even_edge_next) begin
        flush_ready <= !flush_hold_valid || (transmit_load && select_flush);
        db_ready <= !db_hold_valid || (transmit_load && select_db);
      end
    end
  end

  // credit grants, registered at the port
  always_ff @(posedge clk_core) begin
    if (!por_core_rst_n) begin
      grant_ph <= 1'b0;
      grant_pd <= 1'b0;
      grant_nph <= 1'b0;
      grant_cplh <= 1'b0;
      grant_cpld <= 1'b0;
    end else begin
      grant_ph <= fab_tx_cr_valid && fab_tx_cr_type == CREDIT_PH;
      grant_pd <= fab_tx_cr_valid && fab_tx_cr_type == CREDIT_PD;
      grant_nph <= fab_tx_cr_valid && fab_tx_cr_type == CREDIT_NPH;
      grant_cplh <= fab_tx_cr_valid && fab_tx_cr_type == CREDIT_CPLH;
      grant_cpld <= fab_tx_cr_valid && fab_tx_cr_type == CREDIT_CPLD;
    end
    grant_count <= fab_tx_cr_count;
  end

  assign grant_some = grant_count != 8'd0;

  // arbitration
  // the counters and available flags include the grants and loads up to the edge before the last one, and
  // the grant registered at the last edge is added here. a tlp loaded at the last edge is not counted yet,
  // which is safe because its source stays empty for a cycle after each load, and the mask keeps it so
  assign cpl_has_data = cpl_hdr[30];
  assign cpl_data_credits = cpl_hdr[4:2] + {2'b00, cpl_hdr[1:0] != 2'b00};
  assign cpld_needed = cpl_data_credits == 3'd0 || cpl_data_credits > 3'd4 ? 3'd4 : cpl_data_credits;

  always_comb begin
    if (cpld_available[4]) begin
      cpld_held = 3'd4;
    end else if (cpld_available[3]) begin
      cpld_held = 3'd3;
    end else if (cpld_available[2]) begin
      cpld_held = 3'd2;
    end else if (cpld_available[1]) begin
      cpld_held = 3'd1;
    end else begin
      cpld_held = 3'd0;
    end

    if (!grant_cpld) begin
      cpld_granted = 3'd0;
    end else if (grant_count[7:2] != 6'd0) begin
      cpld_granted = 3'd4;
    end else begin
      cpld_granted = {1'b0, grant_count[1:0]};
    end
  end

  assign cpl_taken = transmit_loaded && held_kind == 2'b00;
  assign flush_taken = transmit_loaded && held_kind == 2'b01;
  assign db_taken = transmit_loaded && held_kind == 2'b10;

  // a completion may also use the completion credits granted at the port in this very cycle. the read latency
  // bound counts credits as held from the edge at which the switch grants them, and a completion that waits
  // for them loses the even slot of the read behind it. only a compare against the registered shortfall
  // follows the port
  assign cpld_have = {1'b0, cpld_held} + {1'b0, cpld_granted};
  assign cpld_short = cpld_have >= {1'b0, cpld_needed} ? 3'd0 : 3'(cpld_needed - cpld_have[2:0]);

  assign port_cplh = fab_tx_cr_valid && fab_tx_cr_type == CREDIT_CPLH && fab_tx_cr_count != 8'd0;
  assign port_cpld = fab_tx_cr_valid
                  && fab_tx_cr_type == CREDIT_CPLD
                  && (fab_tx_cr_count[7:2] != 6'd0 || (!cpld_short[2] && fab_tx_cr_count[1:0] >= cpld_short[1:0]));

  assign cpl_open = cpl_valid && !cpl_taken;
  assign cplh_held = cplh_available || (grant_cplh && grant_some);
  assign cpld_held_enough = !cpl_has_data || cpld_short == 3'd0;
  assign nph_enough = !flush_taken && (nph_available || (grant_nph && grant_some));
  assign ph_enough = !db_taken && (ph_available || (grant_ph && grant_some));
  assign pd_enough = !db_taken && (pd_available || (grant_pd && grant_some));

  // one grant a cycle, so the port completes at most one of the two credit types
  assign cpl_eligible = cpl_open
                     && ((cplh_held && (cpld_held_enough || port_cpld)) || (cpld_held_enough && port_cplh));
  assign flush_eligible = flush_hold_valid && nph_enough;
  assign db_eligible = db_hold_valid && ph_enough && pd_enough;

  // the transmit register is filled from registered state and the grant's type alone. an open completion is
  // chosen when its held credits suffice, when the port grants completion credits in this cycle, or when no
  // flush read or doorbell could go instead, and it is then sent only if its credits are complete; otherwise it
  // is filled again at the next edge. the grant's count thus meets only the valid flag and the completer's
  // ready, and never the 656-bit select or the clock gate
  assign port_cpl_type = fab_tx_cr_valid && (fab_tx_cr_type == CREDIT_CPLH || fab_tx_cr_type == CREDIT_CPLD);
  assign cpl_ready_now = cpl_open && cplh_held && cpld_held_enough;
  assign cpl_first = cpl_open && (cpl_ready_now || port_cpl_type || !(flush_eligible || db_eligible));

  assign select_cpl = cpl_first && cpl_eligible;
  assign select_flush = !cpl_first && flush_eligible;
  assign select_db = !cpl_first && !flush_eligible && db_eligible;
  assign db_first = !flush_eligible && db_eligible;

  // fab_tx_ready reaches only the fill and load enables
  assign transmit_free = !transmit_valid || fab_tx_ready;
  assign transmit_fill = core_ports_open && transmit_free && (cpl_open || flush_eligible || db_eligible);
  assign transmit_load = core_ports_open && transmit_free && (select_cpl || select_flush || select_db);
  assign cpl_ready = core_ports_open && transmit_free && select_cpl;

  // flush read and doorbell headers
  // an address below 4 GiB takes the 3DW form
  always_comb begin
    flush_hdr = '0;
    flush_hdr[31:29] = flush_hold_long ? FMT_4DW_NO_DATA : FMT_3DW_NO_DATA;
    flush_hdr[28:24] = TYPE_MEMORY;
    flush_hdr[23] = flush_hold_tag[9];
    flush_hdr[19] = flush_hold_tag[8];
    flush_hdr[9:0] = 10'd1;
    flush_hdr[63:48] = flush_hold_requester;
    flush_hdr[47:40] = flush_hold_tag[7:0];
    flush_hdr[35:32] = 4'hF;
    if (flush_hold_long) begin
      flush_hdr[95:64] = flush_hold_addr[63:32];
      flush_hdr[127:96] = {flush_hold_addr[31:2], 2'b00};
    end else begin
      flush_hdr[95:64] = {flush_hold_addr[31:2], 2'b00};
    end
  end

  always_comb begin
    db_hdr = '0;
    db_hdr[31:29] = db_hold_long ? FMT_4DW_DATA : FMT_3DW_DATA;
    db_hdr[28:24] = TYPE_MEMORY;
    db_hdr[9:0] = 10'd1;
    db_hdr[63:48] = db_hold_requester;
    db_hdr[35:32] = 4'hF;
    if (db_hold_long) begin
      db_hdr[95:64] = db_hold_addr[63:32];
      db_hdr[127:96] = {db_hold_addr[31:2], 2'b00};
    end else begin
      db_hdr[95:64] = {db_hold_addr[31:2], 2'b00};
    end
  end

  // transmit register
  always_comb begin
    for (int k = 0; k < 16; k++) begin
      if (cpl_first) begin
        transmit_data[32*k +: 32] = cpl_data[32*k +: 32];
        transmit_dwen[k] = cpl_dwen[k];
      end else if (db_first && db_hold_addr[5:2] == 4'(k)) begin
        transmit_data[32*k +: 32] = {16'd0, db_hold_value};
        transmit_dwen[k] = 1'b1;
      end else begin
        transmit_data[32*k +: 32] = 32'd0;
        transmit_dwen[k] = 1'b0;
      end
    end
  end

  assign transmit_hdr = cpl_first ? cpl_hdr : (flush_eligible ? flush_hdr : db_hdr);

  clock_gate u_transmit_gate (
    .clk         (clk_core),
    .enable      (transmit_fill),
    .test_enable (scan_en),
    .gated_clk   (transmit_clock)
  );

  always_ff @(posedge transmit_clock) begin
    fab_tx_hdr <= transmit_hdr;
    fab_tx_data <= transmit_data;
    fab_tx_dwen <= transmit_dwen;
    held_kind <= {!cpl_first && !flush_eligible, !cpl_first && flush_eligible};
    held_cpld <= cpl_has_data ? cpl_data_credits : 3'd0;
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      transmit_valid <= 1'b0;
    end else if (transmit_load) begin
      transmit_valid <= 1'b1;
    end else if (fab_tx_valid && fab_tx_ready) begin
      transmit_valid <= 1'b0;
    end
  end

  // a reset withdraws the held tlp from the hold-off on, two edges before the register clears, and nothing is
  // loaded in between, so a held flush or doorbell waits in its hold register for the end of a core reset
  assign fab_tx_valid = transmit_valid && core_ports_open;

  assign fab_tx_sop = 1'b1;
  assign fab_tx_eop = 1'b1;

  // transmit credit counters
  // credits are taken when a tlp enters the transmit register, and a tlp withdrawn by a core reset gets them
  // back. both are counted from registered copies one edge later, which keeps fab_tx_ready off the adders
  assign refund = !core_rst_n && transmit_valid;

  always_ff @(posedge clk_core) begin
    if (!por_core_rst_n) begin
      transmit_loaded <= 1'b0;
      refund_held <= 1'b0;
    end else begin
      transmit_loaded <= transmit_load;
      refund_held <= refund;
    end
  end

  assign next_ph = credit_next(credit_ph, grant_ph, grant_count, refund_held && held_kind == 2'b10, db_taken, 3'd1);
  assign next_pd = credit_next(credit_pd, grant_pd, grant_count, refund_held && held_kind == 2'b10, db_taken, 3'd1);
  assign next_nph = credit_next(credit_nph, grant_nph, grant_count, refund_held && held_kind == 2'b01, flush_taken,
                                3'd1);
  assign next_cplh = credit_next(credit_cplh, grant_cplh, grant_count, refund_held && held_kind == 2'b00, cpl_taken,
                                 3'd1);
  assign next_cpld = credit_next(credit_cpld, grant_cpld, grant_count, refund_held && held_kind == 2'b00, cpl_taken,
                                 held_cpld);

  always_ff @(posedge clk_core) begin
    if (!por_core_rst_n) begin
      credit_ph <= 12'd0;
      credit_pd <= 12'd0;
      credit_nph <= 12'd0;
      credit_cplh <= 12'd0;
      credit_cpld <= 12'd0;
      ph_available <= 1'b0;
      pd_available <= 1'b0;
      nph_available <= 1'b0;
      cplh_available <= 1'b0;
      cpld_available <= 4'd0;
    end else begin
      credit_ph <= next_ph;
      credit_pd <= next_pd;
      credit_nph <= next_nph;
      credit_cplh <= next_cplh;
      credit_cpld <= next_cpld;
      ph_available <= next_ph != 12'd0;
      pd_available <= next_pd != 12'd0;
      nph_available <= next_nph != 12'd0;
      cplh_available <= next_cplh != 12'd0;
      for (int k = 1; k <= 4; k++) begin
        cpld_available[k] <= next_cpld >= 12'(k);
      end
    end
  end

  function automatic logic [11:0] credit_next(
    input logic [11:0] credit,
    input logic        grant,
    input logic [7:0]  grant_amount,
    input logic        give_back,
    input logic        take,
    input logic [2:0]  amount
  );
    logic [11:0] added;
    logic [11:0] returned;
    logic [11:0] taken;
    added = grant ? {4'd0, grant_amount} : 12'd0;
    returned = give_back ? {9'd0, amount} : 12'd0;
    taken = take ? {9'd0, amount} : 12'd0;
    return credit + added + returned - taken;
  endfunction

  assign tx_idle = !transmit_valid && !flush_hold_valid && !db_hold_valid;

endmodule
