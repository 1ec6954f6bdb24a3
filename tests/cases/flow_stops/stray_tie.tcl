# Scan stitching with a tie cell that drives nothing

# Add the tie cell, then stitch
odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster sg13g2_tielo] stray_tie
source [file join [file dirname [info script]] .. .. .. flow scan_stitch.tcl]
