# what the spare plan needs from the routed base: its cells, its fill runs, its clock leaves with
# their arrival at the slow corner, and the places of the corridor buffers; expects spare_dump_file
proc spare_dump {path} {
  set block [ord::get_db_block]
  set out [open $path w]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  puts $out [list units [$block getDbUnitsPerMicron]]
  puts $out [list core [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
  puts $out [list row_height [[$row getSite] getHeight] site_width [[$row getSite] getWidth]]

  # cells, fill and macros
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set box [$inst getBBox]
    if {[$master isBlock]} {
      puts $out [list macro [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    } elseif {[string match sg13g2_fill_* $name]} {
      puts $out [list fill [$inst getName] [$box xMin] [$box xMax] [$box yMin] [$inst getOrient]]
    } elseif {![string match *TAP* [$inst getName]] && ![string match *tap* $name]} {
      puts $out [list cell [$inst getName] $name [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out [list blockage [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # ungated pix_clk leaves: buffer-driven clock nets whose path to the port passes no clock gate
  report_worst_slack -max
  set latest 0
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set time [spare_arrival $pin max]
    if {$time ne "" && $time > $latest} {
      set latest $time
    }
  }
  puts $out [list latest $latest]
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] ne "NULL"} {
      continue
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SCD] ne "NULL"} {
        lappend sinks $iterm
      }
    }
    if {$driver eq "" || ![llength $sinks] || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set root [spare_clock_root $driver]
    if {$root ne "pix_clk"} {
      continue
    }
    set late 0
    foreach iterm $sinks {
      set time [spare_arrival [sta::find_pin [$iterm getName]] max]
      if {$time ne "" && $time > $late} {
        set late $time
      }
    }
    set line [list leaf [$net getName] [expr {[llength [$net getITerms]] - 1}] $late]
    foreach iterm [concat [list $driver] $sinks] {
      lassign [$iterm getAvgXY] ok x y
      lappend line $x $y
    }
    puts $out $line
  }
  close $out
}

# arrival in ns of the clock's rising edge at a pin, at the slow corner
proc spare_arrival {pin side} {
  set times {}
  set paths [[lindex [$pin vertices] 0] path_iterator rise $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[regexp {\(clock prop\)} [$path tag]]} {
      lappend times [$path arrival]
    }
  }
  $paths finish
  if {![llength $times]} {
    return ""
  }
  return [expr {[tcl::mathfunc::$side {*}$times] * 1e9}]
}

# the port that a clock net comes from through buffers and inverters, or the clock gate on the way
proc spare_clock_root {driver} {
  set inst [$driver getInst]
  while {1} {
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
      return $master
    }
    set input [$inst findITerm A]
    set net [$input getNet]
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set inst $next
  }
}
