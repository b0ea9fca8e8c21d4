# ============================================================================
# sdc.tcl  Resolved hand-off constraints of one level and mode
# ============================================================================

# The project's SDC measures each port budget from the built tree's mean
# clock arrival, through the sign-off helper. It is read here as sign-off
# reads it, on the final database, but with every corner loaded, and
# written back as plain commands. Each budget then stands on the one
# reference register per clock that lies nearest the mean at every corner,
# and the file holds no corner's figure.

set level    $::env(SDC_LEVEL)
set mode     $::env(SDC_MODE)
set source   $::env(SDC_INPUT)
set target   $::env(SDC_OUTPUT)
set work     $::env(SDC_WORK)
set corners  $::env(SDC_CORNERS)
set platform $::env(FLOW_HOME)/platforms/asap7

# A constraint file that reads the corner would need one hand-off file per
# corner, which this form cannot give.
set file [open $source]
set text [read $file]
close $file
if {[regexp {SIGNOFF_(CORNER|ROLE)} $text]} {
  puts "handoff_sdc FAIL: $source depends on the corner"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries of every corner
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl
define_corners {*}$corners

# As in the timing checks, the clock gate's falling arc loses its condition
# in a run-time copy.
foreach corner $corners {
  set process [dict get {SS SS TT TT FF FF} $corner]
  set view    [dict get {SS slow TT typ FF fast} $corner]
  file mkdir $work/liberty_$corner
  foreach flavour {LVT RVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]] 0]
      if {$group eq "SEQ"} {
        set file [open $lib]
        set text [read $file]
        close $file
        regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
        set lib $work/liberty_$corner/[file tail $lib]
        set file [open $lib w]
        puts -nonewline $file $text
        close $file
      }
      read_liberty -corner $corner $lib
    }
  }
  if {[info exists ::env(SDC_CHAN_LIB)]} {
    read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_128x64.lib
    read_liberty -corner $corner [string map [list CORNER $view] $::env(SDC_CHAN_LIB)]
  }
}

# ----------------------------------------------------------------------------
# Layout and parasitics
# ----------------------------------------------------------------------------

# The extraction divides its names by '|', so a slash in a flat name is
# read as part of the name.
read_db $::env(SDC_SOURCE)

foreach corner $corners {
  set spef [string map [list CORNER $corner] $::env(SDC_SPEF)]
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef -corner $corner $spef
  sta::set_path_divider /
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The sign-off variables are set for the slow corner, which the check above
# shows the file not to read.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER [lindex $corners 0] SIGNOFF_ROLE slow] {
  set ::$name      $value
  set ::env($name) $value
}
read_sdc $source

write_sdc -no_timestamp -digits 3 $work/${level}_$mode.raw.sdc

# ----------------------------------------------------------------------------
# Hand-off file
# ----------------------------------------------------------------------------

set file [open $work/${level}_$mode.raw.sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*(source|read_sdc)\s|/opt/} $text]} {
  puts "handoff_sdc FAIL: the written constraints still read another file"
  exit 1
}

set rule [string repeat = 76]
set file [open $target w]
puts $file "# $rule"
puts $file "# [file tail $target]  $level constraints, $mode mode, resolved"
puts $file "# $rule"
puts $file ""
puts $file "# Times are in ps and loads in fF."
puts $file "# Source    $source"
puts $file "# Database  $::env(SDC_DATABASE)"
puts $file "# Corners   [join $corners { }]"
puts $file ""
puts -nonewline $file $text
close $file

puts "handoff_sdc: $target written"
