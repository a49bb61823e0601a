# Copies the top's mission constraints with 0.6 ns less minimum delay at the sample ports than the
# specification's 1 ns.
lassign $argv source_file target_file
set handle [open $source_file]
set text [read $handle]
close $handle
set pattern {(set_input_delay \{\*\}\$fe_clock -min )1\.0 }
if {[regsub -all $pattern $text {\10.4 } text] != 1} {
  puts stderr "no sample port minimum delay of 1.0 ns in $source_file"
  exit 1
}
set handle [open $target_file w]
puts -nonewline $handle $text
close $handle
