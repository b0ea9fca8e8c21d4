# ============================================================================
# views.tcl  Abstract and one-corner timing views of the partition
# ============================================================================

# One session per view. VIEW_KIND is lef, or the corner of a Liberty view
# (slow, typ or fast). With several corners loaded, every view would get
# the slow corner's clock-to-output and hide hold misses at the top.

set source_db $::env(VIEW_SOURCE)
set view_dir  $::env(VIEW_DIR)
set kind      $::env(VIEW_KIND)
set platform  $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

read_db $source_db

if {$kind eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/wds_chan.lef
  exit
}

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

# The kit ships two releases of one FF file. The older is read, as in the
# project's timing checks.
set process [dict get {slow SS typ TT fast FF} $kind]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_2*.lib*]] 0]
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# write_timing_model counts the input driving cell into every arc from an
# input, about 25 ps, so the SDC is read without set_driving_cell.
set sdc_in  [open $::env(VIEW_SDC)]
set sdc_out [open $view_dir/wds_chan_$kind.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

source $::env(FLOW_COMMON)/set_rc.tcl

# A routed partition brings its extracted parasitics. A placed one is
# estimated, with its clock tree if it has one.
set spef [file rootname $source_db].spef
set ::clock_tree_built [expr {[file exists $spef] || [string index [file tail $source_db] 0] >= 4}]
read_sdc $view_dir/wds_chan_$kind.sdc

# The model's tables are indexed by the whole load on each output. A port
# load left in the timer is counted a second time once a report has run
# before the model, so the outputs are unloaded.
set_load 0 [all_outputs]
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

# ----------------------------------------------------------------------------
# Slews at the pins
# ----------------------------------------------------------------------------

# The model's arcs do not follow the slew at a pin, so each view is written
# for the range of slews, in ps, that the top brings to the clock pins of
# its eight instances (run top_eco_1, flat, at SS and FF; the typical range
# is set between the two). The clock-to-output and hold arcs take the slow
# edge, setup the fast one. Written with ideal clock edges, the slow view
# gave u_chan7's crossbar request 26 ps too early.
set clock_slews {
  slow {core_clk {90 130} lane_clk {25 30} ring_clk {10 45}}
  typ  {core_clk {75 120} lane_clk {20 24} ring_clk {8 40}}
  fast {core_clk {65 110} lane_clk {15 18} ring_clk {5 35}}
}
dict for {clock range} [dict get $clock_slews $kind] {
  lassign $range fastest slowest
  set_input_transition -min $fastest [get_ports $clock]
  set_input_transition -max $slowest [get_ports $clock]
}

# Inputs by the clock that times them
set input_clocks {
  lane_clk {lane_valid lane_header[*] lane_data[*] scan_in[1]}
  ring_clk {ring_in_data[*] ring_in_valid scan_in[2]}
  core_clk {xbs_* stg_* rel_* cmd_* scan_in[0]}
}

# Lane inputs enter from the pins right below the partition, and the view
# is written for their measured slews. Every other input crosses the top
# and is held to the kit's transition limit, which the view also states.
# Setup is written for the slowest edge at a pin, hold for an ideal one.
set lane_slews {slow 30 typ 25 fast 20}
set kit_lib [lindex [lsort [glob $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_${process}_nldm_2*.lib*]] 0]
set file [open $kit_lib rb]
set text [read $file]
close $file
if {[string match *.gz $kit_lib]} {
  set text [zlib gunzip $text]
}
if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> slew_limit]} {
  error "views: no default_max_transition in $kit_lib"
}
set clock_ports [get_ports [dict keys [dict get $clock_slews $kind]]]
set lane_inputs [get_ports [dict get $input_clocks lane_clk]]
set data_inputs {}
foreach port [all_inputs] {
  if {$port ni $clock_ports && $port ni $lane_inputs && [get_property $port direction] eq "input"} {
    lappend data_inputs $port
  }
}
set_input_transition -min 0                           [concat $lane_inputs $data_inputs]
set_input_transition -max [dict get $lane_slews $kind] $lane_inputs
set_input_transition -max $slew_limit                  $data_inputs

write_timing_model -library_name wds_chan_$kind -cell_name wds_chan $view_dir/wds_chan_$kind.lib

# ----------------------------------------------------------------------------
# Derates of the input checks
# ----------------------------------------------------------------------------

# The model leaves out the SDC's derates, and the top derates only delays,
# never a setup or hold value. Each input's checks are therefore widened by
# the slack that the derates take from its paths inside the partition,
# measured against a port delay without a reference pin, whose latency
# would be derated as well.
set checked {}
dict for {clock patterns} $input_clocks {
  foreach port [get_ports -quiet $patterns] {
    if {[get_property $port direction] ne "input"} {
      continue
    }
    set_input_delay 0 -clock [get_clocks $clock] $port
    lappend checked $port
  }
}

proc input_slacks {ports} {
  set found {}
  foreach port $ports {
    dict set found [get_full_name $port] [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  return $found
}
set derated [input_slacks $checked]
set_timing_derate -early 1.0 -cell_delay
set_timing_derate -late  1.0 -cell_delay
set_timing_derate -early 1.0 -net_delay
set_timing_derate -late  1.0 -net_delay
set nominal [input_slacks $checked]

set widen {}
dict for {name slacks} $derated {
  lassign $slacks setup hold
  lassign [dict get $nominal $name] setup_nominal hold_nominal
  set amounts {}
  foreach {check with without} [list setup_rising $setup $setup_nominal hold_rising $hold $hold_nominal] {
    if {[string is double -strict $with] && [string is double -strict $without] && abs($with) < 1e6} {
      dict set amounts $check [expr {max(0.0, $without - $with)}]
    }
  }
  dict set widen $name $amounts
}

# Each constraint value of a widened check gets its amount added, and every
# input gets the kit's transition limit. The timer applies no library
# default to the pins of a macro, so the limit is given on each pin.
set file [open $view_dir/wds_chan_$kind.lib]
set lines [split [read $file] "\n"]
close $file
set pin   ""
set check ""
set table ""
set out   {}
set count 0
foreach line $lines {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set check ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> check]} {
  } elseif {[regexp {^\s*(\w+)\(\w+\)\s*\{} $line -> table]} {
  } elseif {[regexp {^(\s*values\(")([^"]*)("\);.*)$} $line -> head numbers tail]
            && [string match *_constraint $table] && [dict exists $widen $pin $check]} {
    set amount [dict get $widen $pin $check]
    set numbers [join [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $amount}]}] ,]
    set line "$head$numbers$tail"
    incr count
  }
  lappend out $line
  if {[regexp {^(\s*)direction\s*:\s*input;} $line -> indent]} {
    lappend out "${indent}max_transition : $slew_limit;"
  }
}
set largest {setup_rising 0.0 hold_rising 0.0}
dict for {name amounts} $widen {
  dict for {check amount} $amounts {
    dict set largest $check [expr {max([dict get $largest $check], $amount)}]
  }
}
puts [format "views: %d constraint tables of %d inputs widened, by up to %.1f ps for setup and %.1f ps for hold" \
        $count [dict size $widen] [dict get $largest setup_rising] [dict get $largest hold_rising]]
set text [join $out "\n"]

# The model lists the supply ports as plain inputs. They are dropped, so
# that the view has the same signal pins as the abstract and the RTL.
regsub -all {\n[ \t]*pin\("(VDD|VSS)"\) \{[^\{\}]*\}} $text {} text
set file [open $view_dir/wds_chan_$kind.lib w]
puts -nonewline $file $text
close $file
