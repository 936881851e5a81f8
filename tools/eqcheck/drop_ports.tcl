# ARGUMENTS
lassign $argv source target top
set ports [lrange $argv 3 end]

set file [open $source]
set text [read $file]
close $file

# Port list of the top module's header
if {![regexp -indices -- "module\\s+$top\\s*\\(" $text found]} {
    error "no module $top in $source"
}
set header_start [lindex $found 0]
set header_end [string first ";" $text $header_start]
set header [string range $text $header_start $header_end]
foreach port $ports {
    set before $header
    regsub -- "(\[(,\]\\s*)$port\\s*," $header {\1} header
    if {$header eq $before} {
        regsub -- ",\\s*$port\\s*\\)" $header ")" header
    }
    if {$header eq $before} {
        error "port $port is not in the header of $top"
    }
}

# Declarations
set body [string range $text $header_end+1 end]
foreach port $ports {
    set count [regsub -line -- "^(\\s*)output(\\s+(?:wire\\s+)?(?:\\\[\[^\]\]*\\\]\\s*)?)$port\\s*;" $body "\\1wire\\2$port;" body]
    if {$count != 1} {
        error "found $count output declarations of $port in $source"
    }
}

set file [open $target w]
puts -nonewline $file [string range $text 0 $header_start-1]$header$body
close $file
