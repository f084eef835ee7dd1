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

# Write the manifest only for a complete revision
# A stale one is removed, so that it never stands for views that failed.
file delete $manifest
if {$failures > 0} {
  puts "handoff-check: $revision: $failures of [llength $files] views failed: FAIL"
  exit 1
}
set file [open $manifest w]
puts $file "# Hand-off views of $revision: file, size in bytes, sha256 (written by flow/scripts/handoff_check.tcl)"
foreach entry $entries {
  puts $file $entry
}
close $file
puts "handoff-check: $revision: [llength $files] views, manifest $manifest: PASS"
