# PLACEMENT LOCK
# An ECO round moves only new and resized cells. Every placed cell is locked
# before legalization and released after it by the round's own script.
set locked_cells {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked_cells $inst
  }
}
puts "eco: [llength $locked_cells] placed cells locked"
