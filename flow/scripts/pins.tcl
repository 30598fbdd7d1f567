proc ports {args} {
  set names {}
  foreach pattern $args {
    set matched [lsort -dictionary -decreasing [lmap port [get_ports $pattern] {get_name $port}]]
    if {![llength $matched]} {
      utl::error FLW 910 "pin placement: no port matches $pattern"
    }
    lappend names {*}$matched
  }
  return $names
}

# a bus with its clock or strobe between its two halves
proc around {bus middle} {
  set bits [ports $bus]
  set half [expr {[llength $bits] / 2}]
  return [concat [lrange $bits 0 [expr {$half - 1}]] [ports $middle] [lrange $bits $half end]]
}

# spreads the pins evenly along one edge, on the layer's own tracks, in the
# order given (north to south, or west to east)
proc place_edge {edge layer_name names} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
  set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {$edge in {west east}}]
  set tracks [expr {$vertical ? [$grid getGridY] : [$grid getGridX]}]
  set length [expr {$vertical ? $die_height : $die_width}]
  set width [expr {double([$layer getWidth]) / $dbu}]
  set depth [expr {10 * $width}]
  set step [expr {$length / ([llength $names] + 1)}]
  set position $step
  foreach name $names {
    set target [expr {round(($vertical ? $length - $position : $position) * $dbu)}]
    set track [lindex $tracks [expr {min([llength $tracks] - 1, max(0, int(double($target - [lindex $tracks 0]) / ([lindex $tracks 1] - [lindex $tracks 0]) + 0.5)))}]]
    set along [expr {double($track) / $dbu}]
    switch $edge {
      west {set location [list 0 $along]; set size [list $depth $width]}
      east {set location [list $die_width $along]; set size [list $depth $width]}
      north {set location [list $along $die_height]; set size [list $width $depth]}
      south {set location [list $along 0]; set size [list $width $depth]}
    }
    place_pin -pin_name $name -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# west: the lanes in order, north to south, with their resets and the phy control
set west [concat \
  [ports rx_rst0_n] [around {rx_data0[*]} rx_clk0] \
  [around {tx_data0[*]} tx_clk_out0] \
  [ports phy_tx_burst {phy_pwr_mode[*]} tx_rst_n tx_clk phy_hibern8 phy_wake] \
  [around {tx_data1[*]} tx_clk_out1] \
  [around {rx_data1[*]} rx_clk1] [ports rx_rst1_n]]
place_edge west M4 $west

# east: transmit stream to the north, receive stream to the south, clock and reset between
set east [concat \
  [ports {net_tx_data[*]} net_tx_valid net_tx_ready net_tx_sof net_tx_eof net_tx_tc] \
  [ports core_clk core_rst_n] \
  [ports net_rx_valid net_rx_ready net_rx_sof net_rx_eof net_rx_tc {net_rx_data[*]}]]
place_edge east M4 $east

# north: axi4-lite write channels, the clock and reset, then the read channels
set north [concat \
  [ports {s_axi_awaddr[*]} s_axi_awvalid s_axi_awready {s_axi_wdata[*]} {s_axi_wstrb[*]} s_axi_wvalid s_axi_wready] \
  [ports {s_axi_bresp[*]} s_axi_bvalid s_axi_bready aclk aresetn] \
  [ports {s_axi_araddr[*]} s_axi_arvalid s_axi_arready {s_axi_rdata[*]} {s_axi_rresp[*]} s_axi_rvalid s_axi_rready]]
place_edge north M5 $north

# south: scan, each chain's pins below the part of the die that it covers
set south [ports scan_en scan_mode]
foreach chain {5 6 7 0 1 2 3 4} {
  lappend south "scan_in\[$chain\]" "scan_out\[$chain\]"
}
place_edge south M5 $south

set placed 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    utl::error FLW 911 "pin placement: [$bterm getName] has no place"
  }
  incr placed
}
utl::info FLW 912 "pin placement: $placed pins"
