# Flow settings for tpe

# Design
export PLATFORM         = asap7
export DESIGN_NAME      = tpe
export DESIGN_NICKNAME  = tpe
export VERILOG_FILES   ?= $(sort $(wildcard rtl/*.sv))
export INFLIGHT_ENTRIES ?= 16
export VERILOG_TOP_PARAMS = INFLIGHT_ENTRIES $(INFLIGHT_ENTRIES)

# Constraints: functional clocks with scan_en and test_mode left free
export SDC_FILE = constraints/flow.sdc
export TPE_SDC  = $(SDC_FILE)

# Macros: descriptor banks, ring memory, waiter memory
export TPE_MACROS      = fakeram_256x128 fakeregfile_64x64 fakeregfile_32x46
export ADDITIONAL_LEFS = $(foreach macro,$(TPE_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(TPE_MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The register files have no layout, so the GDS merge must accept them empty
export GDS_ALLOW_EMPTY = fake.*

# Timing corners: the macros have a typical view only, which serves both corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# Synthesis
# The platform synthesizes at the fast corner unless told otherwise
export CORNER             = WC
export ASAP7_USE_VT       = LVT RVT SLVT
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 1250

# Skip Yosys's own mapping pass and the kit's ripple adders, whose carry chains miss 1.25 ns
export SYNTH_ARGS     = -noabc
export ADDER_MAP_FILE =

# Keep ABC's delay script: its area script pushes SLVT past the specification's 35%
export ABC_AREA = 0

# DFFHQx4 has no scan twin, so keep the mapper on DFFHQN. The platform assigns this list
# after the design's settings, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

# Floorplan: die and core from the synthesized area, flops swapped for scan flops, pins by interface
export PRE_FLOORPLAN_TCL  = flow/floorplan.tcl
export TPE_UTILIZATION    = 0.50
export TPE_ASPECT_RATIO   = 1.5
export TPE_CORE_MARGIN    = 2.16
# Core width and height in um, derived by floorplan.tcl from the synthesis of the pipelined grant at
# INFLIGHT_ENTRIES 16 (7,915 um2 of cells and 5,954 um2 of macros at 50%) and fixed here, so that
# every run has one outline
export TPE_CORE_WIDTH    ?= 135.270
export TPE_CORE_HEIGHT   ?= 205.200
export POST_FLOORPLAN_TCL = flow/scan_replace.tcl
export IO_CONSTRAINTS     = flow/pins.tcl
export IO_PLACER_H        = M4 M6
export IO_PLACER_V        = M5

# Floorplan: macros
export MACRO_PLACEMENT_TCL = flow/macros.tcl
export TPE_INGRESS_WIDTH   = 35
export TPE_CHANNEL_WIDTH   = 17
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2

# Floorplan: reserved M7 tracks and power grid
export POST_PDN_TCL = flow/reserved_tracks.tcl
export PDN_TCL     = flow/pdn.tcl

# Routing layers: M8 and M9 carry only the supplies
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M4

# Placement: timing driven, chains stitched once the cells have places
export GPL_TIMING_DRIVEN             = 1
export GPL_ROUTABILITY_DRIVEN        = 1
export PLACE_DENSITY_LB_ADDON        = 0.10
export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = flow/global_place.tcl
export TPE_SCAN_CHAINS               = 8

# Placement: one site of padding on each side of every cell in global placement, so that the router
# reaches the pins on M1 and M2 without end-of-line clashes between neighbours, and a lower density
# target, so that the strip under the bank columns is not packed while the south-east stays empty.
# Legalization keeps no padding: with it, the shadow channel between the bank columns had no room
# for the hold buffers of the bank inputs after the clock tree (DPL-0036).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export CELL_PAD_IN_SITES_DETAIL_PLACEMENT = 0

# Repair margins: setup room for the kit update, hold room for the top level's flat timing
export SETUP_SLACK_MARGIN = 25
export HOLD_SLACK_MARGIN  = 10

# Slew and capacitance repair aims inside the limits. With no margin, two nets that met the 320 ps
# limit on the placement estimate read up to 326.5 ps after extraction in run gap16. With 20%, an
# AO21x1 driving a clock gate enable over 91 um read 255 ps on the placement estimate and 322 ps
# after extraction in run close16, so slew repair aims 30% inside.
export SLEW_MARGIN = 30
export CAP_MARGIN  = 20

# Clock tree: repair runs in the post-tree hook, after the SDC is read again with the tree built
export PRE_CTS_TCL            = flow/cts.tcl
export POST_CTS_TCL           = flow/post_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4_ASAP7_75t_L

# Global route: timing repair without the setup margin, which is judged after extraction, then
# delay cells at the hold endpoints that the repair leaves
export PRE_GLOBAL_ROUTE_TCL  = flow/global_route.tcl
export POST_GLOBAL_ROUTE_TCL = flow/global_route_post.tcl

# Detailed route: the router's stock 64 passes. DETAILED_ROUTE_END_ITERATION=1 on make's command
# line stops after the first pass, for a quick layout whose violations are measured, not fixed.
export DETAILED_ROUTE_END_ITERATION ?= 64

# Final report: the platform gives M8 and M9 no resistance
export PRE_FINAL_REPORT_TCL = flow/final_report.tcl
