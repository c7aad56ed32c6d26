# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}

# Collect the flops that have a scan twin
# DFFHQNxN maps to SDFHxN of the same threshold voltage: same clock edge, same QN polarity,
# with SE and SI added. Other sequential cells (reset synchronizers with their asynchronous
# reset, latches, clock gates) stay as they are and join no chain.
set swaps {}
set others [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
    }
    lappend swaps $inst $scan_master
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    dict incr others $master
  }
}

# Replace each flop in place, keeping its name and nets
# The masters differ in their pin lists, so dbInst swapMaster refuses them.
foreach {inst scan_master} $swaps {
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
}

puts "scan_swap: [expr {[llength $swaps] / 2}] flops swapped for scan flops, SE on scan_en, SI open for stitching"
dict for {master count} $others {
  puts "scan_swap: $count $master left out of the chains"
}
