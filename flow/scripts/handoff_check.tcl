# Hand-off views and manifest

set folder $::env(HANDOFF_DIR)/$::env(HANDOFF_REVISION)
set revision $::env(HANDOFF_REVISION)
set manifest $folder/manifest.txt
set failures 0

proc fail {text} {
  global failures revision
  puts "handoff-check: $revision: $text: FAIL"
  incr failures
}

proc head_bytes {path count} {
  set file [open $path rb]
  set bytes [read $file $count]
  close $file
  return $bytes
}

proc text_of {path} {
  set file [open $path]
  set text [read $file]
  close $file
  return $text
}

# Find the first line that matches, reading no further
proc has_line {path pattern} {
  set file [open $path]
  set found 0
  while {[gets $file line] >= 0} {
    if {[regexp -- $pattern $line]} {
      set found 1
      break
    }
  }
  close $file
  return $found
}

# Tell whether a view is of its kind and names its level
# The level is the design's name, and the folder that holds the view.
proc kind_problem {path design} {
  switch -- [file extension $path] {
    .odb {
      if {[head_bytes $path 8] ne "EHTABDAN"} {return "not an OpenDB database"}
    }
    .gds {
      binary scan [head_bytes $path 4] H8 header
      if {$header ne "00060002"} {return "no GDSII header record"}
    }
    .lef {
      if {![has_line $path "^MACRO $design\$"]} {return "no MACRO $design"}
    }
    .lib {
      set text [text_of $path]
      if {![regexp {^library \(} $text]} {return "not a Liberty library"}
      if {![regexp "cell \\(\"?$design\"?\\)" $text]} {return "no cell $design"}
    }
    .v {
      if {![has_line $path "^module $design\[ (\]"]} {return "no module $design"}
    }
    .spef {
      set text [head_bytes $path 4096]
      if {![string match {\*SPEF*} $text]} {return "not SPEF"}
      if {![regexp "\\*DESIGN \"$design\"" $text]} {return "no *DESIGN \"$design\""}
    }
    .sdc {
      if {![has_line $path {^create_clock }]} {return "no create_clock"}
    }
    default {
      return "unknown kind of view"
    }
  }
  return ""
}

# Check every view that the revision must have
set files $::env(HANDOFF_FILES)
if {[llength $files] == 0} {
  fail "no views listed"
}
set entries {}
foreach name $files {
  set path $folder/$name
  if {![file exists $path]} {
    fail "$name missing"
    continue
  }
  set size [file size $path]
  if {$size == 0} {
    fail "$name empty"
    continue
  }
  set problem [kind_problem $path [lindex [file split $name] 0]]
  if {$problem ne ""} {
    fail "$name: $problem"
    continue
  }
  set sum [lindex [exec sha256sum $path] 0]
  puts "handoff-check: $revision: $name: $size bytes"
  lappend entries [format "%-28s %12d  %s" $name $size $sum]
}

# Check the clock tree path arcs of every timing view
# Each arc must be there, min at most max, FF at most TT at most SS, and within
# the tolerance of the flip-flop arrivals measured flat under the view's own
# constraints.
source [file dirname [info script]]/handoff_arcs.tcl
set tolerance $::env(HANDOFF_ARC_TOLERANCE)
set arrivals $::env(HANDOFF_DIR)/work/$revision/arrivals
set corners {fast typical slow}
set levels {}
foreach name $files {
  if {[regexp {^(\w+)/(\w+)_(fast|typical|slow)\.lib$} $name -> level design] && $level eq $design
      && $level ni $levels} {
    lappend levels $level
  }
}
if {[llength $levels] == 0} {
  fail "no timing views listed"
}
foreach level $levels {
  set arcs {}
  foreach corner $corners {
    set name $level/${level}_$corner.lib
    set path $folder/$name
    if {![file exists $path]} {
      fail "$name: no arcs to check"
      continue
    }
    if {[catch {liberty_clock_arcs $path} cells]} {
      fail "$name: $cells"
      continue
    }

    # Read the measured arrivals
    set record $arrivals/${level}_$corner.txt
    if {![file exists $record]} {
      fail "$name: no flip-flop arrivals measured (no $record)"
      continue
    }
    set measured {}
    set file [open $record]
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*(#|$)} $line]} continue
      if {![regexp {^(\S+) (rise|fall) (min|max) ([-0-9.]+) (\S+)$} $line -> pin edge side time sink]} {
        fail "$record: unparsed line: $line"
        continue
      }
      dict set measured $pin $edge $side [list $time $sink]
    }
    close $file

    # Compare every clock pin of the view with the flip-flops
    set pins {}
    if {[dict exists $cells $level]} {
      dict for {pin entry} [dict get $cells $level] {
        if {[dict get $entry clock]} {
          lappend pins $pin
        }
      }
    }
    foreach pin [dict keys $measured] {
      if {$pin ni $pins} {
        fail "$name: $pin drives flip-flops but is not a clock pin of the view"
      }
    }
    foreach pin $pins {
      if {![dict exists $measured $pin]} {
        fail "$name: clock pin $pin: no flip-flop arrivals measured"
        continue
      }
      set entry [dict get $cells $level $pin]
      foreach edge {rise fall} {
        set found 1
        foreach side {min max} {
          if {![dict exists $entry $side $edge] || ![dict exists $measured $pin $edge $side]} {
            fail "$name: clock pin $pin: no $side clock tree path arc or arrival ($edge)"
            set found 0
            continue
          }
          set arc [dict get $entry $side $edge]
          lassign [dict get $measured $pin $edge $side] time sink
          dict set arcs $pin $side $edge $corner $arc
          if {abs($arc - $time) > $tolerance} {
            fail [format "%s: clock pin %s: %s arc (%s) %.1f ps, flip-flops %.1f ps (%s), more than %s ps apart" \
              $name $pin $side $edge $arc $time $sink $tolerance]
          }
        }
        if {!$found} continue
        set low [dict get $entry min $edge]
        set high [dict get $entry max $edge]
        puts [format "handoff-check: %s: %s: %s %s: arcs %.1f to %.1f ps, flip-flops %.1f to %.1f ps" \
          $revision $name $pin $edge $low $high \
          [lindex [dict get $measured $pin $edge min] 0] [lindex [dict get $measured $pin $edge max] 0]]
        if {$low > $high} {
          fail [format "%s: clock pin %s: min arc %.1f ps above max arc %.1f ps (%s)" $name $pin $low $high $edge]
        }
      }
    }
  }

  # Require each arc to grow from FF to TT to SS
  dict for {pin sides} $arcs {
    dict for {side edges} $sides {
      dict for {edge values} $edges {
        set faster ""
        foreach corner $corners {
          if {![dict exists $values $corner]} continue
          if {$faster ne "" && [dict get $values $faster] > [dict get $values $corner]} {
            fail [format "%s: clock pin %s: %s arc (%s) %.1f ps at %s above %.1f ps at %s" \
              $level $pin $side $edge [dict get $values $faster] $faster [dict get $values $corner] $corner]
          }
          set faster $corner
        }
      }
    }
  }
}

# Write the manifest only for a complete revision
# A stale one is removed, so that it never stands for views that failed.
file delete $manifest
if {$failures > 0} {
  puts "handoff-check: $revision: $failures failures in [llength $files] views: FAIL"
  exit 1
}
set file [open $manifest w]
puts $file "# Hand-off views of $revision: file, size in bytes, sha256 (written by flow/scripts/handoff_check.tcl)"
foreach entry $entries {
  puts $file $entry
}
close $file
puts "handoff-check: $revision: [llength $files] views, manifest $manifest: PASS"
