# Stage timing summary

# Find the worst and total negative slack of one corner and side
proc top_corner_slack {corner side} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0] {
        set slack [get_property $path slack]
        set total [expr {$total + $slack}]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    if {$worst eq ""} {
        set paths [find_timing_paths -path_delay $side -corner $corner -slack_max 1e30]
        if {![llength $paths]} { error "stage_report: no $side path at $corner" }
        set worst [get_property [lindex $paths 0] slack]
    }
    return [list $worst $total]
}

# Print setup at the slow corner, hold at the fast one, and the area
proc top_stage_summary {stage} {
    lassign [top_corner_slack slow max] worst total
    puts [format "top %s: setup at slow WNS %.1f ps, TNS %.1f ps" $stage $worst $total]
    lassign [top_corner_slack fast min] worst total
    puts [format "top %s: hold at fast WNS %.1f ps, TNS %.1f ps" $stage $worst $total]
    report_design_area
}
