# ==============================================================================
# power_grid.tcl    Rails, straps and mesh on VDD and VSS
# ==============================================================================

# ------------------------------------------------------------------------------
# Supply nets
# ------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ------------------------------------------------------------------------------
# Standard-cell grid and mesh
# ------------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch  5.4 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch  5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.400 -pitch 12.0 -offset 2.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 12.0 -offset 2.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 12.0 -offset 2.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# M6 and M8 run the same way, so sparse M7 straps join them. The default via
# arrays on V6 and V8 break the kit's cut spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

# The macros' supply pins are horizontal M4 bars, reached from the M5 straps
# that cross them.
define_pdn_grid -name data_macros -voltage_domains CORE -macro -cells fakeram7_64x256 -halo {2 2 2 2}
add_pdn_connect -grid data_macros -layers {M4 M5}

# The descriptor macros are 6 um tall and draw their current through their
# M4 bars alone, so the two or three core M5 straps of the 5.4 um pitch that
# cross each of them carried it all: sign-off's drop check read 3.44% on VDD
# and 3.21% on VSS at descriptor macro 1 against 2.5%, about 9 mV above the
# cells around it (run 026 final). Their own M5 straps at a 1.08 um pitch
# cross every bar five times as often and join the M6 straps above. At
# 0.120 um these straps and their two-cut vias still held about 2 ohms
# between the bars and M6 (run 030), so they are drawn at 0.312 um, which
# takes five cuts a via.
define_pdn_grid -name descriptor_macros -voltage_domains CORE -macro -cells fakeram7_64x28 -halo {2 2 2 2}
add_pdn_stripe -grid descriptor_macros -layer M5 -width 0.312 -spacing 0.072 -pitch 1.08 -offset 0.300
add_pdn_connect -grid descriptor_macros -layers {M4 M5}
add_pdn_connect -grid descriptor_macros -layers {M5 M6}

pdngen
