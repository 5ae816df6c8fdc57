# Pins over the slew limit in the loaded corners, read from OpenSTA's report. A violator line that
# does not parse stops the session, so that no violation goes uncounted.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match {*(VIOLATED)*} $line]} continue
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} [string trim $line] -> pin]} {
      flow_error "slew report line not read: $line"
    }
    lappend pins $pin
  }
  return [lsort -unique $pins]
}
