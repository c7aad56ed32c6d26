# Clock tree set-up

set block [ord::get_db_block]

# Estimate clock wires on M5
# The platform's clock wire value is about 2.7 times M5's resistance, and the trunks run on M5 and M7.
set_wire_rc -clock -layer M5

# Name the tree's buffers in every threshold voltage
# Left to pick its own cells, the tree builder took RVT buffers alone once the placed
# design's SLVT share passed about 11.6% of its cells, and the tree came out 150 ps longer
# at the slow corner. Given the list, it picks the voltage of each buffer by its load.
set clock_buffers {}
foreach cell [get_lib_cells *] {
  set name [get_name $cell]
  if {[regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $name]} {
    lappend clock_buffers $name
  }
}
set clock_buffers [lsort -unique $clock_buffers]
set_cts_config -buf_list $clock_buffers
puts "clock_tree: [llength $clock_buffers] buffers to build the tree from"

# Take the SRAM clock pins off their nets
# The tree builder would give the macros a tree of their own, clocked well ahead of the
# registers that they exchange data with. They join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    continue
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock_tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
