# A reStructuredText simple table from a header and rows, as a list of lines
proc rst_table {header rows} {
  set widths {}
  foreach cell $header { lappend widths [string length $cell] }
  foreach row $rows {
    set i 0
    foreach cell $row {
      lset widths $i [expr {max([lindex $widths $i], [string length $cell])}]
      incr i
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  set lines [list $rule]
  foreach row [concat [list $header] $rows] {
    set cells {}
    foreach cell $row width $widths { lappend cells [format %-*s $width $cell] }
    lappend lines [string trimright [join $cells "  "]]
    if {[llength $lines] == 2} { lappend lines $rule }
  }
  lappend lines $rule
  return $lines
}
