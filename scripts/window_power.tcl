# Power of one activity window

source [file join [file dirname [file normalize [info script]]] .. flow common.tcl]
read_db $::env(POWER_DB)
read_sdc $::env(POWER_SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

# Find out whether the signal nets are routed
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# Take parasitics from a SPEF, the routed wires or the placement
if {[info exists ::env(POWER_SPEF)] && $::env(POWER_SPEF) ne ""} {
  read_spef $::env(POWER_SPEF)
  set parasitics "read from $::env(POWER_SPEF)"
} elseif {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  set parasitics "extracted from the routed wires"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
}

# Propagate the clocks once a tree drives them. Before the tree a clock port drives registers directly,
# and the slew of that one large net would overstate every clock pin's internal power.
set tree 1
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    foreach iterm [[[ord::get_db_block] findNet [get_full_name $source]] getITerms] {
      if {[[[$iterm getInst] getMaster] isSequential]} {
        set tree 0
      }
    }
  }
}
if {$tree} {
  set_propagated_clock [all_clocks]
}
puts "window_power: $corner corner, parasitics $parasitics, clocks [expr {$tree ? {propagated through the tree} : {ideal before the tree}}]"

# Annotate the window's activity and report
puts "window_power: reading $::env(POWER_VCD)"
read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
report_activity_annotation
report_power -digits 6
report_power -format json -digits 6 > $::env(POWER_JSON)
puts "window_power: wrote $::env(POWER_JSON)"
