# Deliberately bad bank: every second RVT or LVT cell is swapped for its
# SLVT twin, which puts the bank far above the SLVT limit.
read_db $::env(DB)
set db [ord::get_db]
set index 0
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^(.*)_ASAP7_75t_(R|L)$} [[$inst getMaster] getName] -> base vt]} {
    continue
  }
  set twin [$db findMaster ${base}_ASAP7_75t_SL]
  if {$twin ne "NULL" && [incr index] % 2 == 0} {
    $inst swapMaster $twin
    incr swapped
  }
}
puts "Swapped $swapped cells for their SLVT twins"
write_db $::env(BAD_DB)
