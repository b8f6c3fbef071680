# ============================================================================
# bad_abstract.tcl : abstract with two pins swapped and one moved west
# ============================================================================

# Sourced by scripts/handoff_check.tcl before it reads the abstract. The
# check reads a damaged copy instead: ord_data[0] and ord_data[1] trade
# places, and res_valid moves from the east edge to the west edge.
set file [open $lef_file]
set text [read $file]
close $file

proc pin_rect {text name} {
  set pattern "PIN [string map {[ \\[ ] \\]} $name]\n.*?(RECT \[^;\]*;)"
  regexp $pattern $text -> rect
  return $rect
}

set first  [pin_rect $text {ord_data[0]}]
set second [pin_rect $text {ord_data[1]}]
set east   [pin_rect $text res_valid]
lassign $east - - low_y - high_y
set west "RECT 0.000 $low_y 0.240 $high_y ;"

set text [string map [list $first @first@ $second @second@] $text]
set text [string map [list @first@ $second @second@ $first $east $west] $text]

set lef_file $::env(TMPDIR)/fba_slice_bad_[pid].lef
set file [open $lef_file w]
puts -nonewline $file $text
close $file
