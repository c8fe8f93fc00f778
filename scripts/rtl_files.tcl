# ---------------------------------------------------------------------------
# rtl_files.tcl : the RTL file list that synthesis reads
# ---------------------------------------------------------------------------

# tclsh scripts/rtl_files.tcl SOURCE OUTPUT
# SOURCE is a file list (one path a line, # comments) or design.json. The
# output holds one path a line and is rewritten only when it changes.

lassign $argv source output

if {[file extension $source] eq ".json"} {
    package require json
    set channel [open $source]
    set design [json::json2dict [read $channel]]
    close $channel
    set files [dict get $design files]
    set base .
} else {
    set channel [open $source]
    set files {}
    foreach line [split [read $channel] \n] {
        set line [string trim [regsub {(#|//).*} $line {}]]
        if {$line eq "" || [string match +* $line] || [string match -* $line]} continue
        lappend files $line
    }
    close $channel
    set base [file dirname $source]
}

# Paths count from the project root, or else from the list's own folder.
set resolved {}
foreach file $files {
    if {[file pathtype $file] eq "relative" && ![file exists $file]} {
        set file [file join $base $file]
    }
    if {![file isfile $file]} {
        puts stderr "rtl_files.tcl: $file is missing"
        exit 1
    }
    lappend resolved $file
}
if {![llength $resolved]} {
    puts stderr "rtl_files.tcl: $source lists no file"
    exit 1
}

set text "[join $resolved \n]\n"
if {[file exists $output]} {
    set channel [open $output]
    set old [read $channel]
    close $channel
    if {$old eq $text} {
        exit 0
    }
}
file mkdir [file dirname $output]
set channel [open $output w]
puts -nonewline $channel $text
close $channel
