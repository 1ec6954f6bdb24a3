# Revision G, limits from the specification: revision F with the pattern tables in one macro, the same die and clock

kind = "block"
kit = "ihp-sg13g2"

# planned size, twice the first estimate of about 31,000 placed cells with two
# solvers; sign-off bounds the synthesized cells at 1.5 times it
cells = 62000

# corners
[[corner]]
name = "slow_1p08V_125C"
role = "slow"

[[corner]]
name = "typ_1p20V_25C"
role = "typical"

[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 3

# TopMetal2 belongs to the chip
[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1"

# main clock, 112.64 MHz speed grade, 1.1 times 102.4 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.87784
uncertainty_ns = [0.05, 0.3]

# scan shift, 25 MHz on the same pin
[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

# west interface, from the corner-turn DMA
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# east interface, to the host packer across the die
[[timing.port]]
name = ["m_rec_*"]
modes = ["func"]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_4"
load_ff = 10

# reset
[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 4.0]
driver = "sg13g2_buf_4"
load_ff = 10

# every other port in functional mode, the clock and scan pins among them
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 10

# every port in scan shift, a quarter of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 10

# throughput with two solvers, from the workload's worst range cell
[[goal]]
figure = "bench_range_cell_cycles"
max = 660000

# revision E's outline, which the chip asked for: revision D's width of
# 2,370.72 um and at most 1,259.1 um of height, 15% below revision D's
# 3,512,838 um2; the ratio of 1.6 and the 53% belong to the released outline
[[goal]]
figure = "die_area_um2"
max = 2985000

# the trailer leaves exactly 560,000 cycles after the last input beat of its
# range cell, frozen with two solvers; every run that ends a range cell prints
# FIGURE trailer_latency_cycles, its range cell furthest from 560,000
[[goal]]
figure = "bench_min_trailer_latency_cycles"
min = 560000

[[goal]]
figure = "bench_max_trailer_latency_cycles"
max = 560000

# power over the whole workload run on revision B's cases at the speed
# grade's period, in mode func at the typical corner
[power]
workload = "+test=workload +cases=tests/cases/revision_b/ +period_ns=8.87784"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0

# the workload run is 1,277,724 cycles, 11.344 ms with the testbench's half
# period rounded to 1 ps; a run at the 102.4 MHz period lasts 12.48 ms and fails
[[goal]]
figure = "workload_ns"
min = 11300000
max = 11400000

# revision F's 176,598 nJ on the same workload, plus the two reads of the
# 1024x64 in each of the workload's 92,160 bearing steps against one read of
# each 512x64 (45.86 pJ more a step by the typical Liberty, 4,227 nJ), plus
# 0.3% for the capture registers and wires, rounded up
[[goal]]
figure = "workload_energy_nj"
max = 181400
