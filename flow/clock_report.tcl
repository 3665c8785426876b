# Latency and skew of each clock at its registers, in every scene. A hardened
# block's registers count with the tree inside it, as its view gives it.
proc report_clock_tree {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_clock.rpt w]
  foreach scene [get_scenes] {
    puts $report "scene [get_name $scene]"
    with_output_to_variable latency {
      report_clock_latency -scenes $scene -include_internal_latency -digits 1
    }
    with_output_to_variable setup {
      report_clock_skew -scenes $scene -include_internal_latency -digits 1
    }
    with_output_to_variable hold {
      report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1
    }
    puts $report "$latency\n$setup\n$hold"
  }
  close $report
}

proc report_modes {stage} {
  set report [open $::env(REPORTS_DIR)/${stage}_modes.rpt w]
  foreach scene [get_scenes] {
    set name [get_name $scene]
    set figures {}
    foreach value [list [sta::worst_slack_scene $scene max] [sta::total_negative_slack_scene_cmd $scene max] \
                     [sta::worst_slack_scene $scene min] [sta::total_negative_slack_scene_cmd $scene min]] {
      lappend figures [expr {$value * 1e12}]
    }
    set line [format "%s %-14s setup %8.1f tns %10.1f hold %8.1f tns %10.1f" $stage $name {*}$figures]
    puts $line
    puts $report $line
  }
  foreach scene [get_scenes] {
    with_output_to_variable setup {
      report_checks -path_delay max -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end
    }
    with_output_to_variable hold {
      report_checks -path_delay min -scenes $scene -group_path_count 5 -endpoint_path_count 1 -format end
    }
    puts $report "scene [get_name $scene]\n$setup\n$hold"
  }
  with_output_to_variable paths { report_checks -path_delay max -group_path_count 3 -fields {fanout cap slew} -digits 1 }
  with_output_to_variable limits { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  puts $report "$paths\n$limits"
  close $report
}
