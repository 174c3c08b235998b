# the detailed router routes every net again in the first pass of an incremental run, whatever
# its wire type or dont_touch mark, and it left trunk nets open; a held net therefore becomes a
# special net for the run, with a copy of its wire as special shapes that the router must keep
# clear of. The copy takes the wire's patches too (minimum-area rectangles at its vias), which
# the path iterator leaves out; without them the router put a tie net 0.17 um from a trunk patch
# on Metal2. Its own wire is detached for the run, since the router removed the wires of special
# nets, and is attached again when the net is released.
set ::held_wires {}

# patches of a wire as {layer x0 y0 x1 y1}. The decoder gives each patch's point and layer, but
# its offsets only through output arguments that Tcl can't pass, so they are read from the
# wire's own codes (code 14 is a patch, and its last three offsets follow it as operands)
proc wire_patches {wire} {
  set offsets {}
  for {set index 0} {$index < [$wire length]} {incr index} {
    if {([$wire getOpcode $index] & 31) == 14} {
      set values {}
      for {set item $index} {$item < $index + 4} {incr item} {
        lappend values [$wire getData $item]
      }
      lappend offsets $values
    }
  }

  set patches {}
  set decoder [odb::new_dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$code == $::odb::dbWireDecoder_RECT} {
      lassign [$decoder getPoint] x y
      lassign [lindex $offsets [llength $patches]] dx0 dy0 dx1 dy1
      lappend patches [list [$decoder getLayer] [expr {$x + $dx0}] [expr {$y + $dy0}] [expr {$x + $dx1}] [expr {$y + $dy1}]]
    }
  }
  odb::delete_dbWireDecoder $decoder
  if {[llength $patches] != [llength $offsets]} {
    error "held_nets: [llength $patches] patches decoded of [llength $offsets] in the wire of [[$wire getNet] getName]"
  }
  return $patches
}

proc hold_nets {nets} {
  set shape [odb::new_dbShape]
  set path [odb::new_dbWirePath]
  set path_shape [odb::new_dbWirePathShape]
  set boxes 0
  set patch_count 0
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    set paths [odb::new_dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          # the via's origin follows from its outline and the outline of its definition
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set outline [$via getBBox]
          set x [expr {[$shape xMin] - [$outline xMin]}]
          set y [expr {[$shape yMin] - [$outline yMin]}]
          odb::dbSBox_create $swire $via $x $y NONE
          incr boxes
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
          incr boxes
        }
      }
    }
    odb::delete_dbWirePathItr $paths
    foreach patch [wire_patches $wire] {
      odb::dbSBox_create $swire {*}$patch NONE
      incr boxes
      incr patch_count
    }
    dict set ::held_wires [$net getName] $wire
    $wire detach
    $net setSpecial
  }
  puts "held_nets: [llength $nets] nets held with $boxes shapes, $patch_count of them patches"
}

proc release_nets {nets} {
  foreach net $nets {
    $net destroySWires
    $net clearSpecial
    if {[dict exists $::held_wires [$net getName]]} {
      [dict get $::held_wires [$net getName]] attach $net
    }
    if {[$net getWire] eq "NULL"} {
      error "held_nets: [$net getName] has no wire after its release"
    }
  }
  puts "held_nets: [llength $nets] nets released"
}
