set start [clock seconds]

# the slow and fast corners, so that the mean clock arrival picks one register near the mean at both
source [file join [file dirname [info script]] views_load.tcl]
foreach name $corners {
  read_spef -corner $name $::env(VIEWS_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(VIEWS_MODE_SDC)

set written $::env(VIEWS_OUT_SDC).written
write_sdc -no_timestamp $written
set stream [open $written]
set text [read $stream]
close $stream
set stream [open $::env(VIEWS_OUT_SDC) w]
puts $stream "# written by flow/scripts/views_mode_sdc.tcl from $::env(VIEWS_MODE_SDC) on the final database"
puts -nonewline $stream $text
close $stream
file delete $written
puts "$::env(VIEWS_OUT_SDC) written in [expr {[clock seconds] - $start}] s"
