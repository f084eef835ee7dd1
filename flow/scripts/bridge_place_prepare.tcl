# Bridge before placement repair

# Give each scan output its own buffer beside the port buffer
# A chain that ends on a flip-flop with functional loads shares its net with
# the port buffer, and repair_design stops with RSZ-3006 when that net needs a
# buffer while the port buffer is dont_touch. The new buffer stands beside the port
# buffer and drives it alone, so repair can work on the long net freely.
set block [ord::get_db_block]
set inserted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {![string match scan_out* $name]} {
    continue
  }
  set port_net [$bterm getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    utl::error FLW 901 "$name has no port buffer"
  }
  set input [$port_buffer findITerm A]
  set chain_net [$input getNet]
  if {[llength [$chain_net getITerms]] <= 2 || [llength [$chain_net getBTerms]]} {
    continue
  }
  lassign [$port_buffer getLocation] x y
  regexp {\[([0-9]+)\]} $name -> bit
  set held [$port_buffer isDoNotTouch]
  $port_buffer setDoNotTouch 0
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [get_pins [$port_buffer getName]/A] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name scan_out_buffer_$bit -net_name scan_out_chain_$bit
  $port_buffer setDoNotTouch $held
  incr inserted
}
utl::info FLW 902 "Buffered $inserted scan outputs that share a net with functional loads"
