# ============================================================================
# names.tcl  Database copy with plain instance and net names
# ============================================================================

# The tree builder escapes the slashes in the names that it derives from a
# flattened module's nets, while the netlist and the extraction give them
# plain. Renamed in place, such a name is not found again until the
# database is read anew, so the renamed copy is written for the sessions
# that read parasitics.

read_db $::env(NAMES_SOURCE)

if {[[ord::get_db] hasHierarchy]} {
  puts "names FAIL: $::env(NAMES_SOURCE) keeps its module hierarchy"
  exit 1
}

set block   [ord::get_db_block]
set renamed 0
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[regsub -all {\\/} [$object getName] / plain]} {
    $object rename $plain
    incr renamed
  }
}

write_db $::env(NAMES_TARGET)
puts "names: $renamed names made plain in [$block getName]"
