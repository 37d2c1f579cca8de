# the core's ports close on core_rst_n alone, one edge after the sequencer enters reset
s/^  assign core_ports_open = core_run_next && core_rst_n;$/  assign core_ports_open = core_rst_n;/
