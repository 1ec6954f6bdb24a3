include = ["signoff/bragg.limits.toml", "signoff/bragg.feeds.toml"]
design = "design.json"

[files]
synth = "build/synth/bragg_synth.v"
def = "build/flow/final/bragg.def"
gds = "build/flow/final/bragg.gds"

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

# a trailer one cycle late must fail the testbench's latency check
[[fault]]
name = "trailer_late"
patch = "tests/faults/trailer_late.patch"
fails = "bench:run/test=workload,cases="
