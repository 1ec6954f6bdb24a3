# Repair options of the second ECO stage

# laypnr's repair moves cells, places a crowded die again, rebuilds logic and
# pads every hold end past its margin unless told not to. The ECO needs
# start cells in place and only the missing hold ends repaired.
set setup_options {-skip_remap -skip_placing_again}
set hold_options {-hold_beyond 0 -hold_missed_only -skip_cell_moves -skip_placing_again}
