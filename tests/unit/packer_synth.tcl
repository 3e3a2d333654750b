# ==============================================================================
# packer_synth.tcl    Packer and gearbox synthesis to ASAP7 LVT, SS corner
# ==============================================================================

yosys -import

set build   $::env(UNIT_PACKER_BUILD)
set lib_dir $build/lib
set top     packer_gearbox
set period  888.9

set flop_lib   $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
set logic_libs [list \
    $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib \
    $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib \
    $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib]

set liberty_args {}
foreach lib [concat $flop_lib $logic_libs] { lappend liberty_args -liberty $lib }
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} { lappend dont_use_args -dont_use $pattern }

foreach lib [concat $flop_lib $logic_libs] { read_liberty -lib -overwrite $lib }

set src   $::env(UNIT_PACKER_SRC)
set tests $::env(UNIT_PACKER_TESTS)
read_slang -D SYNTHESIS --keep-hierarchy --ignore-assertions --top $top \
    $src/packer.sv $src/row_convert.sv $src/packer_port.sv $src/window_datapath.sv $src/rate_adapter.sv $src/gearbox.sv \
    $tests/packer_icg.sv $tests/packer_gearbox.sv
setattr -unset init
hierarchy -check -top $top

synth -top $top -run :fine -noabc
synth -top $top -run fine: -noabc
opt -purge

dfflibmap -liberty $flop_lib {*}$dont_use_args
opt
setundef -zero
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script -D $period -constr $build/abc.constr {*}$liberty_args {*}$dont_use_args
opt_clean -purge

tee -q -o $build/synth_hier_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth_hier.v
flatten
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
opt_clean -purge
tee -q -o $build/synth_stat.txt stat -top $top {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $build/synth.v
