lassign $argv port source target

set file [open $source]
set text [read $file]
close $file

# header list, then the declaration becomes a plain wire
set start [string first "module " $text]
set end [string first ";" $text $start]
set header [string range $text $start $end]
regsub -all "(\[(,\]\\s*)\\\\?$port\\s*,\\s*" $header {\1} header
regsub -all ",\\s*\\\\?$port\\s*\\)" $header ")" header
set text [string replace $text $start $end $header]
if {![regsub -line "^(\\s*)output(\\s+(\\\[\[^\]\]*\\\])?\\s*\\\\?$port\\s*;)" $text {\1wire\2} text]} {
  error "no output $port in $source"
}

set file [open $target w]
puts -nonewline $file $text
close $file
