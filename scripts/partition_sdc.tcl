# ============================================================================
# partition_sdc.tcl  Partition exceptions mapped onto each instance
# ============================================================================

# The partition's SDC runs in a child interpreter that knows only the
# commands below, so a command without a mapping stops the check at its
# line. Clocks, port delays, drivers and loads are the top's and are dropped.

namespace eval partition_sdc {
  variable instance  ""
  variable sdc       ""
  variable line      0
  variable clocks    {}
  variable mapped    {}
  variable applied   {}
  variable dropped   0
  variable seen      {}
  variable pending   {}

  # ------------------------------------------------------------------------
  # Commands
  # ------------------------------------------------------------------------

  variable queries {
    get_ports get_pins get_cells get_nets get_clocks get_lib_cells
    all_inputs all_outputs all_clocks all_registers
    get_full_name get_name get_property
  }
  variable environment {
    create_clock set_clock_uncertainty set_propagated_clock set_clock_latency
    set_clock_transition set_input_delay set_output_delay set_driving_cell
    set_input_transition set_load set_timing_derate
  }
  variable exceptions {
    set_false_path set_max_delay set_min_delay set_multicycle_path
    set_case_analysis set_disable_timing set_clock_groups
  }

  # Options that take a value, by command
  variable valued {
    path       {-from -to -through -rise_from -fall_from -rise_to -fall_to
                -rise_through -fall_through -comment}
    delay      {-clock -reference_pin}
    driver     {-lib_cell -library -pin -from_pin -multiply_by
                -input_transition_rise -input_transition_fall}
    clock      {-name -period -waveform -source -from -to -rise_from -fall_from
                -rise_to -fall_to -clock}
  }

  # ------------------------------------------------------------------------
  # Evaluation
  # ------------------------------------------------------------------------

  # Maps the SDC at path onto instance name for commit and returns the
  # number of commands mapped. An error names the file and line.
  proc translate {path name} {
    variable instance $name
    variable sdc      $path
    variable clocks   {}
    variable mapped   {}
    variable dropped  0
    variable queries
    variable environment
    variable exceptions
    set before [llength $::partition_sdc::applied]

    variable child [interp create]
    foreach command [concat $queries $environment $exceptions] {
      interp alias $child $command {} ::partition_sdc::$command
    }
    interp alias $child source {} ::partition_sdc::source_file
    foreach name {clock_tree_built SIGNOFF_MODE SIGNOFF_CORNER SIGNOFF_ROLE} {
      if {[info exists ::$name]} {
        $child eval [list set ::$name [set ::$name]]
      }
    }

    # A bus index outside braces, as in scan_in[1], is a command to Tcl
    $child eval {
      proc unknown {name args} {
        if {[llength $args] == 0 && [regexp {^(\d+|\*)$} $name]} {
          return "\[$name\]"
        }
        return -code error "invalid command name \"$name\""
      }
    }

    set file [open $path]
    set text [read $file]
    close $file

    set command ""
    set start   0
    set number  0
    foreach row [split $text "\n"] {
      incr number
      if {$command eq ""} {
        set start $number
      }
      append command $row "\n"
      if {![info complete $command]} {
        continue
      }
      variable line $start
      if {[catch {$child eval $command} message]} {
        interp delete $child
        error "[file tail $path] line $start, $instance: $message"
      }
      set command ""
    }
    interp delete $child
    if {[string trim $command] ne ""} {
      error "[file tail $path] line $start: incomplete command"
    }
    return [expr {[llength $::partition_sdc::applied] - $before}]
  }

  proc fail {message} {
    error $message
  }

  # The sign-off command's sdc.tcl only shapes port delays, dropped here.
  proc source_file {path} {
    variable child
    if {[file normalize $path] ne "/opt/signoff/sdc.tcl"} {
      fail "sourcing $path is not translated"
    }
    $child eval {
      proc at_mean_arrival {clock args} {
        list -clock $clock
      }
      proc mean_clock_arrival {args} {
        error "mean_clock_arrival is not translated"
      }
    }
    return
  }

  # ------------------------------------------------------------------------
  # Objects
  # ------------------------------------------------------------------------

  proc kind {object} {
    foreach {pattern name} {*_p_Pin pin *_p_Instance cell *_p_Net net
                            *_p_Clock clock *_p_LibertyCell lib_cell
                            *_p_LibertyPort lib_pin *_p_Port top_port} {
      if {[string match $pattern $object]} {
        if {$name eq "pin" && [$object is_hierarchical]} {
          return port
        }
        return $name
      }
    }
    return name
  }

  proc inside {object} {
    variable instance
    string match "$instance/*" [::get_full_name $object]
  }

  # Splits arguments into options, with the values of those in valued, and
  # the rest, flattened into one list
  proc parse {arguments valued {flags {}}} {
    set options {}
    set rest    {}
    for {set i 0} {$i < [llength $arguments]} {incr i} {
      set word [lindex $arguments $i]
      if {[string match -* $word] && ![string is double -strict $word]} {
        if {$word in $valued} {
          incr i
          dict lappend options $word [lindex $arguments $i]
        } elseif {$word in $flags || $flags eq "*"} {
          dict set options $word 1
        } else {
          fail "option $word is not translated"
        }
      } else {
        lappend rest {*}$word
      }
    }
    list $options $rest
  }

  proc unique {objects} {
    set found {}
    foreach object $objects {
      dict set found $object 1
    }
    dict keys $found
  }

  # ------------------------------------------------------------------------
  # Queries
  # ------------------------------------------------------------------------

  proc get_ports {args} {
    variable instance
    lassign [parse $args {-filter} {-quiet -regexp -nocase}] options patterns
    set found {}
    foreach pattern $patterns {
      set pins {}
      foreach pin [::get_pins -quiet "$instance/$pattern"] {
        if {[$pin is_hierarchical]} {
          lappend pins $pin
        }
      }
      if {[llength $pins] == 0 && ![dict exists $options -quiet]} {
        fail "get_ports $pattern matches no port of the partition"
      }
      lappend found {*}$pins
    }
    if {[dict exists $options -filter]} {
      set found [sta::filter_pins [lindex [dict get $options -filter] end] $found 1]
    }
    unique $found
  }

  proc get_pins {args} {
    variable instance
    lassign [parse $args {-filter -of_objects} {-quiet -regexp -nocase}] options patterns
    set found {}
    if {[dict exists $options -of_objects]} {
      foreach pin [::get_pins -of_objects [join [dict get $options -of_objects]]] {
        if {![$pin is_hierarchical] && [inside $pin]} {
          lappend found $pin
        }
      }
    }
    foreach pattern $patterns {
      set pins {}
      foreach pin [::get_pins -quiet "$instance/$pattern"] {
        if {![$pin is_hierarchical]} {
          lappend pins $pin
        }
      }
      if {[llength $pins] == 0 && ![dict exists $options -quiet]} {
        fail "get_pins $pattern matches no pin of the partition"
      }
      lappend found {*}$pins
    }
    if {[dict exists $options -filter]} {
      set found [sta::filter_pins [lindex [dict get $options -filter] end] $found 1]
    }
    unique $found
  }

  proc get_cells {args} {
    variable instance
    lassign [parse $args {-filter -of_objects} {-quiet -regexp -nocase}] options patterns
    set found {}
    if {[dict exists $options -of_objects]} {
      foreach cell [::get_cells -of_objects [join [dict get $options -of_objects]]] {
        if {[inside $cell]} {
          lappend found $cell
        }
      }
    }
    foreach pattern $patterns {
      set cells [::get_cells -quiet "$instance/$pattern"]
      if {[llength $cells] == 0 && ![dict exists $options -quiet]} {
        fail "get_cells $pattern matches no cell of the partition"
      }
      lappend found {*}$cells
    }
    if {[dict exists $options -filter]} {
      set found [sta::filter_insts [lindex [dict get $options -filter] end] $found 1]
    }
    unique $found
  }

  proc get_nets {args} {
    variable instance
    lassign [parse $args {-filter -of_objects} {-quiet -regexp -nocase}] options patterns
    set found {}
    if {[dict exists $options -of_objects]} {
      foreach net [::get_nets -of_objects [join [dict get $options -of_objects]]] {
        if {[inside $net]} {
          lappend found $net
        }
      }
    }
    foreach pattern $patterns {
      set nets [::get_nets -quiet "$instance/$pattern"]
      if {[llength $nets] == 0 && ![dict exists $options -quiet]} {
        fail "get_nets $pattern matches no net of the partition"
      }
      lappend found {*}$nets
    }
    unique $found
  }

  proc get_lib_cells {args} {
    ::get_lib_cells {*}$args
  }

  # Leaf pins on the net that a port of the instance drives or reads
  proc port_loads {port} {
    set net [::get_nets -quiet [::get_full_name $port]]
    if {[llength $net] != 1} {
      fail "no net inside [::get_full_name $port]"
    }
    set pins {}
    foreach pin [::get_pins -of_objects $net] {
      if {![$pin is_hierarchical]} {
        lappend pins $pin
      }
    }
    if {[llength $pins] == 0} {
      fail "nothing inside [::get_full_name $port] is connected"
    }
    return $pins
  }

  # The top clocks that reach the ports of a partition clock
  proc top_clocks {name} {
    variable clocks
    variable mapped
    variable instance
    if {[dict exists $mapped $name]} {
      return [dict get $mapped $name]
    }
    set found {}
    foreach port [dict get $clocks $name] {
      foreach pin [port_loads $port] {
        lappend found {*}[::get_property $pin clocks]
      }
    }
    set found [unique $found]
    if {[llength $found] == 0} {
      fail "no top clock reaches the pins of clock $name"
    }
    dict set mapped $name $found
    return $found
  }

  proc get_clocks {args} {
    variable clocks
    lassign [parse $args {} {-quiet}] options patterns
    set found {}
    foreach pattern $patterns {
      set names [lsearch -all -inline -glob [dict keys $clocks] $pattern]
      if {[llength $names] == 0 && ![dict exists $options -quiet]} {
        fail "get_clocks $pattern matches no clock of the partition"
      }
      foreach name $names {
        lappend found {*}[top_clocks $name]
      }
    }
    unique $found
  }

  proc all_clocks {} {
    variable clocks
    set found {}
    foreach name [dict keys $clocks] {
      lappend found {*}[top_clocks $name]
    }
    unique $found
  }

  proc ports_by_direction {directions} {
    variable instance
    set found {}
    foreach pin [::get_pins "$instance/*"] {
      if {[$pin is_hierarchical] && [::get_property $pin direction] in $directions} {
        lappend found $pin
      }
    }
    return $found
  }

  proc all_inputs {args} {
    variable clocks
    lassign [parse $args {} {-no_clocks}] options rest
    set found {}
    set sources [concat {*}[dict values $clocks]]
    foreach pin [ports_by_direction {input bidirect}] {
      if {![dict exists $options -no_clocks] || $pin ni $sources} {
        lappend found $pin
      }
    }
    return $found
  }

  proc all_outputs {} {
    ports_by_direction {output bidirect}
  }

  proc all_registers {args} {
    set found {}
    foreach object [::all_registers {*}$args] {
      if {[inside $object]} {
        lappend found $object
      }
    }
    return $found
  }

  # Names as the partition sees them
  proc get_full_name {object} {
    variable instance
    variable mapped
    if {[kind $object] eq "clock"} {
      dict for {name tops} $mapped {
        if {$object in $tops} {
          return $name
        }
      }
    }
    set name [::get_full_name $object]
    if {[string match "$instance/*" $name]} {
      set name [string range $name [string length "$instance/"] end]
    }
    return $name
  }

  proc get_name {object} {
    get_full_name $object
  }

  proc get_property {object property} {
    if {$property in {full_name name}} {
      return [get_full_name $object]
    }
    ::get_property $object $property
  }

  # ------------------------------------------------------------------------
  # Environment, checked and dropped
  # ------------------------------------------------------------------------

  # Every object must be a port of the instance or a clock.
  proc drop {command objects} {
    variable dropped
    foreach object $objects {
      if {[kind $object] ni {port clock name}} {
        fail "$command on [::get_full_name $object] is not a port setting"
      }
    }
    incr dropped
    return
  }

  proc create_clock {args} {
    variable clocks
    variable valued
    lassign [parse $args [dict get $valued clock] {-add}] options ports
    foreach port $ports {
      if {[kind $port] ne "port"} {
        fail "create_clock on [::get_full_name $port] is on no port"
      }
    }
    set name [expr {[dict exists $options -name] ? [lindex [dict get $options -name] 0] \
                                                : [get_full_name [lindex $ports 0]]}]
    dict set clocks $name $ports
    drop create_clock {}
  }

  proc set_clock_uncertainty {args} {
    variable valued
    lassign [parse $args [dict get $valued clock] *] options objects
    drop set_clock_uncertainty [lrange $objects 1 end]
  }

  proc set_propagated_clock {args} {
    drop set_propagated_clock [join $args]
  }

  proc set_clock_latency {args} {
    variable valued
    lassign [parse $args [dict get $valued clock] *] options objects
    drop set_clock_latency [lrange $objects 1 end]
  }

  proc set_clock_transition {args} {
    lassign [parse $args {} *] options objects
    drop set_clock_transition [lrange $objects 1 end]
  }

  proc set_input_delay {args} {
    variable valued
    lassign [parse $args [dict get $valued delay] *] options objects
    drop set_input_delay [lrange $objects 1 end]
  }

  proc set_output_delay {args} {
    variable valued
    lassign [parse $args [dict get $valued delay] *] options objects
    drop set_output_delay [lrange $objects 1 end]
  }

  proc set_driving_cell {args} {
    variable valued
    lassign [parse $args [dict get $valued driver] *] options objects
    drop set_driving_cell $objects
  }

  proc set_input_transition {args} {
    lassign [parse $args {} *] options objects
    drop set_input_transition [lrange $objects 1 end]
  }

  proc set_load {args} {
    lassign [parse $args {} *] options objects
    drop set_load [lrange $objects 1 end]
  }

  # A derate without objects is the top's. One on cells of the partition
  # is applied to the same cells of the instance.
  proc set_timing_derate {args} {
    lassign [parse $args {} *] options objects
    if {[llength $objects] == 1} {
      drop set_timing_derate {}
      return
    }
    foreach object [lrange $objects 1 end] {
      if {[kind $object] ne "cell"} {
        fail "set_timing_derate on [::get_full_name $object] is not scoped to the instance"
      }
    }
    record set_timing_derate $args
  }

  # ------------------------------------------------------------------------
  # Exceptions, applied
  # ------------------------------------------------------------------------

  proc record {command arguments} {
    variable seen
    variable applied
    variable instance
    variable sdc
    variable line
    set key [list $command $arguments]
    if {[dict exists $seen $key]} {
      return
    }
    dict set seen $key 1
    variable pending
    lappend pending $command $arguments
    lappend applied "[file tail $sdc]:$line $instance: $command [readable $arguments]"
    return
  }

  # Commands are applied once every instance is mapped, because each one
  # would otherwise start the next instance's clock query from scratch.
  proc commit {} {
    variable pending
    foreach {command arguments} $pending {
      ::$command {*}$arguments
    }
    set pending {}
  }

  # Long object lists are shortened to their first names and a count.
  proc readable {arguments} {
    set words {}
    foreach word $arguments {
      set names {}
      foreach object $word {
        lappend names [expr {[kind $object] eq "name" ? $object : [::get_full_name $object]}]
      }
      if {[llength $names] > 4} {
        set names [concat [lrange $names 0 2] "... [llength $names] objects"]
      }
      lappend words [expr {[llength $names] > 1 ? "{[join $names]}" : [join $names]}]
    }
    join $words
  }

  # A port in -from or -to is a startpoint or endpoint in the partition
  # only. In the flat design the same paths pass the instance's pin, so it
  # becomes the first or last -through.
  proc set_path_exception {command args} {
    variable valued
    lassign [parse $args [dict get $valued path] *] options values
    set flags   {}
    set from    {}
    set head    {}
    set through {}
    set tail    {}
    set to      {}
    foreach {option objects} $options {
      if {$option eq "-comment"} {
        lappend flags $option [join $objects]
        continue
      }
      if {$objects eq "1"} {
        lappend flags $option
        continue
      }
      foreach group $objects {
        set kinds [unique [lmap object $group {kind $object}]]
        if {"name" in $kinds} {
          fail "$command $option names [join $group], not objects"
        }
        if {"top_port" in $kinds || "lib_cell" in $kinds || "lib_pin" in $kinds} {
          fail "$command $option is not scoped to the instance"
        }
        if {"port" in $kinds && [llength $kinds] > 1} {
          fail "$command $option mixes ports with other objects"
        }
        if {"clock" in $kinds && [string match *through $option]} {
          fail "$command $option names a clock"
        }
        set edge [lindex [split [string trimleft $option -] _] 0]
        set edge [expr {$edge in {rise fall} ? "-${edge}_" : "-"}]
        switch -glob -- "$kinds $option" {
          "port *from"  { lappend head    ${edge}through $group }
          "port *to"    { lappend tail    ${edge}through $group }
          "* *from"     { lappend from    $option $group }
          "* *to"       { lappend to      $option $group }
          default       { lappend through $option $group }
        }
      }
    }
    record $command [concat $values $flags $from $head $through $tail $to]
  }

  proc set_false_path {args} {
    set_path_exception set_false_path {*}$args
  }

  proc set_max_delay {args} {
    set_path_exception set_max_delay {*}$args
  }

  proc set_min_delay {args} {
    set_path_exception set_min_delay {*}$args
  }

  proc set_multicycle_path {args} {
    set_path_exception set_multicycle_path {*}$args
  }

  # A constant on a port is set on the leaf pins inside the instance. It
  # must agree with any constant that the top already brings there.
  proc set_case_analysis {value objects} {
    set pins {}
    foreach object $objects {
      switch [kind $object] {
        port    { lappend pins {*}[port_loads $object] }
        pin     { lappend pins $object }
        default { fail "set_case_analysis on [::get_full_name $object] is not translated" }
      }
    }
    set value [dict get {0 0 1 1 zero 0 one 1 rise rise fall fall rising rise falling fall} $value]
    set free {}
    foreach pin $pins {
      set present [sta::pin_sim_logic_value $pin]
      if {$present in {0 1} && $value in {0 1} && $present ne $value} {
        fail "set_case_analysis $value meets $present from the top at [::get_full_name $pin]"
      }
      if {$present ne $value} {
        lappend free $pin
      }
    }
    if {[llength $free] > 0} {
      record set_case_analysis [list $value $free]
    } else {
      variable applied
      variable sdc
      variable line
      variable instance
      lappend applied "[file tail $sdc]:$line $instance: set_case_analysis $value [readable [list $pins]] (held by the top)"
    }
  }

  proc set_disable_timing {args} {
    lassign [parse $args {-from -to} {}] options objects
    foreach object $objects {
      if {[kind $object] ni {cell pin}} {
        fail "set_disable_timing on [::get_full_name $object] is not scoped to the instance"
      }
    }
    record set_disable_timing $args
  }

  # Groups name top clocks, so they hold wherever those clocks meet.
  proc set_clock_groups {args} {
    variable instance
    lassign [parse $args {-name -group -comment} {-asynchronous -logically_exclusive
                                                  -physically_exclusive -allow_paths}] options rest
    if {[llength $rest] > 0} {
      fail "set_clock_groups argument [join $rest] is not translated"
    }
    set arguments {}
    foreach {option values} $options {
      foreach value $values {
        switch -- $option {
          -name   { lappend arguments -name "${instance}_$value" }
          -group  { lappend arguments -group $value }
          default { lappend arguments $option {*}[expr {$value eq "1" ? "" : [list $value]}] }
        }
      }
    }
    record set_clock_groups $arguments
  }
}
