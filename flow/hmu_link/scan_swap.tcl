# Scan flops in place of the functional flops

# Every DFFHQN becomes the SDFH of the same size and threshold, with its SE pin on
# scan_en and its SI pin left open for the stitch after global placement. The
# first stage of each sync_bit stays a plain flop, so no chain passes through it.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master -> size flavour]} continue
  set name [$inst getName]
  if {[string match {*first_stage*} $name]} {
    incr kept
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_${flavour}]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master"
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Any other flop would break the chains.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match {DFF*} $master] && ![string match {*first_stage*} [$inst getName]]} {
    error "[$inst getName] ($master) has no scan twin"
  }
}
puts "scan: $swapped flops swapped, $kept synchronizer first stages kept"
