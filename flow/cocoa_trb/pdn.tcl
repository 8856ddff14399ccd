# SUPPLY NETS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M8 and M9 mesh has a strap of each rail every 5 um, with VDD centred
# on a multiple of 5 um and VSS 2.5 um further, so that every VDD bump of the
# 50 um grid lands on VDD straps and every VSS bump, 2.5 um west and south of
# its grid point, on VSS straps. Straps of 1.4 um keep the deck's 1 um
# spacing between wide M8 and M9 edges. With one 1.6 um strap of each rail
# every 10 um, top-route-6 dropped 2.17% (VDD) and 2.37% (VSS), mostly in
# this mesh between the bumps and the SRAM row; the same layout with this
# mesh read 1.60% and 1.63% in an analysis of that database with sign-off's
# sources and power moved onto it (record 23). An offset gives the first strap's centre from the
# core's edge, which lies one row above the die's. The kit's widest M8 and M9
# strap is 2 um. M7 straps cross the partitions' M6 supply pins and the SRAMs'
# M4 pins. In the spine M6 carries the read buses, so the cell rails and the
# SRAM pins reach M7 through via stacks and no M6 strap is drawn. The M5
# straps keep clear of the other rail's M7 straps, where the stacks pass, and
# give every short row beside a macro both rails within 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 2.58 -pitch 5.4 -offset 0.2
add_pdn_stripe -grid core -layer M7 -width $::env(M7_STRAP_WIDTH) \
  -spacing [format %.3f [expr { $::env(M7_STRAP_PITCH) / 2 - $::env(M7_STRAP_WIDTH) }]] \
  -pitch $::env(M7_STRAP_PITCH) -offset $::env(M7_STRAP_OFFSET)
add_pdn_stripe -grid core -layer M8 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 4.73 -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width 1.4 -spacing 1.1 -pitch 5.0 -offset 5.0 -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# The halo above and below the macros is one row. With two, the rail of the
# row next to a macro lay on the halo's edge and got no via stack, so its
# cells drew their current along M1 and M2 (VDD drop 6.2% at a clock buffer
# there in top-route-5).
define_pdn_grid -name sram -macro -cells fakeram_256x64 -voltage_domains CORE \
  -halo {1.08 0.27 1.08 0.27}
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M4 M7} -cut_pitch {0.34 0.08}

# PARTITION GRID
define_pdn_grid -name partition -macro -cells trb_port -voltage_domains CORE \
  -halo {0 0 0 0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}
