read_db $::env(SCAN_DB)
set block [ord::get_db_block]

# the SCD pin fed by a net, directly or through buffers
proc scan_successor {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SCD" && [string match sg13g2_sdf* $master]} {
      return $iterm
    }
    if {$pin eq "A" && [regexp {^sg13g2_(buf|dlygate)} $master]} {
      set found [scan_successor [[$inst findITerm X] getNet]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

proc chain_flop {chain position} {
  set net [[$::block findBTerm "scan_in\[$chain\]"] getNet]
  for {set step 0} {$step < $position} {incr step} {
    set iterm [scan_successor $net]
    if {$iterm eq ""} {
      error "scan_shift: chain $chain ends before position $position"
    }
    set flop [$iterm getInst]
    set net [[$flop findITerm Q] getNet]
  }
  return $flop
}

# faults for the self-test
switch $::env(SCAN_FAULT) {
  none {}
  broken {
    set flop [chain_flop 3 400]
    [$flop findITerm SCD] disconnect
    puts "scan_shift: SCD of [$flop getName] on chain 3 left open"
  }
  swapped {
    set pixel [chain_flop 0 100]
    set ring [chain_flop 8 100]
    set pixel_next [scan_successor [[$pixel findITerm Q] getNet]]
    set ring_next [scan_successor [[$ring findITerm Q] getNet]]
    set pixel_in [[$pixel findITerm SCD] getNet]
    set ring_in [[$ring findITerm SCD] getNet]
    set pixel_out [[$pixel findITerm Q] getNet]
    set ring_out [[$ring findITerm Q] getNet]
    foreach {iterm net} [list [$pixel findITerm SCD] $ring_in [$ring findITerm SCD] $pixel_in \
                             $pixel_next $ring_out $ring_next $pixel_out] {
      $iterm disconnect
      $iterm connect $net
    }
    puts "scan_shift: [$pixel getName] on chain 0 swapped with [$ring getName] on chain 8"
  }
  held {
    set flop [chain_flop 5 300]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] scan_shift_reset_tie]
    set net [odb::dbNet_create $block scan_shift_reset_held]
    [$tie findITerm L_LO] connect $net
    [$flop findITerm RESET_B] disconnect
    [$flop findITerm RESET_B] connect $net
    puts "scan_shift: RESET_B of [$flop getName] on chain 5 held low"
  }
  bypassed {
    # the flop's own SCD is left open, so that only the check for flops on no chain can catch it
    set flop [chain_flop 2 200]
    set next [scan_successor [[$flop findITerm Q] getNet]]
    set scan_in [[$flop findITerm SCD] getNet]
    $next disconnect
    $next connect $scan_in
    [$flop findITerm SCD] disconnect
    puts "scan_shift: [$flop getName] on chain 2 bypassed"
  }
  untied_spare {
    set flop [chain_flop 1 100]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] spare_scan_shift_tie]
    set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_scan_shift_flop]
    set low [odb::dbNet_create $block spare_scan_shift_low]
    [$tie findITerm L_LO] connect $low
    foreach pin {SCD SCE RESET_B} {
      [$spare findITerm $pin] connect $low
    }
    # clock nets are dont-touch after clock tree synthesis, so the mark is lifted for the connection only
    foreach pin {D CLK} {
      set net [[$flop findITerm $pin] getNet]
      set kept [$net isDoNotTouch]
      $net setDoNotTouch 0
      [$spare findITerm $pin] connect $net
      $net setDoNotTouch $kept
    }
    puts "scan_shift: spare_scan_shift_flop on no chain, its D on the D net of [$flop getName]"
  }
  default {
    error "scan_shift: unknown fault $::env(SCAN_FAULT)"
  }
}

# fillers and decaps carry no signal and would only slow the build
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8 sg13g2_decap_4 sg13g2_decap_8} \
  $::env(SCAN_NETLIST)
