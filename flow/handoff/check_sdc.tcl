# ============================================================================
# check_sdc.tcl  Hand-off constraints on their own netlist
# ============================================================================

# A fresh OpenSTA session reads one level's hand-off netlist, parasitics
# and constraints. The top reads the partition's netlist and parasitics
# for each instance. Every name must match and every endpoint must be
# constrained.

set level   $::env(CHECK_LEVEL)
set corner  $::env(CHECK_CORNER)
set mode    $::env(CHECK_MODE)
set work    $::env(CHECK_WORK)
set netlist $::env(CHECK_NETLIST)
set spef    $::env(CHECK_SPEF)
set sdc     $::env(CHECK_SDC)

set extra_libs [expr {[info exists ::env(CHECK_EXTRA_LIBS)] ? $::env(CHECK_EXTRA_LIBS) : ""}]
set block      [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]
set block_files {}
if {$block ne ""} {
  set block_files [list $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)]
}
foreach path [concat $netlist $spef $sdc $extra_libs $block_files] {
  if {![file exists $path]} {
    puts "check_sdc FAIL: $level $mode $corner, no file $path"
    exit 1
  }
}
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries, netlist and parasitics
# ----------------------------------------------------------------------------

# The clock gate's falling arc loses its condition in a run-time copy, as
# in the timing checks, or a gate held open in shift mode would pass no
# rising edge and leave its registers without a clock.
set kit_libs [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
file mkdir $work/liberty_$corner
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [lindex [lsort [glob [file join $kit_libs "asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib*"]]] 0]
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
    read_liberty $lib
  }
}
foreach lib $extra_libs {
  read_liberty $lib
}

read_verilog $netlist
if {$block ne ""} {
  read_verilog $::env(CHECK_BLOCK_NETLIST)
}
link_design $level

set empty {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"
      && ![regexp {^(TAPCELL|FILLER|DECAP)} [get_property $instance ref_name]]} {
    dict incr empty [get_property $instance ref_name]
  }
}
if {[dict size $empty] > 0} {
  puts "check_sdc FAIL: $level $mode $corner, cells without a timing model: $empty"
  exit 1
}

set failures {}

# Every message of the parasitics and the constraints goes to a log that
# is read back, so that a name they miss fails the check.
set log $work/$level-$mode-$corner.messages
log_begin $log
set spef_error [catch {read_spef $spef} spef_message]
if {$block ne ""} {
  set instances [get_cells -filter "ref_name == $block" *]
  if {[llength $instances] == 0} {
    lappend failures "no instance of $block"
  }
  foreach instance $instances {
    if {[catch {read_spef -path [get_full_name $instance] $::env(CHECK_BLOCK_SPEF)} message]} {
      set spef_error 1
      append spef_message " [get_full_name $instance]: $message"
    }
  }
}
set sdc_error [catch {read_sdc $sdc} sdc_message]
log_end

if {$spef_error} {
  lappend failures "read_spef: $spef_message"
}
if {$sdc_error} {
  lappend failures "read_sdc: $sdc_message"
}

set file [open $log]
set messages [split [read $file] "\n"]
close $file
set unmatched [lsearch -all -inline -nocase $messages {*not found*}]
foreach line [lrange $unmatched 0 9] {
  puts "check_sdc: $line"
}
if {[llength $unmatched] > 0} {
  lappend failures "[llength $unmatched] names not found"
}

# ----------------------------------------------------------------------------
# Unconstrained endpoints
# ----------------------------------------------------------------------------

set log $work/$level-$mode-$corner.unconstrained
log_begin $log
check_setup -verbose -unconstrained_endpoints
log_end

# A forwarded clock leaves on an output that is the source of its own
# generated clock. Such a port is a clock, not a data endpoint.
set clock_outputs {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    dict set clock_outputs [get_full_name $source] 1
  }
}

set file [open $log]
set lines [split [string trim [read $file]] "\n"]
close $file
set unconstrained {}
set forwarded     0
if {[llength $lines] > 0} {
  if {![regexp {There (?:is|are) (\d+) unconstrained endpoints?} [lindex $lines 0] -> count]
      || [llength $lines] != $count + 1} {
    lappend failures "unread check_setup output: [lindex $lines 0]"
  }
  foreach line [lrange $lines 1 end] {
    set name [string trim $line]
    if {[dict exists $clock_outputs $name]} {
      incr forwarded
    } else {
      lappend unconstrained $name
    }
  }
}
foreach name [lrange $unconstrained 0 9] {
  puts "check_sdc: unconstrained $name"
}
if {[llength $unconstrained] > 0} {
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

set endpoints [llength [sta::endpoints]]
puts "check_sdc: $level $mode $corner, [llength $unmatched] unmatched names,\
[llength $unconstrained] of $endpoints endpoints unconstrained, $forwarded forwarded clock outputs"
if {$endpoints == 0} {
  lappend failures "no endpoint"
}
if {[llength $failures] > 0} {
  puts "check_sdc FAIL: $level $mode $corner, [join $failures {, }]"
  exit 1
}
puts "check_sdc PASS: $level $mode $corner"
