# Bridge scan outputs taken again from their chain's last flip-flop
#
# Each scan output has its own buffer beside the port buffer, on the net of
# its chain's last flip-flop, which also drives functional loads. The repairs
# buffer that net as one tree and may hang the scan output's buffer at the far
# end of it. A chain that ends beside its port can then feed the scan output
# through buffers that run out to functional loads some 200 um away and back,
# and the scan output misses setup.
#
# For each scan output whose buffer is fed through repair buffers from a
# flip-flop within BRIDGE_SCAN_TAP_DISTANCE um, the buffer's input is moved to
# the flip-flop's own net, and the buffers that then drive nothing are
# removed. A hold buffer on the way stops the walk, so no hold repair is
# undone. The caller has opened the global route for changes and places and
# routes the result.

namespace eval scan_taps {
  variable block [ord::get_db_block]
}

proc scan_taps::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc scan_taps::is_buffer {inst} {
  return [string match BUF* [[$inst getMaster] getName]]
}

proc scan_taps::centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_taps::distance {from to} {
  lassign [centre $from] x0 y0
  lassign [centre $to] x1 y1
  return [ord::dbu_to_microns [expr {abs($x0 - $x1) + abs($y0 - $y1)}]]
}

# Remove a buffer whose output drives nothing, and then each buffer ahead of
# it that is left driving nothing
proc scan_taps::remove_dead {inst} {
  set removed 0
  while {$inst ne "" && [is_buffer $inst] && ![$inst isDoNotTouch]} {
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL" && ([llength [$output getITerms]] > 1 || [llength [$output getBTerms]])} {
      break
    }
    set input [[$inst findITerm A] getNet]
    odb::dbInst_destroy $inst
    if {$output ne "NULL"} {
      odb::dbNet_destroy $output
    }
    incr removed
    set inst ""
    if {$input ne "NULL" && [llength [$input getITerms]] == 1 && ![llength [$input getBTerms]]} {
      set source [driver $input]
      if {$source ne ""} {
        set inst [$source getInst]
      }
    }
  }
  return $removed
}

set scan_taps::moved 0
set scan_taps::removed 0
foreach bterm [$scan_taps::block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  # Port buffer, then the scan output's own buffer
  set source [scan_taps::driver [$bterm getNet]]
  if {$source eq "" || ![scan_taps::is_buffer [$source getInst]]} {
    utl::error FLW 903 "$name has no port buffer"
  }
  set source [scan_taps::driver [[[$source getInst] findITerm A] getNet]]
  if {$source eq "" || ![scan_taps::is_buffer [$source getInst]]} {
    continue
  }
  set tap [$source getInst]
  set tap_input [$tap findITerm A]
  set net [$tap_input getNet]
  # Walk back through buffers to the flip-flop's net
  set first ""
  set hops 0
  while 1 {
    set source [scan_taps::driver $net]
    if {$source eq ""} {
      break
    }
    set inst [$source getInst]
    if {![scan_taps::is_buffer $inst] || [string match hold* [$inst getName]]} {
      break
    }
    if {$first eq ""} {
      set first $inst
    }
    incr hops
    set net [[$inst findITerm A] getNet]
  }
  if {$source eq "" || $hops == 0} {
    continue
  }
  set flop [$source getInst]
  if {![string match SDFH* [[$flop getMaster] getName]]} {
    continue
  }
  set distance [scan_taps::distance $flop $tap]
  if {$distance > $::env(BRIDGE_SCAN_TAP_DISTANCE)} {
    utl::info FLW 904 [format "%s keeps %d buffers from %s, %.1f um away" $name $hops [$flop getName] $distance]
    continue
  }
  $tap_input disconnect
  $tap_input connect $net
  set gone [scan_taps::remove_dead $first]
  incr scan_taps::moved
  incr scan_taps::removed $gone
  utl::info FLW 905 [format "%s taken from %s, %.1f um away, past %d buffers (%d removed)" \
    $name [$flop getName] $distance $hops $gone]
}
utl::info FLW 906 "Took $scan_taps::moved scan outputs from their flip-flops and removed $scan_taps::removed buffers"
