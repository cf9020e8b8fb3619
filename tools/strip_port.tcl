lassign $argv source port target
set channel [open $source r]
set text [read $channel]
close $channel

set count [regsub -all "(\\n\\s*)output(\\s*\\\[\[0-9\]+:\[0-9\]+\\\])?(\\s+)$port\\s*;" $text "\\1wire\\2\\3$port;" text]
if {$count != 1} { error "strip_port: no single output declaration of $port in $source" }
set count [regsub -all ",\\s*$port\\s*(?=\\))" $text "" text]
incr count [regsub -all ",\\s*$port\\s*(?=,)" $text "" text]
incr count [regsub -all "\\(\\s*$port\\s*,\\s*" $text "(" text]
if {$count != 1} { error "strip_port: $port is not in the port list of $source" }

set channel [open $target w]
puts -nonewline $channel $text
close $channel
