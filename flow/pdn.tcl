source flow/setup.tcl
open_stage 2_floorplan

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cell grid with the block pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# the 7.6 um rows between an SRAM pair hold its column clock buffer, so M5 at 2.7 um gives them two straps a net.
# Each strap's via stack down to the M2 rails leaves an M3 patch 90 nm wide centred on the strap. M3 tracks lie
# at 9 nm + k 36 nm from the die's edge, and the core starts 60 tracks in, so an offset of 9 + 288 nm and a
# strap-to-strap step of 120 + 96 nm (six tracks) centre both nets' straps on M3 tracks: a patch then covers
# three tracks and leaves the next ones at the 18 nm minimum spacing. Off the track grid (offset 300 nm,
# spacing 72 nm) the VSS patches lay 15 nm and the VDD patches 3 nm from the next track's wire, under the
# minimum, so each crossing took a fourth track, and the router left an M3 wire 15 nm from a VSS patch
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.096 -pitch 2.7 -offset 0.297
add_pdn_stripe -grid core -layer M6 -width 0.16 -spacing 0.224 -pitch 5.4 -offset 0.577

# M6 reaches M8 only through M7. Each M7 strap lies under an M9 strap of its net, so M8 carries no current sideways.
# at 10.8 um no M6 run is longer than 5.4 um, and the offsets fit a strap pair inside the east end beside the last SRAM
# M8 and M9 straps keep the technology LEF's 1.0 um spacing for wide metal
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 2.056 -pitch 10.8 -offset 4.428
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.9

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the kit's default via arrays above M6 break the cut spacing rules, so the cut pitches are set here
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM supply pins run east-west on M4 across each 8.4 um macro, so M5 straps at 1.08 um join them to the M6 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_128x64 -halo {1.08 1.08 1.08 1.08}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

save_stage 3_pdn
