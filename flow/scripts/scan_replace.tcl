# Each DFFHQN takes its scan twin, the SDFH of the same drive and Vt. Their select pins go to
# scan_en now, and their scan inputs are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  utl::error FLW 910 "no scan_en net"
}

set swapped 0
foreach flop [$block getInsts] {
  set master_name [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|SL)$} $master_name -> drive vt]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    utl::error FLW 911 "no scan flop for $master_name"
  }

  set name [$flop getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$flop findITerm $pin] getNet]
  }
  odb::dbInst_destroy $flop
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^(DFF|ASYNC_DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    utl::warn FLW 912 "[$inst getName] ([[$inst getMaster] getName]) has no scan twin and stays off the chains"
    incr plain
  }
}
utl::info FLW 913 "$swapped flops replaced by scan flops, $plain left"
