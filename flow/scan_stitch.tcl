set ::block [ord::get_db_block]
set ::scan_buffer [[ord::get_db] findMaster sg13g2_buf_1]
set ::scan_gate [[ord::get_db] findMaster sg13g2_and2_1]

# the net behind an input port, past the port buffer
proc port_net {name label} {
  set net [[$::block findBTerm $name] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm X] getNet]
    }
  }
  foreach iterm $loads {
    if {[$iterm isInputSignal]} {
      error "scan_stitch: $name drives [[$iterm getInst] getName] without a port buffer"
    }
  }
  set inner [odb::dbNet_create $::block ${label}_net]
  set buffer [odb::dbInst_create $::block $::scan_buffer ${label}_buffer]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect $inner
  place_near $buffer [[$::block findBTerm $name] getBBox]
  return $inner
}

proc place_near {inst box} {
  set core [$::block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax] - 20000, [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax] - 20000, [$box yMin]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# serpentine order in one strip: east along its lower half, back west along its upper half
proc serpentine {flops} {
  set by_y [lsort -real -index 2 $flops]
  set half [expr {[llength $by_y] / 2}]
  set outward [lsort -real -index 1 [lrange $by_y 0 [expr {$half - 1}]]]
  set inward [lsort -real -decreasing -index 1 [lrange $by_y $half end]]
  return [lmap flop [concat $outward $inward] {lindex $flop 0}]
}

proc stitch {chain index} {
  set scan_in "scan_in\[$index\]"
  set scan_out "scan_out\[$index\]"

  # a chain never ends on a synchronizer's first stage (stage1 in the RTL), whose output must feed only the second stage
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position > 0} {incr position -1} {
    if {![regexp {(^|\.)stage1(\\?\[|\$|$)} [[lindex $chain $position] getName]]} {
      break
    }
  }
  if {$position != $last} {
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  }

  set previous [port_net $scan_in scan_in_$index]
  foreach inst $chain {
    [$inst findITerm SCE] connect $::scan_enable
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    if {[$output getNet] eq "NULL"} {
      set net [odb::dbNet_create $::block scan_q_[$inst getId]]
      $output connect $net
    }
    set previous [$output getNet]
  }

  # scan_out is held low outside shift
  set port [[$::block findBTerm $scan_out] getNet]
  foreach iterm [$port getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    if {[string match sg13g2_tie* [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
    }
  }
  set gated [odb::dbNet_create $::block scan_out_${index}_gated]
  set gate [odb::dbInst_create $::block $::scan_gate scan_out_${index}_gate]
  [$gate findITerm A] connect $::scan_enable
  [$gate findITerm B] connect $previous
  [$gate findITerm X] connect $gated
  set buffer [odb::dbInst_create $::block $::scan_buffer scan_out_${index}_buffer]
  [$buffer findITerm A] connect $gated
  [$buffer findITerm X] connect $port
  set pin [[$::block findBTerm $scan_out] getBBox]
  place_near $gate $pin
  place_near $buffer $pin
  puts "scan_stitch: $scan_in to $scan_out, [llength $chain] flops, ends on [[lindex $chain end] getName]"
}

proc scan_flops {clock} {
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    lappend flops [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  return $flops
}

set ::scan_enable [port_net scan_en scan_en]

# eight pix_clk chains of equal length, one strip of the die each
set flops [lsort -real -index 2 [scan_flops pix_clk]]
set chains 8
set count [llength $flops]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  stitch [serpentine [lrange $flops $first $last]] $chain
}

# one ring_clk chain
stitch [serpentine [scan_flops ring_clk]] 8

# every flop must now be on a chain
foreach inst [$::block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [[$inst findITerm SCD] getNet] eq "NULL"} {
    error "scan_stitch: [$inst getName] is on no chain"
  }
  if {[string match sg13g2_*df* [[$inst getMaster] getName]] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    error "scan_stitch: [$inst getName] is not a scan flop"
  }
}
