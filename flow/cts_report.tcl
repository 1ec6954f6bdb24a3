# Clock tree and repair report

set block [ord::get_db_block]
set report_file $::env(REPORTS_DIR)/4_cts_timing.rpt
sta::redirect_file_begin $report_file

# Slack over both corners
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3

# Latency at each corner
foreach scene {slow fast} {
  puts [format "Mean register clock latency, %s: %.3f ns" $scene [mean_clock_arrival clk $scene]]
}
report_clock_skew -digits 3

# Spread of the clock at the registers on port paths
# The scan controls and the reset reach every register and are left out.
set data_inputs [get_ports {s_axis_tdata* s_axis_tvalid s_axis_tlast}]
set port_registers [concat \
  [get_fanout -from $data_inputs -endpoints_only -only_cells] \
  [get_fanin -to [all_outputs] -startpoints_only -only_cells]]
foreach scene {slow fast} {
  set arrivals {}
  foreach cell [lsort -unique [lmap cell $port_registers { get_full_name $cell }]] {
    set pin [get_pins -quiet $cell/CLK]
    if { $pin eq "" || [string match *slgcp* [get_property [get_cells $cell] ref_name]] } {
      continue
    }
    with_output_to_variable text { report_arrival -scene $scene $pin }
    if { [regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late] } {
      lappend arrivals [expr {($early + $late) / 2}]
    }
  }
  if { [llength $arrivals] > 0 } {
    puts [format "Port registers, %s: %d, clock from %.3f to %.3f ns" $scene [llength $arrivals] \
      [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  }
}

# Hold into the SRAMs at each corner
set sram_inputs {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    foreach pin {A_ADDR* A_DIN* A_MEN A_WEN A_REN} {
      lappend sram_inputs {*}[get_pins -quiet [$inst getName]/$pin]
    }
  }
}
foreach scene {slow fast} {
  puts "SRAM input hold, $scene"
  report_checks -scene $scene -path_delay min -to $sram_inputs -format end -group_path_count 5
  puts "SRAM input setup, $scene"
  report_checks -scene $scene -path_delay max -to $sram_inputs -format end -group_path_count 3
}
report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

# Count the delay and hold cells
set counts {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [string match sg13g2_dlygate* $master] } {
    dict incr counts $master
  }
  if { [string match hold* [$inst getName]] } {
    dict incr counts "hold cells"
    dict incr counts "hold cells $master"
  }
  if { [string match clkbuf* [$inst getName]] || [string match *_sram* [$inst getName]] || [string match *_clock_buffer [$inst getName]] } {
    dict incr counts "clock tree cells"
  }
}
dict for {name count} $counts {
  puts "Cells: $name $count"
}
sta::redirect_file_end
puts [exec grep -E "^(worst|tns|Mean|Port registers|Cells:)" $report_file]
