source $::env(HOOK_DIR)/sgw/geometry.tcl

# one feed point a bump, on the M9 strap of the bump's net that lies under it
set points [dict create VDD {} VSS {}]
set missing 0
for {set column 0} {$column < $::bump_columns} {incr column} {
  for {set row 0} {$row < $::bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$::bump_x0 + $column * $::bump_pitch}]
    set bump_y [expr {$::bump_y0 + $row * $::bump_pitch}]
    set best {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
          continue
        }
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        if {abs($x - $bump_x) > 8.0 || [$box yMin] > $bump_y * $dbu || [$box yMax] < $bump_y * $dbu} {
          continue
        }
        if {$best eq "" || abs($x - $bump_x) < abs($best - $bump_x)} {
          set best $x
        }
      }
    }
    if {$best eq ""} {
      puts [format "feed points: no %s strap on M9 under the bump at %.2f %.2f um" $net_name $bump_x $bump_y]
      incr missing
      continue
    }
    dict lappend points $net_name [format {["M9", %.3f, %.3f]} $best $bump_y]
  }
}
if {$missing > 0} {
  error "feed points: $missing bumps without a strap"
}

set out [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $out
puts [format "feed points: %d bumps in %d columns and %d rows at %.0f um, from %.3f %.3f um" \
  [expr {$::bump_columns * $::bump_rows}] $::bump_columns $::bump_rows $::bump_pitch $::bump_x0 $::bump_y0]
