# supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# cell rails and the strap stack up to the bump layer
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 pairs every 2.7 um: at 5.4 um the full-rate lookup load of run r8 drew
# 27 mV on VSS at a cluster midway between two pairs at the south end of the
# base pair's channel, against about 8 mV around it, a drop that lies in the
# M1 and M2 rails between their vias. M5 was 14% used at global route.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 10.8 -offset 2.0

# VDD and VSS straps alternate evenly on M8 and M9. The pitch stays under the
# 16 um bump pad, so that every pad covers a strap of its own net.
set upper_width $::env(IBP_UPPER_STRAP_WIDTH)
set upper_pitch $::env(IBP_UPPER_STRAP_PITCH)
set upper_spacing [expr {$upper_pitch / 2 - $upper_width}]
add_pdn_stripe -grid core -layer M8 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 2.5
add_pdn_stripe -grid core -layer M9 -width $upper_width -spacing $upper_spacing -pitch $upper_pitch -offset 2.5
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default arrays on V6 and V8 break the spacing rules of the deck
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros: M5 straps over each one join its M4 rails to the M6 straps above.
# The grid halo is kept under the 2 um row halo, so that the first row beside
# a macro still gets its M2 to M5 vias.
define_pdn_grid -name macro -voltage_domains CORE -macro -cells fakeram_256x64 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid macro -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macro -layers {M4 M5}
add_pdn_connect -grid macro -layers {M5 M6}
