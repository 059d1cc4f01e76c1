source $::env(HOOK_DIR)/sgw/geometry.tcl

# one feed point a bump, where the M9 and M8 straps of the bump's net nearest to its centre cross. Sign-off's solver
# joins a point between two crossings to the strap on one side only, which cost 22% of the supply on 25 um straps.
set points [dict create VDD {} VSS {}]
set missing 0
for {set column 0} {$column < $::bump_columns} {incr column} {
  for {set row 0} {$row < $::bump_rows} {incr row} {
    set net_name [expr {($column + $row) % 2 == 0 ? "VDD" : "VSS"}]
    set bump_x [expr {$::bump_x0 + $column * $::bump_pitch}]
    set bump_y [expr {$::bump_y0 + $row * $::bump_pitch}]
    set best_x {}
    set best_y {}
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          continue
        }
        set layer [[$box getTechLayer] getName]
        set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
        if {$layer eq "M9" && abs($x - $bump_x) <= 8.0 && [$box yMin] <= $bump_y * $dbu && [$box yMax] >= $bump_y * $dbu} {
          if {$best_x eq "" || abs($x - $bump_x) < abs($best_x - $bump_x)} {
            set best_x $x
          }
        }
        if {$layer eq "M8" && abs($y - $bump_y) <= 8.0 && [$box xMin] <= $bump_x * $dbu && [$box xMax] >= $bump_x * $dbu} {
          if {$best_y eq "" || abs($y - $bump_y) < abs($best_y - $bump_y)} {
            set best_y $y
          }
        }
      }
    }
    if {$best_x eq "" || $best_y eq ""} {
      puts [format "feed points: no %s crossing of M8 and M9 under the bump at %.2f %.2f um" $net_name $bump_x $bump_y]
      incr missing
      continue
    }
    dict lappend points $net_name [format {["M9", %.3f, %.3f]} $best_x $best_y]
  }
}
if {$missing > 0} {
  error "feed points: $missing bumps without a crossing"
}

set out [open $::env(REPORTS_DIR)/power_sources.toml w]
foreach net_name {VDD VSS} {
  puts $out "sources.$net_name = \[[join [dict get $points $net_name] {, }]\]"
}
close $out
puts [format "feed points: %d bumps in %d columns and %d rows at %.0f um, from %.3f %.3f um" \
  [expr {$::bump_columns * $::bump_rows}] $::bump_columns $::bump_rows $::bump_pitch $::bump_x0 $::bump_y0]
