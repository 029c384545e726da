# Marker reader on missing, garbled, empty and full reports

source $::env(HOLD_TRIAL_DIR)/markers.tcl
set cases [file dirname [info script]]
set failures 0

# Each case gives a report and what the reader must do with it: a count, or an error.
foreach {report expected} [list \
        $cases/no_such_report.rpt error \
        $cases/garbled_drc.rpt error \
        $cases/empty_drc.rpt 0 \
        $::env(MARKER_REPORT) $::env(MARKER_COUNT)] {
    if {[catch {count_markers $report} result]} {
        set result error
    }
    if {$result ne $expected} {
        puts "markers: FAIL [file tail $report] read as $result, expected $expected"
        incr failures
    } else {
        puts "markers: [file tail $report] read as $result"
    }
}
if {$failures} {
    exit 1
}
