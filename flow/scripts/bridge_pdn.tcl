# Bridge power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps for the top's own cells, with the M9 straps as its supply pins
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps every 2.7 um halve the run of M1 and M2 rail to the nearest via,
# as in the stripe's grid.
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# Lay the M7 straps and the M8 and M9 mesh over the whole die
# Each stripe draws about 107 mA through its M6 pins. M7 every 5.4 um and M8
# and M9 every 6 um, so that a 16 um bump pad covers two or three straps of
# its rail, keep a stripe's pins to about 16 mV of drop on VDD, half of what
# twice these pitches give. The M8 and M9 straps stay under 1.805 um, the
# width above which the rules want two cuts a via.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 3.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.4 -pitch 6.0 -offset 3.0

# Connect the layers
# Vias above M6 get the cut pitches that the rule deck's via spacing needs,
# because pdngen's own arrays are too dense there. V6 cuts stand 0.34 um apart
# along the M6 strap and 0.08 um across it.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Feed each stripe's M6 pins from the M7 straps crossing it
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name stripes -voltage_domains CORE -macro -cells stripe \
  -orient {R0} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid stripes -layers {M6 M7} -cut_pitch {0.34 0.08}

# Reach the memories' M4 supply pins from the M5 straps above them
define_pdn_grid -name memories -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeram7_128x64} \
  -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid memories -layers {M4 M5}
