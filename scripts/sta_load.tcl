# ============================================================================
# sta_load.tcl  Flat design, one corner and mode, for OpenSTA
# ============================================================================

# Sourced by the timing checks. The environment names the corner, the mode,
# the top's netlist and parasitics, and those of the hardened partition that
# every instance of its module shares.

set corner       $::env(CHECK_CORNER)
set mode         $::env(CHECK_MODE)
set top          $::env(CHECK_TOP)
set work         $::env(CHECK_WORK)
set block_module [expr {[info exists ::env(CHECK_BLOCK)] ? $::env(CHECK_BLOCK) : ""}]

set inputs [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_TOP_SPEF)]
if {$block_module ne ""} {
  lappend inputs $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF)
}
foreach sdc $::env(CHECK_SDC) {
  lappend inputs $sdc
}
foreach path $inputs {
  if {![file exists $path]} {
    puts "$::check_name FAIL: missing $path ($mode, $corner)"
    exit 1
  }
}
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Sign-off names the corners SS, TT and FF, or WC, TC and BC.
set kit_corner [dict get {SS SS TT TT FF FF WC SS TC TT BC FF} $corner]
set kit_libs   [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs       {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain [file join $kit_libs "asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2*.lib*"]]
    if {[llength $found] == 0} {
      puts "$::check_name FAIL: no $group $flavour library for corner $corner"
      exit 1
    }
    lappend libs [lindex [lsort $found] 0]
  }
}

# The SRAM has a typical view only, and the SDC derates its arcs.
lappend libs [file join $kit_libs fakeregfile_128x64.lib]

# The clock gate's falling arc carries a condition that disables its
# default arc, so a gate held open by scan_en would pass no rising edge in
# shift mode. The condition is dropped in a run-time copy.
foreach lib $libs {
  if {[string match *_SEQ_* $lib]} {
    set file [open $lib]
    set text [read $file]
    close $file
    regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
    file mkdir [file join $work liberty]
    set lib [file join $work liberty [file tail $lib]]
    set file [open $lib w]
    puts -nonewline $file $text
    close $file
  }
  read_liberty $lib
}

# ----------------------------------------------------------------------------
# Netlists and parasitics
# ----------------------------------------------------------------------------

read_verilog $::env(CHECK_TOP_NETLIST)
if {$block_module ne ""} {
  read_verilog $::env(CHECK_BLOCK_NETLIST)
}
link_design $top

# A cell missing from the libraries would be linked as an empty box and
# take its paths with it. Only cells without logic may be.
set empty {}
foreach instance [get_cells -hierarchical *] {
  if {[$instance is_leaf] && [$instance liberty_cell] eq "NULL"} {
    set cell [get_property $instance ref_name]
    if {![regexp {^(TAPCELL|FILLER|DECAP)} $cell]} {
      dict incr empty $cell
    }
  }
}
if {[dict size $empty] > 0} {
  puts "$::check_name FAIL: cells without a timing model: $empty"
  exit 1
}

read_spef $::env(CHECK_TOP_SPEF)

set block_instances {}
if {$block_module ne ""} {
  foreach instance [get_cells *] {
    if {[get_property $instance ref_name] eq $block_module} {
      lappend block_instances [get_full_name $instance]
    }
  }
  if {[llength $block_instances] == 0} {
    puts "$::check_name FAIL: $top holds no instance of $block_module"
    exit 1
  }
  foreach instance $block_instances {
    read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
  }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# Port budgets count from the built tree's mean arrival, as in sign-off.
set ::clock_tree_built 1
set role [dict get {SS slow TT typical FF fast} $kit_corner]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name       $value
  set ::env($name)  $value
}
foreach sdc $::env(CHECK_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

set partitions [expr {$block_module eq "" ? "" : ", [llength $block_instances] x $block_module"}]
puts "$::check_name: $top, mode $mode, corner $corner$partitions"
