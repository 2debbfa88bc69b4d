# Platform views

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set liberty_dir $platform_dir/lib/NLDM

# Vt flavours in order of preference, RVT giving flops, taps and ties
set vt_flavours {R L SL}
if {[info exists ::env(VT_FLAVOURS)]} {
  set vt_flavours $::env(VT_FLAVOURS)
}

# Cells no step may use. DFFHQx4 has no scan twin, and the scan flops
# and clock gates are placed by the flow or the RTL, never by mapping.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# return the standard-cell Liberty of one corner (SS, TT or FF)
proc standard_liberty {corner {flavours {}}} {
  global liberty_dir vt_flavours
  if {$flavours eq ""} {
    set flavours $vt_flavours
  }
  set files {}
  foreach vt $flavours {
    foreach group {AO INVBUF OA SIMPLE} release {211120 220122 211120 211120} {
      lappend files $liberty_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release.lib.gz
    }
    lappend files $liberty_dir/asap7sc7p5t_SEQ_${vt}VT_${corner}_nldm_220123.lib
  }
  return $files
}

# return the Liberty of a fakeram macro (typical view only)
proc macro_liberty {master} {
  global liberty_dir
  return $liberty_dir/$master.lib
}

# return the LEF of a fakeram macro
proc macro_lef {master} {
  global platform_dir
  return $platform_dir/lef/$master.lef
}

# return the technology LEF and the cell LEFs
proc platform_lefs {} {
  global platform_dir vt_flavours
  set files [list $platform_dir/lef/asap7_tech_1x_201209.lef]
  foreach vt $vt_flavours {
    lappend files $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  return $files
}

# Yosys arguments
proc synthesis_libraries {} {
  return [standard_liberty SS]
}

proc liberty_args {} {
  set args {}
  foreach file [synthesis_libraries] {
    lappend args -liberty $file
  }
  return $args
}

proc flop_liberty {} {
  global liberty_dir
  return $liberty_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
}

proc dont_use_args {} {
  global dont_use_cells
  set args {}
  foreach cell $dont_use_cells {
    lappend args -dont_use $cell
  }
  return $args
}

proc abc_script {} {
  return $::env(FLOW_HOME)/scripts/abc_speed.script
}

# write the driver and load that ABC maps against
proc abc_constraints {dir} {
  set file $dir/abc.constr
  set channel [open $file w]
  puts $channel "set_driving_cell BUFx2_ASAP7_75t_R"
  puts $channel "set_load 3.898"
  close $channel
  return $file
}
