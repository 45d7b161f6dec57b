# Signal pins on the west edge, in the band below the SRAMs

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]

# Interfaces from north to south. Each pattern list gives the pin order inside
# its group, and the order is part of the partition's abstract.
set groups {
  {clk rst_n part_id[*]}
  {bin_valid bin_data[*] bin_last bin_abort bin_credit}
  {lane_upd_valid lane_upd_data[*] lane_upd_credit[*]}
  {grid_upd_valid[*] grid_upd_data[*] grid_upd_credit[*]}
  {rdo_req_valid rdo_req_addr[*] rdo_rsp_valid rdo_rsp_data[*]}
  {cfg_valid cfg_data[*] cfg_last}
  {frm_cmd_valid frm_cmd[*] frm_lane_idle frm_bank_idle}
  {sts_flags[*]}
  {scan_en scan_mode scan_in[*] scan_out[*]}
}

set names {}
foreach bterm [$block getBTerms] {
  lappend names [$bterm getName]
}
set ordered {}
foreach group $groups {
  set members {}
  foreach pattern $group {
    set matches [lsort -dictionary [lsearch -all -inline -glob $names [string map {[ \\[ ] \\]} $pattern]]]
    if {![llength $matches]} {
      error "Pin pattern $pattern matches no port."
    }
    lappend members {*}$matches
  }
  lappend ordered $members
}
set placed [concat {*}$ordered]
if {[llength $placed] != [llength [lsort -unique $placed]] || [llength $placed] != [llength $names]} {
  error "Pin groups cover [llength [lsort -unique $placed]] of [llength $names] ports once."
}

# The band runs from the core's south edge to the SRAMs' keep-out.
set macro_height 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set macro_height [expr {max($macro_height, [[$inst getMaster] getHeight])}]
  }
}
set halo_y [lindex $::env(MACRO_PLACE_HALO) 1]
set band_bottom [expr {[$core yMin] / double($dbu)}]
set band_top [expr {([$core yMax] - $macro_height) / double($dbu) - $halo_y}]

# Pins spread evenly over the band on Metal3 tracks, with four empty places
# between groups.
set track 0.42
set group_gap 4
set slots [expr {[llength $placed] + $group_gap * ([llength $ordered] - 1)}]
set pitch [expr {floor(($band_top - $band_bottom) / $slots / $track) * $track}]
if {$pitch < 2 * $track} {
  error "Band of [expr {$band_top - $band_bottom}] um leaves $pitch um per pin."
}
set y [expr {floor(($band_top - $pitch / 2) / $track) * $track}]
set x [expr {[$die xMin] / double($dbu)}]
puts [format "Pins: %d on the west edge, %.2f um apart, from y = %.2f um down" \
  [llength $placed] $pitch $y]

foreach members $ordered {
  foreach name $members {
    place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {0.84 0.2} \
      -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
  set y [expr {$y - $group_gap * $pitch}]
}
