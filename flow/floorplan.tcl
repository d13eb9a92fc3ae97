source flow/setup.tcl

# outline
# The specification fixes the core, and the die is the core with a margin on every side.
set core_width 173.448
set core_height 217.08
set die_margin 1.08

read_physical
read_timing
read_verilog $build/orfs/results/asap7/anafi_xfb/base/1_2_yosys.v
link_design anafi_xfb
set_dont_use $dont_use_cells

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc snap {value grid} {
  return [expr {ceil($value / $grid - 1e-9) * $grid}]
}

# macros by master and instance path
proc find_macro {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one $master matching $pattern, found [llength $found]"
  }
  return [lindex $found 0]
}

for {set core 0} {$core < 4} {incr core} {
  set ring_west($core) [find_macro fakeram_256x64 "u_ingress${core}.*ring_low*"]
  set ring_east($core) [find_macro fakeram_256x64 "u_ingress${core}.*ring_high*"]
  set table($core) [find_macro fakeram7_256x32 "u_ingress${core}.*"]
}
for {set buffer 0} {$buffer < 4} {incr buffer} {
  set staging($buffer) [find_macro fakeram7_64x256 "u_staging${buffer}.*"]
}

set macro_count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macro_count
  }
}
if {$macro_count != 16} {
  error "expected 16 SRAM macros, found $macro_count"
}

proc master_size {inst} {
  set master [$inst getMaster]
  return [list [microns [$master getWidth]] [microns [$master getHeight]]]
}

lassign [master_size $ring_west(0)] ring_width ring_height
lassign [master_size $table(0)] table_width table_height
lassign [master_size $staging(0)] staging_width staging_height

# cell area after the scan swap
set cell_area 0.0
set flop_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set name [$master getName]
  if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} $name -> drive flavour]} {
    set master [[ord::get_db] findMaster SDFHx${drive}_ASAP7_75t_$flavour]
    incr flop_count
  }
  set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}

# arrangement
set site_width 0.054
set row_height 0.270
set halo 2.0
set ingress_channel 16.0
set east_strip 30.0
set minimum_centre_band 30.0
set target_utilization 0.56
set aspect_range {1.0 1.4}

# Clear space between two keep-outs narrower than this holds no tapped row, so it is blocked.
set minimum_gap 3.0

# Abutted staging macros put the wire to the lowest read_data pin of each upper macro 36 nm from the
# obstruction of the macro below (M4 spacing), so the column leaves a gap of whole rows at every joint.
set staging_gap [snap 0.6 $row_height]

# Rows of the west band are spread evenly down the core, core 0 flush with the north edge.
proc arrange {width height} {
  global ring_width ring_height table_width staging_width staging_height staging_gap ingress_channel east_strip
  set boxes {}
  set row_gap [expr {($height - 4 * $ring_height) / 4.0}]
  for {set core 0} {$core < 4} {incr core} {
    set top [expr {$height - $core * ($ring_height + $row_gap)}]
    set bottom [expr {$top - $ring_height}]
    set x_east [expr {$ring_width + $ingress_channel}]
    set x_table [expr {$x_east + $ring_width}]
    lappend boxes [list ring_west $core MY 0.0 $bottom $ring_width $ring_height]
    lappend boxes [list ring_east $core R0 $x_east $bottom $ring_width $ring_height]
    lappend boxes [list table $core MY $x_table $bottom $table_width $ring_height]
  }
  set x_staging [expr {$width - $east_strip - $staging_width}]
  set column_bottom [expr {($height - 4 * $staging_height - 3 * $staging_gap) / 2.0}]
  for {set buffer 0} {$buffer < 4} {incr buffer} {
    set bottom [expr {$column_bottom + (3 - $buffer) * ($staging_height + $staging_gap)}]
    lappend boxes [list staging $buffer MY $x_staging $bottom $staging_width $staging_height]
  }
  return $boxes
}

# area of a union of rectangles {x0 y0 x1 y1}
proc union_area {rects} {
  set xs {}
  set ys {}
  foreach rect $rects {
    lassign $rect x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set xa [lindex $xs $i]
    set xb [lindex $xs [expr {$i + 1}]]
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set ya [lindex $ys $j]
      set yb [lindex $ys [expr {$j + 1}]]
      foreach rect $rects {
        lassign $rect x0 y0 x1 y1
        if {$x0 <= $xa && $xb <= $x1 && $y0 <= $ya && $yb <= $y1} {
          set area [expr {$area + ($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

# halo rectangles clipped to the core, and the gaps between them too short for rows
proc keep_outs {boxes width height} {
  global halo minimum_gap
  set halos {}
  foreach box $boxes {
    lassign $box kind index orient x y w h
    lappend halos [list [expr {max(0.0, $x - $halo)}] [expr {max(0.0, $y - $halo)}] \
      [expr {min($width, $x + $w + $halo)}] [expr {min($height, $y + $h + $halo)}]]
  }
  set edges [list [list -1 -1 0 $height] [list $width -1 [expr {$width + 1}] $height] \
    [list -1 -1 $width 0] [list -1 $height $width [expr {$height + 1}]]]
  set gaps {}
  set objects [concat $halos $edges]
  set count [llength $halos]
  for {set i 0} {$i < [llength $objects]} {incr i} {
    lassign [lindex $objects $i] ax0 ay0 ax1 ay1
    for {set j 0} {$j < [llength $objects]} {incr j} {
      if {$j == $i || ($i >= $count && $j >= $count)} {
        continue
      }
      lassign [lindex $objects $j] bx0 by0 bx1 by1
      set y0 [expr {max($ay0, $by0)}]
      set y1 [expr {min($ay1, $by1)}]
      if {$y1 > $y0 && $bx0 > $ax1 && $bx0 - $ax1 < $minimum_gap} {
        lappend gaps [list $ax1 $y0 $bx0 $y1]
      }
      set x0 [expr {max($ax0, $bx0)}]
      set x1 [expr {min($ax1, $bx1)}]
      if {$x1 > $x0 && $by0 > $ay1 && $by0 - $ay1 < $minimum_gap} {
        lappend gaps [list $x0 $ay1 $x1 $by0]
      }
    }
  }
  return [list $halos $gaps]
}

# sizes the floorplan needs
# Upright, the core holds the four chunk-buffer rows and the staging column, each with a gap at every joint.
# Across, it holds the west band, the narrowest centre band, the staging column and the east strip.
set minimum_height [snap [expr {max(4 * $ring_height + 3 * $staging_gap, 4 * $staging_height + 3 * $staging_gap)}] \
  [expr {2 * $row_height}]]
set minimum_width [snap [expr {2 * $ring_width + $ingress_channel + $table_width + $minimum_centre_band + \
  $staging_width + $east_strip}] [expr {2 * $site_width}]]
puts [format "outline: core %.3f x %.3f um, the floorplan needs at least %.3f x %.3f um" \
  $core_width $core_height $minimum_width $minimum_height]
if {$core_width < $minimum_width - 1e-6 || $core_height < $minimum_height - 1e-6} {
  error "core of $core_width x $core_height um is smaller than the floorplan's $minimum_width x $minimum_height um"
}
foreach {size grid} [list $core_width [expr {2 * $site_width}] $core_height [expr {2 * $row_height}]] {
  if {abs($size / $grid - round($size / $grid)) > 1e-6} {
    error "core size $size um is off the grid of $grid um"
  }
}

set ratio [expr {$core_height / $core_width}]
lassign $aspect_range lowest_ratio highest_ratio
if {$ratio < $lowest_ratio || $ratio > $highest_ratio} {
  error [format "height to width %.3f lies outside %.1f to %.1f" $ratio $lowest_ratio $highest_ratio]
}

# core this netlist would need
# The outline never grows with the netlist, so the derivation is only reported. It is the macros, halos and
# blocked gaps plus the cell area at 56%, on the site and row grid, at a height to width of 1.25.
set macro_area 0.0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [master_size $inst] w h
    set macro_area [expr {$macro_area + $w * $h}]
  }
}

set core_area [expr {$macro_area + 3700.0 + $cell_area / $target_utilization}]
for {set round 0} {$round < 8} {incr round} {
  set derived_width [snap [expr {sqrt($core_area / 1.25)}] [expr {2 * $site_width}]]
  set derived_height [snap [expr {$core_area / $derived_width}] [expr {2 * $row_height}]]
  lassign [keep_outs [arrange $derived_width $derived_height] $derived_width $derived_height] halos gaps
  set core_area [expr {[union_area [concat $halos $gaps]] + $cell_area / $target_utilization}]
}
set derived_width [snap [expr {sqrt($core_area / 1.25)}] [expr {2 * $site_width}]]
set derived_height [snap [expr {$core_area / $derived_width}] [expr {2 * $row_height}]]
puts [format "outline: cell area %.0f um2 (%d flops) would need a core of %.3f x %.3f um at %.0f%%" \
  $cell_area $flop_count $derived_width $derived_height [expr {100 * $target_utilization}]]

# die and core
set core_x0 $die_margin
set core_y0 $die_margin
set die_width [expr {$core_width + 2 * $die_margin}]
set die_height [expr {$core_height + 2 * $die_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 [expr {$core_x0 + $core_width}] [expr {$core_y0 + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# macros
# place_macro puts the pins on tracks, which can lift a macro past the north edge or drop it past the south
# edge, so it then moves a track back into the core.
set boxes [arrange $core_width $core_height]
set core_top [ord::microns_to_dbu [expr {$core_y0 + $core_height}]]
set core_bottom [ord::microns_to_dbu $core_y0]
foreach box $boxes {
  lassign $box kind index orient x y
  set inst [set ${kind}($index)]
  set x [expr {$core_x0 + $x}]
  set y [expr {$core_y0 + $y}]
  place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
  while {[[$inst getBBox] yMax] > $core_top || [[$inst getBBox] yMin] < $core_bottom} {
    set y [expr {[[$inst getBBox] yMax] > $core_top ? $y - 0.048 : $y + 0.048}]
    $inst setPlacementStatus NONE
    place_macro -macro_name [$inst getName] -orientation $orient -location [list $x $y]
  }
  $inst setPlacementStatus FIRM
}

# keep-outs: the halos and short gaps around the placed macros become hard placement blockages
set placed {}
foreach box $boxes {
  lassign $box kind index orient x y w h
  set bbox [[set ${kind}($index)] getBBox]
  lappend placed [list $kind $index $orient [expr {[microns [$bbox xMin]] - $core_x0}] \
    [expr {[microns [$bbox yMin]] - $core_y0}] $w $h]
}
lassign [keep_outs $placed $core_width $core_height] halos gaps
foreach rect [concat $halos $gaps] {
  lassign $rect x0 y0 x1 y1
  odb::dbBlockage_create $block \
    [ord::microns_to_dbu [expr {$core_x0 + $x0}]] [ord::microns_to_dbu [expr {$core_y0 + $y0}]] \
    [ord::microns_to_dbu [expr {$core_x0 + $x1}]] [ord::microns_to_dbu [expr {$core_y0 + $y1}]]
}
puts "keep-outs: [llength $halos] halos, [llength $gaps] blocked gaps"

# utilization in the fixed outline
set blocked_area [union_area [concat $halos $gaps]]
set free_area [expr {$core_width * $core_height - $blocked_area}]
set utilization [expr {$cell_area / $free_area}]
puts [format "outline: macros %.0f um2, halos and blocked gaps %.0f um2, %.0f um2 left for cells" \
  $macro_area [expr {$blocked_area - $macro_area}] $free_area]
puts [format "outline: utilization %.2f%% (cell area %.0f um2 after the scan swap), height to width %.3f" \
  [expr {100 * $utilization}] $cell_area $ratio]
# The outline is frozen, so a netlist that outgrows it is built all the same. The floorplan check judges the
# utilization against its target.
if {$utilization > $target_utilization} {
  puts [format "outline: utilization %.2f%% is above the %.0f%% that sized the outline" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}

# taps
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo \
  -halo_width_y $halo \
  -row_min_width $minimum_gap

# pins
utl::suppress_message PPL 70

proc track_grid {layer_name} {
  set layer [$::tech findLayer $layer_name]
  set grid [$::block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    set lines [$grid getGridY]
  } else {
    set lines [$grid getGridX]
  }
  return [list [microns [lindex $lines 0]] [microns [expr {[lindex $lines 1] - [lindex $lines 0]}]]]
}

# Pins are spread evenly from start to end along the edge, on the layer's tracks.
proc spread_pins {names edge layer start end} {
  lassign [track_grid $layer] origin pitch
  set width [microns [[$::tech findLayer $layer] getWidth]]
  set count [llength $names]
  set step [expr {($end - $start) / $count}]
  if {$step < $pitch} {
    error "[llength $names] pins do not fit on $layer between $start and $end"
  }
  set k 0
  foreach name $names {
    set along [expr {$start + ($k + 0.5) * $step}]
    set along [expr {$origin + round(($along - $origin) / $pitch) * $pitch}]
    switch $edge {
      west {
        set location [list 0 $along]
        set size [list 0.4 $width]
      }
      east {
        set location [list $::die_width $along]
        set size [list 0.4 $width]
      }
      north {
        set location [list $along $::die_height]
        set size [list $width 0.4]
      }
      south {
        set location [list $along 0]
        set size [list $width 0.4]
      }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    incr k
  }
}

proc bus {name width {descending 0}} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  if {$descending} {
    set bits [lreverse $bits]
  }
  return $bits
}

# west: core 0 northmost, each core's link beside its own row
foreach box $boxes {
  lassign $box kind core orient x y w h
  if {$kind ne "ring_west"} {
    continue
  }
  set names [list sc${core}_valid sc${core}_ready sc${core}_last {*}[bus sc${core}_data 128 1]]
  spread_pins [lreverse $names] west M6 [expr {$core_y0 + $y}] [expr {$core_y0 + $y + $h}]
}

# north: command link, then response link, over the centre band
set centre_west [expr {$core_x0 + 2 * $ring_width + $ingress_channel + $table_width + $halo}]
set centre_east [expr {$core_x0 + $core_width - $east_strip - $staging_width - $halo}]
set names [list cmd_valid cmd_ready cmd_last {*}[bus cmd_data 64] rsp_valid rsp_ready rsp_last {*}[bus rsp_data 64]]
spread_pins $names north M5 $centre_west $centre_east

# east: write data of both masters interleaved bit by bit, address and response channels in the middle
set data_names {}
set vis_data [concat [bus vis_wdata 256] [bus vis_wstrb 32]]
set axi_data [concat [bus axi_wdata 256] [bus axi_wstrb 32]]
foreach vis $vis_data axi $axi_data {
  lappend data_names $vis $axi
}
set control_names [list vis_awvalid vis_awready {*}[bus vis_awaddr 40] {*}[bus vis_awlen 8] {*}[bus vis_awsize 3] \
  {*}[bus vis_awburst 2] vis_wvalid vis_wready vis_wlast vis_bvalid vis_bready {*}[bus vis_bresp 2] \
  axi_awvalid axi_awready {*}[bus axi_awid 2] {*}[bus axi_awaddr 40] {*}[bus axi_awlen 8] {*}[bus axi_awsize 3] \
  {*}[bus axi_awburst 2] axi_wvalid axi_wready axi_wlast axi_bvalid axi_bready {*}[bus axi_bid 2] {*}[bus axi_bresp 2]]
set half [expr {[llength $data_names] / 2}]
set names [concat [lrange $data_names 0 [expr {$half - 1}]] $control_names [lrange $data_names $half end]]
spread_pins [lreverse $names] east M4 $core_y0 [expr {$core_y0 + $core_height}]

# south: one scan-in and scan-out pair per chain, clock and reset in the middle
set names {}
for {set chain 0} {$chain < 8} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend names rst_n clk scan_en
for {set chain 8} {$chain < 16} {incr chain} {
  lappend names "scan_in\[$chain\]" "scan_out\[$chain\]"
}
spread_pins $names south M5 $core_x0 [expr {$core_x0 + $core_width}]

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins without a place: $unplaced"
}

# scan flops
source flow/scan_swap.tcl

# the check of the floorplan measures utilization with this area
odb::dbDoubleProperty_create $block synthesized_cell_area $cell_area

finish_stage $build/2_1_floorplan.odb
