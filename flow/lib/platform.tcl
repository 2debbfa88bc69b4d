# Platform loading

source flow/lib/libraries.tcl

# read the LEFs and the slow and fast Liberty, macros included
proc load_platform {macros} {
  global platform_dir
  source $platform_dir/liberty_suppressions.tcl

  # The fast SIMPLE RVT view is a later release whose XOR and XNOR arcs
  # do not pair with the slow view's. Both are read as shipped.
  suppress_message STA 1111

  foreach file [platform_lefs] {
    read_lef $file
  }
  foreach master $macros {
    read_lef [macro_lef $master]
  }

  # The SRAMs have only a typical view, so both corners read it, and
  # the second read of a library is expected.
  suppress_message STA 1140
  define_corners slow fast
  foreach corner {slow fast} code {SS FF} {
    foreach file [standard_liberty $code] {
      read_liberty -corner $corner $file
    }
    foreach master $macros {
      read_liberty -corner $corner [macro_liberty $master]
    }
  }
}

# set the wire models and the routing layers of a partition
proc load_parasitics_model {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_routing_layers -signal M2-M5 -clock M4-M5
}

# keep every step away from the cells that the flow or the RTL places
proc set_flow_dont_use {} {
  global dont_use_cells
  set_dont_use $dont_use_cells
}
