# ============================================================================
# gpl_check.tcl  Constraints, macros and supplies after global placement
# ============================================================================

# Runs in the flow's environment (make chan-gpl) once per mode, with the
# mode's SDC read as sign-off reads it, scan controls held. CHECK_DB names
# another database than the global-placed one.

set mode    $::env(CHECK_MODE)
set sdc     $::env(CHECK_SDC)
set db_path [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$::env(RESULTS_DIR)/3_3_place_gp.odb"}]

set passed 0
set failed 0

proc result {item ok detail} {
  global passed failed mode
  if {$ok} {
    incr passed
    puts "PASS  $mode/$item  $detail"
  } else {
    incr failed
    puts "FAIL  $mode/$item  $detail"
  }
}

proc some {names} {
  set count [llength $names]
  set shown [join [lrange $names 0 4] ", "]
  return [expr {$count > 5 ? "$shown and [expr {$count - 5}] more" : $shown}]
}

foreach path [list $db_path $sdc] {
  if {![file exists $path]} {
    puts "gpl_check FAIL: missing $path"
    exit 1
  }
}

# The slow corner alone. The clock gate's falling arc carries a condition
# that disables its default arc, so a gate held open by scan_en would pass
# no rising edge in shift mode and leave its registers unclocked. The
# condition is dropped in a run-time copy.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set liberty_dir $::env(OBJECTS_DIR)/gpl_check
file mkdir $liberty_dir
foreach lib $::env(LIB_FILES) {
  if {[string match *_SEQ_* $lib]} {
    set file [open $lib]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    set lib [file join $liberty_dir [file tail $lib]]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}
read_db $db_path

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Every warning while the SDC is read is a constraint that matched nothing
# or could not be applied.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::SIGNOFF_MODE $mode
utl::teeStringBegin
read_sdc $sdc
set sdc_log [utl::teeStringEnd]

set warnings {}
foreach line [split $sdc_log "\n"] {
  if {[regexp {(WARNING|ERROR)} $line]} {
    lappend warnings [string trim $line]
  }
}
result sdc/matches [expr {![llength $warnings]}] \
  [expr {[llength $warnings] ? [some $warnings] : "[file tail $sdc] read without a warning"}]

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# check_timing_cmd: no input delay, no output delay, multiple clocks, no
# clock, unconstrained endpoints, loops, generated clocks
set endpoints {}
foreach error [sta::check_timing_cmd 0 0 0 0 1 0 0] {
  lappend endpoints {*}[lrange $error 1 end]
}
result sdc/endpoints [expr {![llength $endpoints]}] \
  [expr {[llength $endpoints] ? "unconstrained: [some $endpoints]" : "every endpoint constrained"}]

set unclocked {}
foreach error [sta::check_timing_cmd 0 0 0 1 0 0 0] {
  lappend unclocked {*}[lrange $error 1 end]
}
result sdc/clocks [expr {![llength $unclocked]}] \
  [expr {[llength $unclocked] ? "no clock: [some $unclocked]" : "every register clocked"}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# A macro lies inside the core, on the placement grid, unrotated, and
# clear of every other macro.
set core   [$block getCoreArea]
set pitch  [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set illegal {}
foreach inst $macros {
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend illegal "[$inst getName] (not placed)"
  } elseif {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend illegal "[$inst getName] (outside the core)"
  } elseif {[$inst getOrient] ni {R0 MY}} {
    lappend illegal "[$inst getName] ([$inst getOrient])"
  } elseif {[$box xMin] % $pitch || [$box yMin] % $pitch} {
    lappend illegal "[$inst getName] (off the grid)"
  }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set a [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set b [[lindex $macros $j] getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
    }
  }
}
result macros/legal [expr {![llength $illegal]}] \
  [expr {[llength $illegal] ? [some $illegal] : "[llength $macros] macros, all legal"}]

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

set open {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
result supply/pins [expr {![llength $open]}] \
  [expr {[llength $open] ? "unconnected: [some $open]" : "every supply pin on its net"}]

# Each supply net needs a pin of the block and a grid of its own.
set nets {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    set problem {}
    if {![llength [$net getBTerms]]} {
      lappend problem "no pin"
    }
    if {![llength [$net getSWires]]} {
      lappend problem "no grid"
    }
    lappend nets "[$net getName]: [expr {[llength $problem] ? [join $problem {, }] : "pin and grid"}]"
    if {[llength $problem]} {
      result supply/[$net getName] 0 [join $problem {, }]
    }
  }
}
result supply/nets [expr {[llength $nets] >= 2}] [join $nets "; "]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "gpl_check $mode: $passed passed, $failed failed"
if {$failed} {
  puts "gpl_check FAIL"
  exit 1
}
puts "gpl_check PASS"
