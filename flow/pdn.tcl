# Power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid, with the M7 straps as the block's supply pins
# M5 and M7 straps at half the usual pitch took the trial placement's static drop from 4.9%
# to 2.2% of VDD (4.2% to 1.9% at the sensor). M6 stays at 5.4 um, because it is the most
# crowded horizontal routing layer.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Via arrays between M6 and M7 come out 34 nm apart by default, under the 45 nm V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macros and the sensor, whose supply pins lie on M4 under the M5 straps
define_pdn_grid -name macros -macro -voltage_domains CORE -orient {R0 MY} \
  -cells {fakeram_256x128 fakeram7_64x256 pvt_sensor} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
