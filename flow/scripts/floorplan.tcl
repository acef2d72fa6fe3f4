set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_bottom + $core_top) / 2.0}]

set row [lindex [$block getRows] 0]
set site_width [ord::dbu_to_microns [[$row getSite] getWidth]]
set row_height [ord::dbu_to_microns [[$row getSite] getHeight]]

# macros by master and instance name
# The database keeps the flat names escaped (u_post_ram_0\/u_macro), so patterns are matched on
# the plain name.
proc find_macros {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [string map {\\/ /} [$inst getName]]
    if {[[$inst getMaster] getName] eq $master && [string match $pattern $name]} {
      dict set found $name $inst
    }
  }
  if {![dict size $found]} {
    utl::error FLW 901 "no $master instance matches $pattern"
  }
  return [lmap name [lsort -dictionary [dict keys $found]] {dict get $found $name}]
}

# Macros land on the site and row grid of the core, so the rows beside them end cleanly. One that
# reaches the east edge is set flush with it instead.
# The memory pins are 24 nm high on M4, so each macro also moves by whole rows until its pins are
# centred on M4 tracks. Off the tracks the detailed router could not reach the left bank column.
set m4_grid [$block findTrackGrid [$tech findLayer M4]]
lassign [$m4_grid getGridY] m4_first m4_second
set m4_pitch [expr {$m4_second - $m4_first}]

proc pin_centre_offset {master} {
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} continue
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getName] eq "M4"} {
          return [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  return ""
}

proc place_on_grid {inst x y orient} {
  upvar #0 core_left core_left core_right core_right core_bottom core_bottom site_width site_width row_height row_height \
    m4_first m4_first m4_pitch m4_pitch
  set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
  set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
  if {$x + $width > $core_right - $site_width} {
    set x [expr {$core_right - $width}]
  }
  set y [expr {$core_bottom + round(($y - $core_bottom) / $row_height) * $row_height}]
  set pin_offset [pin_centre_offset [$inst getMaster]]
  if {$pin_offset ne ""} {
    set rows_moved ""
    foreach step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8} {
      set centre [expr {[ord::microns_to_dbu [expr {$y + $step * $row_height}]] + $pin_offset}]
      if {($centre - $m4_first) % $m4_pitch == 0} {
        set rows_moved $step
        break
      }
    }
    if {$rows_moved eq ""} {
      utl::error FLW 903 "no row within eight puts the pins of [$inst getName] on the M4 tracks"
    }
    set y [expr {$y + $rows_moved * $row_height}]
  }
  $inst setOrient $orient
  $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
  $inst setPlacementStatus FIRM
  utl::info FLW 902 "[$inst getName] at $x $y $orient"
}

proc width_of {inst} { ord::dbu_to_microns [[$inst getMaster] getWidth] }
proc height_of {inst} { ord::dbu_to_microns [[$inst getMaster] getHeight] }

set llr_rams [find_macros fakeram_256x128 u_llr_ram_*/u_macro]
set check_rams [find_macros fakeram_256x128 u_check_ram_*/u_macro]
set left_banks [find_macros fakeram7_64x256 {u_post_ram_[012]/u_macro}]
set right_banks [find_macros fakeram7_64x256 {u_post_ram_[345]/u_macro}]

# The stacked pairs leave a gap at mid-height for the llr and dout pins.
set pin_gap 20.0
# room at each pin face for the unit logic behind it and its hold buffers
set face_gap 30.0
set bank_gap 28.0

# llr ring: west edge, pins facing east
set ring_height [height_of [lindex $llr_rams 0]]
set ring_width [width_of [lindex $llr_rams 0]]
place_on_grid [lindex $llr_rams 0] $core_left [expr {$core_middle + $pin_gap / 2}] MY
place_on_grid [lindex $llr_rams 1] $core_left [expr {$core_middle - $pin_gap / 2 - $ring_height}] MY

# check stores: east edge, pins facing west
place_on_grid [lindex $check_rams 0] [expr {$core_right - $ring_width}] [expr {$core_middle + $pin_gap / 2}] R0
place_on_grid [lindex $check_rams 1] [expr {$core_right - $ring_width}] [expr {$core_middle - $pin_gap / 2 - $ring_height}] R0

# posterior banks: half 0 left column pins east, half 1 right column pins west
set bank_width [width_of [lindex $left_banks 0]]
set bank_height [height_of [lindex $left_banks 0]]
set left_column [expr {$core_left + $ring_width + $face_gap}]
set right_column [expr {$core_right - $ring_width - $face_gap - $bank_width}]
foreach left $left_banks right $right_banks step {1 0 -1} {
  set y [expr {$core_middle - $bank_height / 2 + $step * ($bank_height + $bank_gap)}]
  place_on_grid $left $left_column $y MY
  place_on_grid $right $right_column $y R0
}

# keep-out for the monitor of the top level
set keepout_size 20.0
set die [$block getDieArea]
set keepout [list [expr {[$die xMax] - [ord::microns_to_dbu $keepout_size]}] [$die yMin] [$die xMax] \
  [expr {[$die yMin] + [ord::microns_to_dbu $keepout_size]}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name {M1 M2 M3 M4 M5 M6 M7} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] {*}$keepout
}
