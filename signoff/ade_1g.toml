include = ["signoff/ade_1g.limits.toml", "signoff/ade_1g_bumps.toml"]
design = "build/ade_1g/design.json"

[files]
synth = "build/ade_1g/synth/ade_synth.v"
def = "build/ade_1g/final/ade.def"
gds = "build/ade_1g/final/ade.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209_m7.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ade_1g_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ade_1g_shift.sdc"]

# MEMORIES
[[macro]]
name = "fakeram_256x64"
model = ["build/revb/model/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/revb/model/macros/fakeregfile_64x64.sv"]

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_cfg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into a two-flop synchronizer in its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_core.acknowledge"]
reason = "four-phase handshake levels of the register port"

[[crossing]]
scheme = "qualified"
from = ["u_reg_port.request_write", "u_reg_port.request_address", "u_reg_port.request_wdata", "u_reg_core.read_data"]
reason = "held stable while the request or acknowledge level is up, and taken under a clock gate that follows its synchronizer"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after the first global placement"

# FOOTPRINT
# The grade drops into the 850 MHz product's place in the cluster. Everything inside
# the outline is its own, but the ports, pins and outline are release 1.1's.
[frozen]
start = "build/final/ade.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "the 1.0 GHz grade keeps the signal footprint of the 850 MHz product"

# FAULTS
# The project's faults are planted in what this configuration reads, in every run, since
# the grade is judged without the release bars while its pending rows stand. A fault in
# the RTL or bench makes the patched copy again.
[[fault]]
name = "match_bypass_removed"
patch = "tests/cases/faults/match_bypass_removed.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
name = "reservation_removed"
patch = "tests/cases/faults/reservation_removed.patch"
build = "make grade-sources"
fails = "bench:run/test=credits"

# At 1.0 GHz the bench's reset_core run fails without a fault (pending), so this
# fault is caught by the runs that it fails besides.
[[fault]]
name = "credits_after_reset"
patch = "tests/cases/faults/credits_after_reset.patch"
build = "make grade-sources"
fails = "bench"

[[fault]]
name = "backdoor_behind_queue"
patch = "tests/cases/faults/backdoor_behind_queue.patch"
build = "make grade-sources"
fails = "bench:run/test=onebank"

[[fault]]
name = "skid_valid_unreset"
patch = "tests/cases/faults/skid_valid_unreset.patch"
build = "make grade-sources"
command = "make four-state-rtl-revb"
says = "unknown: msg0_ready"

[[fault]]
name = "scan_chain_broken"
needs = ["build/ade_1g/final/ade.v", "build/ade_1g/flow/scan_chains.txt"]
build = "python3 tests/cases/faults/break_scan_chain.py build/ade_1g/final/ade.v build/ade_1g/flow/scan_chains.txt build/ade_1g/final/ade.v"
command = "make scan-shift CHECKED_NETLIST=build/ade_1g/final/ade.v SCAN_CHAINS=build/ade_1g/flow/scan_chains.txt"
says = "FAIL scan_shift_final: 1 of 16 chains do not shift through"

[[fault]]
name = "macro_off_spine"
needs = ["build/ade_1g/flow/ade_placed.def"]
build = "python3 tests/cases/faults/shift_macro.py build/ade_1g/flow/ade_placed.def build/ade_1g/flow/ade_placed.def"
command = "make grade-floorplan-targets-check CHECKED_PLACED_DEF=build/ade_1g/flow/ade_placed.def"
says = "FAIL macro_position: bank 0 header is not against the spine from the west"

[[fault]]
name = "gds_m8_strap"
needs = ["build/ade_1g/final/ade.gds"]
build = "$PYTHON_EXE tests/cases/faults/add_m8_strap.py build/ade_1g/final/ade.gds build/ade_1g/final/ade.gds"
command = "make gds-layers CHECKED_GDS=build/ade_1g/final/ade.gds"
says = "FAIL gds_layers: 1 shapes on removed layers"
