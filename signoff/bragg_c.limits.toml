# Revision C, limits from the specification with the power target

include = ["signoff/bragg.limits.toml"]

# power over the whole workload run on revision B's cases, in mode func at
# the typical corner
[power]
workload = "+test=workload +cases=tests/cases/revision_b/"
mode = "func"
corner = "typ_1p20V_25C"
from_ns = 0

# the workload run is 1,277,724 cycles, 12.48 ms
[[goal]]
figure = "workload_ns"
min = 12400000

# about 10% below revision B's 18.335 mW
[[goal]]
figure = "power_mw"
max = 16.5
