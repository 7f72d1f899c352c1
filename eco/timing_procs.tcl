# Timing queries of the ECO

# Extract both corners with the kit's rules and time with the result
proc extract_corners {folder stem} {
  foreach {corner rules name} {slow max ss_100C_1v60 fast min ff_n40C_1v95} {
    set spef $folder/${stem}_$name.spef
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.$rules.calibre
    write_spef $spef
    read_spef -corner $corner $spef
  }
}

# Return the worst slack of a check at a corner
proc worst_slack {corner side} {
  set slack ""
  foreach path [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1] {
    set value [get_property $path slack]
    if {$slack eq "" || $value < $slack} {
      set slack $value
    }
  }
  return $slack
}

# Return the hold endpoints under a slack at a corner, worst first
proc hold_ends {corner limit} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max $limit -sort_by_slack] {
    set launch [get_property $path startpoint_clock]
    set capture [get_property $path endpoint_clock]
    lappend ends [list [get_full_name [get_property $path endpoint]] [get_property $path slack] \
                    [get_full_name [get_property $path startpoint]] \
                    [expr {$launch eq "NULL" ? "" : [get_name $launch]}] \
                    [expr {$capture eq "NULL" ? "" : [get_name $capture]}]]
  }
  return $ends
}

# Name the class of a hold endpoint
proc hold_class {end} {
  lassign $end pin slack start launch capture
  if {[string match u_bank_*.captured_word* $pin]} {
    return "SRAM read-data capture"
  }
  if {[string match */SCD $pin]} {
    return "scan hop"
  }
  if {[get_ports -quiet $start] ne "" || [get_ports -quiet $pin] ne ""} {
    return "port"
  }
  if {[regexp {/(RESET_B|SET_B)$} $pin]} {
    return "reset removal"
  }
  return "$launch to $capture"
}

# Return the pins whose slack on a design rule is under a share of the limit
proc rule_pins {check corner share} {
  set pins {}
  with_output_to_variable text {report_check_types -$check -scenes $corner -max_count 100000 -digits 4}
  foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)} $line -> pin limit value slack]
        && $slack < $share * $limit} {
      lappend pins [list $pin $value $limit]
    }
  }
  return $pins
}
