source [file join [file dirname [info script]] setup.tcl]

load_stage 1_floorplan
set block [ord::get_db_block]
set db [ord::get_db]

set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no net scan_en"
}

# synchronizer flops stay plain
# Every bit_sync and reset_sync instance carries a name that ends in _sync,
# which is all that a flat netlist keeps of them.
set synchronizer {(^|[./])[A-Za-z0-9_]*_sync[./]}

# each DFFHQN becomes the SDFH of its drive and Vt
# Both give QN = !D in function, so the netlist's function is unchanged; the
# chains invert at each stage.
set swapped 0
set kept {}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} $master_name -> drive vt]} {
    if {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master_name]} {
      lappend other "[$inst getName] $master_name"
    }
    continue
  }
  set name [$inst getName]
  if {[regexp $synchronizer $name]} {
    lappend kept $name
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  foreach pin {D CLK QN} {
    set net($pin) [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach pin {D CLK QN} {
    if {$net($pin) ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net($pin)
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect

puts "scan: $swapped flops swapped, [llength $kept] synchronizer flops kept plain, [llength $other] other registers left"
foreach name $kept {
  puts "  plain: $name"
}
foreach entry $other {
  puts "  no scan twin: $entry"
}
if {$swapped == 0} {
  error "no flop was swapped"
}

save_stage 2_scan
