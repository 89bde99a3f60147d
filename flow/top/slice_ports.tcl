# one corner a session, on the slice's own extracted parasitics
set corner $::env(VIEW_CORNER)
set corners [list $corner]
set ::clock_tree_built 1
source flow/slice/load.tcl
read_spef $::env(SLICE_SPEF)
read_sdc $::env(SLICE_SDC)

# Spine delays count from the mean register arrival behind the clock pin,
# media delays from the clock pin itself.
set channel [open $::env(SLICE_PORTS_OUT) w]
foreach clock {core_clk media_clk} {
  puts $channel [format "mean %s %.1f" $clock [mean_clock_arrival $clock]]
}
set reference(core_clk) [mean_clock_arrival core_clk]
set reference(media_clk) 0.0

# The slice's worst path of each group: its slack, and what it takes at the
# pin from its reference, which is the latest and earliest arrival that an
# input accepts, or the latest and earliest time at which an output leaves.
foreach {clock groups} {
  core_clk {req_valid req_opcode req_last req_tag req_addr req_data cpl_grant}
  media_clk {media_in_data media_in_valid media_out_ready}
} {
  foreach group $groups {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -from [get_ports -quiet "$group $group\[*\]"] -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set point [lindex [get_property $end points] 0]
      puts $channel [format "port %s %s %.1f %.1f" $group $delay [get_property $end slack] \
        [expr {[get_property $point required] - $reference($clock)}]]
    }
  }
}
foreach {clock groups} {
  core_clk {req_credit cpl_req cpl_valid cpl_data cpl_tag cpl_status cpl_last}
  media_clk {media_out_valid media_out_data}
} {
  foreach group $groups {
    foreach delay {max min} {
      set end [lindex [find_timing_paths -to [get_ports -quiet "$group $group\[*\]"] -path_delay $delay -group_path_count 1 -sort_by_slack] 0]
      set point [lindex [get_property $end points] end]
      puts $channel [format "port %s %s %.1f %.1f" $group $delay [get_property $end slack] \
        [expr {[get_property $point arrival] - $reference($clock)}]]
    }
  }
}
close $channel
