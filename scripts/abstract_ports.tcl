# libraries, then the netlist with its parasitics or the view in its shell
suppress_msg 1212
foreach library $env(ABSTRACT_LIBS) { read_liberty $library }
foreach netlist $env(ABSTRACT_NETLISTS) { read_verilog $netlist }
link_design $env(ABSTRACT_TOP)
if {$env(ABSTRACT_SPEF) ne ""} {
    read_spef $env(ABSTRACT_SPEF)
}

# the constraints that the views are written from, without driving cells on the clocks
set timing_views 1
source $env(ABSTRACT_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

# worst setup and hold slack through each port bit, clocks left out
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set out [open $env(ABSTRACT_OUT) w]
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    set net [get_nets -quiet [get_full_name $port]]
    if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0} {
        set setup open
        set hold open
    } else {
        set setup [get_property $port slack_max]
        set hold [get_property $port slack_min]
    }
    puts $out [format "%s %s %s %s" [get_full_name $port] [get_property $port direction] $setup $hold]
}
close $out
puts "abstract ports: [llength [get_ports *]] ports written to $env(ABSTRACT_OUT)"
