# TSU flow setup

set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $::env(FLOW_LIB_DIR)
set out $::env(FLOW_OUT)
set_thread_count $::env(FLOW_THREADS)

# Read the technology, cells and macros
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L SL R} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_lef $platform/lef/$macro.lef
}

# Read the slow corner unless told otherwise, cells first so that the session counts in ps. With two
# corners (FLOW_CORNERS "SS FF"), setup is repaired at the first and hold at both.
if {[info exists ::env(FLOW_CORNERS)]} {
  set corners $::env(FLOW_CORNERS)
} elseif {[info exists ::env(FLOW_CORNER)]} {
  set corners [list $::env(FLOW_CORNER)]
} else {
  set corners SS
}
set corner [lindex $corners 0]
source $platform/liberty_suppressions.tcl
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach each $corners {
  set scope [expr {[llength $corners] > 1 ? [list -corner $each] : {}}]
  foreach flavour {LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE SEQ} {
      read_liberty {*}$scope [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${each}_nldm_*.lib]
    }
  }
  foreach group {INVBUF SEQ} {
    read_liberty {*}$scope [glob $lib_dir/asap7sc7p5t_${group}_RVT_${each}_nldm_*.lib]
  }
  # The SRAMs have one typical view, read for every corner
  foreach macro {fakeregfile_128x64 fakeram_256x64} {
    read_liberty {*}$scope $platform/lib/NLDM/$macro.lib
  }
}
