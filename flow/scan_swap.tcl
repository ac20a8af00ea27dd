# scan in is joined at the stitch, once the flops have places
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped [dict create]

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {^(DFF|DH|DL|ASYNC|SDF)} $master] || [regexp $synchronizer_pattern $name]} {
    continue
  }
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    error "scan swap: $name is a $master, which has no scan twin"
  }

  set twin [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set scan [odb::dbInst_create $block $twin ${name}.scan]
  foreach pin {CLK D QN} {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  $scan rename $name
  dict incr swapped [$twin getName]
}

dict for {master count} $swapped {
  puts [format "scan swap: %6d %s" $count $master]
}
