# Coltsfoot-CMP sign-off limits, as the specification states them

kind = "block"
kit = "sky130hd"

# ceiling on synthesized cells: twice the planned 35,000
cells = 70000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

# power and IR drop at the slow corner, where the targets stand
[power]
corner = "ss_100C_1v60"

# the SRAMs have no power view, so each counts with the specification's 6 mW
[power.macro_mw]
sky130_sram_2kbyte_1rw1r_32x512_8 = 6.0

# corners
[[corner]]
name = "ss_100C_1v60"
role = "slow"
rc = "max"

[[corner]]
name = "tt_025C_1v80"
role = "typical"
rc = "nom"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"
rc = "min"

# every crossing and asynchronous input, the Gray pointer buses among them
[timing]
max_delay_ns = 6.0

# clocks
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 12.345
uncertainty_ns = [0.05, 0.35]

[[timing.clock]]
name = ["rxclk0", "rxclk1", "rxclk2", "rxclk3"]
modes = ["func"]
period_ns = 15.995
uncertainty_ns = [0.05, 0.45]

[[timing.clock]]
name = ["clk_fab"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["scan_clk_core", "scan_clk_rx", "scan_clk_fab"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# west: lanes, inputs only
[[timing.port]]
name = ["rx0_*", "rx1_*", "rx2_*", "rx3_*"]
modes = ["func"]
input_ns = [0.0, 7.0]
driver = "sky130_fd_sc_hd__buf_4"

# north: local tiles; lt_ready takes the interface's figure
[[timing.port]]
name = ["lt_*"]
modes = ["func"]
input_ns = [0.0, 5.5]
output_ns = [0.0, 5.5]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# east: output stream and credit return; tx_ready takes the interface's figure
[[timing.port]]
name = ["tx_*"]
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# south: AHB-Lite and its interrupt
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# clock inputs
[[timing.port]]
name = ["clk_core", "rxclk0", "rxclk1", "rxclk2", "rxclk3", "clk_fab", "scan_clk_core", "scan_clk_rx", "scan_clk_fab"]
driver = "sky130_fd_sc_hd__clkbuf_8"

# resets and test ports, and every port in scan shift
[[timing.port]]
name = ["*"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 15.0

# throughput: clk_core cycles per tile over back-to-back merges
[[goal]]
figure = "bench_tile_cycles"
max = 128

# outline fixed at RTL freeze: 3,460 x 1,730 um, 2:1, from 45% starting utilization
[[goal]]
figure = "die_area_um2"
min = 5985800
max = 5985800
