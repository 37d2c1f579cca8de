# ec_req_ready waits 13 clk_div4 edges after the clk_div4 hold-off opens, so it first rises at edge 18 of a release
/^  assign ec_req_ready = req_ready_reg && div4_ports_open;$/c\
  logic [3:0] request_open_wait;\
  always_ff @(posedge clk_div4) request_open_wait <= !div4_ports_open ? 4'd0 : request_open_wait + 4'(request_open_wait != 4'd15);\
  assign ec_req_ready = req_ready_reg && div4_ports_open && request_open_wait >= 4'd13;
