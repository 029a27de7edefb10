# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# TOP GRID
# Supply pins on M9 straps, fed as a chip grid would feed them. M5 and M6
# serve the standard cells only; pdngen keeps them off the macros.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.4 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 4.0
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# The default V6 array breaks the deck's 45 nm cut spacing, and the default
# V8 array breaks its wire rules, hence the cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.08 0.08}
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

# CHANNELS
# The channel's M6 straps are its supply pins; the top's M7 straps cross them.
# The halo that keeps the top's M5 and M6 off a channel is half a micron, so
# that the rails of the first rows outside the channel's 1 um keep-out get
# their vias. With 1 um the M5 straps stopped 0.08 um short of the rail
# at the keep-out's edge, which was then fed only from the gaps between
# the channels: 4.31% of VSS drop along 140 um of rail (run top-15).
define_pdn_grid -name channels -voltage_domains CORE -macro -cells bdd_channel -halo {0.5 0.5 0.5 0.5}
add_pdn_connect -grid channels -layers {M6 M7} -cut_pitch {0.08 0.08}

# SRAMS
# The SRAM's supply pins are M4 rails across the macro. M5 straps over it
# take them up, and sparse M6 straps land the vias to the top's M7 straps:
# pdngen drops a direct M5 to M7 stack here. The M6 pitch leaves most M6
# tracks over the SRAM row to the bank read trunks.
define_pdn_grid -name srams -voltage_domains CORE -macro -cells fakeram_256x128 -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_stripe -grid srams -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M6}
add_pdn_connect -grid srams -layers {M6 M7} -cut_pitch {0.08 0.08}
