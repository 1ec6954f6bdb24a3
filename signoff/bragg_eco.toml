include = ["signoff/bragg.limits.toml", "signoff/bragg.feeds.toml"]
name = "bragg_eco"
design = "design.json"

# The ECO changes only gates, so the synthesized netlist stays the reference.
[files]
synth = "build/synth/bragg_synth.v"
def = "build/eco/final/bragg.def"
gds = "build/eco/final/bragg.gds"

# corners with the updated extraction rules and the PDK's cell Liberty
# The ECO database is timed with the PDK's cell Liberty (revision 0.1.4), which
# make links into build/eco/kit/lib after checking its revision string.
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

# frozen routed database
# Each four-input gate becomes two gates, which the logic item does not
# allow, so logic is left to the equivalence check. Every second stage stays
# where its gate stood and only the new first stages are legalized, so no
# start cell moves.
[frozen]
start = "build/flow/final/bragg.def"
keep = ["pins", "outline", "ports", "pin_order", "placement", "clock_tree"]

# ECO budget: at most 5% of the frozen design's standard cells change
# The frozen count is the ECO's placed cells less the added plus the removed.
[[goal]]
figure = "eco_changed_pct"
value = "100.0 * (cells_added + cells_removed + cells_resized) / (placed_cells - cells_added + cells_removed)"
max = 5.0
