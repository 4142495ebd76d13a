# Chipinge-SSCA on ASAP7, OpenROAD-flow-scripts configuration

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

export DESIGN_NAME = ssca
export DESIGN_NICKNAME = ssca
export PLATFORM = asap7

# Sources and constraints
export VERILOG_FILES = $(PROJECT_DIR)/rtl/ssca_pkg.sv $(filter-out %/ssca_pkg.sv,$(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv)))
export SDC_FILE = $(PROJECT_DIR)/constraints/ssca_flow.sdc
export SSCA_SDC = $(SDC_FILE)

# Macros
SRAMS = fakeram_256x64 fakeram7_256x32 fakeregfile_128x64
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
export ADDITIONAL_LIBS = $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)
export GDS_ALLOW_EMPTY = fake.*

# Cells and corners
# LVT, named first, gives the flops and the rx and hclk clock buffers; the core_clk tree is built in SLVT by
# flow/clock_trunk.tcl. SLVT is free where speed needs it, and the placement check holds it to 25% of the cells.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform bars clock gates and lets flops map to DFFHQx4, which has no scan twin. Set here with override,
# because the platform assigns this list after reading the design's configuration.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7*

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# Small unpacked arrays (the edge queue's pointers and ring positions, the lane FIFO words) stay registers
# under their own words' names. As memories they were merged into one wide word, which sign-off's rtl check
# could not pair.
export SYNTH_SLANG_ARGS = --no-implicit-memories
export ABC_CLOCK_PERIOD_IN_PS = 1111

# The stock adder map (FAx1, HAxp5) gives slow carry chains at this period. Yosys's own ABC pass is dropped,
# since the flow's delay-driven ABC run maps everything again. The area script stays off: it maps for delay
# too, but with far more SLVT than the 25% allowed.
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc
export ABC_AREA = 0
export SYNTH_SCRIPT = $(FLOW_DIR)/synth.tcl


# Floorplan
# Trial synthesis gave 16,807 um2 of cells. With 8,707 um2 of SRAMs at 52% the core needs 49,065 um2, which
# at 1.6:1 is 280.2 x 175.1 um. The core starts at 2.16 um, a common multiple of the rows and the M4 and M5
# tracks, so that macros on its edges keep their pins on track. Its height is 652 rows (176.04 um), because
# a count of 4 modulo 8 rows puts the north macros, 42 um tall, within 0.12 um of the top edge.
# That gives 280.206 x 176.04 um (49,327 um2, 51.7%, 1.59:1) and a 2.16 um margin to the die.
export DIE_AREA = 0 0 284.526 180.36
export CORE_AREA = 2.16 2.16 282.366 178.2
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_DIR)/grid_check.tcl
export IO_PLACER_H = M4
export IO_PLACER_V = M5

# Timing repair
# The floorplan stage's setup repair is skipped by a margin that every endpoint meets (20 ns: before any
# buffering the head buffer's fan-out read -7.4 ns, and a 2 ns margin left the repair circling). It has no wires to
# judge, and at 140,000 cells it was still running after half an hour. Later repairs work on the worst 5%
# of failing endpoints, for run time, and the repairs after the tree work on all of them.
do-2_1_floorplan: export SETUP_SLACK_MARGIN = -20000
export TNS_END_PERCENT = 5
do-4_1_cts do-5_1_grt: export TNS_END_PERCENT = 100

# Run base lost 42 ps of setup between global routing and the extracted sign-off, so the repairs after the
# tree and after global routing aim that far past zero. Hold keeps a 10 ps margin: at 20 ps the tree step
# found 11,044 endpoints to buffer, nearly all of them scan links. Slew and capacitance are repaired 15% and
# 10% inside the limits, because 67 pins of run base (worst 0.350 ns) went over 0.32 ns once routed.
do-4_1_cts do-5_1_grt: export SETUP_SLACK_MARGIN = 40
export HOLD_SLACK_MARGIN = 10
export SLEW_MARGIN = 15
export CAP_MARGIN = 10
# After global routing the margins are wider: in run close, 13 pins still went over 0.32 ns (worst 0.346) and
# 7 over 23.04 fF (worst 26.31) once routed, about 27% past what global routing had read on the same nets.
do-5_1_grt: export SLEW_MARGIN = 30
do-5_1_grt: export CAP_MARGIN = 25

# Reports
# The stock metrics reports time from every input, and an input that gates a clock (scan_en at the clock
# gates) ahead of the mean-arrival reference makes such a report run without end.
export SKIP_REPORT_METRICS = 1

# Placement
# Timing-driven global placement is off. Its built-in repair_design had not passed its first net after
# 25 minutes at this size, while the same repair after placement took two minutes.
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 0

# Scan chains are stitched by location once the cells have their global placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl

# Clock tree: flow/clock_trunk.tcl builds core_clk from PRE_CTS_TCL (root at the SE pin, trunk to a tap at the
# register centroid, own levels, SRAMs on quadrant nets), so the tree builder makes only the rx and hclk trees.
# CTS_ARGS replaces CTS_BUF_LIST and the other CTS settings. Port budgets follow the built tree, so the
# constraints are read again before timing repair.
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list BUFx12_ASAP7_75t_L -clk_nets {rx_clk0 rx_clk1 rx_clk2 rx_clk3 hclk}

# Routing
# Detailed routing stops after 25 iterations: at this size the first one alone took 50 minutes and 35 GB, and
# whatever is left by then goes to an ECO rather than to more rounds of the router.
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export DETAILED_ROUTE_END_ITERATION = 25

# M3 tracks too close to an SRAM's side edge for a via to M2 are blocked before global routing.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/macro_edges.tcl

# The detailed router runs on jemalloc (Debian's libjemalloc2), which gives freed memory back to the system.
# On the C library's allocator its process grew to 47.0 GB on 8 threads (run r13). flow/route_allocator.tcl
# stops the step unless the library is loaded; the ECO's sessions (ORFS target run) run on it too.
export JEMALLOC_LIB ?= /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
do-5_2_route run: export LD_PRELOAD = $(JEMALLOC_LIB)
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/route_allocator.tcl

# Final report
# The flow's own static IR analysis stops the final stage, before the GDS, on any supply piece that is cut
# off. The drop and the grid's connectivity are judged by sign-off, so the flow leaves them out.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
export PWR_NETS_VOLTAGES =
export GND_NETS_VOLTAGES =
