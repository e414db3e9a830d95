# ------------------------------------------------------------------------------
# kcp_top_eco.toml: sign-off configuration of the top after the metal ECO
# ------------------------------------------------------------------------------

include  = "signoff/kcp_top.limits.toml"
design   = "designs/kcp_top_eco.json"
patience = 3

# The change leaves the lane as signed off, so its views and GDS are those of
# its own flow (-D lane_views=... for another set). The netlist is the
# synthesis of the patched RTL, against which the ECO layout is proved.
[vars]
lane_views = "build/kcp_lane/views"

[files]
synth = "build/kcp_top_eco/1_synth.v"
def   = "build/kcp_top_eco/6_final.def"
gds   = "build/kcp_top_eco/6_final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/kcp_top_func.sdc", "constraints/kcp_top_ports.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/kcp_top_shift.sdc", "constraints/kcp_top_ports.sdc"]

# Ports
# The SoC's clock generator drives the clock pin, and a buffer beside the pin
# drives every other input. The scan ports, and the streams in shift mode, get
# the command stream's budget of 4.0 ns, which the constraints give them.
[[timing.port]]
name   = "clk"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name      = "*"
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 15

# Bank pins
[[timing.macro_pin]]
name   = ["u_bank*.u_macro/addr0*", "u_bank*.u_macro/addr1*", "u_bank*.u_macro/wmask0*"]
reason = "the SRAM's Liberty sets 0.04 ns on its address and mask pins, below the fastest edge of any kit cell; the pins are held to the constraints' 1.5 ns instead"

# Macros
# The bank LEF is a copy of the kit's with a gate area on every input, so that
# antenna repair sees the nets into the banks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/kcp_top/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tests/models/sky130_sram_2kbyte_1rw1r_32x512_8.sv"]

[[macro]]
name = "kcp_lane"
lef  = "$lane_views/kcp_lane.lef"
gds  = "build/kcp_lane/6_final.gds"
lib  = { slow = "$lane_views/kcp_lane_ss_100C_1v60.lib", typical = "$lane_views/kcp_lane_tt_025C_1v80.lib", fast = "$lane_views/kcp_lane_ff_n40C_1v95.lib" }

# Reset
[[crossing]]
scheme = "reset"
from   = ["rst_n"]
reason = "asynchronous reset from outside the block, released through the two-stage synchronizer"

# Scan
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan, and the chains through the lanes and the top's flops are stitched after global placement"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain leaves a lane for the top's flops"

# Coverage
# An exclusion takes every point on a line that holds its text, so the taken
# arm beside an excluded one is left out with it.
[[coverage.exclude]]
module = "kcp_chol_registers"
text   = ["if (int'(read_index[p]) < REGISTERS) begin"]
reason = "every read index is a field of the fixed Cholesky program (specification, section 6.3), and no field names a register above 42, so an index past the 43 registers never occurs"

[[coverage.exclude]]
module = "kcp_cholesky"
text   = ["default: begin"]
reason = "the state register resets to IDLE and is loaded only with its five named states, so none of the three unused codes can occur"

[[coverage.exclude]]
module = "kcp_fetch"
text   = ["REGION_S: begin"]
reason = "no lane job takes S as an operand, because the Cholesky unit alone reads S (specification, sections 4.1 and 6.1), so no fetch names the S region"

[[coverage.exclude]]
module = "kcp_packet"
text   = ["if (pending <= RESPONSE_ROOM - 3'd3) begin", "if (pending < RESPONSE_ROOM) begin"]
reason = "the interface takes no input word while a response is leaving (interface, section 2.4), so the response queue is empty when a STATUS or READBACK header is decoded, and a STATUS response reserves only three of its four entries"

# The kit's metal density rules, read on the final GDS
[decks]
density = true

# Clock gate enables in reset and idle stretches, held operands and reserved
# JOB bits, over a short load, step and readback. Both extra benches carry the
# Cholesky output queue check.
[[extra_bench]]
top      = "kcp_top_power_tb"
files    = ["tests/unit/kcp_cholesky_queue_check.sv", "tests/unit/kcp_power_checks.sv", "tests/unit/kcp_top_power_tb.sv"]
plusargs = ["+case=tests/cases/top_power/top_power.hex"]

# STEP_START in every cycle around a failing step's irq, and NONFINITE
# through a pivot drain with CHECK on
[[extra_bench]]
top      = "kcp_top_pivot_tb"
files    = ["tests/unit/kcp_cholesky_queue_check.sv", "tests/unit/kcp_top_pivot_tb.sv"]
plusargs = ["+test=irq_offsets", "+test=drain_check"]

# Overrun flag at 255, 256 and 257 unhandled events, two events in one cycle,
# IRQ_CLEAR and ERROR writes in an event's cycle, and reset
[[extra_bench]]
top      = "kcp_top_overrun_tb"
files    = ["tests/unit/kcp_top_overrun_tb.sv"]
plusargs = ["+test=wrap", "+test=meetings"]

# ECO
# The overrun flag is a metal-only change of the signed-off base top: every
# cell of the base stays as it was, in place and size, fill, taps and ties
# included, and the patch uses spare cells of the base alone. The router keeps
# to met1 to met3, so that met4, via4 and met5 keep their masks.
[frozen]
start  = "build/kcp_top/6_final.def"
keep   = ["base_layers", "clock_tree", "ports", "pins", "pin_order", "outline"]
layers = ["met4", "via4", "met5"]
reason = "the overrun flag is a metal-only ECO on the base top of release 1.5, whose transistor layers, clock tree, outline and pins stay as taped out, with met4 to met5 held as well"

[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0
