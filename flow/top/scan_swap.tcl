set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SWAP
# Each DFFHQNx<n> becomes SDFHx<n> of the same threshold voltage, on the
# same nets. SI takes the flop's own output until the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp $scan_flop_pattern $master_name -> size vt]} continue
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}_scan_out]
    [$scan_inst findITerm QN] connect $output
  }
  [$scan_inst findITerm SI] connect $output
  incr swapped
}

set left 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr left
  }
}
if {$left} {
  error "$left flops have no scan twin"
}
global_connect
puts "scan flops: $swapped swapped"
