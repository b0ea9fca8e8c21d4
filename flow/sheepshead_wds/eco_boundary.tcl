# ============================================================================
# eco_boundary.tcl  Crossbar grant timing from u_chan7 request
# ============================================================================

# Sourced in the post-route repair session of the top, once the database,
# the functional SDC and the extracted parasitics are loaded, and before
# repair_timing, so that hold repair sees the moved clock pins.
#
# u_chan7's crossbar request (u_chan7/xbs_req) reaches the grant registers
# of lanes 5 and 3 with -7.8 and -0.1 ps of setup at SS in flat timing
# (run top_eco_1). The partition's Liberty view hides 26 ps of this, because
# it was written with an ideal clock edge at core_clk and the top delivers
# 115 ps of slew at u_chan7's pin.
#
# Two moves, measured in flat timing at SS and FF on run top_eco_1:
#   driver       the buffer that drives the 21 fF request wire across
#                the crossbar band (place16388 there), BUFx5 to BUFx12f
#                (SLVT): +16.8 ps on grants 5, 3 and 7, no change to hold.
#   grant 5      one HB1xp67 ahead of the grant register's CLK: +17.1 ps
#                of setup at D. Its own paths keep 343 ps of setup, hold
#                at D drops by 21 ps at SS and 10 ps at FF, and shift-mode
#                hold at its SI from 26.0 to 16.1 ps at FF. An HB2xp67
#                would give 27 ps but leave 9.7 ps of shift hold at SI.
# Together, grant 5 goes to +26.1 ps, grant 3 to +16.7 ps and grant 7 to
# +35.3 ps at SS (new cells' nets unextracted).
# The driver alone closes both grants. The clock cell is margin against
# the new routing of the touched nets.

set eco_request     u_chan7/xbs_req
set eco_driver_cell BUFx12f_ASAP7_75t_SL
set eco_delay_cell  HB1xp67_ASAP7_75t_L
set eco_registers   {u_crossbar/xbs_grant[5]$_SDFF_PP0_}
set eco_reported    {u_crossbar/xbs_grant[5]$_SDFF_PP0_ u_crossbar/xbs_grant[3]$_SDFF_PP0_ u_crossbar/xbs_grant[7]$_SDFF_PP0_}

set eco_block  [ord::get_db_block]
set eco_micron [$eco_block getDbUnitsPerMicron]

proc eco_grant_report {label} {
  global eco_reported
  foreach register $eco_reported {
    set data  [get_pins -quiet "$register/D"]
    set clock [get_pins -quiet "$register/CLK"]
    puts [format "eco_boundary: %-7s %-36s setup %8.2f hold %8.2f clock %8.2f ps" $label $register \
            [get_property $data slack_max] [get_property $data slack_min] [get_property $clock arrival_max_rise]]
  }
}

eco_grant_report before

# ----------------------------------------------------------------------------
# Request wire driver
# ----------------------------------------------------------------------------

# The placer names its buffers, so the driver is found by its place: of
# the buffers that follow the request pin through buffers alone, the one
# whose net spans the longest half-perimeter. The clean build of commit
# 8835eac stopped here while the name place16388 of run top_eco_1 was
# written in.
proc eco_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0
  }
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set start [get_pins -quiet $eco_request]
if {[llength $start] != 1} {
  error "eco_boundary: no single pin $eco_request"
}
set frontier [list [sta::sta_to_db_net [get_nets -of_objects $start]]]
set driver ""
set driver_span 0
for {set depth 0} {$depth < 6 && [llength $frontier] > 0} {incr depth} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          set span [eco_span [$out getNet]]
          if {$span > $driver_span} {
            set driver [$inst getName]
            set driver_span $span
          }
          lappend next [$out getNet]
        }
      }
    }
  }
  set frontier $next
}
if {$driver eq ""} {
  error "eco_boundary: no buffer follows $eco_request"
}
puts [format "eco_boundary: request wire driver %s (%s), net span %.1f um" $driver \
        [[[$eco_block findInst $driver] getMaster] getName] [expr {double($driver_span) / $eco_micron}]]
replace_cell [get_cells $driver] $eco_driver_cell

# ----------------------------------------------------------------------------
# Grant register clock
# ----------------------------------------------------------------------------

# The platform bars the HB delay cells, so the one cell used is freed.
unset_dont_use [get_lib_cells */$eco_delay_cell]
foreach register $eco_registers {
  set pin [get_pins -quiet "$register/CLK"]
  if {[llength $pin] != 1} {
    error "eco_boundary: no single clock pin on $register"
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  insert_buffer -buffer_cell $eco_delay_cell -load_pins $pin \
    -location [list [expr {double($x) / $eco_micron}] [expr {double($y) / $eco_micron}]] \
    -buffer_name eco_grant_clock -net_name eco_grant_clock_net
}

eco_grant_report after
