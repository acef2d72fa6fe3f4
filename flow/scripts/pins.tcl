proc ports {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

proc macro_box {pattern} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [string map {\\/ /} [$inst getName]]]} {
      set box [$inst getBBox]
      return [lmap edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $edge}]
    }
  }
  utl::error FLW 930 "no macro matches $pattern"
}

# llr pins enter between the two ring memories, dout and status leave between the check stores
set west_gap [list [lindex [macro_box u_llr_ram_1/u_macro] 3] [lindex [macro_box u_llr_ram_0/u_macro] 1]]
set east_gap [list [lindex [macro_box u_check_ram_1/u_macro] 3] [lindex [macro_box u_check_ram_0/u_macro] 1]]
set_io_pin_constraint -region left:[join $west_gap -] -pin_names [ports llr_*]
set_io_pin_constraint -region right:[join $east_gap -] -pin_names [ports dout_* status_*]

# south and north pins stay in the centre channel between the bank columns
set channel [list [lindex [macro_box u_post_ram_0/u_macro] 2] [lindex [macro_box u_post_ram_3/u_macro] 0]]
set_io_pin_constraint -region bottom:[join $channel -] -pin_names [ports ahb_* fabric_clk fabric_rst_n]
set_io_pin_constraint -region top:[join $channel -] -pin_names [ports core_clk core_rst_n scan_* test_mode]
