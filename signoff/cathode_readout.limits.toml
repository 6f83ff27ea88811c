kind = "block"
kit = "sky130hd"
cells = 76000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 24.95
uncertainty_ns = [0.05, 0.37]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.37]

[[timing.port]]
name = "fe*"
modes = ["func"]
input_ns = [0.0, 6.8]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "tc_*"
modes = ["func"]
input_ns = [0.0, 5.6]

[[timing.port]]
name = "l1a_*"
modes = ["func"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "ser_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 12.5]
output_ns = [0.0, 12.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = "*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[goal]]
figure = "bench_frame_cycles_full"
max = 730

[[goal]]
figure = "bench_accept_rate_khz"
min = 100

[[goal]]
figure = "bench_accept_latency_cycles"
max = 8

[[goal]]
figure = "die_area_um2"
max = 8268000
