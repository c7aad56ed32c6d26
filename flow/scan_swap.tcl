# Scan flop swap

set block [ord::get_db_block]
set db [ord::get_db]

set scan_en [[$block findBTerm scan_en] getNet]
if {$scan_en eq "NULL"} {
  error "scan_swap: port scan_en has no net"
}
set test_mode [[$block findBTerm test_mode] getNet]
if {$test_mode eq "NULL"} {
  error "scan_swap: port test_mode has no net"
}

# Collect the flops that have a scan twin
# DFFHQNxN maps to SDFHxN of the same threshold voltage: same clock edge, same QN polarity,
# with SE and SI added. Other sequential cells (reset synchronizers with their asynchronous
# reset, latches, clock gates) stay as they are and join no chain.
set swaps {}
set gates {}
set others [dict create]
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates $inst
  } elseif {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master -> drive vt]} {
    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$scan_master eq "NULL"} {
      error "scan_swap: SDFHx${drive}_ASAP7_75t_$vt is not loaded"
    }
    lappend swaps $inst $scan_master
  } elseif {[regexp {^(DFF|SDF|DHL|DLL|ASYNC)} $master]} {
    dict incr others $master
  }
}

# Open every clock gate in test mode
# Synthesis ties the test enable of the gates that it infers low, and shift must clock
# every flop behind them.
set joined 0
foreach gate $gates {
  set enable [$gate findITerm SE]
  if {[$enable getNet] ne $test_mode} {
    $enable disconnect
    $enable connect $test_mode
    incr joined
  }
}

# Remove the tie cells left without a load
set ties 0
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set loads 0
  set outputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isOutputSignal]} {
      lappend outputs $net
      incr loads [expr {[llength [$net getITerms]] + [llength [$net getBTerms]] - 1}]
    }
  }
  if {$loads == 0} {
    odb::dbInst_destroy $inst
    foreach net $outputs {
      odb::dbNet_destroy $net
    }
    incr ties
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

puts "scan_swap: [llength $gates] clock gates, $joined of them given test_mode on SE, $ties idle tie cells removed"
puts "scan_swap: [expr {[llength $swaps] / 2}] flops swapped for scan flops, SE on scan_en, SI open for stitching"
dict for {master count} $others {
  puts "scan_swap: $count $master left out of the chains"
}
