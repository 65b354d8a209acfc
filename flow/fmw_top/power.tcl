# fmw_top power grid: rails on M1 and M2, M5 and M6 straps, M7 straps that join the partitions' M6 straps

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7

# cell rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# straps
add_pdn_stripe -grid core -layer M5 -width $core_strap_width -spacing $core_strap_spacing -pitch $core_strap_pitch \
  -offset $core_strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
# M7 pairs 5.4 um apart, so that one crosses every SRAM, whose own straps reach no others.
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 5.4 -offset 2.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default via arrays between M6 and M7 stand closer than the V6 spacing rule allows.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# SRAMs: M5 and M6 straps of their own over each macro
# The core straps stop at the halo, which left the macros' M4 supply pins on the M7 straps
# alone. The M5 straps keep 1.3 um off both edges, clear of the signal pins' access.
# The drop at a data macro (about 10 mW, fed at its middle supply line) was 23 mV with M5 pairs
# 4.05 um and M6 pairs 10.8 um apart, and 10 mV with M5 pairs 2.7 um and M6 pairs 5.4 um apart.
# That keeps the last M5 pair 1.3 um off the far edge too, and leaves most M6 tracks over the
# macros to the host port's wires.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeregfile_64x64 fakeregfile_128x64} \
  -orient {R0 MY MX R180} -halo {2.0 2.0 2.0 2.0}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.35
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.34 0.08}

# partitions: the core M7 straps cross them and join their M6 top straps
define_pdn_grid -name partition -voltage_domains CORE -macro -cells {fmw_port} -orient {R0} -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

pdngen
