# ASAP7 scan flops have only QN, like the plain flops that they replace, so
# each DFF{H,L}QNxN becomes SDF{H,L}xN of the same flavour. Any other
# register has no scan twin and stops the flow.
set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL"} {
  error "scan: no port scan_en"
}
set scan_enable_net [$scan_enable getNet]
if {$scan_enable_net eq "NULL"} {
  set scan_enable_net [odb::dbNet_create $block scan_en]
  $scan_enable connect $scan_enable_net
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master_name]} {
    continue
  }
  if {[string match SDF* $master_name]} {
    incr kept
    continue
  }
  if {![regexp {^DFF([HL])QNx([0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name -> edge drive flavour]} {
    error "scan: [$inst getName] is a $master_name, which has no scan flop"
  }
  set scan_master [$db findMaster SDF${edge}x${drive}_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: no SDF${edge}x${drive}_$flavour for [$inst getName]"
  }

  # a new instance of the same name takes over the old one's nets
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable_net
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops, $kept already scan flops"
