source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(HOOK_DIR)/sgw/figures.tcl

set mode $::env(ECO_MODE)
set eco_round $::env(ECO_ROUND)
set stem eco_${mode}_$eco_round
read_db $::env(ECO_IN)
source $::env(PLATFORM_DIR)/setRC.tcl
source $::env(TOOL_HOOKS)/extraction_estimates.tcl
set block [ord::get_db_block]

# the routed wires, for each corner
proc read_extraction {name} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}
read_extraction $stem

# The router's extraction gives the long scan legs about 20% more capacitance than OpenROAD's, which sign-off runs,
# and legs matched on it left the partitions' clock pins 7 to 13 ps early at sign-off (run r16). The legs are
# therefore matched on OpenROAD's extraction of the same layout.
source $::env(HOOK_DIR)/sgw/extraction.tcl
proc open_extraction {name} {
  write_open_extraction $::env(RESULTS_DIR)/$name.def $::env(RESULTS_DIR)/$name.spef $::env(RESULTS_DIR)/$name.log
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/$name.spef
  }
}

# the edits took fillers out where cells went in, and an n-well without filler between it and a tap reaches none
proc refill {} {
  filler_placement $::env(FILL_CELLS)
  check_placement
  global_connect
}

# port budgets count from the registers' mean arrival, as at sign-off
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# A timing view lumps an input's wires inside the block into the pin's capacitance, and times the block from the
# pin with an ideal edge. Where the placer left an input's first cell far from its pin, the driver outside sees an RC
# wire that the view does not: scan_in[10], 91 um from its first buffer, read hold 5.1 ps better in the typical view
# than on the routed top (run r25), while the inputs whose first cell lies within 10 um of the pin read at most
# 0.3 ps apart. This session gives each input whose loads lie farther than the reach from its pin a buffer at the
# pin, ahead of the repairs, which keep the pin's net as it is.
proc pin_centre {port} {
  set box [[lindex [$port getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_reach {port} {
  lassign [pin_centre $port] x y
  set reach 0
  foreach iterm [[$port getNet] getITerms] {
    lassign [$iterm getAvgXY] found load_x load_y
    if {!$found} {
      error "eco ports: no place for [[$iterm getInst] getName] on [$port getName]"
    }
    set reach [expr {max($reach, abs($load_x - $x) + abs($load_y - $y))}]
  }
  return $reach
}

if {$mode eq "ports"} {
  set dbu [$block getDefUnits]
  set limit [expr {$::env(ECO_PORT_REACH) * $dbu}]
  set core [$block getCoreArea]
  set master [[ord::get_db] findMaster $::env(PORT_BUFFER_CELL)]
  set width [$master getWidth]
  set height [$master getHeight]
  set far {}
  foreach port [$block getBTerms] {
    set net [$port getNet]
    if {[$port getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} {
      continue
    }
    if {[lsearch -exact [lmap pattern $::env(CLOCK_PORTS) {string match $pattern [$port getName]}] 1] >= 0} {
      continue
    }
    if {[port_reach $port] > $limit} {
      lappend far $port
    }
  }
  source $::env(TOOL_HOOKS)/eco_edits_open.tcl
  foreach port $far {
    set net [$port getNet]
    set reach [port_reach $port]
    lassign [pin_centre $port] x y
    set x [expr {min(max($x, [$core xMin]), [$core xMax] - $width)}]
    set y [expr {min(max($y - $height / 2, [$core yMin]), [$core yMax] - $height)}]
    set kept [$net isDoNotTouch]
    $net setDoNotTouch 0
    insert_buffer -buffer_cell [get_lib_cells */$::env(PORT_BUFFER_CELL)] -net [$net getName] \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] -buffer_name pin_buffer -net_name pin_buffer_net
    $net setDoNotTouch $kept
    puts [format "eco ports: %s had its loads %.1f um from the pin" [$port getName] [expr {double($reach) / $dbu}]]
  }
  source $::env(TOOL_HOOKS)/eco_edits_route.tcl
  global_route -end_incremental
  set worst 0
  foreach port $far {
    set worst [expr {max($worst, [port_reach $port])}]
  }
  puts [format "eco ports: %d inputs given a buffer at the pin, their loads now at most %.1f um from it" \
    [llength $far] [expr {double($worst) / $dbu}]]
  refill
  write_db $::env(ECO_OUT)
  exit
}

# The scan clocks of the partitions reach no edge-triggered register of the top, where the router's copy of the
# constraints' port budget procedure looks for its reference, so those budgets would count from the ideal edge,
# 600 ps early. Sign-off counts them from the lockup latch on that clock nearest the latches' mean arrival, and so
# are they counted here, for hold. Their setup is judged in the functional session and at sign-off.
proc partition_clock {name} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins $name/clk]}
  if {![regexp {\((scan_clk\d|core_clk) \^\)} $text -> clock]} {
    error "eco: no clock at $name/clk"
  }
  return $clock
}

# the partition that an input port drives, through its port buffers
proc port_partition {port} {
  set nets [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[string match u_partition* [$inst getName]]} {
        return [$inst getName]
      }
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  error "eco: $port reaches no partition"
}

proc latch_reference {clock} {
  set arrivals {}
  foreach cell [get_cells -filter "ref_name =~ D?Lx1_ASAP7_75t_R"] {
    set pin [get_pins [get_full_name $cell]/CLK]
    with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      dict set arrivals [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  if {![dict size $arrivals]} {
    error "eco: no lockup latch on $clock"
  }
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set best ""
  dict for {pin arrival} $arrivals {
    if {$best eq "" || abs($arrival - $mean) < abs([dict get $arrivals $best] - $mean)} {
      set best $pin
    }
  }

  # the clock buffer that drives the latch stands for it, since the router's timer takes a budget that counts from a
  # falling-edge latch as counting from the ideal edge
  set latch [[ord::get_db_block] findInst [file dirname $best]]
  set driver [[[$latch findITerm CLK] getNet] getFirstOutput]
  return "[[$driver getInst] getName]/[[$driver getMTerm] getName]"
}

if {$mode ne "func"} {
  set inputs {}
  set outputs {}
  foreach name $::env(PARTITION_INSTANCES) {
    set clock [partition_clock $name]
    if {$clock ne "scan_clk0"} {
      regexp {(\d+)$} $name -> index
      dict lappend inputs $clock {*}[get_ports -quiet -filter "direction == input" eu${index}_*]
      dict lappend outputs $clock {*}[get_ports -quiet -filter "direction == output" eu${index}_*]
    }
  }
  foreach port [get_ports scan_in*] {
    set name [port_partition [get_full_name $port]]
    if {[partition_clock $name] ne "scan_clk0"} {
      dict lappend inputs [partition_clock $name] $port
    }
  }
  foreach clock [lsort -unique [concat [dict keys $inputs] [dict keys $outputs]]] {
    set reference [latch_reference $clock]
    if {[dict exists $inputs $clock]} {
      unset_input_delay -clock $clock [dict get $inputs $clock]
      set_input_delay -clock $clock -reference_pin [get_pins $reference] -min 0 [dict get $inputs $clock]
    }
    if {[dict exists $outputs $clock]} {
      unset_output_delay -clock $clock [dict get $outputs $clock]
      set_output_delay -clock $clock -reference_pin [get_pins $reference] -min 0 [dict get $outputs $clock]
    }
    set counts [lmap ports [list $inputs $outputs] {
      expr {[dict exists $ports $clock] ? [llength [dict get $ports $clock]] : 0}
    }]
    puts [format "eco: %d inputs and %d outputs on %s count from %s" {*}$counts $clock $reference]
  }
}

# Sign-off's extraction puts the partitions' clock pins 6 to 13 ps earlier against the top's registers than the
# router's does (run r16), so in the test modes the top's registers that take a partition's output keep that much
# more hold uncertainty here than the constraints' 10 ps. The port paths keep the constraints' figure, since their
# padding must also fit the functional setup window.
if {$mode ne "func" && $mode ne "legs"} {
  set partition_outputs [get_pins -of_objects [get_cells u_partition*] -filter "direction == output"]
  set takers {}
  foreach path [find_timing_paths -through $partition_outputs -path_delay min -group_path_count 100000 \
    -endpoint_path_count 1] {
    set cell [get_cells -quiet -of_objects [get_property $path endpoint]]
    if {[llength $cell] && ![get_property $cell is_macro]} {
      set clock_pin [get_pins -quiet [get_full_name $cell]/CLK]
      if {[llength $clock_pin]} {
        lappend takers [get_full_name $clock_pin]
      }
    }
  }
  set takers [lsort -unique $takers]
  set_clock_uncertainty -hold [expr {10 + $::env(ECO_PARTITION_HOLD_EXTRA)}] [get_pins $takers]
  puts [format "eco: %d registers that take a partition output keep %s ps more hold" [llength $takers] \
    $::env(ECO_PARTITION_HOLD_EXTRA)]
}

# The top's sign-off counts the port budgets of scan_clk0 from the top register nearest the mean arrival of the top's
# own registers. Flat timing over the whole block counts them from the mean of every register on that clock, most of
# them inside the two partitions on scan_clk0, and that reference arrives about 12 ps earlier at FF (run r19: hold
# -11.8 ps at the register port registers in flat timing, +0.4 ps at the top's sign-off). In the test modes the
# register inputs, and the resets in capture, therefore take their minimum delay this much under the budget here,
# so that the repair pads them for the flat reference too. Their functional paths keep over 600 ps of setup. The
# response inputs are left out, since the requirements allow no shift hold fix that costs functional setup margin:
# padded alike, the sampler's took the top's worst functional setup from 21.3 to 13.0 ps at SS, and the L1's missed
# by 32.9 ps (run r21).
if {$mode in {capture shift}} {
  set port_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
  if {$mode eq "capture"} {
    lappend port_inputs {*}[get_ports {core_rst_n reg_rst_n}]
  }
  set_input_delay {*}[at_mean_arrival scan_clk0] -min [expr {-$::env(ECO_PORT_HOLD_EXTRA)}] $port_inputs
  puts [format "eco: %d register and reset inputs keep %s ps more hold" [llength $port_inputs] \
    $::env(ECO_PORT_HOLD_EXTRA)]
}

# clock pins of the edge-triggered registers below a clock multiplexer, through buffers and clock gates
proc tree_sinks {mux} {
  set sinks {}
  set nets [list [[[ord::get_db_block] findInst $mux] findITerm Y]]
  set nets [list [[lindex $nets 0] getNet]]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend nets [$out getNet]
          }
        }
      } elseif {[regexp {^(SDF|DFF)} $master]} {
        lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      }
    }
  }
  return $sinks
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  expr {$total / [llength $pins]}
}

# How much later each multiplexer's registers see the scan clock than the core clock's alignment asks. The core
# and partition multiplexers are compared at their inputs, since their trees below are shared by both clocks. The
# register clock's registers are held to the core clock's top registers.
proc leg_offsets {} {
  set offsets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[regexp {^u_(partition|core)_clock_mux\d*\.u_mux$} $name]} {
      dict set offsets $name [expr {[get_property [get_pins $name/B1] arrival_max_rise] - \
        [get_property [get_pins $name/A1] arrival_max_rise]}]
    }
  }
  set core u_core_clock_mux.u_mux
  set register u_reg_clock_mux.u_mux
  dict set offsets $register [expr {[dict get $offsets $core] + \
    [mean_arrival [tree_sinks $register]] - [mean_arrival [tree_sinks $core]]}]
  return $offsets
}

# delay buffers ahead of a multiplexer's scan input, next to the chain that the clock tree stage left there
proc add_leg_delay {mux count} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::env(SCAN_TRUNK_BUFFER)]
  set inst [$block findInst $mux]
  set pin [$inst findITerm B1]
  set net [$pin getNet]
  set location [$inst getLocation]
  unset_dont_touch $mux
  unset_dont_touch [$net getName]
  $pin disconnect
  set created {}
  for {set index 0} {$index < $count} {incr index} {
    set stem "[string map {. _} $mux]_scan_trim"
    set serial 0
    while {[$block findInst ${stem}_$serial] ne "NULL"} {
      incr serial
    }
    set buffer [odb::dbInst_create $block $master ${stem}_$serial]
    $buffer setLocation [lindex $location 0] [lindex $location 1]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect $net
    set net [odb::dbNet_create $block ${stem}_net_$serial]
    [$buffer findITerm Y] connect $net
    lappend created [$buffer getName] [$net getName]
  }
  $pin connect $net
  foreach name [concat $mux $created] {
    set_dont_touch $name
  }
}

# The partitions' legs are matched to the latest of them, and the top's two legs to a level this lead earlier. In
# flat timing the test clock's port budgets count from the mean arrival over the top and the two partitions on
# scan_clk0, and with the top level with the partitions the response port registers missed hold against it by 10 ps
# at FF (run r22). A top that is earlier in the test modes than in func takes that back, and costs only hold
# between the top's registers and the partitions' inputs, which had 34 ps or more at FF in capture.
proc leg_targets {offsets} {
  set lead $::env(SCAN_TOP_LEG_LEAD)
  set partitions [dict values [dict filter $offsets key u_partition_clock_mux*]]
  set top [dict values [dict filter $offsets key u_core_clock_mux* u_reg_clock_mux*]]
  set level [expr {max([tcl::mathfunc::max {*}$partitions], [tcl::mathfunc::max {*}$top] + $lead)}]
  dict map {name offset} $offsets {
    expr {[string match u_partition_clock_mux* $name] ? $level : $level - $lead}
  }
}

proc report_leg_offsets {offsets} {
  set targets [leg_targets $offsets]
  dict for {name offset} $offsets {
    puts [format "eco: %s scan leg %.1f ps before its target" $name [expr {[dict get $targets $name] - $offset}]]
  }
}

# Whole buffers leave the partitions' pins up to a buffer's delay apart in capture. The last round moves single
# buffers of the partitions' legs to the next threshold voltage, which changes no wire (RVT about 5 ps slower than
# LVT at SS, SLVT about 3 ps faster), one at a time, for as long as that narrows the spread at the pins.
proc capture_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "eco: no capture clock arrival at [get_full_name $pin]"
  }
  expr {($early + $late) / 2}
}

proc capture_spread {} {
  set arrivals [lmap name $::env(PARTITION_INSTANCES) { capture_arrival [get_pins $name/clk] }]
  expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}
}

# the buffers that only this multiplexer's scan leg passes, from the multiplexer back to the junction of its trunk
proc leg_buffers {mux} {
  set buffers {}
  set net [[[[ord::get_db_block] findInst $mux] findITerm B1] getNet]
  while {[llength [$net getITerms]] == 2} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![regexp {^BUFx12f_ASAP7_75t_(R|L|SL)$} [[$driver getMaster] getName]]} {
      break
    }
    lappend buffers [$driver getName]
    set net [[$driver findITerm A] getNet]
  }
  return $buffers
}

proc swap_threshold {buffer direction} {
  set flavors {R L SL}
  set master [[[ord::get_db_block] findInst $buffer] getMaster]
  regexp {^(.*_75t_)(R|L|SL)$} [$master getName] -> stem flavor
  set index [expr {[lsearch $flavors $flavor] + ($direction eq "slower" ? -1 : 1)}]
  if {$index < 0 || $index >= [llength $flavors]} {
    return ""
  }
  unset_dont_touch $buffer
  replace_cell $buffer [get_lib_cells */$stem[lindex $flavors $index]]
  set_dont_touch $buffer
  return [$master getName]
}

proc restore_threshold {buffer master} {
  unset_dont_touch $buffer
  replace_cell $buffer [get_lib_cells */$master]
  set_dont_touch $buffer
}

proc trim_capture_spread {} {
  set muxes {}
  foreach name $::env(PARTITION_INSTANCES) {
    regexp {(\d+)$} $name -> index
    dict set muxes $name u_partition_clock_mux$index.u_mux
  }
  set swaps 0
  while {$swaps < 32} {
    set spread [capture_spread]
    set arrivals {}
    foreach name $::env(PARTITION_INSTANCES) {
      lappend arrivals [list $name [capture_arrival [get_pins $name/clk]]]
    }
    set arrivals [lsort -real -index 1 $arrivals]
    set best {}
    foreach {name direction} [list [lindex $arrivals 0 0] slower [lindex $arrivals end 0] faster] {
      foreach buffer [leg_buffers [dict get $muxes $name]] {
        set master [swap_threshold $buffer $direction]
        if {$master eq ""} {
          continue
        }
        set trial [capture_spread]
        restore_threshold $buffer $master
        if {$trial < $spread - 0.2 && ($best eq "" || $trial < [lindex $best 2])} {
          set best [list $buffer $direction $trial]
        }
        break
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best buffer direction trial
    swap_threshold $buffer $direction
    incr swaps
    puts [format "eco: %s %s, capture spread %.1f to %.1f ps" $buffer $direction $spread $trial]
  }
  puts [format "eco: %d threshold swaps on the partitions' scan legs, capture spread %.1f ps" $swaps [capture_spread]]
}

# Each scan leg is delayed to the latest, so that the test modes see the functional skews between the partitions'
# pins and the top's registers, and the register clock's registers come level with the core clock's. The port
# budgets count from a reference register that the constraints pick from the clock tree as it stands when they are
# read, so this session only matches the legs, and the repairs read the constraints again in sessions of their own.
# Sign-off limits the slew at every pin, on the scan enables too, which every mode holds constant, so no session
# times their nets and the repairs leave them as the clock tree stage buffered them (a response port gate's SE
# saw 437 ps against 320 at SS in run r18). This session lifts the case analysis and repairs slew and load on
# the nets of those two ports' buffer trees alone, with every other net kept as it is.
proc slew_violations {} {
  with_output_to_variable text {report_check_types -max_slew -violators}
  regexp -all {VIOLATED} $text
}

if {$mode eq "slew"} {
  set control {}
  set nets [lmap port {scan_mode scan_en} { [$block findBTerm $port] getNet }]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $control [$net getName]]} {
      continue
    }
    dict set control [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {![dict exists $control [$net getName]] && ![$net isSpecial] && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  unset_case_analysis [get_ports {scan_mode scan_en}]
  set before [slew_violations]
  source $::env(TOOL_HOOKS)/eco_edits_open.tcl
  repair_design
  source $::env(TOOL_HOOKS)/eco_edits_route.tcl
  foreach net $held {
    $net setDoNotTouch 0
  }
  global_route -end_incremental
  puts [format "eco slew: %d nets of the scan enables, pins over the slew limit %d before and %d after" \
    [dict size $control] $before [slew_violations]]
  refill
  write_db $::env(ECO_OUT)
  exit
}

if {$mode eq "legs"} {
  open_extraction ${stem}_open_0
  report_partition_clocks "eco, before leg matching"
  set step $::env(SCAN_LEG_STEP)
  source $::env(TOOL_HOOKS)/eco_edits_open.tcl
  for {set round 1} {$round <= 2} {incr round} {
    set offsets [leg_offsets]
    report_leg_offsets $offsets
    set targets [leg_targets $offsets]
    set added 0
    # the first round rounds to the nearest buffer, the second only adds where a whole buffer is still missing, since
    # a buffer more where less is missing widens the spread again
    set bias [expr {$round == 1 ? 0.5 : 0.0}]
    dict for {name offset} $offsets {
      set count [expr {int(floor(([dict get $targets $name] - $offset) / $step + $bias))}]
      if {$count > 0} {
        add_leg_delay $name $count
        incr added $count
        puts [format "eco: round %d, %d delay buffers ahead of %s" $round $count $name]
      }
    }
    if {$added == 0} {
      break
    }
    source $::env(TOOL_HOOKS)/eco_edits_route.tcl
    open_extraction ${stem}_open_$round
  }
  global_route -end_incremental
  report_leg_offsets [leg_offsets]
  trim_capture_spread
  report_leg_offsets [leg_offsets]
  report_partition_clocks "eco, after leg matching"
  refill
  write_db $::env(ECO_OUT)
  exit
}

# hold, and any setup that the buffers cost, on the extracted wires of this mode. The kit's delay cells, which the
# flow bars with the other weak cells, pad an end with about half the area of buffers.
report_end_slack "eco $mode, before repair"
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_*}]

# Hold in the test modes may not cost functional setup, which these sessions do not see. The nets from the
# partitions' scan_out pins to the end latches take no buffer: in the functional mode their latches borrow up to the
# falling edge, and a buffer there took 115 ps of setup at SS. The functional session below takes back the hold
# buffers on any other path that misses setup.
set guarded_nets {}
proc guard_net {net} {
  if {$net ne "NULL" && ![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend ::guarded_nets $net
  }
}
if {$mode ne "func"} {
  foreach name $::env(PARTITION_INSTANCES) {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[string match scan_out* [[$iterm getMTerm] getName]]} {
        guard_net [$iterm getNet]
      }
    }
  }

  # in the second round, the nets of paths with little functional setup slack left after the first
  set critical $::env(RESULTS_DIR)/eco_critical_nets.txt
  if {$eco_round > 1} {
    set file [open $critical]
    foreach name [split [string trim [read $file]] "\n"] {
      guard_net [$block findNet $name]
    }
    close $file
    puts [format "eco %s: %d nets of paths near functional setup take no hold buffer" $mode [llength $::guarded_nets]]
  }
}

# the hold buffers that the layout had before the test-mode repairs
set flow_hold_buffers $::env(RESULTS_DIR)/eco_flow_hold_buffers.txt
if {$mode eq "capture" && $eco_round == 1} {
  set file [open $flow_hold_buffers w]
  foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
      puts $file [$inst getName]
    }
  }
  close $file
}

# Functional setup wins over test-mode hold. The hold buffers on paths that miss setup at 1 GHz are removed, and so
# are those that the first test-mode repairs put on paths left under 30 ps of setup: with the top's scan legs early,
# they took 23.6 ps of setup at SS from eu0_grf_wr_ready (run r23). The functional repair below pads their hold
# again where it has the room, and the second test-mode round leaves those paths alone.
set conflict_ends {}
if {$mode eq "func"} {
  set before {}
  if {$eco_round == 1} {
    set file [open $flow_hold_buffers]
    foreach name [split [string trim [read $file]] "\n"] {
      dict set before $name 1
    }
    close $file
  }
  set taken {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 30] {
    set missed [expr {[get_property $path slack] < -0.5}]
    with_output_to_variable text {report_checks -path_delay max -corner slow -to [get_property $path endpoint]}
    set names {}
    foreach {match name} [regexp -all -inline {\m(hold\d+)/[A-Z]+\M} $text] {
      if {$missed || ($eco_round == 1 && ![dict exists $before $name])} {
        lappend names $name
      }
    }
    if {[llength $names]} {
      lappend conflict_ends [get_property $path endpoint]
      foreach name $names {
        dict set taken $name 1
      }
    }
  }
  if {[dict size $taken]} {
    source $::env(TOOL_HOOKS)/eco_edits_open.tcl
    remove_buffers {*}[dict keys $taken]
    source $::env(TOOL_HOOKS)/eco_edits_route.tcl
    global_route -end_incremental
    read_extraction ${stem}_0
  }
  puts [format "eco func: %d hold buffers on paths that miss setup or that the test modes put under 30 ps taken out" \
    [dict size $taken]]
}

# nets on the paths that keep under 30 ps of setup at SS, and on those whose hold buffers were taken out, for the
# test-mode repairs of the next round, which then pad the other branches into those paths' ends
proc write_critical_nets {file_name ends} {
  set block [ord::get_db_block]
  set nets {}
  foreach path [find_timing_paths -path_delay max -sort_by_slack -corner slow -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 30] {
    lappend ends [get_property $path endpoint]
  }
  foreach end $ends {
    with_output_to_variable text {report_checks -path_delay max -corner slow -to $end}
    foreach {match name pin} [regexp -all -inline {\m(\S+)/([A-Z]+)\M} $text] {
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [$inst isBlock]} {
        continue
      }
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        dict set nets [[$iterm getNet] getName] 1
      }
    }
  }
  set file [open $file_name w]
  puts $file [join [dict keys $nets] "\n"]
  close $file
  puts [format "eco func: %d nets on paths under 30 ps of setup or whose hold buffers were taken out" [dict size $nets]]
}

# The repair judges its rounds on a quick extraction that prices only the nets that seem to matter, and a fresh
# session on the repaired layout then found 24 ends up to 12.7 ps under hold. So each repair is checked on a
# full extraction and repeated while hold misses.
proc worst_hold {} {
  set worst 1e9
  foreach corner {slow fast} {
    set path [lindex [find_timing_paths -path_delay min -sort_by_slack -corner $corner] 0]
    if {$path ne ""} {
      set worst [expr {min($worst, [get_property $path slack])}]
    }
  }
  return $worst
}

# Sign-off extracts the wires with OpenROAD's extractor, on which some test-mode ends keep less hold than on the
# router's extraction that the repair judges by: the sampler port's smp_rsp_data[177] read -3.4 ps at sign-off in
# shift and capture at FF, where this stage had read +3.1 ps (run r24). In the test modes, before each repair, the
# ends under the margin on sign-off's extraction are timed on the router's as well, and each register (or partition)
# keeps, as more hold uncertainty at its clock pin, the most by which such an end of it reads less hold on sign-off's,
# so that the repair on the router's wires pads it for sign-off's. The check after each repair is made on sign-off's
# extraction, with the uncertainties of the constraints alone.
set hold_window $::env(ECO_HOLD_MARGIN)
set hold_base {}
if {$mode ne "func"} {
  foreach pin $takers {
    dict set hold_base $pin [expr {10 + $::env(ECO_PARTITION_HOLD_EXTRA)}]
  }
}
proc base_hold_uncertainty {pin} {
  if {[dict exists $::hold_base $pin]} {
    return [dict get $::hold_base $pin]
  }
  return 10
}

# hold slack of each end under the window, with its register's clock pin, at each corner; ends without a
# clock pin (output ports) are left to the constraints
proc hold_slacks {window} {
  set slacks {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max $window -group_path_count 1000000 \
      -endpoint_path_count 1] {
      set clock_pin [get_property $path endpoint_clock_pin]
      if {$clock_pin eq "" || $clock_pin eq "NULL"} {
        continue
      }
      dict set slacks [get_full_name [get_property $path endpoint]] $corner \
        [list [get_full_name $clock_pin] [get_property $path slack]]
    }
  }
  return $slacks
}

# clock pin -> how much less hold sign-off's extraction gives its worst end than the router's, on the layout as it is
proc open_hold_offsets {name} {
  open_extraction ${name}_open
  set open [hold_slacks $::hold_window]
  read_extraction $name
  set offsets {}
  dict for {end corners} $open {
    dict for {corner item} $corners {
      lassign $item clock_pin open_slack
      set path [lindex [find_timing_paths -to [get_pins $end] -path_delay min -corner $corner] 0]
      if {$path eq ""} {
        error "eco: no hold path to $end on the router's extraction"
      }
      set delta [expr {[get_property $path slack] - $open_slack}]
      if {$delta > 0.05 && (![dict exists $offsets $clock_pin] || $delta > [dict get $offsets $clock_pin])} {
        dict set offsets $clock_pin $delta
      }
    }
  }
  return $offsets
}

proc set_hold_offsets {offsets scale} {
  dict for {pin delta} $offsets {
    set_clock_uncertainty -hold [expr {[base_hold_uncertainty $pin] + $scale * $delta}] [get_pins $pin]
  }
}

for {set pass 1} {$pass <= 2} {incr pass} {
  if {$mode ne "func"} {
    set offsets [open_hold_offsets ${stem}_pre$pass]
    set largest 0.0
    dict for {pin delta} $offsets {
      set largest [expr {max($largest, $delta)}]
    }
    puts [format "eco %s: repair %d, %d clock pins of ends under %.0f ps of hold read up to %.1f ps less on sign-off's extraction" \
      $mode $pass [dict size $offsets] $hold_window $largest]
    set_hold_offsets $offsets 1
  }
  source $::env(TOOL_HOOKS)/eco_repair.tcl
  if {$mode ne "func"} {
    set_hold_offsets $offsets 0
    open_extraction ${stem}_open_$pass
    set worst [worst_hold]
    puts [format "eco %s: repair %d, worst hold %.1f ps on sign-off's extraction" $mode $pass $worst]
  } else {
    read_extraction ${stem}_$pass
    set worst [worst_hold]
    puts [format "eco %s: repair %d, worst hold %.1f ps on a full extraction" $mode $pass $worst]
  }
  if {$worst >= 0} {
    break
  }
}
foreach net $guarded_nets {
  $net setDoNotTouch 0
}

# The repair can leave an end under hold with no change at all, when the nets ahead of it are held for functional
# setup: smp_rsp_valid into the sampler port's valid register kept -7.1 ps at FF in capture and shift, with 87.8 ps of
# functional setup at SS, because the net that it shares with the port gate's enable (27.5 ps) was held. Such an end
# gets a delay cell at its own pin, which no other path passes. The functional session that follows takes it out
# again if it costs the path its setup.
if {$mode ne "func" && $worst < 0} {
  set ends {}
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -corner $corner -slack_max 0 -group_path_count 1000 \
      -endpoint_path_count 1] {
      if {[get_property $path endpoint_clock_pin] ne ""} {
        dict set ends [get_full_name [get_property $path endpoint]] 1
      }
    }
  }
  # named as the repair names its hold buffers, so that the functional session can find them
  set number 0
  foreach inst [$block getInsts] {
    if {[regexp {^hold(\d+)$} [$inst getName] -> index]} {
      set number [expr {max($number, $index)}]
    }
  }
  source $::env(TOOL_HOOKS)/eco_edits_open.tcl
  foreach end [dict keys $ends] {
    incr number
    insert_buffer -buffer_cell [get_lib_cells */HB1xp67_ASAP7_75t_R] -load_pins [get_pins $end] \
      -buffer_name hold$number -net_name hold_net$number
  }
  source $::env(TOOL_HOOKS)/eco_edits_route.tcl
  global_route -end_incremental
  open_extraction ${stem}_open_ends
  set worst [worst_hold]
  puts [format "eco %s: %d ends given a delay cell at the pin, worst hold %.1f ps on sign-off's extraction" \
    $mode [dict size $ends] $worst]
}
report_end_slack "eco $mode, after repair"
report_partition_clocks "eco $mode"
report_stage_figures "eco $mode"

# a repair that leaves setup broken ends the stage. Latches that borrow report a slack of a few femtoseconds under
# zero, which is no miss.
foreach corner {slow fast} {
  set worst [lindex [find_timing_paths -path_delay max -sort_by_slack -corner $corner] 0]
  if {$worst ne "" && [get_property $worst slack] < -0.5} {
    error [format "eco %s: setup misses by %.1f ps at the %s corner" $mode [get_property $worst slack] $corner]
  }
}

if {$mode eq "func"} {
  write_critical_nets $::env(RESULTS_DIR)/eco_critical_nets.txt $conflict_ends
}

refill
write_db $::env(ECO_OUT)
