# Repair options of revision E's closure

source [file join [file dirname [info script]] eco_repair_d.tcl]

# Repair load and slew limits on the extracted wires first
# In revision E's smaller die, the configuration registers drive the FFT,
# the search unit and the output across band A, and three such nets came
# out 3 to 4% over the 300 fF limit once extracted, where the placement's
# estimate had them below it.
repair_design -cap_margin 5 -slew_margin 5
puts "eco: load and slew limits repaired on the extracted wires"
