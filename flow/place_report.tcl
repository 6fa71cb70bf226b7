# Slack after each placement step, setup and hold at both corners
estimate_parasitics -placement
report_checks -path_delay max -corner slow -format end -group_path_count 3 -digits 3
foreach corner {slow fast} {
  foreach delay {max min} {
    puts "Worst slack by group, $delay at $corner"
    report_checks -path_delay $delay -corner $corner -format slack_only -digits 3
  }
}
