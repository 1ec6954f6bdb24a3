# Block abstract

foreach lef $::env(HANDOFF_LEFS) {
  read_lef $lef
}
read_def $::env(HANDOFF_DEF)

# Block every layer that the layout uses
# The routing fills Metal1 to TopMetal1 across the core, so a whole-layer
# obstruction is exact enough and leaves only the pins open.
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
