add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7

# rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.05

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# default via arrays between M6 and M7 break the via spacing rule
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# srams: supply pins on M4, joined by M5 straps of their own
# Each SRAM draws its current through the few core straps that cross it, and the narrow
# meter state SRAM dropped 2.4% that way, so every SRAM gets M5 straps at half the core pitch,
# twice as wide, tied to the M6 straps above.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram7_2048x39 fakeram7_256x32 fakeregfile_128x64} \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.096 -pitch 2.7 -offset 0.675
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# partitions: supply pins on M5, joined by the M6 straps above them
define_pdn_grid -name partition -voltage_domains CORE -macro -cells ifp_port -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid partition -layers {M5 M6}
