source $::env(HOOK_DIR)/sgw/geometry.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails and M5 and M6 straps as in the partition, cut by the partitions' obstructions
define_pdn_grid -name top -voltage_domains CORE
add_pdn_stripe -grid top -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# offsets count from the core's corner, on the 1 nm grid
lassign $::env(TOP_CORE_MARGIN) margin_x margin_y
proc core_offset {position pitch margin} {
  expr {round(fmod($position - $margin, $pitch) * 1000) / 1000.0}
}

# M7 over the whole die, across the partitions' M6 supply pins, in VDD and VSS pairs at a 13th of the partition pitch
# so that a pair straddles the middle of every partition. Sign-off's solver draws a partition's current at the middle
# of each M6 supply pin, and with the nearest M7 strap 4 to 6 um away the M6 pins alone read 1.2% of drop.
set m7_width 0.544
set m7_gap 0.224
set m7_pitch [expr {round(($::partition_width + $::channel) / 13 * 1000) / 1000.0}]
set partition_middle [expr {$::west_channel + $::partition_width / 2}]
set m7_offset [core_offset [expr {$partition_middle - ($m7_width + $m7_gap) / 2}] $m7_pitch $margin_x]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_gap -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER -extend_to_boundary

# M8 and M9 as dense as the kit allows, VDD and VSS alternating at the 1.0 um spacing of wide straps, which leaves
# each net about 32% of either layer. A bump's feed point lands where its net's M8 and M9 cross nearest its centre.
set strap_width 1.8
set strap_gap 1.0
set strap_pitch [expr {2 * ($strap_width + $strap_gap)}]
set m9_offset [core_offset [expr {$::bump_x0 - ($strap_width + $strap_gap) / 2}] $strap_pitch $margin_x]
set m8_offset [core_offset [expr {$::bump_y0 - ($strap_width + $strap_gap) / 2}] $strap_pitch $margin_y]
add_pdn_stripe -grid top -layer M8 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m8_offset \
  -starts_with POWER -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width $strap_width -spacing $strap_gap -pitch $strap_pitch -offset $m9_offset \
  -starts_with POWER -extend_to_boundary

# cut pitches above M6 keep the via arrays within the kit's spacing rules
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# each partition is joined only by vias from its M6 supply pins to the M7 straps
define_pdn_grid -name partition -macro -cells sgw_partition -voltage_domains CORE
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078
