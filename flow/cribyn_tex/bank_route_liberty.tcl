# The bank's views under the name tex_bank_route (see bank_route_abstract.tcl),
# one for each corner of the session, read once a session: a swap between two
# cells without the same Liberty arcs stops the timing engine.
if {[info exists ::bank_route_liberty_read]} {
  return
}
proc bank_route_liberty_copy {view corner_tag} {
  set channel [open $view r]
  set text [read $channel]
  close $channel
  set name [file rootname [file tail $view]]
  set count [regsub "library \\($name\\)" $text "library (${name}_route)" text]
  incr count [regsub {cell \("tex_bank"\)} $text {cell ("tex_bank_route")} text]
  if {$count != 2} {
    utl::error FLW 964 "bank_route_liberty: $view does not name library $name and cell tex_bank once each"
  }
  set copy $::env(OBJECTS_DIR)/tex_bank_route_$corner_tag.lib
  set channel [open $copy w]
  puts -nonewline $channel $text
  close $channel
  return $copy
}
proc bank_route_liberty_view {files} {
  set view ""
  foreach file $files {
    if {[string match tex_bank_*.lib [file tail $file]]} {
      set view $file
    }
  }
  if {$view eq ""} {
    utl::error FLW 963 "bank_route_liberty: no bank view among $files"
  }
  return $view
}
if {[info exists ::env(CORNERS)] && $::env(CORNERS) ne ""} {
  foreach corner $::env(CORNERS) {
    set view [bank_route_liberty_view $::env([string toupper $corner]_LIB_FILES)]
    read_liberty -corner $corner [bank_route_liberty_copy $view $corner]
  }
} else {
  set view [bank_route_liberty_view $::env(ADDITIONAL_LIBS)]
  read_liberty [bank_route_liberty_copy $view single]
}
set ::bank_route_liberty_read 1
