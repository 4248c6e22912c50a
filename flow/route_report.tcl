# Slack by corner

foreach scene [sta::scenes] {
  puts "corner $scene"
  report_checks -path_delay max -scenes $scene -format end -digits 1
  report_checks -path_delay min -scenes $scene -format end -digits 1
}
report_tns -digits 1
