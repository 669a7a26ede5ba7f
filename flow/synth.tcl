# Yosys synthesis for ASAP7, shared by the tile and the cluster top
yosys -import

set top $::env(SYNTH_TOP)
set reports $::env(SYNTH_REPORTS)
file mkdir $reports

set liberty_args {}
foreach lib $::env(SYNTH_LIBS) {
  lappend liberty_args -liberty $lib
}
set dont_use {}
foreach pattern $::env(SYNTH_DONT_USE) {
  lappend dont_use -dont_use $pattern
}

# Kit cells as black boxes, and the design as written
proc read_design {args} {
  foreach lib $::env(SYNTH_LIBS) {
    read_liberty -lib $lib
  }
  set slang_args [list --top $::top {*}$args]
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
  read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
  hierarchy -check -top $::top

  # read_slang puts every parameter of a black-boxed module, local ones included, on its instances.
  # They are dropped here, because the macro's views have none and OpenROAD refuses the instance.
  foreach module $::env(SYNTH_BLACKBOXES) {
    set dump $::reports/blackbox_$module.il
    tee -q -o $dump dump t:$module
    set channel [open $dump]
    set names {}
    foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+)} [read $channel]] {
      lappend names $name
    }
    close $channel
    foreach name [lsort -unique $names] {
      setparam -unset $name t:$module
    }
  }
}

# Cells per unit
# A quick map of the hierarchy gives each unit's count, since the flat netlist keeps no module names.
read_design --keep-hierarchy
synth -top $top -run :fine
synth -top $top -run fine:check -noabc
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
abc -script {+strash;dch,-f;map} {*}$liberty_args {*}$dont_use
opt_clean
tee -q -o $reports/units.json stat -json -hierarchy -top $top
design -reset

# Flat generic netlist
read_design
synth -top $top -flatten -run :fine
synth -top $top -run fine:check -noabc
opt -full
splitnets
yosys rename -wire {t:$_*DFF*}

# Registers
dfflibmap -liberty $::env(SYNTH_FLOP_LIB) {*}$dont_use
opt

# Logic, mapped for delay at the clock period
# ABC's default &nf script rebuilt the ALU's prefix adder as a carry chain about 25 gates deep, which
# left the tile 600 ps short after placement. The classic delay mapper keeps the tree. Its buffers are
# removed again at the floorplan, where repair can build fanout trees from placement.
set constr [open $reports/abc.constr w]
puts $constr "set_driving_cell $::env(SYNTH_DRIVER)"
puts $constr "set_load $::env(SYNTH_LOAD_FF)"
close $constr
set abc_script {+strash;dch;map,-B,0.9;topo;stime,-c;buffer,-c;upsize,-c;dnsize,-c}
abc -script $abc_script -D $::env(SYNTH_CLOCK_PS) -constr $reports/abc.constr {*}$liberty_args {*}$dont_use
opt_clean

# Ties, buffers between ports, clean netlist
setundef -zero
hilomap -hicell {*}$::env(SYNTH_TIEHI) -locell {*}$::env(SYNTH_TIELO)
insbuf -buf {*}$::env(SYNTH_BUFFER)
opt_clean -purge
check -assert -noinit

tee -q -o $reports/cells.json stat -json {*}$liberty_args
write_verilog -noattr -noexpr -nohex -nodec $::env(SYNTH_OUT)
