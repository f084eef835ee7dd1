# Stripe views for the top

# Load one corner alone
# With several corners loaded, every view would take the slow clock-to-output
# and hide hold at the top.
set corner $::env(VIEW_CORNER)
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEW_SOURCE)

# Take parasitics from the extraction once routed, else from placement
# A routed stripe has its tree, so the port budgets count from the registers'
# mean clock arrival, as in sign-off.
set parasitics [file rootname $::env(VIEW_SOURCE)].spef
set routed [file exists $parasitics]
set ::clock_tree_built $routed
read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {$routed} {
  read_spef $parasitics
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# Keep the clock's source latency out of the model
set_clock_latency -source 0 [all_clocks]

write_timing_model -library_name stripe_$corner $::env(VIEW_DIR)/stripe_$corner.lib
utl::info FLW 951 "Wrote $::env(VIEW_DIR)/stripe_$corner.lib"

# Write the layout view once
# The occupied layers are blocked whole, but for the M6 corridors that the
# stripe keeps free for the top (flow/scripts/stripe_corridors.tcl). These
# are opened in the view, narrowed by STRIPE_CORRIDOR_GUARD on each side.
proc view_m6_bands {low high} {
  set block [ord::get_db_block]
  set guard [ord::microns_to_dbu $::env(STRIPE_CORRIDOR_GUARD)]
  set open {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] eq "M6"} {
      lappend open [list [expr {[$box yMin] + $guard}] [expr {[$box yMax] - $guard}]]
    }
  }
  set bands {}
  set y $low
  foreach span [lsort -integer -index 0 $open] {
    lassign $span from to
    if {$to <= $from || $from < $y || $to > $high} {
      utl::error FLW 968 "M6 corridor [ord::dbu_to_microns $from] to [ord::dbu_to_microns $to] does not fit the view"
    }
    lappend bands [list $y $from]
    set y $to
  }
  lappend bands [list $y $high]
  return [list [llength $open] $bands]
}

if {$corner eq "slow"} {
  set lef $::env(VIEW_DIR)/stripe.lef
  write_abstract_lef -bloat_occupied_layers $lef
  set file [open $lef]
  set lines [split [read $file] "\n"]
  close $file
  set position [lsearch -exact $lines "    LAYER M6 ;"]
  set rect [lindex $lines [expr {$position + 1}]]
  if {$position < 0 || ![regexp {^ +RECT +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) +([-0-9.]+) ;$} $rect \
        -> x0 y0 x1 y1]} {
    utl::error FLW 969 "No single M6 obstruction in $lef"
  }
  lassign [view_m6_bands [ord::microns_to_dbu $y0] [ord::microns_to_dbu $y1]] corridors bands
  set rects {}
  foreach band $bands {
    lassign $band from to
    lappend rects [format "     RECT  %s %.3f %s %.3f ;" $x0 [ord::dbu_to_microns $from] $x1 \
      [ord::dbu_to_microns $to]]
  }
  set lines [lreplace $lines [expr {$position + 1}] [expr {$position + 1}] {*}$rects]
  set file [open $lef w]
  puts -nonewline $file [join $lines "\n"]
  close $file
  utl::info FLW 952 "Wrote $lef with $corridors M6 corridors open"
}
