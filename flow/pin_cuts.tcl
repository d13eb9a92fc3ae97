# Blockages around the V1 cuts inside the clock pins of the kit's clock gates, for the detailed router.
# The clock pin of each ICG cell holds its own V1 cuts on an M2 strip. The technology LEF gives V1 a spacing of
# 18 nm, and the kit's rule deck asks 23 nm corner to corner between V1 cuts with an M2 end-cap (V1.S.2). The
# router may therefore drop a V1 on the pin's M1 finger 20.6 nm corner to corner from the pin's own cut, which
# the deck flags (run J, two ICGx8DC_ASAP7_75t_L gates turned R180, both at local (2.313, 0.189) um against the
# pin cut at (2.332, 0.144)). A blockage on V1 over each such cut, 5 nm wider on every side, keeps a new cut
# 18 nm from the blockage, which is 23 nm from the pin cut along an axis and 25 nm corner to corner. The
# blockages stand only while the router runs, so the database keeps no trace of them.

# orientation and offset of an instance applied to a point of its master
proc pin_cuts_transform {orient ox oy x y} {
  switch $orient {
    R0 {return [list [expr {$ox + $x}] [expr {$oy + $y}]]}
    R180 {return [list [expr {$ox - $x}] [expr {$oy - $y}]]}
    MX {return [list [expr {$ox + $x}] [expr {$oy - $y}]]}
    MY {return [list [expr {$ox - $x}] [expr {$oy + $y}]]}
    default {error "pin cuts: orientation $orient is not handled"}
  }
}

# V1 blockages over the cuts of pin PIN in every instance of a master that matches PATTERN, widened by BLOAT
# database units on each side; returns the blockages
proc add_pin_cut_blockages {{pattern ICG*} {pin CLK} {bloat 5}} {
  set block [ord::get_db_block]
  set v1 [[[ord::get_db] getTech] findLayer V1]
  set blockages {}
  set gates 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match $pattern [$master getName]]} {
      continue
    }
    set mterm [$master findMTerm $pin]
    if {$mterm eq "NULL"} {
      error "pin cuts: [$master getName] has no pin $pin"
    }
    incr gates
    lassign [[$inst getTransform] getOffset] ox oy
    set orient [$inst getOrient]
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[$box getTechLayer] ne $v1} {
          continue
        }
        lassign [pin_cuts_transform $orient $ox $oy [$box xMin] [$box yMin]] ax ay
        lassign [pin_cuts_transform $orient $ox $oy [$box xMax] [$box yMax]] bx by
        set x1 [expr {min($ax, $bx) - $bloat}]
        set y1 [expr {min($ay, $by) - $bloat}]
        set x2 [expr {max($ax, $bx) + $bloat}]
        set y2 [expr {max($ay, $by) + $bloat}]
        lappend blockages [odb::dbObstruction_create $block $v1 $x1 $y1 $x2 $y2]
      }
    }
  }
  if {!$gates} {
    error "pin cuts: no instance of $pattern"
  }
  puts "pin cuts: [llength $blockages] V1 blockages on pin $pin of $gates instances of $pattern"
  return $blockages
}

proc remove_pin_cut_blockages {blockages} {
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
}
