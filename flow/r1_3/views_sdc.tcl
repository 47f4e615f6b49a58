# ----------------------------------------------------------------------------
# views_sdc.tcl : grade constraints named in the written view
# ----------------------------------------------------------------------------
set input [open $sdc r]
set text [read $input]
close $input
set output [open $sdc w]
puts -nonewline $output [string map [list "from constraints/func.sdc" "from $grade_sdc"] $text]
close $output
