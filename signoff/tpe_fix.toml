# Hyderabad-TPE release 1.1 sign-off configuration
# The locked limits, and the [frozen] exceptions that make update-fix-except generates
include = ["signoff/tpe.limits.toml", "signoff/tpe_fix.except.toml"]
design = "eco/fix/design.json"
patience = 4

# The kit update ECO's results, this ECO's results and the updated kit, as make signoff-fix passes them
[vars]
start = "build/flow/results/asap7/tpe/eco"
fix = "build/flow/results/asap7/tpe/fix"
kit = "build/flow/eco/kit"

# The patched RTL's synthesis is the reference netlist
[files]
synth = "$fix/1_2_yosys.v"
odb = "$fix/6_final.odb"
gds = "$fix/6_final.gds"

# Every corner extracts with the updated kit's rules
[[corner]]
name = "SS"
role = "slow"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
rcx = "$kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
rcx = "$kit/rcx_patterns.rules"

# The functional ECO keeps the ports, their pins and order, the outline, the clock tree, every
# unchanged cell's place and the supply-only layers above M7
[frozen]
start = "$start/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
layers = ["V7", "M8", "V8", "M9"]
reason = "the enable mend is patched into the kit update's routed design with new cells in free space; everything that the top level sees stays as it was. Excepted: the new scan flops, which join the nearest leaf of the core clock tree, and the cells that drive nothing once the new cones replace the old logic"

# Changed cells and nets, recorded; the project's check-fix reports them
[[goal]]
figure = "fix_changed_cells"
value = "cells_added + cells_removed + cells_resized + cells_moved"

# Modes, each with its own SDC entry point
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan data: 2.0 ns each way in shift, half a core_clk period in function, where
# scan_en holds the chains still
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.625]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.625]

# Functional ports keep their budgets in shift
[[timing.port]]
name = "db_*"
modes = ["shift"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

[[timing.port]]
name = "dfq_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "dsc_*"
modes = ["shift"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

[[timing.port]]
name = "atq_*"
modes = ["shift"]
input_ns = [0.0, 0.685]
output_ns = [0.0, 0.685]

[[timing.port]]
name = "atc_*"
modes = ["shift"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

[[timing.port]]
name = "rri_*"
modes = ["shift"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "rro_*"
modes = ["shift"]
output_ns = [0.0, 2.0]

# The lockup latch of the mixed chain
[[allow]]
what = "latch"
names = ["scan_lockup*"]
reason = "the DLLx1 lockup latch holds the last ring_clk bit of the mixed chain for half a cycle before the core_clk flops"

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["sim/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

# Scan is stitched by the flow after placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains and their lockup latch are stitched by the flow after global placement"

# Power on the workload run. The supplies are fed from the top level's bump array: each rail's
# bumps stand 43.2 um apart across and 51.7 um up, on every fourth M9 strap of that rail, and the
# two rails are staggered by half a pitch up and about half a pitch across. Each bump is a 16 um pad, so it feeds its strap
# at five points 3.5 um apart, and a bump of the array whose pad overlaps the block's edge feeds the
# strap ends that it covers. The drop therefore includes the block's own M9. The two source lines
# are generated from the floorplan by scripts/power_sources.tcl (make update-power-sources), and
# make check-power-sources compares them with the final layout.
[power]
workload = "test=workload"
sources.VDD = [["M9", 28.96, 19.00], ["M9", 28.96, 22.50], ["M9", 28.96, 26.00], ["M9", 28.96, 29.50], ["M9", 28.96, 33.00], ["M9", 28.96, 70.70], ["M9", 28.96, 74.20], ["M9", 28.96, 77.70], ["M9", 28.96, 81.20], ["M9", 28.96, 84.70], ["M9", 28.96, 122.40], ["M9", 28.96, 125.90], ["M9", 28.96, 129.40], ["M9", 28.96, 132.90], ["M9", 28.96, 136.40], ["M9", 28.96, 174.10], ["M9", 28.96, 177.60], ["M9", 28.96, 181.10], ["M9", 28.96, 184.60], ["M9", 28.96, 188.10], ["M9", 72.16, 19.00], ["M9", 72.16, 22.50], ["M9", 72.16, 26.00], ["M9", 72.16, 29.50], ["M9", 72.16, 33.00], ["M9", 72.16, 70.70], ["M9", 72.16, 74.20], ["M9", 72.16, 77.70], ["M9", 72.16, 81.20], ["M9", 72.16, 84.70], ["M9", 72.16, 122.40], ["M9", 72.16, 125.90], ["M9", 72.16, 129.40], ["M9", 72.16, 132.90], ["M9", 72.16, 136.40], ["M9", 72.16, 174.10], ["M9", 72.16, 177.60], ["M9", 72.16, 181.10], ["M9", 72.16, 184.60], ["M9", 72.16, 188.10], ["M9", 115.36, 19.00], ["M9", 115.36, 22.50], ["M9", 115.36, 26.00], ["M9", 115.36, 29.50], ["M9", 115.36, 33.00], ["M9", 115.36, 70.70], ["M9", 115.36, 74.20], ["M9", 115.36, 77.70], ["M9", 115.36, 81.20], ["M9", 115.36, 84.70], ["M9", 115.36, 122.40], ["M9", 115.36, 125.90], ["M9", 115.36, 129.40], ["M9", 115.36, 132.90], ["M9", 115.36, 136.40], ["M9", 115.36, 174.10], ["M9", 115.36, 177.60], ["M9", 115.36, 181.10], ["M9", 115.36, 184.60], ["M9", 115.36, 188.10]]
sources.VSS = [["M9", 4.16, 3.65], ["M9", 4.16, 7.15], ["M9", 4.16, 44.85], ["M9", 4.16, 48.35], ["M9", 4.16, 51.85], ["M9", 4.16, 55.35], ["M9", 4.16, 58.85], ["M9", 4.16, 96.55], ["M9", 4.16, 100.05], ["M9", 4.16, 103.55], ["M9", 4.16, 107.05], ["M9", 4.16, 110.55], ["M9", 4.16, 148.25], ["M9", 4.16, 151.75], ["M9", 4.16, 155.25], ["M9", 4.16, 158.75], ["M9", 4.16, 162.25], ["M9", 4.16, 199.95], ["M9", 4.16, 203.45], ["M9", 4.16, 206.95], ["M9", 47.36, 3.65], ["M9", 47.36, 7.15], ["M9", 47.36, 44.85], ["M9", 47.36, 48.35], ["M9", 47.36, 51.85], ["M9", 47.36, 55.35], ["M9", 47.36, 58.85], ["M9", 47.36, 96.55], ["M9", 47.36, 100.05], ["M9", 47.36, 103.55], ["M9", 47.36, 107.05], ["M9", 47.36, 110.55], ["M9", 47.36, 148.25], ["M9", 47.36, 151.75], ["M9", 47.36, 155.25], ["M9", 47.36, 158.75], ["M9", 47.36, 162.25], ["M9", 47.36, 199.95], ["M9", 47.36, 203.45], ["M9", 47.36, 206.95], ["M9", 90.56, 3.65], ["M9", 90.56, 7.15], ["M9", 90.56, 44.85], ["M9", 90.56, 48.35], ["M9", 90.56, 51.85], ["M9", 90.56, 55.35], ["M9", 90.56, 58.85], ["M9", 90.56, 96.55], ["M9", 90.56, 100.05], ["M9", 90.56, 103.55], ["M9", 90.56, 107.05], ["M9", 90.56, 110.55], ["M9", 90.56, 148.25], ["M9", 90.56, 151.75], ["M9", 90.56, 155.25], ["M9", 90.56, 158.75], ["M9", 90.56, 162.25], ["M9", 90.56, 199.95], ["M9", 90.56, 203.45], ["M9", 90.56, 206.95], ["M9", 133.76, 3.65], ["M9", 133.76, 7.15], ["M9", 133.76, 44.85], ["M9", 133.76, 48.35], ["M9", 133.76, 51.85], ["M9", 133.76, 55.35], ["M9", 133.76, 58.85], ["M9", 133.76, 96.55], ["M9", 133.76, 100.05], ["M9", 133.76, 103.55], ["M9", 133.76, 107.05], ["M9", 133.76, 110.55], ["M9", 133.76, 148.25], ["M9", 133.76, 151.75], ["M9", 133.76, 155.25], ["M9", 133.76, 158.75], ["M9", 133.76, 162.25], ["M9", 133.76, 199.95], ["M9", 133.76, 203.45], ["M9", 133.76, 206.95]]

# Upper pair index bits of a beat
[[allow]]
what = "unread_input"
names = ["dsc_tag[3]", "dsc_tag[4]", "dsc_tag[5]", "dsc_tag[6]", "dsc_tag[7]", "dsc_tag[8]", "dsc_tag[9]", "dsc_tag[10]"]
reason = "a beat lands in the slots of its pair index modulo 8, so pair index bits [10:3] name the fetch only to the DMA read engine, which returns just the pairs that a fetch asked for"

# Crossings between ring_clk and core_clk
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge", "u_core_reset.stage[1]"]
reason = "the handshake's request and acknowledge levels and the core's synchronized reset, each through a two-flop synchronizer of the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.command_write", "u_cdc.command_address", "u_cdc.command_wdata"]
reason = "the access is held stable in ring_clk while the request is high and is taken in core_clk only after the synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.acknowledge_rdata", "u_cdc.acknowledge_error"]
reason = "the response is held stable in core_clk while the acknowledge is high and is taken in ring_clk only after the synchronized acknowledge rises"

[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "the core reset pin asserts asynchronously and is released through its reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.stage"]
modes = ["func"]
reason = "the ring reset pin asserts asynchronously and is released through its reset synchronizer"
