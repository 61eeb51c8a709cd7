# Leda-SIC limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling: twice the planned 50,000 placed cells
cells = 100000

[limits]
ir_drop_pct = 3.0

[timing]
# Register-port crossings and asynchronous resets: one core period
max_delay_ns = 1.0

# Clocks, by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk", "cfg_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Streams from the inner-receiver fabric
[[timing.port]]
name = ["grid_*", "chan_*"]
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

[[timing.port]]
name = "dec_*"
modes = ["func"]
input_ns = [0.0, 0.50]
output_ns = [0.0, 0.50]

[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]

# Register port, against cfg_clk
[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan ports where the functional SDC times them
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
optional = true

# Scan shift at 100 MHz
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads of every port
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Macro power for the static drop
[power.macro_mw]
fakeram7_256x256 = 5.0
fakeram_256x128 = 3.0
fakeram7_256x32 = 1.5

# Throughput and latency of the bench
[[goal]]
figure = "bench_alloc_cycles"
max = 7300

[[goal]]
figure = "bench_max_far_to_llr_cycles"
max = 6200

# Outline 1.4:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.386
max = 1.414

# Outline frozen with the RTL: the die of the first synthesis at 52% starting
# utilization, 269.892 x 192.780 um
[[goal]]
figure = "die_area_um2"
max = 52100
