# DESIGN
export DESIGN_NAME = ade
export DESIGN_NICKNAME = ade
export PLATFORM = asap7
export PLATFORM_DIR ?= $(abspath $(DESIGN_DIR)/../build/platform/asap7_m7)
export WORK_HOME ?= $(abspath $(DESIGN_DIR)/../build/mem/orfs)
export NUM_CORES ?= 8

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
export SYNTH_NETLIST_FILES = $(abspath $(DESIGN_DIR)/../build/mem/synth/ade_synth.v)
export SDC_FILE = $(abspath $(DESIGN_DIR)/../constraints/ade_func.sdc)

# FLOORPLAN
# Derivative M: release 1.1's outline, signal pins and spine, with each bank's operand
# memory in two 256x32 halves side by side (mem_plan.tcl).
export DIE_AREA = 0 0 127.980 165.780
export CORE_AREA = 1.080 1.080 126.900 164.700
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/floorplan.tcl
# The floorplan target check judges M's own targets.
export FLOORPLAN_TARGETS = mem
# The signal pins are placed by name at release 1.1's places (pins_mem.tcl reads
# pins_release_1_1.tsv), as the footprint, which keeps the flow's pin placer from
# moving them.
export FOOTPRINT_TCL = $(DESIGN_DIR)/pins_mem.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/macros_mem.tcl
export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0
export TAPCELL_TCL = $(DESIGN_DIR)/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/pdn_1g.tcl
# GRID
# The product's bumps, with the 1.0 GHz grade's M6 pairs at a third of the pitch and
# spine bundles of twelve straps, since M draws about as much current as the grade.
export GRID_SPINE_STRAPS ?= 4
export GRID_SPINE_OUTER_STRAPS ?= 8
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
# Timing is repaired in cts.tcl, once the constraints are read again against the
# tree.
export PRE_CTS_TCL = $(DESIGN_DIR)/cts_prepare.tcl
# The tree aims at 50 ps of slew, 10 ps under the bound of the own clock tree check:
# built to 60 ps on estimated wires, a flop behind a clock gate reached 62 ps at SS
# once routed.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -no_inverters -max_skew 40 -max_slew 50
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/cts_1g.tcl
# The chip balances its tree to the product's (revision B's) mean clock arrival at
# the port registers. The register port's clock gets a flat tree and a buffer at its
# root, as in the 1.0 GHz grade, and its request gate is copied as in the grade.
# Over the denser M6 of the shared bump array's grid, clk_core's tree has one level
# more than revision B's on most paths. It arrives late at SS and on time at FF, since
# the extra stage's cell delay grows at SS. The first tree buffer stands in line
# below the port, so the port's wire runs straight.
export CLOCK_FLAT_TREE ?= clk_cfg BUFx16f_ASAP7_75t_R
export CLOCK_ROOT_TRIM ?= clk_cfg BUFx6f_ASAP7_75t_R
export CLOCK_FLAT_GATE_SINKS ?= 32
export CLOCK_ROOT_PLACE ?= clk_core below
# The flow unsets SDC_FILE before this stage, so the constraints reach cts.tcl under a name of their own.
export FLOW_SDC_FILE = $(SDC_FILE)
# The chains are stitched again along the built tree, ahead of the repair.
export SCAN_RESTITCH_TCL = $(DESIGN_DIR)/scan_restitch.tcl
# The header memories take their write data straight from registers and need 50 ps
# of hold, and their inputs have over 400 ps of setup at the slow corner. Their
# clock is taken from the net of the tree that comes nearest to 60 ps before their
# registers at the slow corner.
export SRAM_CLOCK_ADVANCE = fakeregfile_64x64 60 fakeram7_256x32 20
# The operand halves are clocked about 20 ps before their registers, as release 1.1's
# operand macros came out of the tree (1 to 20 ps before). Clocked after them, the
# halves' inputs took three to five hold buffers each, 130 to 240 ps at the slow corner.
# The inner half faces the pin channel, which has no rows for its buffer, so it hangs
# on the buffer of the outer half beside it.
export SRAM_CLOCK_SIBLINGS = u_macro_hi u_macro_lo
# The shared buffer drives two clock pins of 25 fF. A BUFx12f gave the inner half a
# clock slew of 68 ps at SS, over the own clock tree check's 60 ps.
export SRAM_CLOCK_SIBLING_BUFFER = BUFx24_ASAP7_75t_R
# The header macros' BUFx12f left their two clock pins at 62 ps at SS.
export SRAM_CLOCK_BUFFER = BUFx16f_ASAP7_75t_R
# From the tree on, setup is repaired towards the closure target at the slow
# corner. Routing gains setup over the estimates, so the repairs on estimated wires
# aim lower than the post-route one.
export CLOSURE_SETUP_MARGIN = 60

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/grt_prepare.tcl

# POST-ROUTE REPAIR
# The repair on the routed layout aims at the hold margin above plus the gap between
# the flow's extraction and sign-off's. At the fast corner the flow read the ends
# within 8 ps of hold up to 2.9 ps better than sign-off (run F), and a session with
# both corners loaded counts the port budgets from a register about 1 ps off the
# fast corner's mean.
export ECO_HOLD_MARGIN = 9
# The post-route repair aims at the 150 ps target at the slow corner plus the 12 ps
# by which the flow read setup worse than sign-off in release 1.0.
export ECO_SETUP_MARGIN = 162
export ECO_ROUNDS = 3
# After the repair rounds, data cells move to a higher Vt as far as every end keeps
# this setup slack at the slow corner and this hold slack at the fast one. The flow
# read the worst setup end 12 ps under sign-off in release 1.0 (154 against 166 ps).
export LEAKAGE_SETUP_FLOOR = 150
export LEAKAGE_HOLD_FLOOR = 9
