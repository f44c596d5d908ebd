# MDET final revision: the specification's limits

kind = "block"
kit = "ihp-sg13g2"

# ceiling at twice the planned 33,500 cells
cells = 67000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a crossing or an asynchronous input: one core period
max_delay_ns = 8.333

# core clock, functional
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.333
uncertainty_ns = [0.05, 0.25]

# ring clock, asynchronous to the core
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# every clock during scan shift
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# tone input, neighbor abuts
[[timing.port]]
name = ["tin_*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

# output, demapper sits farther
[[timing.port]]
name = ["tout_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
load_ff = 20.0

# register ring, both modes
[[timing.port]]
name = ["ring_*"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# scan ports, both modes
[[timing.port]]
name = ["scan_*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# functional ports during scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 16.0]
output_ns = [0.0, 16.0]

# drivers and loads at every port
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# sustained workload, 242 tones per 4,800-cycle symbol
[[goal]]
figure = "bench_cycles_per_tone"
max = 19.0

# tone input to equalized output, filters ready and buffer empty
[[goal]]
figure = "bench_latency_cycles"
max = 13.0

# last D-LTF tone to the first data tone out, two symbol times
[[goal]]
figure = "bench_filter_ready_cycles"
max = 9600.0

# the base revision's outline, 3,739.68 x 1,247.40 um, unchanged
[[goal]]
figure = "die_area_um2"
min = 4664000.0
max = 4665000.0
