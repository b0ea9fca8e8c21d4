# ============================================================================
# port_stage.tcl  Balanced output stage of the 16 write ports
# ============================================================================

# Sourced in the post-route repair session with ::block and ::micron set.
# Every data, check and valid pin gets the same stage from its register's
# QN: INVx2 beside the register, then BUFx4 at the pin. Cells are resized
# in place and the extra buffers are removed, so no other cell moves.

set stage_inverter   INVx2_ASAP7_75t_L
set stage_driver     BUFx4_ASAP7_75t_L
set stage_ports      16

# ----------------------------------------------------------------------------
# Stage of one pin
# ----------------------------------------------------------------------------

proc stage_pins {port} {
  set pins [list "wp_valid\[$port\]"]
  for {set bit [expr {64 * $port}]} {$bit < 64 * ($port + 1)} {incr bit} {
    lappend pins "wp_data\[$bit\]"
  }
  for {set bit [expr {8 * $port}]} {$bit < 8 * ($port + 1)} {incr bit} {
    lappend pins "wp_check\[$bit\]"
  }
  return $pins
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# Driving cells from the pin back to the register, nearest the pin first
proc stage_chain {pin} {
  set bterm [$::block findBTerm $pin]
  if {$bterm eq "NULL"} {
    utl::error FLW 80 "port stage: no pin $pin"
  }
  set net [$bterm getNet]
  set chain {}
  while {[llength $chain] < 8} {
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend chain $inst
    if {[[$inst getMaster] isSequential]} {
      return $chain
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 81 "port stage: $pin is not driven through buffers from a register"
}

# A buffer whose input net has no other load is removed, and its driver
# takes the buffer's output net.
proc remove_stage_buffer {buffer} {
  set input  [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set driver [net_driver $input]
  if {[llength [$input getITerms]] != 2 || [llength [$input getBTerms]] != 0 || $driver eq "NULL"} {
    utl::error FLW 82 "port stage: [$buffer getName] does not drive its pin alone"
  }
  foreach object [list $buffer $input $output [$driver getInst]] {
    $object setDoNotTouch 0
  }
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  $driver disconnect
  $driver connect $output
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $input
}

proc resize_stage {inst cell} {
  if {[[$inst getMaster] getName] ne $cell} {
    $inst setDoNotTouch 0
    replace_cell [$inst getName] $cell
    return 1
  }
  return 0
}

# Register, inverter and driver of a pin, with any buffers between the
# inverter and the driver removed. The inverter must be the register's own.
proc pin_stage {pin} {
  set chain [stage_chain $pin]
  set removed 0
  while {[llength $chain] > 3} {
    remove_stage_buffer [lindex $chain 1]
    incr removed
    set chain [stage_chain $pin]
  }
  if {[llength $chain] != 3 || ![string match INV* [[[lindex $chain 1] getMaster] getName]]} {
    utl::error FLW 83 "port stage: $pin has no inverter and driver after its register"
  }
  return [list [lreverse $chain] $removed]
}

# ----------------------------------------------------------------------------
# Data, check and valid pins
# ----------------------------------------------------------------------------

set resized 0
set removed 0
set pins    0
for {set port 0} {$port < $stage_ports} {incr port} {
  foreach pin [stage_pins $port] {
    lassign [pin_stage $pin] stage extra
    lassign $stage register inverter driver
    incr removed $extra
    incr resized [resize_stage $inverter $stage_inverter]
    incr resized [resize_stage $driver $stage_driver]
    incr pins
  }
}
utl::info FLW 84 "port stage: $pins pins on $stage_inverter and $stage_driver,\
$resized cells resized, $removed extra buffers removed"

# ----------------------------------------------------------------------------
# Valid pins
# ----------------------------------------------------------------------------

# The valid register runs on the ungated core clock behind the strobe's own
# delay cells, not on the port clock, so it launches up to 35 ps after the
# data registers (run top_eco_1). Its stage is chosen per port from the
# sizes below, fastest first, as the one that least widens the port's
# late and early arrivals. A valid pin that trails the data pins even on
# the fastest sizes loses its driver, and its inverter drives the pin.
set valid_steps {
  {INVx4_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
  {INVx3_ASAP7_75t_L BUFx8_ASAP7_75t_L}
  {INVx2_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  {INVx1_ASAP7_75t_L BUFx4_ASAP7_75t_L}
  {INVx1_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}
set valid_single INVx3_ASAP7_75t_L

# Arrivals at the drivers' outputs, since the write-port pins carry a
# false path in this session. The last wire is short alike on every pin.
# Both the late and the early arrivals come from the slow corner. The
# pin properties would give the late ones from the slow corner and the
# early ones from the fast corner, so each pin's arrival report is read
# for that corner instead.
set stage_corner slow
if {[sta::find_scene $stage_corner] eq "NULL"} {
  utl::error FLW 87 "port stage: the session has no corner $stage_corner"
}

proc driver_arrivals {inst} {
  set pin [get_pins "[$inst getName]/Y"]
  sta::redirect_string_begin
  set failed [catch {report_arrival -scene $::stage_corner -digits 4 $pin} message]
  set text [sta::redirect_string_end]
  set number {(-?[0-9.]+)}
  set lines [regexp -all -inline "r $number:$number f $number:$number" $text]
  if {$failed || [llength $lines] == 0} {
    utl::error FLW 87 "port stage: no arrival at [get_full_name $pin] on corner $::stage_corner $message"
  }
  set min_rise {}
  set max_rise {}
  set min_fall {}
  set max_fall {}
  foreach {line rise_early rise_late fall_early fall_late} $lines {
    lappend min_rise $rise_early
    lappend max_rise $rise_late
    lappend min_fall $fall_early
    lappend max_fall $fall_late
  }
  return [list [tcl::mathfunc::max {*}$max_rise] [tcl::mathfunc::max {*}$max_fall] \
               [tcl::mathfunc::min {*}$min_rise] [tcl::mathfunc::min {*}$min_fall]]
}

# Late arrivals and early arrivals of a set of drivers, each pooled over
# both edges
proc arrival_sets {insts} {
  set late  {}
  set early {}
  foreach inst $insts {
    lassign [driver_arrivals $inst] max_rise max_fall min_rise min_fall
    lappend late $max_rise $max_fall
    lappend early $min_rise $min_fall
  }
  return [list $late $early]
}

# The larger of the late and the early spread with the valid pin added
proc valid_spread {data valid} {
  lassign $data late early
  lassign [arrival_sets [list $valid]] valid_late valid_early
  set spread 0
  foreach set [list [concat $late $valid_late] [concat $early $valid_early]] {
    set spread [expr {max($spread, [tcl::mathfunc::max {*}$set] - [tcl::mathfunc::min {*}$set])}]
  }
  return $spread
}

proc valid_step {inverter driver step} {
  lassign $step inverter_cell driver_cell
  resize_stage $inverter $inverter_cell
  resize_stage $driver $driver_cell
}

# Times in ps, as the functional SDC sets them. The single inverter lands
# about 12 ps ahead of the fastest step at SS (run top_eco_1), so it is
# taken only when the valid pin trails the data pins by more than that, to
# avoid leaving the valid pin ahead of the data pins.
set single_margin 12.0

# A valid pin that lies within the data pins' arrivals on every size keeps
# the data pins' own stage. Other sizes must narrow the spread by more
# than this.
set step_gain 0.5

set single 0
set moved  0
for {set port 0} {$port < $stage_ports} {incr port} {
  set data_drivers {}
  foreach pin [lrange [stage_pins $port] 1 end] {
    lappend data_drivers [lindex [stage_chain $pin] 0]
  }
  set data [arrival_sets $data_drivers]

  lassign [lreverse [stage_chain "wp_valid\[$port\]"]] register inverter driver
  set best        [lindex $valid_steps 2]
  valid_step $inverter $driver $best
  set best_spread [valid_spread $data $driver]
  foreach step $valid_steps {
    valid_step $inverter $driver $step
    set spread [valid_spread $data $driver]
    if {$spread < $best_spread - $step_gain} {
      set best        $step
      set best_spread $spread
    }
  }

  valid_step $inverter $driver [lindex $valid_steps 0]
  set trail [expr {[tcl::mathfunc::max {*}[lindex [arrival_sets [list $driver]] 0]]
                   - [tcl::mathfunc::max {*}[lindex $data 0]]}]
  if {$trail > $single_margin} {
    remove_stage_buffer $driver
    resize_stage $inverter $valid_single
    set best [list $valid_single]
    incr single
  } else {
    valid_step $inverter $driver $best
    if {$best ne [lindex $valid_steps 2]} {
      incr moved
    }
  }
  utl::info FLW 85 [format "port stage: wp_valid\[%d\] on %s, %.1f ps behind the data pins on the fastest sizes" \
    $port [join $best { and }] $trail]
}
utl::info FLW 86 "port stage: $single valid pins driven by their inverter alone, $moved on other sizes"
