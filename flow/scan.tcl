source flow/setup.tcl
read_db $build/floorplan.odb

# Every plain flop becomes the scan flop of its size and flavor. SI reads the flop's own QN until the
# chains are stitched, so that no data pin is left untimed.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach flop [$block getInsts] {
  set master [[$flop getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master -> size flavor]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavor]
  set name [$flop getName]
  set scan_flop [odb::dbInst_create $block $scan_master ${name}__scan]
  foreach pin {CLK D QN} {
    set net [[$flop findITerm $pin] getNet]
    [$flop findITerm $pin] disconnect
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [[$scan_flop findITerm QN] getNet]
  odb::dbInst_destroy $flop
  $scan_flop rename $name
  incr swapped
}
puts "scan flops: $swapped"

write_db $build/scan.odb
