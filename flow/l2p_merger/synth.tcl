# Merger synthesis

yosys -import
source flow/lib/libraries.tcl

set top l2p_merger
set out $::env(OUT_DIR)

# read cells and macros as black boxes
read_liberty -lib -overwrite {*}[synthesis_libraries]
read_liberty -lib -overwrite [macro_liberty fakeram_256x128]

# elaborate the partition
read_slang --top $top {*}$::env(RTL_FILES)
hierarchy -check -top $top
tee -o $out/synth_hierarchy.txt stat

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
tee -o $out/synth_stat.txt stat {*}[liberty_args] -liberty [macro_liberty fakeram_256x128]
write_verilog -noattr -noexpr -nohex -nodec $out/1_synth.v
