# ECO round 1: setup at 850 MHz

source [file join [file dirname [info script]] eco.tcl]
set figures [dict create]

# Time the base database at 850 MHz
read_round $::env(ECO_IN) $::env(ECO_SPEF)
report_figures before
step_done "read, extraction and timing"
prepare_edits

# Repair slew and capacitance with a margin under the limits, so that the setup repair starts from sharp edges
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
step_done "repair_design"

# Repair setup by threshold-voltage swaps first. A swap keeps the cell's footprint and pins, so its wires stay
# and nothing is routed again for it.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ECO_REPAIR_PASSES) \
  -sequence vt_swap
step_done "repair_timing -setup by threshold swaps"
report_figures swapped

# Then repair what remains by resizing and buffers. Cloning, pin swaps and buffer removal are left out because
# they change the frozen netlist's structure beyond sizes and buffers.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns 100 -max_passes $::env(ECO_REPAIR_PASSES) \
  -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
step_done "repair_timing -setup"

# Time the edits on the wires that stay, and finish the round
report_figures edited
legalize_edits
finish_round
