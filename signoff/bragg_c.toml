include = ["signoff/bragg_c.limits.toml", "signoff/bragg.feeds.toml"]
name = "bragg_c"
# Revision C: revision B's function with finer clock gates in the solvers,
# laid out anew on the updated kit inside revision B's outline, pins and straps.
design = "design_c.json"

[files]
synth = "build/bragg_c/synth/bragg_synth.v"
def = "build/bragg_c/flow/final/bragg.def"
gds = "build/bragg_c/flow/final/bragg.gds"

# corners with the updated extraction rules and the PDK's cell Liberty
# Revision C is built and timed on the updated kit at every stage, with the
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

# faults in the squarer of the two-source scan, in revision C's solver
[[fault]]
name = "square_truncated"
patch = "tests/faults/revision_c/square_truncated.patch"
fails = "bench:run/test=reset,cases="

[[fault]]
name = "part_truncated"
patch = "tests/faults/revision_c/part_truncated.patch"
fails = "bench:run/test=range,cases="

# faults in the operands of u^H a, in revision C's solver
[[fault]]
name = "cross_field_swapped"
patch = "tests/faults/revision_c/cross_field_swapped.patch"
fails = "bench:run/test=range,cases="

[[fault]]
name = "imaginary_sign"
patch = "tests/faults/revision_c/imaginary_sign.patch"
fails = "bench:run/test=lines,cases="

# faults in the minimum rule, caught by the shaped scan curves, in revision
# B's scan module, which revision C keeps
[[fault]]
name = "run_last_bearing"
patch = "tests/faults/revision_b/run_last_bearing.patch"
fails = "bench:run/test=plateaus,cases="

[[fault]]
name = "run_not_falling"
patch = "tests/faults/revision_b/run_not_falling.patch"
fails = "bench:run/test=plateaus,cases="

[[fault]]
name = "wrap_run_span"
patch = "tests/faults/revision_b/wrap_run_span.patch"
fails = "bench:run/test=plateaus,cases="

[[fault]]
name = "rank_value_only"
patch = "tests/faults/revision_b/rank_value_only.patch"
fails = "bench:run/test=plateaus,cases="

# each new clock gate: a wrong enable trips its load assertion, and an enable
# stuck at 1, which changes no port, trips its idle assertion
# Jacobi gate
[[fault]]
name = "jacobi_load_left_out"
patch = "tests/faults/revision_c/jacobi_load_left_out.patch"
fails = "bench:run/test=workload,cases="
says = "jacobi_gate_closed"

[[fault]]
name = "jacobi_enable_stuck"
patch = "tests/faults/revision_c/jacobi_enable_stuck.patch"
fails = "bench:run/test=workload,cases="
says = "jacobi_gate_idle"

# rotation gate
[[fault]]
name = "rotation_first_start_left_out"
patch = "tests/faults/revision_c/rotation_first_start_left_out.patch"
fails = "bench:run/test=workload,cases="
says = "rotation_gate_closed"

[[fault]]
name = "rotation_enable_stuck"
patch = "tests/faults/revision_c/rotation_enable_stuck.patch"
fails = "bench:run/test=workload,cases="
says = "rotation_gate_idle"

# scan gate
[[fault]]
name = "scan_ending_left_out"
patch = "tests/faults/revision_c/scan_ending_left_out.patch"
fails = "bench:run/test=workload,cases="
says = "scan_gate_closed"

[[fault]]
name = "scan_enable_stuck"
patch = "tests/faults/revision_c/scan_enable_stuck.patch"
fails = "bench:run/test=workload,cases="
says = "scan_gate_idle"

# operand gate of the multipliers
[[fault]]
name = "operand_destination_only"
patch = "tests/faults/revision_c/operand_destination_only.patch"
fails = "bench:run/test=workload,cases="
says = "operand_gate_closed"

[[fault]]
name = "operand_enable_stuck"
patch = "tests/faults/revision_c/operand_enable_stuck.patch"
fails = "bench:run/test=workload,cases="
says = "operand_gate_idle"

# product gate
[[fault]]
name = "product_gate_early"
patch = "tests/faults/revision_c/product_gate_early.patch"
fails = "bench:run/test=workload,cases="
says = "product_gate_closed"

[[fault]]
name = "product_enable_stuck"
patch = "tests/faults/revision_c/product_enable_stuck.patch"
fails = "bench:run/test=workload,cases="
says = "product_gate_idle"

# accumulator gate
[[fault]]
name = "acc_enable_late"
patch = "tests/faults/revision_c/acc_enable_late.patch"
fails = "bench:run/test=workload,cases="
says = "acc_gate_closed"

[[fault]]
name = "acc_enable_stuck"
patch = "tests/faults/revision_c/acc_enable_stuck.patch"
fails = "bench:run/test=workload,cases="
says = "acc_gate_idle"

# FFT unit gate, whose enable stuck at 1 survives the mutants because no port shows it
[[fault]]
name = "fft_enable_stuck"
patch = "tests/faults/revision_c/fft_enable_stuck.patch"
fails = "bench:run/test=workload,cases="
says = "fft_gate_closed"

[[fault]]
name = "scan_clear_left_out"
patch = "tests/faults/revision_c/scan_clear_left_out.patch"
fails = "bench:run/test=workload,cases="
says = "scan_gate_closed"
