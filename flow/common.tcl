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

# Read one corner, the slow one unless told otherwise, cells first so that the session counts in ps
set corner [expr {[info exists ::env(FLOW_CORNER)] ? $::env(FLOW_CORNER) : "SS"}]
source $platform/liberty_suppressions.tcl
foreach flavour {LVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    read_liberty [glob $lib_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_*.lib]
  }
}
foreach group {INVBUF SEQ} {
  read_liberty [glob $lib_dir/asap7sc7p5t_${group}_RVT_${corner}_nldm_*.lib]
}
foreach macro {fakeregfile_128x64 fakeram_256x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
