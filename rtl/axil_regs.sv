module axil_regs #(
  parameter int NUM_WINDOWS = 16
) (
  input  logic                   clk_div2,
  input  logic                   por_div2_rst_n,
  input  logic                   div2_rst_n,
  input  logic                   div2_ports_open,
  input  logic                   scan_en,
  input  logic                   axil_awvalid,
  output logic                   axil_awready,
  input  logic [15:0]            axil_awaddr,
  input  logic                   axil_wvalid,
  output logic                   axil_wready,
  input  logic [31:0]            axil_wdata,
  input  logic [3:0]             axil_wstrb,
  output logic                   axil_bvalid,
  input  logic                   axil_bready,
  output logic [1:0]             axil_bresp,
  input  logic                   axil_arvalid,
  output logic                   axil_arready,
  input  logic [15:0]            axil_araddr,
  output logic                   axil_rvalid,
  input  logic                   axil_rready,
  output logic [31:0]            axil_rdata,
  output logic [1:0]             axil_rresp,
  output logic [15:0]            device_id,
  output logic [63:16]           aperture_base,
  output logic [31:0]            timeout_tick,
  output logic [2:0]             timeout_limit,
  output logic [7:0]             queue_enabled,
  output logic [7:0]             queue_enable_pulse,
  output logic [255:0]           nsid,
  output logic [495:0]           sq_db_addr,
  output logic [495:0]           cq_db_addr,
  input  logic [255:0]           queue_status,
  output logic                   win_apply_valid,
  output logic [4:0]             win_apply_index,
  output logic                   win_apply_enable,
  output logic [51:0]            win_apply_base,
  output logic [51:0]            win_apply_end,
  output logic [51:0]            win_apply_trans,
  input  logic                   win_apply_done,
  input  logic                   win_apply_refused,
  input  logic [NUM_WINDOWS-1:0] win_enabled,
  input  logic                   phase_error,
  output logic                   phase_error_clear,
  input  logic                   core_in_reset_div2,
  input  logic                   div4_in_reset_div2,
  input  logic [15:0]            stale_cqe_count,
  input  logic [15:0]            stale_flush_count,
  input  logic [15:0]            rx_dropped_count,
  input  logic [15:0]            timeout_count,
  input  logic [15:0]            ur_count,
  input  logic [15:0]            ntc_dropped_count,
  output logic [5:0]             count_clear
);

  localparam logic [31:0] ID_VALUE = 32'h5032_5001;
  localparam logic [1:0]  RESP_OKAY = 2'b00;
  localparam logic [1:0]  RESP_SLVERR = 2'b10;

  localparam logic [1:0] WRITE_COLLECT = 2'd0;
  localparam logic [1:0] WRITE_APPLY = 2'd1;
  localparam logic [1:0] WRITE_RESPOND = 2'd2;

  // register offsets in words
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_STATUS = 6'h01;
  localparam logic [5:0] REG_DEVICE_ID = 6'h02;
  localparam logic [5:0] REG_APERTURE_LO = 6'h04;
  localparam logic [5:0] REG_APERTURE_HI = 6'h05;
  localparam logic [5:0] REG_TIMEOUT_TICK = 6'h06;
  localparam logic [5:0] REG_TIMEOUT_LIMIT = 6'h07;
  localparam logic [5:0] REG_STALE_CQE = 6'h08;
  localparam logic [5:0] REG_STALE_FLUSH = 6'h09;
  localparam logic [5:0] REG_RX_DROPPED = 6'h0a;
  localparam logic [5:0] REG_TIMEOUTS = 6'h0b;
  localparam logic [5:0] REG_UR_COUNT = 6'h0c;
  localparam logic [5:0] REG_NTC_DROPPED = 6'h0d;

  localparam logic [2:0] QUEUE_CTRL = 3'd0;
  localparam logic [2:0] QUEUE_NSID = 3'd1;
  localparam logic [2:0] QUEUE_SQDB_LO = 3'd2;
  localparam logic [2:0] QUEUE_SQDB_HI = 3'd3;
  localparam logic [2:0] QUEUE_CQDB_LO = 3'd4;
  localparam logic [2:0] QUEUE_CQDB_HI = 3'd5;
  localparam logic [2:0] QUEUE_STATUS = 3'd6;

  localparam logic [2:0] WINDOW_CTRL = 3'd6;

  // write channel
  logic        aw_full;
  logic        w_full;
  logic [15:2] write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strb;
  logic [1:0]  write_state;
  logic        write_response_valid;
  logic        write_fire;
  logic        write_enable;
  logic        write_mapped;
  logic [31:0] register_value;

  // write decode
  logic        write_global;
  logic        write_queue;
  logic        write_window;
  logic [5:0]  global_word;
  logic [2:0]  field;
  logic [2:0]  queue_index;
  logic [6:0]  window_index;
  logic        window_apply;

  // read channel
  logic        ar_full;
  logic        read_response_valid;
  logic [15:2] read_addr;
  logic [31:0] read_data;
  logic        read_mapped;
  logic [2:0]  read_queue;
  logic [2:0]  read_field;
  logic [6:0]  read_window;

  // control registers
  logic window_error;

  // queue and window registers
  logic [31:0]  queue_nsid [8];
  logic [31:2]  queue_sqdb_low [8];
  logic [31:0]  queue_sqdb_high [8];
  logic [31:2]  queue_cqdb_low [8];
  logic [31:0]  queue_cqdb_high [8];
  logic [31:12] shadow_low [NUM_WINDOWS][3];
  logic [31:0]  shadow_high [NUM_WINDOWS][3];

  // address and data capture
  assign axil_awready = div2_ports_open && !aw_full;
  assign axil_wready = div2_ports_open && !w_full;

  always_ff @(posedge clk_div2) begin
    if (axil_awvalid && axil_awready) begin
      write_addr <= axil_awaddr[15:2];
    end
    if (axil_wvalid && axil_wready) begin
      write_data <= axil_wdata;
      write_strb <= axil_wstrb;
    end
  end

  // decode
  assign write_global = write_addr[15:8] == 8'h00;
  assign write_queue = write_addr[15:8] == 8'h01;
  assign write_window = write_addr[15:12] == 4'h1 && write_addr[11:5] < 7'(NUM_WINDOWS);
  assign global_word = write_addr[7:2];
  assign field = write_addr[4:2];
  assign queue_index = write_addr[7:5];
  assign window_index = write_addr[11:5];

  always_comb begin
    write_mapped = 1'b0;
    if (write_global) begin
      write_mapped = global_word <= REG_NTC_DROPPED && global_word != 6'h03;
    end else if (write_queue || write_window) begin
      write_mapped = field != 3'd7;
    end
  end

  assign write_fire = aw_full && w_full && write_state == WRITE_COLLECT;
  assign write_enable = write_fire && write_strb != '0 && write_mapped;
  assign window_apply = write_enable && write_window && field == WINDOW_CTRL;
  assign register_value = div2_rst_n ? write_data : '0;

  assign axil_bvalid = write_response_valid;

  // write sequence
  // the channel is reset by power-on reset alone, so that an access taken before the hold-off is answered
  // across a clk_div2 reset and a write of which one half was taken completes after it. a window enable answers
  // only after the translator has checked it against the enabled windows, or at once without being applied
  // once the hold-off has begun, since the reset disables every window
  always_ff @(posedge clk_div2) begin
    if (!por_div2_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      write_state <= WRITE_COLLECT;
      write_response_valid <= 1'b0;
      axil_bresp <= RESP_OKAY;
      win_apply_valid <= 1'b0;
    end else begin
      win_apply_valid <= 1'b0;
      if (axil_awvalid && axil_awready) begin
        aw_full <= 1'b1;
      end
      if (axil_wvalid && axil_wready) begin
        w_full <= 1'b1;
      end
      case (write_state)
        WRITE_COLLECT: begin
          if (window_apply && div2_ports_open) begin
            win_apply_valid <= 1'b1;
            write_state <= WRITE_APPLY;
          end else if (write_fire) begin
            write_response_valid <= 1'b1;
            axil_bresp <= write_mapped ? RESP_OKAY : RESP_SLVERR;
            write_state <= WRITE_RESPOND;
          end
        end
        WRITE_APPLY: begin
          if (win_apply_done || !div2_ports_open) begin
            write_response_valid <= 1'b1;
            axil_bresp <= RESP_OKAY;
            write_state <= WRITE_RESPOND;
          end
        end
        default: begin
          if (axil_bready) begin
            write_response_valid <= 1'b0;
            aw_full <= 1'b0;
            w_full <= 1'b0;
            write_state <= WRITE_COLLECT;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      win_apply_index <= '0;
      win_apply_enable <= 1'b0;
    end else if (window_apply) begin
      win_apply_index <= window_index[4:0];
      win_apply_enable <= write_data[0];
    end
  end

  // global registers
  always_ff @(posedge clk_div2) begin
    if (!div2_rst_n) begin
      device_id <= '0;
      aperture_base <= '0;
      timeout_tick <= '0;
      timeout_limit <= 3'd7;
      window_error <= 1'b0;
      phase_error_clear <= 1'b0;
      count_clear <= '0;
    end else begin
      phase_error_clear <= 1'b0;
      count_clear <= '0;
      if (win_apply_done && win_apply_refused) begin
        window_error <= 1'b1;
      end
      if (write_enable && write_global) begin
        case (global_word)
          REG_STATUS: begin
            phase_error_clear <= write_data[0];
            if (write_data[1]) begin
              window_error <= 1'b0;
            end
          end
          REG_DEVICE_ID: device_id <= write_data[15:0];
          REG_APERTURE_LO: aperture_base[31:16] <= write_data[31:16];
          REG_APERTURE_HI: aperture_base[63:32] <= write_data;
          REG_TIMEOUT_TICK: timeout_tick <= write_data;
          REG_TIMEOUT_LIMIT: timeout_limit <= write_data[2:0];
          REG_STALE_CQE: count_clear[0] <= 1'b1;
          REG_STALE_FLUSH: count_clear[1] <= 1'b1;
          REG_RX_DROPPED: count_clear[2] <= 1'b1;
          REG_TIMEOUTS: count_clear[3] <= 1'b1;
          REG_UR_COUNT: count_clear[4] <= 1'b1;
          REG_NTC_DROPPED: count_clear[5] <= 1'b1;
          default: begin
          end
        endcase
      end
    end
  end

  // queue registers
  for (genvar q = 0; q < 8; q++) begin : g_queue
    logic        queue_write;
    logic [5:1]  field_write;
    logic [5:1]  field_clk;
    logic [31:0] nsid_value;
    logic [31:2] sqdb_low_value;
    logic [31:0] sqdb_high_value;
    logic [31:2] cqdb_low_value;
    logic [31:0] cqdb_high_value;

    assign queue_write = write_enable && write_queue && queue_index == 3'(q);

    always_ff @(posedge clk_div2) begin
      if (!div2_rst_n) begin
        queue_enabled[q] <= 1'b0;
        queue_enable_pulse[q] <= 1'b0;
      end else begin
        queue_enable_pulse[q] <= 1'b0;
        if (queue_write && field == QUEUE_CTRL) begin
          queue_enabled[q] <= write_data[0];
          queue_enable_pulse[q] <= write_data[0] && !queue_enabled[q];
        end
      end
    end

    for (genvar f = 1; f <= 5; f++) begin : g_field
      assign field_write[f] = !div2_rst_n || (queue_write && field == 3'(f));

      clock_gate u_field_gate (
        .clk         (clk_div2),
        .enable      (field_write[f]),
        .test_enable (scan_en),
        .gated_clk   (field_clk[f])
      );
    end

    always_ff @(posedge field_clk[QUEUE_NSID]) begin
      nsid_value <= register_value;
    end

    always_ff @(posedge field_clk[QUEUE_SQDB_LO]) begin
      sqdb_low_value <= register_value[31:2];
    end

    always_ff @(posedge field_clk[QUEUE_SQDB_HI]) begin
      sqdb_high_value <= register_value;
    end

    always_ff @(posedge field_clk[QUEUE_CQDB_LO]) begin
      cqdb_low_value <= register_value[31:2];
    end

    always_ff @(posedge field_clk[QUEUE_CQDB_HI]) begin
      cqdb_high_value <= register_value;
    end

    assign queue_nsid[q] = nsid_value;
    assign queue_sqdb_low[q] = sqdb_low_value;
    assign queue_sqdb_high[q] = sqdb_high_value;
    assign queue_cqdb_low[q] = cqdb_low_value;
    assign queue_cqdb_high[q] = cqdb_high_value;

    assign nsid[32*q +: 32] = queue_nsid[q];
    assign sq_db_addr[62*q +: 62] = {queue_sqdb_high[q], queue_sqdb_low[q]};
    assign cq_db_addr[62*q +: 62] = {queue_cqdb_high[q], queue_cqdb_low[q]};
  end

  // window shadow registers
  // field 0 is the base, 1 the end and 2 the translation, each as a low and a high word
  for (genvar w = 0; w < NUM_WINDOWS; w++) begin : g_window
    logic window_write;

    assign window_write = write_enable && write_window && window_index == 7'(w);

    for (genvar f = 0; f < 3; f++) begin : g_field
      logic         low_write;
      logic         high_write;
      logic         low_clk;
      logic         high_clk;
      logic [31:12] low_value;
      logic [31:0]  high_value;

      assign low_write = !div2_rst_n || (window_write && field == 3'(2 * f));
      assign high_write = !div2_rst_n || (window_write && field == 3'(2 * f + 1));

      clock_gate u_low_gate (
        .clk         (clk_div2),
        .enable      (low_write),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      clock_gate u_high_gate (
        .clk         (clk_div2),
        .enable      (high_write),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      always_ff @(posedge low_clk) begin
        low_value <= register_value[31:12];
      end

      always_ff @(posedge high_clk) begin
        high_value <= register_value;
      end

      assign shadow_low[w][f] = low_value;
      assign shadow_high[w][f] = high_value;
    end
  end

  // apply fields, held while the apply runs because no other write is accepted before its response
  always_comb begin
    win_apply_base = '0;
    win_apply_end = '0;
    win_apply_trans = '0;
    for (int w = 0; w < NUM_WINDOWS; w++) begin
      if (win_apply_index == 5'(w)) begin
        win_apply_base = {shadow_high[w][0], shadow_low[w][0]};
        win_apply_end = {shadow_high[w][1], shadow_low[w][1]};
        win_apply_trans = {shadow_high[w][2], shadow_low[w][2]};
      end
    end
  end

  // read channel
  assign axil_rvalid = read_response_valid;
  assign axil_arready = div2_ports_open && !ar_full && !read_response_valid;
  assign read_queue = read_addr[7:5];
  assign read_field = read_addr[4:2];
  assign read_window = read_addr[11:5];

  always_comb begin
    read_data = '0;
    read_mapped = 1'b1;
    if (read_addr[15:8] == 8'h00) begin
      case (read_addr[7:2])
        REG_ID: read_data = ID_VALUE;
        REG_STATUS: read_data = {28'd0, div4_in_reset_div2, core_in_reset_div2, window_error, phase_error};
        REG_DEVICE_ID: read_data = {16'd0, device_id};
        REG_APERTURE_LO: read_data = {aperture_base[31:16], 16'd0};
        REG_APERTURE_HI: read_data = aperture_base[63:32];
        REG_TIMEOUT_TICK: read_data = timeout_tick;
        REG_TIMEOUT_LIMIT: read_data = {29'd0, timeout_limit};
        REG_STALE_CQE: read_data = {16'd0, stale_cqe_count};
        REG_STALE_FLUSH: read_data = {16'd0, stale_flush_count};
        REG_RX_DROPPED: read_data = {16'd0, rx_dropped_count};
        REG_TIMEOUTS: read_data = {16'd0, timeout_count};
        REG_UR_COUNT: read_data = {16'd0, ur_count};
        REG_NTC_DROPPED: read_data = {16'd0, ntc_dropped_count};
        default: read_mapped = 1'b0;
      endcase
    end else if (read_addr[15:8] == 8'h01) begin
      case (read_field)
        QUEUE_CTRL: read_data = {31'd0, queue_enabled[read_queue]};
        QUEUE_NSID: read_data = queue_nsid[read_queue];
        QUEUE_SQDB_LO: read_data = {queue_sqdb_low[read_queue], 2'd0};
        QUEUE_SQDB_HI: read_data = queue_sqdb_high[read_queue];
        QUEUE_CQDB_LO: read_data = {queue_cqdb_low[read_queue], 2'd0};
        QUEUE_CQDB_HI: read_data = queue_cqdb_high[read_queue];
        QUEUE_STATUS: read_data = queue_status[32*read_queue +: 32];
        default: read_mapped = 1'b0;
      endcase
    end else if (read_addr[15:12] == 4'h1 && read_window < 7'(NUM_WINDOWS)) begin
      read_mapped = read_field != 3'd7;
      for (int w = 0; w < NUM_WINDOWS; w++) begin
        if (read_window == 7'(w)) begin
          case (read_field)
            3'd0: read_data = {shadow_low[w][0], 12'd0};
            3'd1: read_data = shadow_high[w][0];
            3'd2: read_data = {shadow_low[w][1], 12'd0};
            3'd3: read_data = shadow_high[w][1];
            3'd4: read_data = {shadow_low[w][2], 12'd0};
            3'd5: read_data = shadow_high[w][2];
            3'd6: read_data = {31'd0, win_enabled[w]};
            default: read_data = '0;
          endcase
        end
      end
    end else begin
      read_mapped = 1'b0;
    end
  end

  always_ff @(posedge clk_div2) begin
    if (!por_div2_rst_n) begin
      ar_full <= 1'b0;
      read_addr <= '0;
      read_response_valid <= 1'b0;
      axil_rdata <= '0;
      axil_rresp <= RESP_OKAY;
    end else begin
      if (axil_arvalid && axil_arready) begin
        ar_full <= 1'b1;
        read_addr <= axil_araddr[15:2];
      end
      if (ar_full) begin
        ar_full <= 1'b0;
        read_response_valid <= 1'b1;
        axil_rdata <= read_data;
        axil_rresp <= read_mapped ? RESP_OKAY : RESP_SLVERR;
      end else if (axil_rready) begin
        read_response_valid <= 1'b0;
      end
    end
  end

endmodule
