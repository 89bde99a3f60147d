# laypnr's own reports, called by the flow's report script
proc after_report {} {
  report_failing_paths -format tsv -slack_max 0 -max_count 40
}

# the slice's abstract for the top: drawn shapes within 2 um of the edges,
# each layer closed further in
proc write_edge_abstract {path} {
  write_abstract_lef -bloat_factor 0 -edge_detail 2 $path
}
