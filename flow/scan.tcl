# Skrymir-ICIC scan flop swap

source flow/settings.tcl
set_thread_count $threads
set out $build/scan
file mkdir $out
read_db $build/pdn/icic.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en drives nothing"
}

# Swap each DFFHQN for the SDFH of the same drive and threshold; the synchronizer flops stay plain
# so that their first stage takes nothing but the other clock's signal.
set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> drive vt]} {
    continue
  }
  if {[string match *sync* $name]} {
    incr kept
    continue
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  $inst rename ${name}.plain
  set scan_flop [odb::dbInst_create $block $master $name]
  odb::dbInst_destroy $inst
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable

  # Loop the scan input to the flop's own output until the chains are stitched
  set output [dict get $nets QN]
  if {$output eq "NULL"} {
    set output [odb::dbNet_create $block ${name}.qn]
    [$scan_flop findITerm QN] connect $output
  }
  [$scan_flop findITerm SI] connect $output
  incr swapped
}
puts "swapped $swapped flops for scan flops, kept $kept synchronizer flops plain"

# Stop at any other flop, which would have no scan twin
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL)} $master] && ![string match *sync* [$inst getName]]} {
    error "[$inst getName] is a $master, which has no scan twin"
  }
}

# Tie the supply pins of the cells added in this step
global_connect

write_db $out/icic.odb
write_def $out/icic.def
