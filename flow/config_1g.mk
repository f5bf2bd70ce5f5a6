# DESIGN
export DESIGN_NAME = ade
export DESIGN_NICKNAME = ade
export PLATFORM = asap7
export PLATFORM_DIR ?= $(abspath $(DESIGN_DIR)/../build/platform/asap7_m7)
export WORK_HOME ?= $(abspath $(DESIGN_DIR)/../build/ade_1g/orfs)
export NUM_CORES ?= 8

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(abspath $(DESIGN_DIR)/../build/ade_1g/synth/ade_synth.v)
export SDC_FILE = $(abspath $(DESIGN_DIR)/../constraints/ade_1g_func.sdc)

# FLOORPLAN
# floorplan.tcl derives the outline from the netlist until DIE_AREA and CORE_AREA are
# set here, which freezes it. The outline below is the one it derived from the RTL
# at freeze (48% utilization, core 1.3 times taller than wide).
export DIE_AREA = 0 0 127.980 165.780
export CORE_AREA = 1.080 1.080 126.900 164.700
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
# The pins are placed as the footprint, which also keeps the flow's pin placer from
# moving them after the first global placement.
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn_1g.tcl
# GRID
# At 1.0 GHz the product's grid drops about 17 mV at a header memory, most of it
# across M6 between the spine bundles and the header and along the spine bundles to
# bumps 60 um apart. M6 pairs at a third of the pitch and spine bundles of twelve
# straps take it under the grade's share. The VSS drop then peaks under the VDD spine
# bundle at the VDD bump, 30 um from the VSS bump rows: the two outer spine columns
# grow four straps toward the centre line, which takes about 2 mV off VSS and 1 mV off
# VDD in a grid trial. M6 pairs at 1.35 um gained 0.7 mV on VSS but slowed the clock
# tree by 26 ps at SS.
export GRID_SPINE_STRAPS ?= 4
export GRID_SPINE_OUTER_STRAPS ?= 8
export GRID_SPINE_INNER_STRAPS ?= 4
export GRID_CROSS_STRAPS ?= 8
export GRID_M6_PITCH ?= 1.8
export POST_PDN_TCL = $(DESIGN_DIR)/supply_check.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(DESIGN_DIR)/constraints_check.tcl
export POST_DETAIL_PLACE_TCL = $(DESIGN_DIR)/supply_check.tcl
# The chains are stitched by place once the first timing-driven placement has run,
# and the spare cells are placed after them.
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/global_place_post.tcl

# TIMING REPAIR
# Both corners are repaired. At the fast corner a link between neighbouring scan
# flops has about 19 ps of hold slack before skew, and a 15 ps margin buffered
# nearly every link, so the margin is 5 ps and the routed design is timed again.
export SETUP_SLACK_MARGIN = 10
export HOLD_SLACK_MARGIN = 5

# CLOCK TREE
# Timing is repaired in cts.tcl, once the constraints are read again against the tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl
# The tree aims at 50 ps of slew, 10 ps under the bound of the own clock tree check:
# built to 60 ps on estimated wires, flop clock pins reached 62 to 65 ps at SS once
# routed under the denser M6 pairs.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 40 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_1g.tcl
# The chip balances its tree to the product's (revision B's) mean clock arrival at
# the port registers. The register port's clock gets a flat tree and a buffer at its
# root. Over the grid of the shared bump array, with the outer spine columns' straps,
# clk_core arrived 8.7 ps before revision B's at SS and 5.2 ps at FF without a trim;
# a BUFx4f at its root makes up the difference. With a BUFx24 as the tree's first
# buffer it came out 11 ps early, and with both a BUFx24 and a trim 10 ps late.
export CLOCK_FLAT_TREE ?= clk_cfg BUFx16f_ASAP7_75t_R
export CLOCK_ROOT_TRIM ?= clk_cfg BUFx6f_ASAP7_75t_R clk_core BUFx4f_ASAP7_75t_R
# The register port's request gate drives 39 registers, which reached 64 ps of slew at
# SS over the denser M6: a gate of the flat tree with more than 32 is copied.
export CLOCK_FLAT_GATE_SINKS ?= 32
# The flow unsets SDC_FILE before this stage, so the constraints reach cts.tcl under a name of their own.
export FLOW_SDC_FILE = $(SDC_FILE)
# The chains are stitched again along the built tree, ahead of the repair.
export SCAN_RESTITCH_TCL = $(DESIGN_DIR)/scan_restitch.tcl
# The header memories take their write data straight from registers and need 50 ps
# of hold, and their inputs have over 400 ps of setup at the slow corner. Their
# clock is taken from the net of the tree that comes nearest to 60 ps before their
# registers at the slow corner.
export SRAM_CLOCK_ADVANCE = fakeregfile_64x64 60
# From the tree on, setup is repaired towards the grade's target of 10 ps at the
# slow corner, with room for the loss from estimated to routed wires.
export CLOSURE_SETUP_MARGIN = 30

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_prepare.tcl

# POST-ROUTE REPAIR
# The repair on the routed layout aims at the hold margin above plus the gap between
# the flow's extraction and sign-off's. At the fast corner the flow read the ends
# within 8 ps of hold up to 2.9 ps better than sign-off (run F), and a session with
# both corners loaded counts the port budgets from a register about 1 ps off the
# fast corner's mean.
export ECO_HOLD_MARGIN = 9
# The post-route repair aims at the 10 ps target at the slow corner plus the 12 ps
# by which the flow read setup worse than sign-off in release 1.0.
export ECO_SETUP_MARGIN = 22
export ECO_ROUNDS = 3
# After the repair rounds, data cells move to a higher Vt as far as every end keeps
# this setup slack at the slow corner and this hold slack at the fast one.
export LEAKAGE_SETUP_FLOOR = 20
export LEAKAGE_HOLD_FLOOR = 9
