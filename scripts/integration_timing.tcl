# ============================================================================
# integration_timing.tcl  Top joined to its black-box neighbours
# ============================================================================

set check_name   integration_timing
set corner       $::env(CHECK_CORNER)
set mode         $::env(CHECK_MODE)
set top          $::env(CHECK_TOP)
set work         $::env(CHECK_WORK)
set views        $::env(CHECK_VIEWS)
set block_module $::env(CHECK_BLOCK)
set wrapper      ${top}_integration

proc fail {message} {
  puts "integration_timing FAIL: $message"
  exit 1
}

if {$mode ne "func"} {
  fail "mode $mode, only func is joined"
}
set view_corner [string tolower [dict get {SS ss FF ff WC ss BC ff} $corner]]
set top_sdc     $::env(CHECK_SDC)
set block_sdc   $::env(CHECK_BLOCK_SDC)
set inputs [list $::env(CHECK_TOP_NETLIST) $::env(CHECK_TOP_SPEF) \
                 $::env(CHECK_BLOCK_NETLIST) $::env(CHECK_BLOCK_SPEF) $top_sdc $block_sdc \
                 [file join $views tsv_write_driver_$view_corner.lib] \
                 [file join $views host_phy_lane_$view_corner.lib]]
foreach path $inputs {
  if {![file exists $path]} {
    fail "missing $path ($mode, $corner)"
  }
}
file mkdir $work

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

set kit_corner [dict get {SS SS FF FF WC SS BC FF} $corner]
set kit_libs   [file join $::env(FLOW_HOME) platforms asap7 lib NLDM]
set libs       {}
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    set found [glob -nocomplain [file join $kit_libs "asap7sc7p5t_${group}_${flavour}_${kit_corner}_nldm_2*.lib*"]]
    if {[llength $found] == 0} {
      fail "no $group $flavour library for corner $corner"
    }
    lappend libs [lindex [lsort $found] 0]
  }
}
lappend libs [file join $kit_libs fakeregfile_128x64.lib]

# The same run-time copy of the SEQ files as the flat timing check, whose
# clock gate keeps its default arc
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

read_liberty [file join $views tsv_write_driver_$view_corner.lib]
read_liberty [file join $views host_phy_lane_$view_corner.lib]

# ----------------------------------------------------------------------------
# Joined netlist
# ----------------------------------------------------------------------------

# The neighbours are added to a copy of the top's netlist, at its ports,
# rather than beside it under a wrapper. OpenSTA keeps the parasitics of a
# net only when each of its pins is a node of the SPEF net, and it finds
# the top's cells, whose names hold the divider, only from the top's own
# scope. The copy keeps every name of the top, so its SPEF is read whole.
set file [open $::env(CHECK_TOP_NETLIST)]
set text [read $file]
close $file
set start [string first "module $top " $text]
if {$start < 0} {
  fail "no module $top in $::env(CHECK_TOP_NETLIST)"
}
set finish [string first "endmodule" $text $start]
set header_end [string first ");" $text $start]

# Ports of the top as its netlist declares them: name {direction width}
set top_ports [dict create]
foreach {all direction msb lsb name} [regexp -all -inline -line \
    {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s*)?(\S+)\s*;} [string range $text $start $finish]] {
  set width [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
  dict set top_ports $name [list $direction $width]
}

# Joined ports, the top's direction, and the neighbour's pin width
set lane_ports {
  lane_clk    input  1
  lane_rst_n  input  1
  lane_valid  input  1
  lane_header input  32
  lane_data   input  128
  lane_credit output 1
}
set driver_ports {
  wp_strobe   output 1
  wp_valid    output 1
  wp_data     output 64
  wp_check    output 8
}

proc instances {ports count_port} {
  global top_ports
  if {![dict exists $top_ports $count_port]} {
    fail "the top has no port $count_port"
  }
  set count [lindex [dict get $top_ports $count_port] 1]
  foreach {name direction width} $ports {
    if {![dict exists $top_ports $name]} {
      fail "the top has no port $name"
    }
    lassign [dict get $top_ports $name] found_direction found_width
    if {$found_direction ne $direction || $found_width != $count * $width} {
      fail "top port $name is $found_direction of $found_width bits, $direction of $count x $width expected"
    }
  }
  return $count
}

set lanes       [instances $lane_ports lane_clk]
set write_ports [instances $driver_ports wp_strobe]
if {$write_ports != $::env(CHECK_WRITE_PORTS)} {
  fail "$write_ports write ports, $::env(CHECK_WRITE_PORTS) expected"
}

set joined {}
foreach {name direction width} [concat $lane_ports $driver_ports] {
  lappend joined $name
}

proc slice {name width index} {
  if {$width == 1} {
    return "$name\[$index\]"
  }
  return "$name\[[expr {$width * ($index + 1) - 1}]:[expr {$width * $index}]\]"
}

# Joined ports become nets. The PHYs take core_clk from a port of their
# own, as the chip's tree would bring it to them apart from the top's pin.
set outside phy_core_clk
foreach name [dict keys $top_ports] {
  if {$name ni $joined} {
    lappend outside $name
  }
}
set body [string range $text [expr {$header_end + 2}] [expr {$finish - 1}]]
foreach name $joined {
  set count [regsub -line "^(\\s*)(input|output)(\\s+(?:\\\[\\d+:\\d+\\\]\\s*)?$name\\s*;)" $body {\1wire\3} body]
  if {$count != 1} {
    fail "port $name is declared $count times in $::env(CHECK_TOP_NETLIST)"
  }
}

set lines [list "module $wrapper ([join $outside {, }]);" " input phy_core_clk;" $body]
for {set lane 0} {$lane < $lanes} {incr lane} {
  set pins {}
  foreach {name direction width} $lane_ports {
    lappend pins ".$name\([slice $name $width $lane]\)"
  }
  lappend pins ".core_clk(phy_core_clk)"
  lappend lines " host_phy_lane u_host_phy$lane ([join $pins {, }]);"
}
for {set port 0} {$port < $write_ports} {incr port} {
  set pins {}
  foreach {name direction width} $driver_ports {
    lappend pins ".$name\([slice $name $width $port]\)"
  }
  lappend lines " tsv_write_driver u_tsv_driver$port ([join $pins {, }]);"
}
lappend lines "endmodule"
unset text body

set wrapper_netlist [file join $work $wrapper.v]
set file [open $wrapper_netlist w]
puts $file "// $top with $lanes host PHY lanes and $write_ports TSV write drivers at its ports,"
puts $file "// written by integration_timing.tcl from $::env(CHECK_TOP_NETLIST)"
puts $file [join $lines "\n"]
close $file

read_verilog $wrapper_netlist
read_verilog $::env(CHECK_BLOCK_NETLIST)
link_design $wrapper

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
  fail "cells without a timing model: $empty"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The top's SPEF with each joined port replaced by the neighbour's pin as
# the node of that net
set port_nodes [dict create]
foreach {ports count instance} [list $lane_ports $lanes u_host_phy $driver_ports $write_ports u_tsv_driver] {
  foreach {name direction width} $ports {
    for {set bit 0} {$bit < $count * $width} {incr bit} {
      set pin [expr {$width > 1 ? "$name\[[expr {$bit % $width}]\]" : $name}]
      dict set port_nodes "$name\[$bit\]" "$instance[expr {$bit / $width}]:$pin"
    }
  }
}

proc joined_node {token} {
  global port_nodes
  if {[dict exists $port_nodes $token]} {
    return [dict get $port_nodes $token]
  }
  return $token
}

set joined_spef [file join $work "${wrapper}_$corner.spef"]
set source [open $::env(CHECK_TOP_SPEF)]
set target [open $joined_spef w]
set state  header
set moved  0
while {[gets $source line] >= 0} {
  switch -glob -- $state,$line {
    header,[*]DESIGN\ * {
      puts $target "*DESIGN \"$wrapper\""
    }
    header,[*]PORTS* - names,[*]PORTS* {
      set state ports
      puts $target $line
    }
    header,[*]NAME_MAP* {
      set state names
      puts $target $line
    }
    ports,[*]D_NET* {
      set state nets
      puts $target $line
    }
    ports,* {
      if {![dict exists $port_nodes [lindex $line 0]]} {
        puts $target $line
      }
    }
    nets,[*]P\ * {
      set words [regexp -all -inline {\S+} $line]
      set node [joined_node [lindex $words 1]]
      if {$node ne [lindex $words 1]} {
        puts $target "*I $node [dict get {I O O I B B} [lindex $words 2]]"
        incr moved
      } else {
        puts $target $line
      }
    }
    nets,[0-9]* {
      if {[string first lane_ $line] < 0 && [string first wp_ $line] < 0} {
        puts $target $line
      } else {
        set words [regexp -all -inline {\S+} $line]
        set nodes [lmap word [lrange $words 1 end-1] {joined_node $word}]
        puts $target "[lindex $words 0] [join $nodes] [lindex $words end]"
      }
    }
    default {
      puts $target $line
    }
  }
}
close $source
close $target
if {$moved != [dict size $port_nodes]} {
  fail "[dict size $port_nodes] joined port bits, $moved of them found in $::env(CHECK_TOP_SPEF)"
}

read_spef $joined_spef
file delete $joined_spef
set block_instances {}
foreach instance [get_cells *] {
  if {[get_property $instance ref_name] eq $block_module} {
    lappend block_instances [get_full_name $instance]
  }
}
if {[llength $block_instances] == 0} {
  fail "$top holds no instance of $block_module"
}
foreach instance $block_instances {
  read_spef -path $instance $::env(CHECK_BLOCK_SPEF)
}
report_parasitic_annotation

# ----------------------------------------------------------------------------
# Derived constraints
# ----------------------------------------------------------------------------

# The top's SDC less every command on a joined port. Its clocks, mode,
# derates, other budgets and exceptions stay as written. The lane clocks
# and strobes are created at the neighbours' pins in place of the ports.
set integration_clocks {
  create_clock {
for {set lane 0} {$lane < $lanes} {incr lane} {
  create_clock -name lane_clk$lane -period $lane_period [get_pins "u_host_phy$lane/lane_clk"]
}}
  create_generated_clock {
for {set port 0} {$port < $write_ports} {incr port} {
  create_generated_clock -name wp_strobe$port -source [get_ports core_clk] -master_clock core_clk -divide_by 1 -invert [get_pins "u_tsv_driver$port/wp_strobe"]
}}
}

set integration_constraints {
# ----------------------------------------------------------------------------
# Joined neighbours
# ----------------------------------------------------------------------------

# The PHY's figures hold at its pins, so the OCV derates of the block's own
# cells stay off its arcs.
set_timing_derate -early -cell_delay 1.0 [get_lib_cells */host_phy_lane]
set_timing_derate -late  -cell_delay 1.0 [get_lib_cells */host_phy_lane]

# The host PHY captures the credit on core_clk. Its clock pins take the mean
# insertion of core_clk at the block's registers, which is how the outside
# registers of every core-clock budget must be clocked, with the 5% OCV of
# the chip's own tree on it.
set core_insertion [mean_clock_arrival core_clk]
set_clock_latency -min [expr {0.95 * $core_insertion}] [get_pins u_host_phy*/core_clk]
set_clock_latency -max [expr {1.05 * $core_insertion}] [get_pins u_host_phy*/core_clk]

# A lane reset leaves its PHY with neither clock nor arc, and OpenSTA gives
# such a pin no arrival. An unclocked arrival of 0 stands where the top's
# reset port had one, so that the reset bound holds from the PHY pin.
set phy_resets [get_pins u_host_phy*/lane_rst_n]
set_input_delay 0 $phy_resets
set_max_delay $core_period -ignore_clock_latency -through $phy_resets
set_false_path -hold -through $phy_resets
}

proc names_joined {command} {
  global joined
  foreach query [regexp -all -inline {get_ports\s+(?:\{[^\}]*\}|"[^"]*"|\S+)} $command] {
    foreach name $joined {
      if {[string match "*$name*" $query]} {
        return 1
      }
    }
  }
  return 0
}

# A brace list of port names loses its joined names, and the command stays
# if any name is left.
proc without_joined {command} {
  global joined
  if {![regexp {get_ports\s+\{([^\}]*)\}} $command all names] || [regexp -all {get_ports} $command] != 1} {
    return ""
  }
  set kept {}
  foreach pattern $names {
    set base [lindex [split $pattern {[}] 0]
    if {$base ni $joined} {
      lappend kept $pattern
    }
  }
  if {[llength $kept] == 0} {
    return ""
  }
  string map [list "get_ports \{$names\}" "get_ports \{[join $kept]\}"] $command
}

set file [open $top_sdc]
set text [read $file]
close $file

set commands {}
set command  ""
foreach row [split $text "\n"] {
  append command $row "\n"
  if {[info complete $command]} {
    lappend commands [string trim $command]
    set command ""
  }
}

set rule     {^# -{20,}$}
set derived  {}
set comments {}
set section  ""
set replaced {}
set dropped  {}
for {set i 0} {$i < [llength $commands]} {incr i} {
  set body [lindex $commands $i]

  # Ruled section title
  if {[regexp $rule $body] && [regexp {^# (\S.*)$} [lindex $commands $i+1] all title]
      && [regexp $rule [lindex $commands $i+2]]} {
    lappend derived {*}$comments $body "# $title" $body
    set comments {}
    set section $title
    incr i 2
    if {[string match "Host lanes*" $section] || [string match "Write ports*" $section]} {
      lappend derived "" "# Dropped: the views of the joined neighbours time these pins." ""
    }
    continue
  }

  # The lane and write-port budgets go whole.
  if {[string match "Host lanes*" $section] || [string match "Write ports*" $section]} {
    if {$body ne "" && ![string match "#*" $body]} {
      lappend dropped $body
    }
    continue
  }

  if {$body eq ""} {
    lappend derived {*}$comments ""
    set comments {}
    continue
  }
  if {[string match "#*" $body]} {
    lappend comments $body
    continue
  }
  if {[regexp {^create_clock -name core_clk .*\[get_ports core_clk\]$} $body]} {
    lappend derived {*}$comments [string map {"get_ports core_clk" "get_ports {core_clk phy_core_clk}"} $body]
    set comments {}
    lappend replaced core_clk
    continue
  }
  if {![names_joined $body]} {
    lappend derived {*}$comments $body
    set comments {}
    continue
  }
  set rewritten [without_joined $body]
  if {$rewritten ne ""} {
    lappend derived {*}$comments $rewritten
    set comments {}
    lappend dropped "$body (kept as: $rewritten)"
    continue
  }

  # A command on joined ports goes with the comment above it, and a clock
  # loop is replaced by the same clocks at the neighbours' pins.
  set comments {}
  lappend dropped $body
  foreach {kind replacement} $integration_clocks {
    if {[regexp "^for .*\\m$kind\\M" $body]} {
      if {$kind in $replaced} {
        fail "$top_sdc has a second $kind loop on joined ports"
      }
      lappend replaced $kind
      lappend derived "# Created at the pins of the joined neighbours" [string trim $replacement]
    }
  }
}
lappend derived {*}$comments
foreach kind {core_clk create_clock create_generated_clock} {
  if {$kind ni $replaced} {
    fail "$top_sdc has no $kind command to carry over to the neighbours"
  }
}

set derived_sdc [file join $work "${top}_func_integration.sdc"]
set file [open $derived_sdc w]
puts $file "# Derived from $top_sdc by integration_timing.tcl\n"
puts $file [join $derived "\n"]
puts $file $integration_constraints
close $file
puts "integration_timing: [llength $dropped] commands on joined ports dropped, derived SDC in $derived_sdc"
foreach body $dropped {
  puts "  dropped: [lindex [split $body "\n"] 0]"
}

# As in sign-off, after the tree and with the mode's variables set
set ::clock_tree_built 1
set role [dict get {SS slow FF fast} $kit_corner]
foreach {name value} [list SIGNOFF_MODE $mode SIGNOFF_CORNER $corner SIGNOFF_ROLE $role] {
  set ::$name       $value
  set ::env($name)  $value
}
read_sdc $derived_sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Partition exceptions
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] partition_sdc.tcl]
foreach instance $block_instances {
  if {[catch {partition_sdc::translate $block_sdc $instance} count]} {
    fail $count
  }
}
if {[catch {partition_sdc::commit} message]} {
  fail $message
}
puts "integration_timing: [llength $partition_sdc::applied] partition commands on [llength $block_instances] instances"

# The forwarded lane clock leaves the PHY with no arc to give it an edge
# rate, so it takes that of the PHY's data pins.
set lane_clock_pins [get_pins u_host_phy*/lane_clk]
set transition [get_property [get_pins u_host_phy0/lane_valid] slew_max]
set_assigned_transition -rise -fall $transition $lane_clock_pins

puts "integration_timing: $wrapper, mode $mode, corner $corner, $lanes host PHY lanes,\
$write_ports TSV write drivers, [llength $block_instances] x $block_module"

# ----------------------------------------------------------------------------
# Interfaces
# ----------------------------------------------------------------------------

# Pins of one joined interface on the neighbours' side
proc neighbour_pins {instance_pattern pin_patterns} {
  set pins {}
  foreach pattern $pin_patterns {
    lappend pins {*}[get_pins "$instance_pattern/$pattern"]
  }
  return $pins
}

set interfaces [list \
  tsv_data   to      [neighbour_pins u_tsv_driver* {wp_valid wp_data[*] wp_check[*]}] {setup hold} \
  lane_input through [neighbour_pins u_host_phy* {lane_valid lane_header[*] lane_data[*]}] {setup hold} \
  credit     to      [neighbour_pins u_host_phy* lane_credit] {setup hold} \
  lane_reset through [neighbour_pins u_host_phy* lane_rst_n] {setup}]

set expected [dict create \
  tsv_data   [expr {$write_ports * 73}] \
  lane_input [expr {$lanes * 161}] \
  credit     $lanes \
  lane_reset $lanes]

proc unconstrained {slack} {
  expr {![string is double -strict $slack] || $slack != $slack || abs($slack) > 1e20}
}

# A PHY output whose every path ends on a cell of the block that drives
# nothing (a reserved header bit into its port buffer, for one) has no
# endpoint to constrain. It is counted apart and listed. Every other pin
# whose slack is unbounded, one that the block leaves unconnected among
# them, is an unconstrained joined endpoint.
proc unloaded_pins {pins} {
  set found {}
  foreach pin $pins {
    if {![unconstrained [get_property $pin slack_max]]} {
      continue
    }
    set ends [find_timing_paths -through $pin -unconstrained -path_delay max \
                -group_path_count 1000 -endpoint_path_count 1]
    set dangling [expr {[llength $ends] > 0}]
    foreach end $ends {
      set endpoint [get_property $end endpoint]
      set name [get_full_name $endpoint]
      if {[get_property $endpoint direction] ne "output" || [string first / $name] < 0
          || [string match "u_host_phy*" $name]} {
        set dangling 0
      }
    }
    if {$dangling} {
      lappend found $pin
    }
  }
  return $found
}

set paths_file [file join $work "paths_${mode}_${corner}.txt"]
file delete $paths_file
set failures {}
puts [format "%-5s %-6s %-10s %-6s %6s %8s %13s %9s  %s" \
        mode corner interface check pins unloaded unconstrained slack "worst path"]
foreach {name side pins checks} $interfaces {
  if {[llength $pins] != [dict get $expected $name]} {
    lappend failures "$name has [llength $pins] pins, [dict get $expected $name] expected"
    continue
  }
  set unloaded [expr {$side eq "through" ? [unloaded_pins $pins] : {}}]
  if {[llength $unloaded] > 0} {
    set names [lsort -unique -dictionary [lmap pin $unloaded {lindex [split [get_full_name $pin] /] end}]]
    puts "integration_timing: $name, [llength $unloaded] pins reach no register: [join $names]"
  }
  foreach check {setup hold} {
    set delay [dict get {setup max hold min} $check]
    if {$check ni $checks} {
      puts [format "%-5s %-6s %-10s %-6s %6d %8d %13s %9s  %s" $mode $corner $name $check \
              [llength $pins] [llength $unloaded] - - "not checked: false path in the top's reset bound"]
      continue
    }
    set missing 0
    set worst   1e30
    foreach pin $pins {
      if {$pin in $unloaded} {
        continue
      }
      set slack [get_property $pin slack_$delay]
      if {[unconstrained $slack]} {
        incr missing
        if {$missing <= 5} {
          puts "integration_timing: $check of [get_full_name $pin] is unconstrained"
        }
        continue
      }
      set worst [expr {min($worst, $slack)}]
    }
    set path -
    set ends [find_timing_paths -$side $pins -path_delay $delay -group_path_count 1 -sort_by_slack]
    if {[llength $ends] > 0} {
      set end  [lindex $ends 0]
      set path "[get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
    }
    set file [open $paths_file a]
    puts $file "==== $name $check"
    close $file
    report_checks -$side $pins -path_delay $delay -format full_clock_expanded >> $paths_file

    if {$missing > 0} {
      lappend failures "$name $check: $missing of [llength $pins] pins unconstrained"
    }
    if {$worst >= 1e30} {
      lappend failures "$name $check: no constrained pin"
      puts [format "%-5s %-6s %-10s %-6s %6d %8d %13d %9s  %s" $mode $corner $name $check \
              [llength $pins] [llength $unloaded] $missing - $path]
      continue
    }
    if {$worst < 0} {
      lappend failures "$name $check slack [format %.1f $worst] ps"
    }
    puts [format "%-5s %-6s %-10s %-6s %6d %8d %13d %9.1f  %s" $mode $corner $name $check \
            [llength $pins] [llength $unloaded] $missing $worst $path]
  }
}
puts "integration_timing: slacks in ps, worst paths in $paths_file"

# ----------------------------------------------------------------------------
# Clocks at the neighbours
# ----------------------------------------------------------------------------

# Each driver's window must be checked against its own port's strobe, and
# each PHY's outputs captured on its own lane clock.
proc target_clocks {side pins} {
  set found {}
  foreach delay {max min} {
    foreach end [find_timing_paths -$side $pins -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
      if {![$end is_unconstrained]} {
        lappend found [get_full_name [$end target_clk]]
      }
    }
  }
  lsort -unique $found
}

for {set port 0} {$port < $write_ports} {incr port} {
  set clocks [target_clocks to [neighbour_pins u_tsv_driver$port {wp_valid wp_data[*] wp_check[*]}]]
  if {$clocks ne [list wp_strobe$port]} {
    lappend failures "u_tsv_driver$port is checked against {$clocks}, not wp_strobe$port"
  }
}
for {set lane 0} {$lane < $lanes} {incr lane} {
  set clocks [target_clocks through [neighbour_pins u_host_phy$lane {lane_valid lane_header[*] lane_data[*]}]]
  if {$clocks ne [list lane_clk$lane]} {
    lappend failures "u_host_phy$lane outputs are captured on {$clocks}, not lane_clk$lane"
  }
  set clocks [lsort -unique [lmap clock [get_property [get_pins u_host_phy$lane/core_clk] clocks] {get_full_name $clock}]]
  if {$clocks ne [list core_clk]} {
    lappend failures "u_host_phy$lane/core_clk carries {$clocks}, not core_clk"
  }
}

if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "integration_timing: $failure"
  }
  puts "integration_timing FAIL: corner $corner, misses: [llength $failures]"
  exit 1
}
puts "integration_timing PASS: corner $corner"
