yosys -import
source flow/settings.tcl
set out $::env(BUILD_DIR)
set rtl_files $::env(RTL_FILES)

# LIBRARIES
set synth_libs [vt_libs SS $synth_vts]
foreach lib [concat $synth_libs $macro_libs] {
  read_liberty -lib $lib
}

# ELABORATION
read_slang --keep-hierarchy --ignore-assertions --top $design_top {*}$rtl_files
hierarchy -check -top $design_top
synth -top $design_top -run :fine

# CELL COUNT BY UNIT
# A quick map of the hierarchy gives each unit its share of the cells before flattening.
set dont_use_args {}
foreach pattern $dont_use_cells { lappend dont_use_args -dont_use $pattern }
set liberty_args {}
foreach lib $synth_libs { lappend liberty_args -liberty $lib }
set stat_args $liberty_args
foreach lib $macro_libs { lappend stat_args -liberty $lib }
design -save coarse
synth -top $design_top -run fine:check -noabc
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
abc {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -q -o $out/synth_units.rpt stat -hierarchy -top $design_top {*}$stat_args
design -load coarse

# FLAT MAPPING
flatten -separator /
synth -top $design_top -run fine:check -noabc -extra-map +/choices/kogge-stone.v

# Instantiated clock gates and the BIST select buffer are cells of the RTL, not of the mapper.
setattr -set keep 1 t:ICG* t:BUF*

# Flops take the name of the register they drive, so that later stages and equivalence find them.
yosys rename -wire -suffix _reg t:\$_*DFF*
dfflibmap -liberty $synth_flop_lib {*}$dont_use_args
opt

abc -D $abc_delay_target_ps {*}$liberty_args {*}$dont_use_args
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# REPORTS
tee -q -o $out/synth_check.rpt check -mapped
check -assert -mapped
tee -q -o $out/synth_cells.rpt stat -top $design_top {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
