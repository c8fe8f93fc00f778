# ---------------------------------------------------------------------------
# stage.tcl : run a flow stage when the content of its inputs changed
# ---------------------------------------------------------------------------

# tclsh scripts/stage.tcl NAME -s STAMP -l LOG -o OUTPUT.. -i INPUT.. -c COMMAND
# An input written @FILE stands for the files listed in FILE, one a line.

set name [lindex $argv 0]
set outputs {}
set inputs  {}
set key ""
foreach word [lrange $argv 1 end] {
    if {$key eq "-c"} {
        lappend command $word
        continue
    }
    switch -- $word {
        -s - -l - -o - -i - -c {
            set key $word
            set command {}
            continue
        }
    }
    switch -- $key {
        -s { set stamp $word }
        -l { set log $word }
        -o { lappend outputs $word }
        -i {
            if {[string index $word 0] eq "@"} {
                set list_file [open [string range $word 1 end]]
                foreach line [split [read $list_file] \n] {
                    if {[string trim $line] ne ""} {
                        lappend inputs [string trim $line]
                    }
                }
                close $list_file
            }
            lappend inputs [string trimleft $word @]
        }
        default { error "stage.tcl: $word outside an option" }
    }
}

# ===========================================================================
# Digest of the inputs and the command
# ===========================================================================

foreach input $inputs {
    if {![file isfile $input]} {
        puts stderr "$name: input $input is missing"
        exit 1
    }
}
set sums [exec sha256sum {*}$inputs]
set digest [lindex [exec sha256sum << "$sums\n[join $command " "]"] 0]

set current 1
foreach output $outputs {
    if {![file exists $output]} {
        set current 0
    }
}
if {$current && [file exists $stamp]} {
    set channel [open $stamp]
    set previous [string trim [read $channel]]
    close $channel
    if {$previous eq $digest} {
        puts "$name: inputs unchanged, kept"
        exit 0
    }
}

# ===========================================================================
# Run
# ===========================================================================

file delete $stamp
file mkdir [file dirname $log]
puts "$name: running, log in $log"
set start [clock milliseconds]
set status [catch {exec sh -c [join $command " "] > $log 2>@1} message]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$status} {
    set channel [open $log]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    puts [join [lrange $lines end-25 end] \n]
    puts stderr "$name: failed after $seconds s"
    exit 1
}
foreach output $outputs {
    if {![file exists $output]} {
        puts stderr "$name: $output was not written"
        exit 1
    }
}

set channel [open $stamp w]
puts $channel $digest
close $channel
set channel [open [file dirname $stamp]/runtimes.txt a]
puts $channel [format "%-14s %8.1f s" $name $seconds]
close $channel
puts "$name: done in $seconds s"
