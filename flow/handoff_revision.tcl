# Cell Liberty revision

proc revision_stop {message} {
  puts "handoff: FAIL $message"
  exit 1
}

if {![info exists ::env(HANDOFF_REVISION)] || $::env(HANDOFF_REVISION) eq ""} {
  revision_stop "HANDOFF_REVISION is not set, so the cell Liberty cannot be checked"
}

# Find the one cell Liberty among the session's files
set cell_libraries [lmap lib $::env(HANDOFF_LIBS) {
  expr {[string match sg13g2_stdcell_*.lib [file tail $lib]] ? $lib : [continue]}
}]
if {[llength $cell_libraries] != 1} {
  revision_stop "HANDOFF_LIBS holds [llength $cell_libraries] cell Liberty files, where one is expected"
}
set cell_library [lindex $cell_libraries 0]
if {![file isfile $cell_library] || ![file readable $cell_library]} {
  revision_stop "cell Liberty $cell_library cannot be read"
}

# Read the revision string from the library header
set channel [open $cell_library r]
set head ""
for {set count 0} {$count < 60 && [gets $channel line] >= 0} {incr count} {
  append head $line "\n"
}
close $channel
if {![regexp {revision\s*:\s*"\$Revision:\s*([0-9.]+)\s*\$"} $head -> cell_revision]} {
  revision_stop "cell Liberty $cell_library gives no revision in its first 60 lines"
}
if {$cell_revision ne $::env(HANDOFF_REVISION)} {
  revision_stop "cell Liberty $cell_library is revision $cell_revision, but this database is timed with $::env(HANDOFF_REVISION)"
}
puts "handoff: cell Liberty revision $cell_revision from $cell_library"
