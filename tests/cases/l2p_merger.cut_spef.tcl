# Deliberately bad parasitics: every tenth net of the merger's SPEF is
# dropped, so those nets reach the flat run without wires.
set input [open $::env(SPEF)]
set output [open $::env(BAD_SPEF) w]
set nets 0
set dropped 0
set keep 1
while {[gets $input line] >= 0} {
  if {[string match "\*D_NET *" $line]} {
    set keep [expr {[incr nets] % 10 != 0}]
    incr dropped [expr {!$keep}]
  }
  if {$keep} {
    puts $output $line
  }
  if {[string match "\*END*" $line]} {
    set keep 1
  }
}
close $input
close $output
puts "Dropped $dropped of $nets nets"
