# Router marker count

# Count the router's markers in its report. An empty report means none; text that holds no marker, or no
# report at all, fails.
proc count_markers {file} {
    if {![file exists $file]} {
        error "no marker report $file"
    }
    set handle [open $file]
    set text [string trim [read $handle]]
    close $handle
    if {$text eq ""} {
        return 0
    }
    set markers [regexp -all -line {^\s*violation type:} $text]
    if {$markers == 0} {
        error "no marker read from the non-empty report $file"
    }
    return $markers
}
