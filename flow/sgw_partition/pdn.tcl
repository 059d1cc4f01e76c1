add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# rails, M5 straps across the SRAMs' M4 stripes, M6 straps as the supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set strap_offset 0.3
set strap_pitch 5.4
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 2.7 -offset 0.513

# gap straps
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macros [list [expr {double([$box xMin]) / $dbu}] [expr {double([$box xMax]) / $dbu}]]
  }
}
set macros [lsort -real -index 0 $macros]

# Each side of a gap between SRAMs, or between an SRAM and the core edge, gets a pair just outside the
# placement halo, since the SRAM clock buffers there lay up to 5 um of rail from a strap that meets the rails.
# A pair that would touch a regular one moves away from the SRAM.
set sides [list [list [expr {[lindex $macros 0 0] - 1.2 - 0.192}] -1]]
foreach west [lrange $macros 0 end-1] east [lrange $macros 1 end] {
  if {[lindex $east 0] - [lindex $west 1] < 4.0} {
    continue
  }
  lappend sides [list [expr {[lindex $west 1] + 1.2}] 1] [list [expr {[lindex $east 0] - 1.2 - 0.192}] -1]
}
lappend sides [list [expr {[lindex $macros end 1] + 1.2}] 1]
foreach side $sides {
  lassign $side x away
  set regular [expr {$core_x + $strap_offset + round(($x - $core_x - $strap_offset) / $strap_pitch) * $strap_pitch}]
  if {abs($x - $regular) < 0.48} {
    set x [expr {$regular + $away * 0.48}]
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $core_width \
    -offset [expr {$x - $core_x}] -number_of_straps 1 -snap_to_grid
}

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# the SRAMs' own M4 stripes join the M5 straps above them
define_pdn_grid -name sram -macro -cells fakeregfile_64x64 -voltage_domains CORE -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
