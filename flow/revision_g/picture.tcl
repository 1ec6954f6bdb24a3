# Layout picture of the die alone, revision G

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach lef $::env(FLOW_MACRO_LEFS) {
  read_lef $lef
}
read_def $::env(FLOW_DEF)

# Draw the die alone, one pixel a micron, so that marks can be laid on it
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
save_image -resolution 1.0 -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $dbu} }] \
  $::env(FLOW_IMAGE)
