include = ["signoff/bragg.limits.toml", "signoff/bragg.feeds.toml"]
name = "bragg_scan"
# Revision B's solver as an ECO of the released layout, with revision B's RTL files, model and cases.
design = "eco/scan/design.json"

# The functional ECO stopped at its size gate (runs record "Bearing scan
# revision"), so no layout exists yet. The synthesized revised netlist is the
# reference, and the layout files are where the ECO stage would write them.
[files]
synth = "build/scan/synth/bragg_synth.v"
def = "build/scan/final/bragg.def"
gds = "build/scan/final/bragg.gds"

# corners with the updated extraction rules
# Like its start database, the design is timed with the PDK's cell Liberty
# (revision 0.1.4), linked into build/eco/kit/lib after a check of its revision.
# The update changes the metal, so the typical corner, which judges clock
# slew and power, takes the updated rules too. Sign-off spreads IHP's rules to
# maximum and minimum RC only under the kit's file name, which the updated
# rules keep in a folder of their own.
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
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# scan enters after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped after the floorplan and stitched after global placement"

# reset synchronizer
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-stage reset synchronizer"

# frozen routed database of the kit update
# The revision adds a squarer and operand logic to each solver, which the logic
# item does not allow, so logic is left to the equivalence check. Placement
# keeps every start cell, since new cells go only into free sites.
[frozen]
start = "build/eco/final/bragg.def"
keep = ["pins", "outline", "ports", "pin_order", "placement", "clock_tree"]

# ECO budget: at most 5% of the start database's standard cells change
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 5.0
