set summary [open $reports/${stage}_timing.txt w]
puts $summary [format "%-10s %-6s %10s %10s %10s" group corner wns_ns tns_ns violators]
foreach {check corner} {max slow min fast} {
    foreach group {clk_core clk_mac clk_reg} {
        set paths [find_timing_paths -path_group $group -path_delay $check -corner $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
        set tns 0.0
        foreach path $paths {
            set tns [expr {$tns + [get_property $path slack]}]
        }
        set worst [find_timing_paths -path_group $group -path_delay $check -corner $corner]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        puts $summary [format "%-10s %-6s %10s %10.3f %10d" "$group/$check" $corner \
            [expr {$wns eq "none" ? $wns : [format %.3f $wns]}] $tns [llength $paths]]
    }
}
close $summary
puts [exec cat $reports/${stage}_timing.txt]

# Slack of each endpoint within 1.5 ns (setup, slow corner) or 0.5 ns (hold,
# fast corner) of failing, for scripts/margin_fit.py, which compares a
# stage's estimate with the extracted block endpoint by endpoint.
set endpoints [open $reports/${stage}_endpoints.txt w]
foreach {check corner limit} {max slow 1.5 min fast 0.5} {
    foreach group {clk_core clk_mac clk_reg} {
        foreach path [find_timing_paths -path_group $group -path_delay $check -corner $corner \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max $limit] {
            puts $endpoints [format "%s %s %s %.4f" $check $corner \
                [get_full_name [get_property $path endpoint]] [get_property $path slack]]
        }
    }
}
close $endpoints
report_checks -path_delay max -corner slow -group_path_count 3 -format full_clock_expanded > $reports/${stage}_setup.txt
report_checks -path_delay min -corner fast -group_path_count 3 > $reports/${stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.txt
check_setup -verbose > $reports/${stage}_check_setup.txt
report_design_area
