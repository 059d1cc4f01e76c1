# every flop becomes its scan twin of the same drive and threshold, scan enable joined
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable_port [$block findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx([123])(_ASAP7_75t_\w+)$} $name -> edge drive suffix]} {
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}${suffix}]
  if {$twin eq "NULL"} {
    error "scan: no scan twin for [$inst getName] ($name)"
  }

  # the twin has two pins more, so it replaces the flop under the flop's own name
  set flop_name [$inst getName]
  set scan_flop [odb::dbInst_create $block $twin "${flop_name}_scan"]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan_flop rename $flop_name
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    puts "scan: [$inst getName] stays a plain flop"
    incr plain
  }
}
puts "scan: $swapped flops swapped to scan flops"
if {$plain > 0} {
  error "scan: $plain flops have no scan twin"
}
