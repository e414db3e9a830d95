# ------------------------------------------------------------------------------
# kcp_lane.toml: sign-off configuration of the lane
# ------------------------------------------------------------------------------

include = "signoff/kcp_lane.limits.toml"
design  = "designs/kcp_lane.json"

# The router's database is its own format, which the sign-off tools can't read,
# so the routed layout is given as DEF alone.
[files]
synth = "build/kcp_lane/1_synth.v"
def   = "build/kcp_lane/6_final.def"
gds   = "build/kcp_lane/6_final.gds"

# The top's testbench, which tests the lane in place, reads the banks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kcp_lane_func.sdc", "constraints/kcp_lane_ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kcp_lane_shift.sdc", "constraints/kcp_lane_ports.sdc"]

# Port budgets
# Every lane port has a register of the top at the pin, so one budget serves all
# data ports and all four lane positions. The reasons stand beside the numbers in
# the lane's port constraints. The clock pin is driven by a branch of the top's tree.
[[timing.port]]
name   = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name      = "*"
input_ns  = [-0.05, 3.00]
output_ns = [-0.20, 3.00]
driver    = "sky130_fd_sc_hd__buf_2"
load_ff   = 15

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# The kit's metal density rules, read on the final GDS
[decks]
density = true

# The lane's own testbench, which sees the lane's status outputs that the top
# reads only through its tile counts, with the clock gate checks of idle
# stretches, reset, held results and reserved JOB bits
[[extra_bench]]
top      = "kcp_lane_tb"
files    = ["tests/unit/kcp_power_checks.sv", "tests/unit/kcp_lane_tb.sv"]
plusargs = ["+vectors=tests/cases/lane/lane_vectors.hex"]
