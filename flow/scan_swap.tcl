# Each flop is rebuilt as its scan twin under the same name, with its nets,
# and the scan enable joined at once. The scan data inputs stay open until
# the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regsub {__(e?df)} [$master getName] {__s\1} twin_name] } {
    continue
  }
  set twin [$db findMaster $twin_name]
  if { $twin == "NULL" } {
    utl::error FLW 940 "[$master getName] of [$inst getName] has no scan twin"
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" } {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $twin $name]
  foreach { pin net } $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan swap: $swapped flops replaced by scan flops"
