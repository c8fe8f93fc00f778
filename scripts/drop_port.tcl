# ---------------------------------------------------------------------------
# drop_port.tcl : copy of a netlist with one output port made a wire
# ---------------------------------------------------------------------------

# tclsh scripts/drop_port.tcl PORT INPUT OUTPUT

lassign $argv port input output

set channel [open $input]
set text [read $channel]
close $channel

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body   [string range $text [expr {$header_end + 1}] end]

set count 0
incr count [regsub "\\s*,\\s*$port\\s*\\)" $header ")" header]
incr count [regsub "\\m$port\\s*,\\s*" $header "" header]
incr count [regsub "output\\s+(\\\[\[^\]\]+\\\]\\s*)?$port\\s*;" $body "wire \\1$port;" body]
if {$count != 2} {
    puts stderr "drop_port.tcl: port $port not found once in the header and once as an output"
    exit 1
}

set channel [open $output w]
puts -nonewline $channel "$header$body"
close $channel
