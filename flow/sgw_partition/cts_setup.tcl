set block [ord::get_db_block]

# the tree is routed on M5 and M6, whose resistance is under half the platform's clock estimate
set_wire_rc -clock -layer M5

# SRAMs leave the tree while it is built, since the builder would give them a macro tree of their own
# that runs early against the registers. The POST_CTS_TCL hook hangs them on the register tree.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach name {rclk wclk} {
    set iterm [$inst findITerm $name]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "clock tree: [$inst getName]/$name is not connected"
    }
    lappend ::sram_clock_pins [list [$inst getName] $name [$net getName]]
    $iterm disconnect
  }
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
