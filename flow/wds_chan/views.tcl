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
if {[file exists $spef]} {
  read_spef $spef
} else {
  estimate_parasitics -placement
}

# The top's tree supplies the source latency.
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name wds_chan_$kind -cell_name wds_chan $view_dir/wds_chan_$kind.lib

# The model lists the supply ports as plain inputs. They are dropped, so
# that the view has the same signal pins as the abstract and the RTL.
set file [open $view_dir/wds_chan_$kind.lib]
set text [read $file]
close $file
regsub -all {\n[ \t]*pin\("(VDD|VSS)"\) \{[^\{\}]*\}} $text {} text
set file [open $view_dir/wds_chan_$kind.lib w]
puts -nonewline $file $text
close $file
