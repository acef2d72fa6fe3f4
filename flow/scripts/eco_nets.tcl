# A net's signature lists its pins with each cell's master, location and orientation. Nets whose
# signature differs from the routed database's are the ones a change order touched.
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]:[[$inst getMaster] getName]:[join [$inst getLocation] ,]:[$inst getOrient]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "[$bterm getName]"
  }
  return [join [lsort $pins] " "]
}

proc write_net_signatures {path} {
  set file [open $path w]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    puts $file "[$net getName]\t[net_signature $net]"
  }
  close $file
}

proc changed_nets {path} {
  set before [dict create]
  set file [open $path r]
  while {[gets $file line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 2} {
      close $file
      error "eco: unreadable line in $path: $line"
    }
    dict set before {*}$fields
  }
  close $file
  if {[dict size $before] == 0} { error "eco: no nets in $path" }
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {![dict exists $before $name] || [dict get $before $name] ne [net_signature $net]} {
      lappend changed $net
    }
  }
  return $changed
}
