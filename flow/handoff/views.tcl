# ============================================================================
# views.tcl  Abstract and one-corner timing views of the top
# ============================================================================

# One session per view. VIEW_KIND is lef, or the corner of a Liberty view
# (slow, typ or fast). As for the partition, several corners in one session
# would give every view the slow corner's clock-to-output.

set source_db $::env(VIEW_SOURCE)
set view_dir  $::env(VIEW_DIR)
set kind      $::env(VIEW_KIND)
set work      $::env(VIEW_WORK)
set top       sheepshead_wds
set platform  $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

read_db $source_db

# The database already holds the partition's abstract, and a second read
# of it would make a second master of one name. The abstract is compared
# with the partition's LEF instead, by outline and signal pins.
set chan_master [[ord::get_db] findMaster wds_chan]
if {$chan_master eq "NULL"} {
  puts "views FAIL: $source_db holds no wds_chan master"
  exit 1
}
set file [open $::env(VIEW_CHAN_LEF)]
set lef [read $file]
close $file
regexp {MACRO wds_chan.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;} $lef -> lef_width lef_height
set lef_pins [llength [regexp -all -inline {\n\s*PIN } $lef]]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set db_pins [llength [$chan_master getMTerms]]
if {abs([$chan_master getWidth] - $lef_width * $units) > 1 || abs([$chan_master getHeight] - $lef_height * $units) > 1
    || $db_pins != $lef_pins} {
  puts "views FAIL: the database's wds_chan differs from $::env(VIEW_CHAN_LEF)"
  exit 1
}

if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/$top.lef
  exit
}

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

# The older release of the kit's FF files is read, as in the timing checks.
# The clock gate's falling arc loses its condition in a run-time copy, as
# there, so that a gate held open passes its rising edge.
set process [dict get {slow SS typ TT fast FF} $kind]
file mkdir $work/liberty_$kind
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]] 0]
    if {$group eq "SEQ"} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set lib $work/liberty_$kind/[file tail $lib]
      set file [open $lib w]
      puts -nonewline $file $text
      close $file
    }
    read_liberty $lib
  }
}
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib
read_liberty $::env(VIEW_CHAN_LIB)

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# write_timing_model counts the input driving cell into every arc from an
# input, so the SDC is read without set_driving_cell.
set sdc_in  [open $::env(VIEW_SDC)]
set sdc_out [open $work/${top}_$kind.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

# The extraction divides its names by '|', so a slash in a flat name is
# read as part of the name.
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $work/${top}_$kind.sdc
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(VIEW_SPEF)] 1]
read_spef $::env(VIEW_SPEF)
sta::set_path_divider /

# Each strobe is a clock defined on an output, which write_timing_model
# would relate to itself. The strobes are deleted, so that the view gives
# each strobe pin its arc from core_clk.
delete_generated_clock [get_clocks wp_strobe*]

# The model must be the first timing of the session. After a report, every
# output table of the slow view came out 15.6 ps later, and with the
# outputs unloaded instead, the strobe arcs came out at 13 us.
write_timing_model -library_name ${top}_$kind -cell_name $top $view_dir/${top}_$kind.lib

# ----------------------------------------------------------------------------
# Strobe edges
# ----------------------------------------------------------------------------

# The model also gives each strobe pin the edges that its inverting path
# cannot make, at values that changed from session to session (4.5 ps,
# 1059 ps and 13 us for one slow arc). A parent would take the strobe's
# edges from those arcs as well, so each strobe keeps only the launching
# edge and output transition pairs that a path from core_clk has.
set strobe_ports [get_ports {wp_strobe[*]}]
set_output_delay 0 -clock [get_clocks core_clk] $strobe_ports
set strobe_edges {}
foreach port $strobe_ports {
  set name [get_full_name $port]
  foreach end [find_timing_paths -to $port -path_delay max -group_path_count 16 -endpoint_path_count 16] {
    if {![$end is_unconstrained]
        && [regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[[$end path] start_path] tag] -> launch_clock launch]
        && $launch_clock eq "core_clk"} {
      dict set strobe_edges $name [dict get {^ rising_edge v falling_edge} $launch] \
        [dict get {^ rise v fall} [$end end_transition]] 1
    }
  }
  if {![dict exists $strobe_edges $name]} {
    puts "views FAIL: no path from core_clk to $name"
    exit 1
  }
}
unset_output_delay $strobe_ports

# ----------------------------------------------------------------------------
# Derates of the input checks
# ----------------------------------------------------------------------------

# The model leaves out the SDC's derates, and a parent derates only delays,
# never a setup or hold value. Each input's checks are widened by what the
# derates add to the model's own figure on its paths inside the top (the
# arrival less the capture latency, plus the check), measured against a
# port delay without a reference pin, whose latency would be derated as
# well. Each input is measured against every clock that the model relates
# its checks to, and each clock's checks are widened by their own amount.
# The model lists the two clocks of a lane reset in no fixed order, and
# with only the first one measured, a reset's widening moved by 15 ps from
# one session to the next.
#
# The figure is used rather than the slack because the resets are bounded
# by a maximum delay that ignores clock latency. Their slack leaves out the
# early derate of the capture latency, which the figure and the parent both
# subtract. Where such a path ends at a partition pin, the partition's view
# misses the same share of its own tree, so the derate's bound on that tree
# (its max_clock_tree_path) is added as well.
set file [open $view_dir/${top}_$kind.lib]
set text [read $file]
close $file
set lines [split $text "\n"]

set input_clocks {}
set pin ""
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    set clock [string map {[ "" ] ""} $related]
    if {![dict exists $input_clocks $pin] || $clock ni [dict get $input_clocks $pin]} {
      dict lappend input_clocks $pin $clock
    }
  }
}

set checked {}
dict for {pin clocks} $input_clocks {
  set port [get_ports $pin]
  if {[get_property $port direction] ne "input"} {
    continue
  }
  set add {}
  foreach clock $clocks {
    if {[get_clocks -quiet $clock] ne ""} {
      set_input_delay 0 -clock [get_clocks $clock] {*}$add $port
      set add -add_delay
    }
  }
  if {$add ne ""} {
    lappend checked $port
  }
}

# Early derate and the partition's tree, by clock pin
set file [open $::env(VIEW_SDC)]
set sdc_text [read $file]
close $file
if {![regexp -line {^set_timing_derate -early -cell_delay\s+(\S+)\s*$} $sdc_text -> early_derate]} {
  puts "views FAIL: no early cell derate in $::env(VIEW_SDC)"
  exit 1
}
set file [open $::env(VIEW_CHAN_LIB)]
set chan_lines [split [read $file] "\n"]
close $file
set chan_trees {}
set clock_pin ""
set tree_arc 0
foreach line $chan_lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> clock_pin]} {
    set tree_arc 0
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
    set tree_arc [expr {$type eq "max_clock_tree_path"}]
  } elseif {$tree_arc && [regexp {values\("([^"]+)"\)} $line -> value]} {
    set value [string trim $value]
    if {![dict exists $chan_trees $clock_pin] || $value > [dict get $chan_trees $clock_pin]} {
      dict set chan_trees $clock_pin $value
    }
  }
}
if {[dict size $chan_trees] == 0} {
  puts "views FAIL: no max_clock_tree_path in $::env(VIEW_CHAN_LIB)"
  exit 1
}

# {port clock check side} -> worst figure in ps, and the partition tree
# behind a worst setup end that is bounded without latency
proc input_figures {ports} {
  upvar #0 input_clocks input_clocks
  set found {}
  foreach port $ports {
    set name [get_full_name $port]
    set endpoints [get_fanout -from $port -endpoints_only -flat]
    if {[llength $endpoints] == 0} {
      continue
    }

    # A lane reset has a port delay from each of its two clocks, and the
    # partition pin behind it checks it against both, so each end needs
    # four paths. With two, its core_clk check was missed.
    set count [expr {2 * [llength [dict get $input_clocks $name]] ** 2}]
    foreach edge {rise fall} side {0 1} {
      set ends [find_timing_paths -${edge}_from $port -to $endpoints -path_delay min_max \
                  -group_path_count [expr {$count * [llength $endpoints] + 10}] -endpoint_path_count $count]
      foreach end $ends {
        if {[$end is_unconstrained] || [$end target_clk] eq "NULL"} {
          continue
        }
        set clock [get_full_name [$end target_clk]]
        if {$clock ni [dict get $input_clocks $name]} {
          continue
        }
        set arrival [expr {1e12 * [$end data_arrival_time]}]
        set latency [expr {1e12 * [$end target_clk_delay]}]
        set margin  [expr {1e12 * [$end margin]}]
        if {[$end min_max] eq "max"} {
          set check setup_rising
          set value [expr {$arrival - $latency + $margin}]
        } else {
          set check hold_rising
          set value [expr {$latency - $arrival + $margin}]
        }
        if {![dict exists $found $name $clock $check $side]
            || $value > [lindex [dict get $found $name $clock $check $side] 0]} {
          set tree ""
          set cell [get_cells -quiet -of_objects [[$end path] pin]]
          if {$check eq "setup_rising" && [$end is_path_delay] && $cell ne ""
              && [get_property $cell ref_name] eq "wds_chan"} {
            set tree [get_property [[$end target_clk_path] pin] lib_pin_name]
          }
          dict set found $name $clock $check $side [list $value $tree]
        }
      }
    }
  }
  return $found
}
set derated [input_figures $checked]
unset_timing_derate
set nominal [input_figures $checked]

set widen {}
set trees 0
dict for {name clocks} $derated {
  dict for {clock checks} $clocks {
    dict for {check sides} $checks {
      set amount 0.0
      dict for {side entry} $sides {
        lassign $entry value tree
        if {![dict exists $nominal $name $clock $check $side]} {
          continue
        }
        set added [expr {$value - [lindex [dict get $nominal $name $clock $check $side] 0]}]
        if {$tree ne "" && [dict exists $chan_trees $tree]} {
          set added [expr {$added + (1.0 - $early_derate) * [dict get $chan_trees $tree]}]
          incr trees
        }
        set amount [expr {max($amount, $added)}]
      }
      dict set widen $name $clock $check $amount
    }
  }
}
puts "views: $trees reset checks widened for the partition's tree"

set out     {}
set pin     ""
set clock   ""
set check   ""
set table   ""
set count   0
set skip    ""
set dropped 0
foreach line $lines {
  if {$skip ne ""} {
    if {[regexp "^$skip\\\}" $line]} {
      set skip ""
    }
    continue
  }
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set clock ""
    set check ""
  } elseif {[regexp {related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    set clock [string map {[ "" ] ""} $related]
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> check]} {
  } elseif {[regexp {^(\s*)(\w+)\(\w+\)\s*\{} $line -> indent table]} {
    set transitions {cell_rise rise rise_transition rise cell_fall fall fall_transition fall}
    if {[dict exists $strobe_edges $pin] && [dict exists $transitions $table]
        && ![dict exists $strobe_edges $pin $check [dict get $transitions $table]]} {
      set skip $indent
      incr dropped
      continue
    }
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]
            && [string match *_constraint $table] && [dict exists $widen $pin $clock $check]} {
    set amount [dict get $widen $pin $clock $check]
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $amount}]}] ,]
    set line "$head$numbers$tail"
    incr count
  }
  lappend out $line
}
set largest {setup_rising 0.0 hold_rising 0.0}
dict for {name clocks} $widen {
  dict for {clock amounts} $clocks {
    dict for {check amount} $amounts {
      dict set largest $check [expr {max([dict get $largest $check], $amount)}]
    }
  }
}
puts "views: $dropped strobe tables without a path dropped"
puts [format "views: %d constraint tables of %d inputs widened, by up to %.1f ps for setup and %.1f ps for hold" \
        $count [dict size $widen] [dict get $largest setup_rising] [dict get $largest hold_rising]]
set text [join $out "\n"]

# Supply ports leave the view, as in the partition's
regsub -all {\n[ \t]*pin\("(VDD|VSS)"\) \{[^\{\}]*\}} $text {} text
set file [open $view_dir/${top}_$kind.lib w]
puts -nonewline $file $text
close $file
