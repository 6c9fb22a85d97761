yosys -import
package require json

set build_dir $::env(BUILD_DIR)
set reports_dir $build_dir/reports
file mkdir $reports_dir
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM

set design_file [open design.json]
set design [json::json2dict [read $design_file]]
close $design_file
set top [dict get $design top]

# LIBRARIES
# SS only. LVT is read first, so flops come from it, and SLVT stays out of
# synthesis to leave the whole SLVT allowance to timing repair.
set cell_libs {}
foreach vt {L R} {
  lappend cell_libs \
    $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
}
set flop_libs [list \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib]
set macro_libs {}
foreach sram {fakeram_256x128 fakeram_256x64 fakeram7_64x256} {
  lappend macro_libs $lib_dir/$sram.lib
}

# Flops without a scan twin stay out (DFFHQx4 has Q where SDFH has only QN),
# and so do scan flops and clock gates, which come from scan insertion and the
# RTL's own clock_gate instances.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}
set liberty_args {}
foreach lib [concat $cell_libs $flop_libs] {
  lappend liberty_args -liberty $lib
}
set flop_liberty_args {}
foreach lib $flop_libs {
  lappend flop_liberty_args -liberty $lib
}
set macro_liberty_args {}
foreach lib $macro_libs {
  lappend macro_liberty_args -liberty $lib
}

foreach lib [concat $cell_libs $flop_libs $macro_libs] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# ELABORATION
# SRAMs and kit cells are black boxes from their Liberty views above.
read_slang --top $top --ignore-assertions {*}[dict get $design files]
hierarchy -check -top $top
yosys proc

# Mark the wires that registers drive. Flattening joins each of them with the
# ports it reaches, and the marked name is the one kept, so that every flop
# ends up named after its own register.
setattr -set register 1 {t:$*dff*} {%co:+[Q]} {w:*} %i
flatten

# MEMORIES
# Map the unpacked arrays to flops word by word before synthesis. Its memory
# passes would join words into wide ones, named after the first word only.
#
# memory_map builds each read port's mux tree over the next power of two
# above the array's depth, and leaves the words past the depth undriven: 93
# wires, which the check after the mapping named as used without a driver.
# Seven arrays have a depth that is not a power of two (three entries of the
# prefetch queue, three lanes of the merge's hold registers), and their
# index registers count from zero to the depth less one and wrap, so those
# words are never selected. The RTL reads X there, and zero is one of its
# values, so the words are tied to zero here, and the checks after this
# point find no undriven wire. The selection keeps the tie to the read
# muxes, so that any other undriven wire is still reported.
memory_collect
memory_map
setundef -undriven -zero {w:$memory*rdmux*}
check -assert
opt_clean

# GENERIC SYNTHESIS
# Keep the flops while synthesis runs, so that equal ones are not merged and
# every register keeps a flop of its own. The mark then goes, so that unused
# flops are still removed.
setattr -set keep 1 {t:$*dff*}
synth -flatten -top $top -nofsm -noabc -extra-map +/choices/kogge-stone.v
setattr -unset keep {t:$_*DFF*}
opt_clean -purge

# Name every flop after the register it holds, for equivalence and for the
# SDC's register queries.
splitnets
yosys rename -wire t:*DFF*

# FLOPS
dfflibmap {*}$flop_liberty_args {*}$dont_use_args
opt

# COMBINATIONAL MAPPING
set constraints_file $build_dir/abc.constr
set constraints [open $constraints_file w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
setundef -zero
abc -constr $constraints_file {*}$liberty_args {*}$dont_use_args \
  -script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}

# CLEAN-UP
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped

# REPORTS AND NETLIST
tee -o $reports_dir/synth_stat.txt stat {*}$liberty_args {*}$macro_liberty_args

proc count_cells { pattern } {
  return [llength [tee -q -s result.string select -list t:$pattern]]
}
set macros [count_cells fakeram*]
set all_cells [expr { [count_cells *] - $macros }]
set cell_counts [open $reports_dir/synth_cells.txt w]
puts $cell_counts "standard_cells $all_cells"
puts $cell_counts "flops [expr { [count_cells DFF*] + [count_cells SDF*] }]"
puts $cell_counts "clock_gates [count_cells ICG*]"
puts $cell_counts "buffers [count_cells BUF*]"
puts $cell_counts "inverters [count_cells INV*]"
puts $cell_counts "ties [count_cells TIE*]"
puts $cell_counts "macros $macros"
close $cell_counts
write_verilog -noattr -noexpr -nohex -nodec $build_dir/1_synth.v
