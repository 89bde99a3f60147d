# laypnr's own reports, called by the flow's report script
proc after_report {} {
  report_failing_paths -format tsv -slack_max 0 -max_count 40
}
