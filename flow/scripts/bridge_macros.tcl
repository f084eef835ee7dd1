# Bridge macro placement

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_top [ord::dbu_to_microns [$core yMax]]

# Find the stripes in index order
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "stripe"} {
    if {![regexp {^u_stripe([0-9])$} [$inst getName] -> index]} {
      utl::error FLW 961 "Unexpected stripe instance [$inst getName]"
    }
    lappend stripes [list $index $inst]
  }
}
set stripes [lsort -integer -index 0 $stripes]
if {[llength $stripes] != 4} {
  utl::error FLW 962 "Expected 4 stripes, found [llength $stripes]"
}
set master [[lindex $stripes 0 1] getMaster]
set stripe_width [ord::dbu_to_microns [$master getWidth]]
set stripe_height [ord::dbu_to_microns [$master getHeight]]

# Place the stripes in a row along the north edge, stripe 0 at the west
# Origins sit on a 0.432 um grid, a multiple of both the M5 track pitch and the
# site width, so the stripes' M5 pins stay on the top's tracks. The channels
# come out just under 10 um.
set grid 0.432
set channel 10.0
set pitch [expr {floor(($stripe_width + $channel) / $grid) * $grid}]
set row_width [expr {3 * $pitch + $stripe_width}]
set first [expr {round(($core_left + $core_right - $row_width) / 2.0 / $grid) * $grid}]
set y [expr {$core_top - $stripe_height}]
foreach entry $stripes {
  lassign $entry index inst
  set x [expr {$first + $index * $pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  utl::info FLW 963 "Stripe $index at ([format %.3f $x], [format %.3f $y]) R0"
}
set strip_top $y

# Place the memories in the south strip
# The codeword buffer stands near the west end beside the decoder, pins facing
# east into it. The two descriptor lists follow, facing each other across the
# parser's logic.
set site_width 0.054

# Put the memories' pins on the M4 tracks
# Their pins lie 0.012 um above a multiple of the 0.048 um M4 pitch, as the
# tracks do, so the memories' origins sit on a multiple of the pitch. From the
# core's edge the pins would fall between two tracks, and detailed routing
# loses such a pin (DRT-0206).
set track_pitch 0.048
set bottom [expr {ceil($core_bottom / $track_pitch - 1e-6) * $track_pitch}]
set memories {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {$master_name in {fakeregfile_64x64 fakeram7_128x64}} {
    lappend memories [list [$inst getName] $inst $master_name]
  }
}
set memories [lsort -index 0 $memories]
set lists {}
foreach entry $memories {
  lassign $entry name inst master_name
  if {$master_name eq "fakeregfile_64x64"} {
    set x [expr {$core_left + 30.0}]
    set orientation MY
  } else {
    set x [expr {$core_left + 80.0 + [llength $lists] * 40.0}]
    set orientation [expr {[llength $lists] == 0 ? "MY" : "R0"}]
    lappend lists $inst
  }
  set x [expr {round($x / $site_width) * $site_width}]
  set height [ord::dbu_to_microns [[$inst getMaster] getHeight]]
  if {$bottom + $height > $strip_top} {
    utl::error FLW 964 "$name does not fit under the stripes"
  }
  place_macro -macro_name $name -location [list $x $bottom] -orientation $orientation -exact
  utl::info FLW 965 "$master_name $name at ([format %.3f $x], [format %.3f $bottom]) $orientation"
}
if {[llength $memories] != 3} {
  utl::error FLW 966 "Expected 3 memories, found [llength $memories]"
}

# Keep cells out of the band above each descriptor list
# The band is the only place for M2 and M4 wires across the strip there, and
# the stripes' own pins come down into it. With cells in it, global route
# overflows above list 1, where stripe 0's ring and scan pins meet the mouth
# of the channel. A soft blockage keeps global placement out and still lets
# repair buffers in.
set halo [ord::microns_to_dbu 1.08]
set top [ord::microns_to_dbu $strip_top]
foreach inst $lists {
  set box [$inst getBBox]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $halo}] [expr {[$box yMax] + $halo}] \
    [expr {[$box xMax] + $halo}] $top]
  $blockage setSoft
  utl::info FLW 967 "Soft blockage above [$inst getName]"
}
