# Bridge port buffers

# Stop on a signal port that meets anything but a buffer
# Hold repair may put an HB delay buffer at a port, which counts as a buffer.
# Clock ports are left to the tree.
set unbuffered {}
foreach bterm [[ord::get_db_block] getBTerms] {
  set name [$bterm getName]
  set net [$bterm getNet]
  if {[$bterm getSigType] in {POWER GROUND} || $name in {clk ring_clk} || $net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![string match BUF* [$master getName]] && ![string match HB* [$master getName]]} {
      lappend unbuffered "$name ([[$iterm getInst] getName])"
    }
  }
}
if {[llength $unbuffered]} {
  utl::error FLW 903 "[llength $unbuffered] ports meet a cell other than a buffer: [lrange $unbuffered 0 4]"
}
utl::info FLW 904 "Every signal port meets a buffer"
