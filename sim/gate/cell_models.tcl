# Cell models from Liberty

yosys -import
source flow/lib/libraries.tcl
set out $::env(OUT)
file mkdir $out

# read every flavour's functions
set libraries [standard_liberty SS {R L SL}]
foreach file $libraries {
  if {![file exists $file]} {
    puts "cell_models: FAIL missing $file"
    exit 1
  }
  read_liberty -ignore_miss_func $file
}
write_verilog -noattr $out/cells.v
puts "cell_models: [llength $libraries] Liberty files in $out/cells.v"

# Give every clock gate the model that read_liberty leaves out. The
# latch opens while the clock is low, as in the cell.
set gates {}
foreach file $libraries {
  if {[string match *SEQ* $file]} {
    set channel [open $file]
    set text [read $channel]
    close $channel
    lappend gates {*}[regexp -all -inline {cell \((ICG[A-Za-z0-9_]+)\)} $text]
  }
}
set channel [open $out/clock_gates.v w]
puts $channel "// Clock gate models, written by sim/gate/cell_models.tcl"
puts $channel "// verilator lint_off LATCH"
puts $channel "// verilator lint_off COMBDLY"
set count 0
foreach {match name} $gates {
  puts $channel "module $name (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA;
  input SE;
  input CLK;
  reg open_latch;
  always @(CLK or ENA or SE)
    if (!CLK)
      open_latch = ENA | SE;
  assign GCLK = CLK & open_latch;
endmodule"
  incr count
}
close $channel
if {$count == 0} {
  puts "cell_models: FAIL no clock gate cell in the Liberty"
  exit 1
}
puts "cell_models: $count clock gate models in $out/clock_gates.v"
