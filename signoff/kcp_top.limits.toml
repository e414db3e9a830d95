kind = "block"
kit = "sky130hd"
cells = 50000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.3]

[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
workload = "test=workload"
mode = "func"
corner = "tt_025C_1v80"
from_ns = 0.0

[[goal]]
figure = "bench_step_cycles"
max = 5500

[[goal]]
figure = "die_area_um2"
max = 6923000

[[goal]]
figure = "power_mw"
max = 205.0

[[goal]]
figure = "own_cells_power_mw"
value = "clock_power_mw + sequential_power_mw + combinational_power_mw"
max = 45.0
