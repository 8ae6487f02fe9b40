# Potto-XSENC ECO revision sign-off limits, from the specification
kind = "block"
kit = "ihp-sg13g2"

# planned size is about 31,000 cells; the bar is twice that
cells = 62000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
# longest bound on a crossing or an asynchronous input: one link period
max_delay_ns = 8.0

# clocks, functional mode
[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 8.081
uncertainty_ns = [0.05, 0.2424]

[[timing.clock]]
name = ["axil_clk"]
modes = ["func"]
period_ns = 16.162
uncertainty_ns = [0.05, 0.4848]

[[timing.clock]]
name = ["link_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.05, 0.24]

# clocks, scan shift at 20 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 1.5]

# port budgets, functional mode
# The revision tightens the sample input delay to 4.0 ns and the stream
# output delay to 4.4 ns. These are copies of the base entries with the two
# budgets changed, because the first entry that matches a port binds and a
# tighter entry placed after a locked one would never apply.
[[timing.port]]
name = ["pix_*"]
modes = ["func"]
input_ns = [0.0, 4.0]

[[timing.port]]
name = ["m_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 4.4]

[[timing.port]]
name = ["s_axil_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.3]
output_ns = [0.0, 7.3]

[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 3.2]
output_ns = [0.0, 3.2]

# port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads, every mode
[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# throughput: one 2,200-sample raster line per 1,100 core cycles
[[goal]]
figure = "bench_line_cycles"
max = 1100

# outline, frozen with the RTL: 3:1 core of 3,880.80 x 1,292.76 um sized
# for 52% starting utilization, die 3,900.96 x 1,315.44 um
[[goal]]
figure = "die_area_um2"
max = 5131479
