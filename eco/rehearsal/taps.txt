# port of accepts_lost    net of release 1.2 that it taps, or the pin that moves to it
clk               keep
rst_n             net of \registers.dropped_seen$_DFF_PP0_ RESET_B
dropped_seen      \registers.dropped_seen repeat
perform           \registers._0064_
hit_status        \registers._0228_
perform_write     \registers._0131_
access_strobe_3   \registers.access_strobe[3]
access_data_31    \registers.access_data[31]
read_data_old     \registers._0879_
read_data_new     pin \registers.core_read_data[31]$_DFFE_PP_ D
