# SRAM clock pins off the tree

# Take every SRAM clock pin off its gated clock net
# The tree builder would balance these pins with the registers. They are
# hung back on their gated nets, nearer the root, once the tree is built.
set ::sram_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set pin [$inst findITerm A_CLK]
  if { $pin eq "NULL" || [$pin getNet] eq "NULL" } {
    utl::error FLW 601 "[$inst getName] has no connected A_CLK pin."
  }
  lappend ::sram_clock_nets [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "SRAM clocks: [expr {[llength $::sram_clock_nets] / 2}] pins taken off the tree"

# Keep the hold repair to the long delay cells
# The shortest delay gate gives the least delay for its area.
set_dont_use {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
