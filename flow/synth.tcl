yosys -import
source flow/common.tcl

set period_ps $::env(PERIOD_PS)
set ss_libs [stdcell_libs ss]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# READ
foreach lib $macro_libs {
  read_liberty -lib $lib
}
foreach lib $ss_libs {
  read_liberty -lib -ignore_miss_dir $lib
}

set slang_args [list -D SYNTHESIS --ignore-assertions --threads $threads --top $design]
# Hardened blocks stay black boxes with their RTL's ports.
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
if {[info exists ::env(SYNTH_PARAMS)]} {
  foreach param $::env(SYNTH_PARAMS) {
    lappend slang_args -G $param
  }
}
read_slang {*}$slang_args {*}$::env(VERILOG_FILES)
hierarchy -check -top $design

# KEPT REGISTERS
# A register whose variable carries (* keep *) in the RTL stays a flop of its
# own: synthesis merges registers of equal inputs, which made one reset
# register drive the spine and all four slices across the die.
setattr -set keep 1 {w:*} {a:keep} %i {%ci1:+[Q]} {t:$*dff*} %i

# GENERIC SYNTHESIS
synth -top $design -flatten -noabc -run :fine
opt -fast -full
memory_map
opt -full
techmap
opt -fast -purge

# Flops keep the names of their RTL registers, for equivalence and scan order.
splitnets
yosys rename -wire {t:$_*DFF*}

# LEAF CLOCK GATES
# Every register has a synchronous reset over its enable, which the gating
# pass skips. The reset is folded into the data and opens the enable, so the
# gates stay open while reset is asserted. SE is tied low here and joined to
# scan_en by the scan stage.
techmap -map flow/enable_reset_map.v
techmap
opt -fast
clockgate -pos $clock_gate_cell ENA:CLK:GCLK -tie_lo SE -min_net_size 4

# FLOPS
# The two reset synchronizer flops are the only ones with an asynchronous
# reset. They alone are mapped to DFFASRHQNx1, which the dont-use list bars
# everywhere else because it has no scan twin.
set seq_lib [lsearch -inline $ss_libs *SEQ_[lindex $vt_flavours 0]VT*]
set async_dont_use_args {}
foreach pattern $dont_use {
  if {$pattern ne "DFFASRHQNx1_*"} {
    lappend async_dont_use_args -dont_use $pattern
  }
}
dfflibmap -liberty $seq_lib {*}$async_dont_use_args {t:$_DFF_PN0_} {t:$_DFF_PN1_}
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# LOGIC
setundef -zero
set liberty_args {}
foreach lib $ss_libs {
  lappend liberty_args -liberty $lib
}
set constraints $results/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.9"
close $file
abc -D $period_ps -constr $constraints {*}$liberty_args {*}$dont_use_args
splitnets
opt_clean -purge

# A kept wire bounds ABC's cones, so that the logic behind it is mapped
# apart. ABC may still map the wire's readers from the wire's own inputs,
# and the gate that drives the wire then has no load but the keep. Once
# mapped, the wires lose the keep, and such gates go.
setattr -unset keep {w:*}
opt_clean -purge

# A leaf gate whose enable logic folded to 1 gates nothing, and OpenSTA passes
# no rising edge through it, so its registers would go unclocked. Such gates
# are replaced by a wire from CLK to GCLK.
techmap -map flow/clock_gate_bypass.v
opt_clean -purge
hilomap -singleton -locell {*}$tie_low -hicell {*}$tie_high
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $results/1_synth.check.rpt check -assert -mapped
tee -o $results/1_synth.stat.rpt stat {*}$liberty_args -liberty [lindex $macro_libs 0]

# Hardened blocks are written without the parameters of their RTL, which
# their views do not have and OpenSTA rejects.
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    tee -q -o $results/blackbox_cells.il dump t:$module
    set file [open $results/blackbox_cells.il]
    set cells [read $file]
    close $file
    foreach {line param} [regexp -all -inline -line {^\s*parameter \\(\S+)} $cells] {
      setparam -unset $param t:$module
    }
  }
}
write_verilog -noattr -noexpr -nohex -nodec $results/1_synth.v.partial
file rename -force $results/1_synth.v.partial $results/1_synth.v
