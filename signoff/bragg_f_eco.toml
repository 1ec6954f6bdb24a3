include = ["signoff/bragg_f_eco.limits.toml", "signoff/bragg_e.feeds.toml"]
name = "bragg_f_eco"
# Metal revision 2: ERRORS clears when read and ID bits [15:8] read 2, made
# in metal and vias on revision F's routed database with its spare cells.
# The design names the patched copies that make metal-copies writes.
design = "eco/metal/design.json"

# The patched RTL synthesized on its own is the reference of the
# equivalence check.
[files]
synth = "build/bragg_f_eco/synth/bragg_synth.v"
def = "build/bragg_f_eco/final/bragg.def"
gds = "build/bragg_f_eco/final/bragg.gds"

# corners with the updated extraction rules and the PDK's cell Liberty
# The ECO is timed on the updated kit at every stage, with the
# cell Liberty of revision 0.1.4 that make links into build/eco/kit/lib after
# checking its revision string. Sign-off spreads IHP's rules to maximum and
# minimum RC only under the kit's file name, which the updated rules keep in a
# folder of their own.
[[corner]]
name = "slow_1p08V_125C"
rcx = "build/eco/kit/openrcx/IHP_rcx_patterns.rules"
lib = "build/eco/kit/lib/sg13g2_stdcell_slow_1p08V_125C.lib"

[[corner]]
name = "typ_1p20V_25C"
rcx = "build/eco/kit/openrcx/IHP_rcx_patterns.rules"
lib = "build/eco/kit/lib/sg13g2_stdcell_typ_1p20V_25C.lib"

[[corner]]
name = "fast_1p32V_m40C"
rcx = "build/eco/kit/openrcx/IHP_rcx_patterns.rules"
lib = "build/eco/kit/lib/sg13g2_stdcell_fast_1p32V_m40C.lib"

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[mode]]
name = "func"
sdc = ["constraints/revision_d/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# rst_n as data
# The chip drives rst_n from its reset synchronizer in the clk domain, and
# the specification times it with 4.0 ns of input delay. The east port
# registers and the table-write registers take it on their data inputs
# through an AND, on paths that the slack check times.
[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_output.m_rec_*", "u_ingest.table_data*", "u_ingest.cos_write*", "u_ingest.pat0_write*", "u_ingest.pat1_write*"]
modes = ["func"]
reason = "rst_n is timed as an input of clk with 4.0 ns of input delay, and these registers take it as data through an AND on timed paths"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

# revision F's routed database, the start of the metal-only change
[frozen]
start = "build/bragg_f/flow/final/bragg.def"

# faults of the read clear, planted in the patched copies
[[fault]]
name = "clear_stuck_zero"
patch = "tests/faults/metal/clear_stuck_zero.patch"
fails = "bench"

[[fault]]
name = "clear_wrong_address"
patch = "tests/faults/metal/clear_wrong_address.patch"
fails = "bench"

# An error is counted only when a beat is accepted, which is never at the
# clearing edge, so only the register file's own testbench sees this one.
[[fault]]
name = "clear_loses_error"
patch = "tests/faults/metal/clear_loses_error.patch"
command = "make metal-unit"
says = "registers FAILED"
