# Top synthesis

yosys -import
source flow/lib/libraries.tcl

set top l2p_top
set out $::env(OUT_DIR)

# read cells and the partitions' SRAMs as black boxes
read_liberty -lib -overwrite {*}[synthesis_libraries]
read_liberty -lib -overwrite [macro_liberty fakeram7_64x256]
read_liberty -lib -overwrite [macro_liberty fakeram_256x128]

# The partitions are hardened on their own, so only their ports are used.
read_slang --top $top --blackboxed-module l2p_bank --blackboxed-module l2p_merger {*}$::env(RTL_FILES)
hierarchy -check -top $top
tee -o $out/synth_hierarchy.txt stat

# Drop the parameters of the partition instances, which the netlist readers
# of OpenROAD do not take. The top uses every partition at its defaults.
tee -q -o $out/partition_cells.txt dump t:l2p_bank t:l2p_merger
set channel [open $out/partition_cells.txt]
set parameters [dict create]
foreach {line name} [regexp -all -inline -line {^\s*parameter \\(\S+) } [read $channel]] {
  dict set parameters $name 1
}
close $channel
foreach name [dict keys $parameters] {
  setparam -unset $name t:l2p_bank t:l2p_merger
}

# flatten and optimise
synth -top $top -flatten -noabc -run :fine
synth -top $top -flatten -noabc -run fine:check
opt_clean -purge

# name every flop after its register
splitnets
yosys rename -wire {t:$_*DFF*}

# map flops, then logic
dfflibmap -liberty [flop_liberty] {*}[dont_use_args]
opt
setundef -zero
abc -D $::env(CLOCK_PS) -script [abc_script] -constr [abc_constraints $out] \
  {*}[liberty_args] {*}[dont_use_args]
splitnets
opt_clean -purge

# tie constants and buffer feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
insbuf -buf BUFx2_ASAP7_75t_R A Y

# check and write
tee -o $out/synth_check.txt check -assert -mapped
tee -o $out/synth_stat.txt stat {*}[liberty_args]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
