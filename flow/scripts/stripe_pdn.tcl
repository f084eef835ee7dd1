# Stripe power grid

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lay rails and straps, with the M6 straps as the stripe's power pins
# The top feeds the stripe from its M7 straps, which cross these M6 pins.
define_pdn_grid -name stripe -voltage_domains CORE -pins M6
add_pdn_stripe -grid stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid stripe -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $::env(STRIPE_M5_STRAPS) width spacing pitch offset
add_pdn_stripe -grid stripe -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_stripe -grid stripe -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid stripe -layers {M1 M2}
add_pdn_connect -grid stripe -layers {M2 M5}
add_pdn_connect -grid stripe -layers {M5 M6}

# Reach the banks' M4 supply pins from the M5 straps above them
set halo $::env(MACRO_ROWS_HALO_X)
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 R180 MX MY} -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid banks -layers {M4 M5}
