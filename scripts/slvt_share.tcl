# ============================================================================
# slvt_share.tcl  Share of SLVT cells at each level
# ============================================================================

# Taps, fill and decap do no logic and are left out of the count.
set limit_pct 32.0
set physical  {^(TAPCELL|FILLER|DECAP)}
set failures  0

# Cell names by master for a database, or for a netlist read as text
proc count_cells {path} {
  global physical
  set counts {}
  if {[string match *.odb $path]} {
    set db [ord::get_db]
    if {[$db getChip] ne "NULL"} {
      odb::dbChip_destroy [$db getChip]
    }
    read_db $path
    foreach inst [[ord::get_db_block] getInsts] {
      dict incr counts [[$inst getMaster] getName]
    }
  } else {
    set file [open $path]
    set text [read $file]
    close $file
    foreach {line master} [regexp -all -inline -line {^\s*(\w+_ASAP7_75t_\w+)\s+\S+\s*\(} $text] {
      dict incr counts $master
    }
    foreach {line master} [regexp -all -inline -line {^\s*(wds_chan)\s+\S+\s*\(} $text] {
      dict incr counts $master
    }
  }
  set cells 0
  set slvt  0
  set partitions 0
  dict for {master count} $counts {
    if {$master eq "wds_chan"} {
      incr partitions $count
    } elseif {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $master -> flavour] && ![regexp $physical $master]} {
      incr cells $count
      if {$flavour eq "SL"} {
        incr slvt $count
      }
    }
  }
  return [list $cells $slvt $partitions]
}

proc share {slvt cells} {
  return [expr {$cells > 0 ? 100.0 * $slvt / $cells : 0.0}]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

puts [format "%-34s %8s %8s %8s %8s  %s" level cells SLVT share limit verdict]

set chan_path $::env(SLVT_CHAN)
set top_path  $::env(SLVT_TOP)
set levels    {}

foreach {level path} [list wds_chan $chan_path sheepshead_wds $top_path] {
  if {![file exists $path]} {
    puts [format "%-34s %8s %8s %8s %7.0f%%  missing %s" $level - - - $limit_pct $path]
    incr failures
    continue
  }
  lassign [count_cells $path] cells slvt partitions
  dict set levels $level [list $cells $slvt $partitions]
  set pct [share $slvt $cells]
  set verdict [expr {$cells == 0 ? "no standard cells" : ($pct > $limit_pct ? "over" : "ok")}]
  if {$verdict ne "ok"} {
    incr failures
  }
  puts [format "%-34s %8d %8d %7.1f%% %7.0f%%  %s" $level $cells $slvt $pct $limit_pct $verdict]
}

# The top counts each partition instance with the partition's own cells.
if {[dict exists $levels wds_chan] && [dict exists $levels sheepshead_wds]} {
  lassign [dict get $levels wds_chan] chan_cells chan_slvt
  lassign [dict get $levels sheepshead_wds] top_cells top_slvt partitions
  set cells [expr {$top_cells + $partitions * $chan_cells}]
  set slvt  [expr {$top_slvt + $partitions * $chan_slvt}]
  set pct   [share $slvt $cells]
  set verdict [expr {$partitions == 0 ? "no partition instance" : ($pct > $limit_pct ? "over" : "ok")}]
  if {$verdict ne "ok"} {
    incr failures
  }
  puts [format "%-34s %8d %8d %7.1f%% %7.0f%%  %s" "design, top and $partitions x wds_chan" \
    $cells $slvt $pct $limit_pct $verdict]
}

if {$failures > 0} {
  puts "slvt_share FAIL: $failures of the rows above"
  exit 1
}
puts "slvt_share PASS"
