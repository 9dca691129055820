# TSU synthesis
yosys -import

set out $::env(FLOW_OUT)
set lib_dir [file normalize $::env(FLOW_LIB_DIR)]

# Read cell and macro views
set logic_libs [lsort [glob $lib_dir/asap7sc7p5t_*_LVT_SS_*.lib]]
foreach lib $logic_libs {
  read_liberty -lib -overwrite $lib
}
foreach lib $::env(FLOW_BLACKBOX_LIBS) {
  read_liberty -lib -overwrite $lib
}

# Elaborate
read_slang --top $::env(FLOW_TOP) -G SLOTS=$::env(FLOW_SLOTS) --ignore-assertions {*}$::env(FLOW_RTL)
setattr -unset init
hierarchy -check -top $::env(FLOW_TOP)

# Generic synthesis, flat, with parallel prefix carries in place of the ripple default
set adder_map {}
if {$::env(FLOW_PREFIX_ADDER) ne ""} {
  set adder_map [list -extra-map +/choices/$::env(FLOW_PREFIX_ADDER).v]
}
synth -flatten -top $::env(FLOW_TOP) -noabc -booth {*}$adder_map

# Gate the clock of every group of four or more enabled flops without reset
# The test enables are tied low here and joined to scan_en in the floorplan stage.
clockgate -pos ICGx1_ASAP7_75t_R ENA:CLK:GCLK -tie_lo SE -min_net_size 4
opt -purge

# Name every flop after the register that it holds
splitnets
yosys rename -wire -suffix _reg t:\$_*DFF*

# Map flops; DFFHQx4 has no scan twin, so plain flops become DFFHQN for the scan swap
set dont_use {}
foreach pattern $::env(FLOW_DONT_USE) {
  lappend dont_use -dont_use $pattern
}
set dont_use_flops $dont_use
foreach pattern $::env(FLOW_DONT_USE_FLOPS) {
  lappend dont_use_flops -dont_use $pattern
}
set liberty_args {}
foreach lib $logic_libs {
  lappend liberty_args -liberty $lib
}
dfflibmap {*}$liberty_args {*}$dont_use_flops
opt

# Map logic for delay at the slow corner
# ABC crashes in &nf when NAND2x1p5 and NOR2x1p5 are barred, so it gets a shorter dont_use list than the flow.
setundef -zero
set constraints [file normalize $out/abc.constr]
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.9"
close $handle
abc -D $::env(FLOW_ABC_DELAY_PS) -constr $constraints {*}$liberty_args {*}$dont_use

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# Check and report
tee -o $out/1_synth_check.rpt check -mapped
set stat_args $liberty_args
foreach lib $::env(FLOW_BLACKBOX_LIBS) {
  lappend stat_args -liberty $lib
}
tee -o $out/1_synth_area.rpt stat {*}$stat_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
