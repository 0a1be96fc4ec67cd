# Slack at both corners

# Callers name the report by ::slack_stage
set path $::env(REPORTS_DIR)/${::slack_stage}_slack.rpt
set summary [open $path w]
puts $summary [format "%-6s %10s %10s %10s %10s" corner "setup WNS" "setup TNS" "hold WNS" "hold TNS"]
foreach scene {slow fast} {
    set values {}
    foreach side {-max -min} {
        lappend values [worst_slack $side -scene $scene] [total_negative_slack $side -scene $scene]
    }
    puts $summary [format "%-6s %10.1f %10.1f %10.1f %10.1f" $scene {*}$values]
}
close $summary
set channel [open $path]
foreach line [split [string trim [read $channel]] \n] { puts "$::slack_stage slack: $line" }
close $channel
