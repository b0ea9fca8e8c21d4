# ============================================================================
# partition_views.tcl  Abstract and one-corner Liberty view of wds_chan
# ============================================================================

# Run once per view: VIEW_CORNER is lef, slow, typ or fast. VIEW_SOURCE is
# the partition's database and VIEW_DIR the output folder.

set source_db $::env(VIEW_SOURCE)
set view_dir  $::env(VIEW_DIR)
set corner    $::env(VIEW_CORNER)
set platform  $::env(FLOW_HOME)/platforms/asap7
set ::env(PLATFORM_DIR) $platform

read_db $source_db

if {$corner eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $view_dir/wds_chan.lef
  exit
}

# ----------------------------------------------------------------------------
# Libraries of this corner only
# ----------------------------------------------------------------------------

source $platform/liberty_suppressions.tcl

set process [dict get {slow SS typ TT fast FF} $corner]
foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    foreach file [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${process}_nldm_*.lib*] {
      read_liberty $file
    }
  }
}

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The partition's SDC is read without its driving cells, which the timing
# model would otherwise fold into every arc from an input.
set sdc_in  [open $::env(VIEW_SDC)]
set sdc_out [open $view_dir/wds_chan_$corner.sdc w]
foreach line [split [read $sdc_in] "\n"] {
  if {![string match "set_driving_cell*" [string trim $line]]} {
    puts $sdc_out $line
  }
}
close $sdc_in
close $sdc_out

source flow/common/set_rc.tcl

set spef [file rootname $source_db].spef
if {[file exists $spef]} {
  set ::clock_tree_built 1
  read_sdc $view_dir/wds_chan_$corner.sdc
  read_spef $spef
} else {
  read_sdc $view_dir/wds_chan_$corner.sdc
}

# A floorplan gives a provisional view without wires; a placed database
# gets estimated ones.
set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isPlaced] && ![$inst isFixed]} {
    set placed 1
    break
  }
}
if {$placed && ![file exists $spef]} {
  estimate_parasitics -placement
}

# The top's own tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name wds_chan_$corner -cell_name wds_chan \
  $view_dir/wds_chan_$corner.lib

# The model lists the supply ports as plain inputs. They are dropped, so
# that the view has the same signal pins as the abstract and the RTL.
set file [open $view_dir/wds_chan_$corner.lib]
set text [read $file]
close $file
regsub -all {\n[ \t]*pin\("(VDD|VSS)"\) \{[^\{\}]*\}} $text {} text
set file [open $view_dir/wds_chan_$corner.lib w]
puts -nonewline $file $text
close $file
