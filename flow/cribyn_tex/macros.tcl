set block [ord::get_db_block]
set core [$block getCoreArea]
set core_east [expr {[$core xMax] / 1000.0}]
set core_north [expr {[$core yMax] / 1000.0}]
set site_width 0.054
set macro_step 2.16

proc instances_of {master_name count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != $count} {
    utl::error FLW 921 "expected $count $master_name instances, found [llength $found]"
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc size_of {inst} {
  set master [$inst getMaster]
  return [list [expr {[$master getWidth] / 1000.0}] [expr {[$master getHeight] / 1000.0}]]
}

# The banks stand on the site grid in x and on the M4 track grid in y, so that
# their M4 pins line up with the top's tracks. The channels round down to
# those grids, so they never exceed TOP_CHANNEL.
set banks [instances_of tex_bank 4]
lassign [size_of [lindex $banks 0]] bank_width bank_height
set channel $::env(TOP_CHANNEL)
set west_x [expr {round($::env(TOP_WEST_STRIP) / $site_width) * $site_width}]
set south_y [expr {round($::env(TOP_SOUTH_STRIP) / $macro_step) * $macro_step}]
set track_pitch 0.048
set east_x [expr {$west_x + floor(($bank_width + $channel) / $site_width + 1e-6) * $site_width}]
set north_y [expr {$south_y + floor(($bank_height + $channel) / $track_pitch + 1e-6) * $track_pitch}]

set bank_origin [dict create \
  u_bank0 [list $west_x $south_y] \
  u_bank1 [list $east_x $south_y] \
  u_bank2 [list $west_x $north_y] \
  u_bank3 [list $east_x $north_y]]
foreach inst $banks {
  set name [$inst getName]
  if {![dict exists $bank_origin $name]} {
    utl::error FLW 922 "tex_bank instance $name is not one of u_bank0 to u_bank3"
  }
  place_macro -macro_name $name -location [dict get $bank_origin $name] -orientation R0
}
set array_east [expr {$east_x + $bank_width}]

# fill buffer at the north end of the east strip, pins facing west
set fill_ram [instances_of fakeram7_64x256 1]
lassign [size_of $fill_ram] ram_width ram_height
set ram_x [expr {floor(($core_east - $ram_width) / $site_width) * $site_width}]
set ram_y [expr {floor(($core_north - $ram_height) / $macro_step) * $macro_step}]
place_macro -macro_name [$fill_ram getName] -location [list $ram_x $ram_y] -orientation R0

# Lane-mask register files in one column in the east strip, centred on the
# horizontal channel, pins facing west towards the bank outputs.
set register_files [instances_of fakeregfile_128x64 2]
lassign [size_of [lindex $register_files 0]] rf_width rf_height
set rf_x [expr {round(($array_east + $::env(TOP_RF_OFFSET)) / $site_width) * $site_width}]
set channel_centre [expr {$south_y + $bank_height + $channel / 2.0}]
set rf_y [expr {round(($channel_centre - $rf_height - $macro_step / 2) / $macro_step) * $macro_step}]
foreach inst $register_files {
  place_macro -macro_name [$inst getName] -location [list $rf_x $rf_y] -orientation R0
  set rf_y [expr {$rf_y + ceil(($rf_height + $macro_step) / $macro_step) * $macro_step}]
}
