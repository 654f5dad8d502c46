yosys -import
source flow/settings.tcl
set level $::env(LEVEL)
set out build/$level
file mkdir $out/reports

# libraries
set libs [concat [cell_libs slow $base_vt] [sram_libs]]
foreach lib $libs {
  read_liberty -lib $lib
}
set seq_lib [lsearch -inline -glob $libs *SEQ_*]
set dont_use_args [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]

# sources
set slang_args [list --top $level -D SYNTHESIS]
if {$level ni $partitions} {
  foreach partition $partitions {
    lappend slang_args --blackboxed-module $partition
  }
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)
hierarchy -check -top $level

# partitions are hardened with their defaults, so drop the parameters that the frontend copies onto their instances
if {$level ni $partitions} {
  foreach partition $partitions {
    set dump [tee -q -s result.string dump t:$partition]
    foreach {match name} [regexp -all -inline -line {^\s*parameter \\(\S+)} $dump] {
      setparam -unset $name t:$partition
    }
  }
}

# generic, with fast carry chains and no full-adder cells, so that ABC maps the adders for delay
synth -top $level -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt_clean -purge

# keep register names for equivalence
splitnets
yosys rename -wire t:*DFF*

# flops
dfflibmap -liberty $seq_lib {*}$dont_use_args
opt

# logic, mapped for delay
set constr [open $out/abc.constr w]
puts $constr "set_driving_cell [lindex $synth_buffer 0]"
puts $constr "set_load 3.9"
close $constr
abc -D $clock_period {*}[concat {*}[lmap lib $libs { list -liberty $lib }]] {*}$dont_use_args -constr $out/abc.constr
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$synth_buffer

# netlist
tee -o $out/reports/1_synth_check.txt check -assert -mapped
tee -o $out/reports/1_synth_stat.txt stat {*}[concat {*}[lmap lib $libs { list -liberty $lib }]]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
