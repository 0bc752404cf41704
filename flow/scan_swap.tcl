set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOP SWAP
# Every plain flop becomes its SDFH twin under the same name, so equivalence
# still pairs registers. The reset synchronisers' DFFASRHQNx1 cells have no
# scan twin and stay out of the chains. The two plain flops behind each of them
# are swapped like any other, since test_mode bypasses their output and they
# can then be loaded and observed. SI is tied to the flop's own QN until the
# chains are stitched after placement, which keeps it off any shared net.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  if {$output eq "NULL"} {
    error "scan swap: $name has no QN net"
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  $scan_flop setLocation {*}$location
  $scan_flop setOrient $orient
  $scan_flop setPlacementStatus $status

  [$scan_flop findITerm D] connect $data
  [$scan_flop findITerm CLK] connect $clock
  [$scan_flop findITerm QN] connect $output
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect $output
  incr swapped
}

puts "scan swap: $swapped flops replaced by SDFH"
