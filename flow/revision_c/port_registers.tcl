# Port registers

# Return the clock pins of the port registers
# A port register captures a data input in its first stage or launches a
# path to a functional output. The scan controls and the reset reach every
# register, and a scan output's register is wherever its chain ends, so
# these ports are left out, and so are the clock gates.
proc port_register_clocks {} {
  set data_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
  set outputs [get_ports {s_axis_tready m_rec_valid m_rec_data*}]
  set pins {}
  foreach cell [concat [get_fanout -from $data_inputs -endpoints_only -only_cells] \
    [get_fanin -to $outputs -startpoints_only -only_cells]] {
    set pin [get_pins -quiet [get_full_name $cell]/CLK]
    if { $pin ne "" && ![string match *slgcp* [get_property $cell ref_name]] } {
      dict set pins [get_full_name $pin] 1
    }
  }
  return [lsort [dict keys $pins]]
}
