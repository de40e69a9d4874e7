#-------------------------------------------------------------------------------
# pdn.tcl
# Power grid of cre_top: strip straps and M8/M9 mesh
#-------------------------------------------------------------------------------

#-------------------------------------------------------------------------------
# Supply nets
#-------------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

#-------------------------------------------------------------------------------
# Top grid
#-------------------------------------------------------------------------------

# The M9 straps are the block's supply pins. M5 and M6 straps stop at the
# slices, whose own M6 straps take their place. M6 and M8 both run east to
# west, so M7 straps carry the strips and the slices up to the mesh.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# The sign-off drop analysis draws each slice's current from the middle of
# every one of its M6 supply straps, which all share one x at the middle of
# the column. One pair of M7 straps meets there, VSS to the west and VDD to
# the east with 0.128 um between them, so that no slice current runs along
# M6 to reach the top grid. With the M7 straps at 10.8 um, 3.7 um of M6 cost
# the slices 28 of their 36 mV (run top-signoff-3). The pair repeats every
# 5.4 um. The deck allows M7 at most 0.64 um wide, and wants 1 um between
# long M8 or M9 edges. The M9 pair is centred over that M7 pair, since with
# the VDD M9 straps 2.2 um to either side the slices' current crossed M8 for
# 0.8 of its 7.2 mV (run top-signoff-5).
add_pdn_stripe -grid top -layer M7 -width 0.608 -spacing 0.128 -pitch 5.4  -offset 1.0
add_pdn_stripe -grid top -layer M8 -width 1.2   -spacing 1.04  -pitch 4.48 -offset 4.0
add_pdn_stripe -grid top -layer M9 -width 1.2   -spacing 1.04  -pitch 4.48 -offset 2.448

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# Default via arrays above M6 break the cut spacing rules of V6 to V8, so
# those connections get wider cut pitches.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch {0.114 0.114}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch {0.114 0.114}

#-------------------------------------------------------------------------------
# Slices
#-------------------------------------------------------------------------------

# The M7 straps over each slice drop onto its M6 supply straps.
define_pdn_grid -name slice -voltage_domains CORE -macro -cells cre_slice \
  -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch {0.078 0.078}

#-------------------------------------------------------------------------------
# Memories
#-------------------------------------------------------------------------------

# The memories' M4 supply bars join the M5 straps that cross them.
define_pdn_grid -name memory -voltage_domains CORE -macro \
  -cells {fakeregfile_128x64 fakeram7_64x256 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid memory -layers {M4 M5}
