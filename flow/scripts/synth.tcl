yosys -import

set design $::env(DESIGN)
set out_dir $::env(LEVEL_DIR)
set library_dir $::env(PLATFORM_DIR)/lib/NLDM

# LIBRARIES
# LVT comes first, so flops, tie cells and buffers are taken from it.
set cell_libs {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SIMPLE SEQ} {
    lappend cell_libs {*}[glob $library_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib*]
  }
}
set seq_lib [lindex [glob $library_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_2*.lib] 0]

foreach lib $cell_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}
foreach lib $::env(SYNTH_LIBS) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# CELLS BARRED FROM MAPPING
set dont_use {}
foreach pattern $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $pattern
}

# READ
set slang_args [list --top $design --ignore-assertions -j $::env(NUM_THREADS)]
foreach module $::env(BLACKBOXES) {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
setattr -unset init
hierarchy -check -top $design

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc
opt_clean -purge
yosys rename -wire -suffix _reg t:*DFF*

# FLOPS
dfflibmap -liberty $seq_lib {*}$dont_use
opt

# LOGIC MAPPING
setundef -zero
set constraints_file $out_dir/abc.constr
set file [open $constraints_file w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file

set liberty_args {}
foreach lib $cell_libs {
  lappend liberty_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$liberty_args {*}$dont_use \
  -constr $constraints_file -D $::env(CLOCK_PERIOD_PS)

# CLEANUP
# OpenSTA's Verilog reader takes no parameters on a hardened block's instance.
foreach module $::env(BLACKBOXES) {
  set dump [tee -q -s result.string dump t:$module]
  foreach {match name} [regexp -all -inline {parameter \\(\S+)} $dump] {
    setparam -unset $name t:$module
  }
}
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS
tee -o $out_dir/reports/synth_stat.txt stat {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v
