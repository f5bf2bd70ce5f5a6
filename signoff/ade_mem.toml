include = ["signoff/ade_mem.limits.toml", "signoff/ade_mem_bumps.toml"]
design = "build/mem/design.json"

[files]
synth = "build/mem/synth/ade_synth.v"
def = "build/mem/final/ade.def"
gds = "build/mem/final/ade.gds"

# The 256x64 macro's abstract is read only for release 1.1's DEF, the start of the
# footprint check, which places four of them.
[platform]
lef = ["build/platform/asap7_m7/lef/asap7_tech_1x_201209_m7.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "build/platform/asap7_m7/lef/asap7sc7p5t_28_SL_1x_220121a.lef", "build/platform/asap7_m7/lef/fakeram_256x64.lef"]

# MODES
# Revision B's constraints: M keeps the product's clocks, modes and port budgets.
[[mode]]
name = "func"
sdc = ["constraints/ade_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ade_shift.sdc"]

# MEMORIES
# Each bank's operand memory is two 256x32 macros (eco/mem_rtl.patch), read by the
# bench and gate simulation through the model that make mem-sources copies.
[[macro]]
name = "fakeram7_256x32"
model = ["build/mem/model/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["build/mem/model/macros/fakeregfile_64x64.sv"]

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
# M drops into the 850 MHz product's place in the cluster. Everything inside the
# outline is its own, but the ports, pins and outline are release 1.1's.
[frozen]
start = "build/final/ade.def"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "derivative M keeps the signal footprint of the 850 MHz product"

# FAULTS
# Release 1.1's faults are planted in what this configuration reads. A fault in the
# RTL or bench makes revision B's patched copy and M's copy of it again.
[[fault]]
name = "match_bypass_removed"
patch = "tests/cases/faults/match_bypass_removed.patch"
build = "make mem-sources"
fails = "bench"
release = true

[[fault]]
name = "reservation_removed"
patch = "tests/cases/faults/reservation_removed.patch"
build = "make mem-sources"
fails = "bench:run/test=credits"
release = true

[[fault]]
name = "credits_after_reset"
patch = "tests/cases/faults/credits_after_reset.patch"
build = "make mem-sources"
fails = "bench:run/test=reset_core"
release = true

[[fault]]
name = "backdoor_behind_queue"
patch = "tests/cases/faults/backdoor_behind_queue.patch"
build = "make mem-sources"
fails = "bench:run/test=onebank"
release = true

[[fault]]
name = "skid_valid_unreset"
patch = "tests/cases/faults/skid_valid_unreset.patch"
build = "make mem-sources"
command = "make four-state-rtl-mem"
says = "unknown: msg0_ready"

[[fault]]
name = "scan_chain_broken"
needs = ["build/mem/final/ade.v", "build/mem/flow/scan_chains.txt"]
build = "python3 tests/cases/faults/break_scan_chain.py build/mem/final/ade.v build/mem/flow/scan_chains.txt build/mem/final/ade.v"
command = "make mem-scan-shift CHECKED_NETLIST=build/mem/final/ade.v SCAN_CHAINS=build/mem/flow/scan_chains.txt"
says = "FAIL scan_shift_final: 1 of 16 chains do not shift through"
release = true

[[fault]]
name = "macro_off_place"
needs = ["build/mem/flow/ade_placed.def"]
build = "python3 tests/cases/faults/shift_macro.py build/mem/flow/ade_placed.def build/mem/flow/ade_placed.def --bank 0 --macro u_operand_ram.u_macro_hi --east 2.0"
command = "make mem-floorplan-targets-check CHECKED_PLACED_DEF=build/mem/flow/ade_placed.def"
says = "FAIL macro_places: bank 0 inner half is 2.00 um off its place"
release = true

[[fault]]
name = "gds_m8_strap"
needs = ["build/mem/final/ade.gds"]
build = "$PYTHON_EXE tests/cases/faults/add_m8_strap.py build/mem/final/ade.gds build/mem/final/ade.gds"
command = "make gds-layers CHECKED_GDS=build/mem/final/ade.gds"
says = "FAIL gds_layers: 1 shapes on removed layers"
release = true

# M's own fault: the two halves' write data swapped in M's patch. Each half then
# stores the other's bits, and every operand read back has its words exchanged.
[[fault]]
name = "mem_halves_swapped"
patch = "tests/cases/faults/mem_halves_swapped.patch"
build = "make mem-sources"
fails = "bench"
release = true
