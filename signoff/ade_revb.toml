include = ["signoff/ade.limits.toml", "signoff/ade_bumps.toml"]
design = "build/revb/design.json"

[files]
synth = "build/revb/synth/ade_synth.v"
def = "build/revb/final/ade.def"
gds = "build/revb/final/ade.gds"

[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209_m7.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# MODES
[[mode]]
name = "func"
sdc = ["constraints/ade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ade_shift.sdc"]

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

# FAULTS
# The project's faults are planted in what this configuration reads. A fault in the
# RTL or bench makes the patched copy again.
[[fault]]
name = "match_bypass_removed"
patch = "tests/cases/faults/match_bypass_removed.patch"
build = "make revb-sources"
fails = "bench"
release = true

[[fault]]
name = "reservation_removed"
patch = "tests/cases/faults/reservation_removed.patch"
build = "make revb-sources"
fails = "bench:run/test=credits"
release = true

[[fault]]
name = "credits_after_reset"
patch = "tests/cases/faults/credits_after_reset.patch"
build = "make revb-sources"
fails = "bench:run/test=reset_core"
release = true

[[fault]]
name = "backdoor_behind_queue"
patch = "tests/cases/faults/backdoor_behind_queue.patch"
build = "make revb-sources"
fails = "bench:run/test=onebank"
release = true

[[fault]]
name = "skid_valid_unreset"
patch = "tests/cases/faults/skid_valid_unreset.patch"
build = "make revb-sources"
command = "make four-state-rtl-revb"
says = "unknown: msg0_ready"

[[fault]]
name = "scan_chain_broken"
needs = ["build/revb/final/ade.v", "build/revb/flow/scan_chains.txt"]
build = "python3 tests/cases/faults/break_scan_chain.py build/revb/final/ade.v build/revb/flow/scan_chains.txt build/revb/final/ade.v"
command = "make scan-shift CHECKED_NETLIST=build/revb/final/ade.v SCAN_CHAINS=build/revb/flow/scan_chains.txt"
says = "FAIL scan_shift_final: 1 of 16 chains do not shift through"
release = true

[[fault]]
name = "macro_off_spine"
needs = ["build/revb/flow/ade_placed.def"]
build = "python3 tests/cases/faults/shift_macro.py build/revb/flow/ade_placed.def build/revb/flow/ade_placed.def"
command = "make floorplan-targets-check CHECKED_PLACED_DEF=build/revb/flow/ade_placed.def"
says = "FAIL macro_position: bank 0 header is not against the spine from the west"
release = true

[[fault]]
name = "gds_m8_strap"
needs = ["build/revb/final/ade.gds"]
build = "$PYTHON_EXE tests/cases/faults/add_m8_strap.py build/revb/final/ade.gds build/revb/final/ade.gds"
command = "make gds-layers CHECKED_GDS=build/revb/final/ade.gds"
says = "FAIL gds_layers: 1 shapes on removed layers"
release = true
