yosys -import
source flow/settings.tcl
set out $::env(BUILD_DIR)
set unit $::env(UNIT)
set rtl_files $::env(RTL_FILES)

# LIBRARIES
set synth_libs [vt_libs SS $synth_vts]
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION AND MAPPING
# The same mapping as the top's flat synthesis, on one unit, so that its depth can be read in minutes.
read_slang --ignore-assertions --top $unit {*}$rtl_files
hierarchy -check -top $unit
synth -top $unit -run :fine
flatten -separator /
synth -top $unit -run fine:check -noabc -extra-map +/choices/kogge-stone.v
setattr -set keep 1 t:ICG* t:BUF*
yosys rename -wire -suffix _reg t:\$_*DFF*
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size $clock_gate_min_flops
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach lib $synth_libs { lappend liberty_args -liberty $lib }
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt
abc -D $abc_delay_target_ps {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
tee -q -o $out/${unit}_cells.rpt stat -top $unit {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/$unit.v
