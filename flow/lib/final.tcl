# Final stage procedures

# Extract with the platform's rules and read the SPEF back for each
# corner. ASAP7 has one set of rules, so both corners read the same
# file, and read_spef for each corner keeps the fast corner's hold right.
proc extract_corners {spef} {
  global platform_dir
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  puts "Parasitics extracted to $spef and read at both corners"
}

# write setup paths at the slow corner, hold paths at the fast one, the
# electrical checks and the skew
proc report_final_corners {dir} {
  report_checks -path_delay max -scenes slow -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/6_final_setup_slow.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 1 > $dir/6_final_hold_fast.txt
  sta::redirect_file_begin $dir/6_final_skew.txt
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  sta::redirect_file_end
  puts "Final corner reports written to $dir"
}
