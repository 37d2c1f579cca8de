# axil_arready waits 12 clk_div2 edges after the clk_div2 hold-off opens, so it first rises at edge 17 of a release
/^  assign axil_arready = div2_ports_open && !ar_full && !read_response_valid;$/c\
  logic [3:0] read_open_wait;\
  always_ff @(posedge clk_div2) read_open_wait <= !div2_ports_open ? 4'd0 : read_open_wait + 4'(read_open_wait != 4'd15);\
  assign axil_arready = div2_ports_open && !ar_full && !read_response_valid && read_open_wait >= 4'd12;
