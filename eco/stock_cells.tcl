# Cells of the kit's own cell Liberty for the closure of the frozen
# database's level
# That level is timed and signed off with the kit's cell Liberty, revision
# 0.1.3, under which no cell is banned; only the repair stage reads this.
set eco_banned {}
set eco_two_level {}
set eco_delay_next {}
set eco_first_stage_ns 0.0
