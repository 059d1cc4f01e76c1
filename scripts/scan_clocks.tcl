# capture: the four scan clocks at the partitions' clk pins
foreach library $::env(LIBS) {
  read_liberty $library
}
read_db $::env(SCAN_CLOCK_DB)
read_sdc $::env(SCAN_CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_spef $::env(SCAN_CLOCK_SPEF)
set_propagated_clock [all_clocks]

set limit $::env(SCAN_CLOCK_SPREAD)
set arrivals {}
foreach name $::env(PARTITION_INSTANCES) {
  set pin [get_pins $name/clk]
  set found 0
  foreach clock {scan_clk0 scan_clk1 scan_clk2 scan_clk3} {
    with_output_to_variable text {report_arrival -digits 3 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set mean [expr {($early + $late) / 2}]
      lappend arrivals $mean
      puts [format "scan clocks: %s/clk on %s at %.1f ps" $name $clock $mean]
      incr found
    }
  }
  if {$found != 1} {
    puts "scan clocks: FAIL, $name/clk has $found scan clocks in capture"
    exit 1
  }
}

set arrivals [lsort -real $arrivals]
set spread [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]
set verdict [expr {$spread <= $limit ? "PASS" : "FAIL"}]
puts [format "scan clocks: %s, capture arrivals at the 8 partition pins from %.1f to %.1f ps, spread %.1f ps (limit %s ps)" \
  $verdict [lindex $arrivals 0] [lindex $arrivals end] $spread $limit]
if {$verdict eq "FAIL"} {
  exit 1
}
