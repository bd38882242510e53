lassign $argv top port source target
set file [open $source]
set text [read $file]
close $file

# port list of the top module
set header_pattern "module\\s+[string map {\\ \\\\} $top]\\s*\\((\[^;\]*)\\);"
if {![regexp -indices $header_pattern $text -> list_range]} {
  puts stderr "error: no module $top in $source"
  exit 1
}
set ports [string range $text {*}$list_range]
set kept [lmap name [split $ports ,] {
  if {[string trim $name] eq $port} continue
  set name
}]
if {[llength $kept] == [llength [split $ports ,]]} {
  puts stderr "error: $top has no port $port"
  exit 1
}
set text [string replace $text {*}$list_range [join $kept ,]]

# the port becomes an inner wire
set declaration "output(\\s+\\\[\[^\]\]+\\\])?\\s+$port\\s*;"
if {[regsub $declaration $text "wire\\1 $port;" text] != 1} {
  puts stderr "error: no single output declaration of $port"
  exit 1
}

set file [open $target w]
puts -nonewline $file $text
close $file
