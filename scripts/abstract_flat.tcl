# the top with every partition flat, as flat timing loads it, or with the partitions by their views
if {$env(ABSTRACT_SIDE) eq "flat"} {
    set port_budgets_from_tree 0
    source [file join [file dirname [info script]] flat_load.tcl]
} else {
    suppress_msg 1212
    foreach library $env(FLAT_LIBS) { read_liberty $library }
    read_liberty $env(ABSTRACT_PARTITION_VIEW)
    read_verilog $env(FLAT_TOP_NETLIST)
    link_design sgw
    read_spef $env(FLAT_TOP_SPEF)
    source $env(FLAT_SDC)
    set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
    set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]
    foreach overlay $env(FLAT_OVERLAY) {
        puts "overlay: $overlay"
        source $overlay
    }
    set_propagated_clock [all_clocks]
}

proc worst {pins property} {
    set worst INF
    foreach pin $pins {
        set slack [get_property $pin $property]
        if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} { set worst $slack }
    }
    return $worst
}

# partition pins by group: an input is judged at its loads inside the partition, which are the view's own pin when
# the partition is a view, and an output at its loads in the top
set groups {eu {eu_*} spine {rst_n out_* in_* busy rsp_drop mbist_*} scan {scan_in* scan_out* scan_en} id {partition_id*}}
set out [open $env(ABSTRACT_OUT) w]
foreach {group patterns} $groups {
    foreach direction {input output} {
        set ends {}
        foreach instance [get_cells -filter "ref_name == sgw_partition" u_partition*] {
            set name [get_full_name $instance]
            foreach pattern $patterns {
                foreach pin [get_pins -quiet -filter "direction == $direction" $name/$pattern] {
                    if {$direction eq "input" && $env(ABSTRACT_SIDE) ne "flat"} {
                        lappend ends $pin
                        continue
                    }
                    if {$direction eq "input"} {
                        set net [get_nets -quiet [get_full_name $pin]]
                    } else {
                        set net [get_nets -quiet -of_objects $pin]
                    }
                    if {$net eq ""} continue
                    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
                        if {[get_property $load is_hierarchical]} continue
                        if {[string match $name/* [get_full_name $load]] == ($direction eq "input")} {
                            lappend ends $load
                        }
                    }
                }
            }
        }
        if {$ends eq ""} continue
        puts $out [format "partition_%s_%s %s %s %s" $group $direction $direction \
            [worst $ends slack_max] [worst $ends slack_min]]
    }
}

# top ports by the group their name begins with
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set port_groups {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in $clock_ports} continue
    set group [lindex [split $name _] 0]
    dict lappend port_groups "port_${group}_[get_property $port direction]" $port
}
foreach group [lsort [dict keys $port_groups]] {
    set ports [dict get $port_groups $group]
    puts $out [format "%s %s %s %s" $group [get_property [lindex $ports 0] direction] \
        [worst $ports slack_max] [worst $ports slack_min]]
}
close $out
puts "abstract flat: $env(ABSTRACT_SIDE) groups written to $env(ABSTRACT_OUT)"
