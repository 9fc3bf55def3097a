# mux-D scan flip-flops
# scan_replace crashes on this kit, so every DFFHQN is replaced by an SDFH of the same name, drive and
# threshold voltage, since swapMaster refuses a master with more pins. SE goes to scan_en. SI takes the flip-flop's
# own QN until the chains are stitched by location after global placement, so that no scan input floats.

set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 901 "scan_en has no net to drive the scan enables"
}

set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9]+)_ASAP7_75t_(.+)$} $master_name -> drive flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if {$scan_master eq "NULL"} {
    utl::error FLW 902 "no scan flip-flop for [$inst getName] ($master_name)"
  }

  set name [$inst getName]
  set clock [[$inst findITerm CLK] getNet]
  set data [[$inst findITerm D] getNet]
  set output [[$inst findITerm QN] getNet]
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $scan_master $name]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block "${name}_qn"]
  }
  [$inst findITerm CLK] connect $clock
  [$inst findITerm D] connect $data
  [$inst findITerm QN] connect $output
  [$inst findITerm SE] connect $scan_enable
  [$inst findITerm SI] connect $output
  incr swapped
}

set plain {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $name]} {
    lappend plain "[$inst getName] ($name)"
  }
}
if {[llength $plain]} {
  utl::error FLW 904 "flip-flops without a scan twin: [join $plain {, }]"
}
utl::info FLW 905 "swapped $swapped flip-flops to SDFH"

# The replaced flip-flops' pins drop out of the path exceptions, which leaves each crossing exception open to every
# path from its clock. Those are removed and the constraints are read again on the scan flip-flops.
foreach clock [all_clocks] {
  unset_path_exceptions -from $clock
  unset_path_exceptions -hold -from $clock
}
read_sdc $::env(FUNCTIONAL_SDC)
