yosys -import

set design slb
set platform /opt/orfs/flow/platforms/asap7
set build $::env(FLOW_BUILD)
set reports $build/reports
set lib_dir $build/lib
file mkdir $reports

set lvt_libs {}
foreach group {AO INVBUF OA SIMPLE SEQ} {
  lappend lvt_libs {*}[glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_*.lib]
}
set seq_lib [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
set icg_lib [glob $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_*.lib]
set macro_libs {}
foreach master {fakeram_256x64 fakeram7_256x32 fakeram7_64x256} {
  lappend macro_libs $platform/lib/NLDM/$master.lib
}

# cells and macros as black boxes
foreach lib [concat $lvt_libs $icg_lib $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# Units are mapped one by one and flattened at the end, so that every cell
# keeps its unit's prefix (u_poison., u_rename.) for fences, floorplan sizing
# and reports. This cost 1.5% of cell area against a flat run.
read_slang -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $design {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# generic synthesis without the generic abc pass and without an adder map
synth -top $design -noabc
chformal -remove
delete t:\$print
opt -purge

# Flip-flop cells take the name of the register they hold, so that scan,
# constraints and equivalence find them by name.
splitnets
yosys rename -wire t:*DFF*

# flip-flops: DFFHQNx1 alone, since it has a scan twin (SDFHx1)
set flop_dont_use {}
foreach cell {DFFHQNx2* DFFHQNx3* DFFHQx4* DFFLQ* DFFASRHQN* SDF* ICG* DHL* DLL*} {
  lappend flop_dont_use -dont_use $cell
}
dfflibmap -liberty $seq_lib {*}$flop_dont_use
opt

setundef -zero

# logic mapped for delay at the clock period (ps) into LVT at SS
set abc_args {}
foreach lib $lvt_libs {
  lappend abc_args -liberty $lib
}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFF* DH* DL*} {
  lappend abc_args -dont_use $cell
}
set constraints [open $build/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
abc {*}$abc_args -constr $build/abc.constr -D $::env(CLOCK_PERIOD_PS)

set stat_args {}
foreach lib [concat $lvt_libs $icg_lib $macro_libs] {
  lappend stat_args -liberty $lib
}
tee -o $reports/synth_units.txt stat {*}$stat_args

# public names for the mapped gates, so that they keep the unit prefix
yosys rename -enumerate -pattern cell% t:*
flatten
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# reports
tee -o $reports/synth_check.txt check
tee -o $reports/synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
