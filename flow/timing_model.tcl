source flow/settings.tcl
source flow/common.tcl
set out $::env(BUILD_DIR)
set corner $::env(CORNER)

# One corner a session, since with both loaded the fast view takes the slow clock-to-output.
read_physical
read_timing_libs $corner
read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_constraints func

# The ports' driving cells are the neighbours', and the integrator's timing adds them again.
set_drive 0 [all_inputs]

write_timing_model -scene $corner -library_name vce_$corner -cell_name vce $out/vce_$corner.lib
