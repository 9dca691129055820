# Run 034's probe of a clock tree database: the power of the ungated clk_core tree (every cell from the port
# to the first gate, register or macro) at SS on placement estimates, and the spread and mean of the
# registers' clock arrival. From the top of the repository:
#   PROBE_DB=... FLOW_OUT=/tmp FLOW_LIB_DIR=build/flow/lib FLOW_THREADS=2 FLOW_HOME=/opt/orfs/flow \
#     openroad -no_init -no_splash -threads 2 -exit runs/034-trunk-probe.tcl
source flow/common.tcl
source flow/clock_arrival.tcl
read_db $::env(PROBE_DB)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc sdc/tsu_flow.sdc
estimate_parasitics -placement
sta::worst_slack_cmd max
set block [ord::get_db_block]
proc ungated_tree_nets {block port} {
  set found {}
  set queue [list [[$block findBTerm $port] getNet]]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend found $net
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set master [[$iterm getInst] getMaster]
      if {![regexp {^(BUF|INV|CKINV)} [$master getName]]} continue
      foreach output [[$iterm getInst] getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend queue [$output getNet] }
      }
    }
  }
  return $found
}
set scene [sta::cmd_scene]
set trunk 0.0; set n 0; set seen {}
foreach net [ungated_tree_nets $block clk_core] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set name [[$iterm getInst] getName]
      if {[dict exists $seen $name]} continue
      dict set seen $name 1
      lassign [sta::instance_power [sta::find_instance $name] $scene] i s l t
      set trunk [expr {$trunk + $t}]; incr n
    }
  }
}
set arr {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    lappend arr [clock_rise_arrival [$inst getName]/CLK]
  }
}
set arr [lsort -real $arr]
set sum 0; foreach a $arr { set sum [expr {$sum+$a}] }
puts [format "probe: trunk %d cells %.1f uW at SS; register clock arrival %.1f to %.1f, mean %.1f ps" $n [expr {$trunk*1e6}] [lindex $arr 0] [lindex $arr end] [expr {$sum/[llength $arr]}]]
