# SCAN TWINS
proc scan_twin {master} {
  foreach {plain scan} $::scan_master_map {
    if {[string match ${plain}_ASAP7_75t_* [$master getName]]} {
      set name [string map [list $plain $scan] [$master getName]]
      return [[ord::get_db] findMaster $name]
    }
  }
  return NULL
}

proc port_net {name} {
  set block [ord::get_db_block]
  set port [$block findBTerm $name]
  set net [$port getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $port connect $net
  }
  return $net
}

# FLOP SWAP
# The SDFH cells keep D, CLK and QN of the plain flops and add SE and SI. SI stays open until the
# chains are stitched after the first global placement. Reset synchronizer cells (DFFASRHQN) and
# clock gates have no twin and stay as they are.
proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_enable [port_net scan_en]
  set swapped 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [$inst getMaster]]
    if {$twin eq "NULL"} {
      continue
    }
    set name [$inst getName]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
        lappend pins [[$iterm getMTerm] getName] [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    foreach {pin net} $pins {
      [$scan_flop findITerm $pin] connect $net
    }
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
  }
  puts "scan: $swapped flops swapped to scan flops"
}

# CLOCK DOMAINS
# A flop's domain is the clock port reached back from its clock pin through buffers, inverters
# and clock gates.
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc is_scan_flop {inst} {
  return [expr {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"}]
}

# A flop whose D comes from a flop of another domain, or from a reset synchronizer cell, is the
# first stage of a synchronizer: no chain may end on it. Synthesis buffers a pointer that fans
# out to several lanes, so the source is traced back through buffers and inverters.
proc is_first_stage {inst domain_of} {
  upvar $domain_of domain
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 16} {incr depth} {
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set driver [$iterm getInst]
      set master [[$driver getMaster] getName]
      if {[string match DFFASR* $master]} {
        return 1
      }
      set source [$driver getName]
      if {[info exists domain($source)]} {
        return [expr {$domain($source) ne $domain([$inst getName])}]
      }
      if {[regexp {^(BUF|HB|(CK)?INV)} $master]} {
        set input [$driver findITerm A]
        if {$input ne "NULL"} {
          set next [$input getNet]
        }
      }
    }
    set net $next
  }
  return 0
}

proc remove_dead_logic {net} {
  if {[llength [$net getBTerms]] > 0} {
    return
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return
    }
    lappend drivers [$iterm getInst]
  }
  odb::dbNet_destroy $net
  foreach inst $drivers {
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach input $inputs {
      remove_dead_logic $input
    }
  }
}

# STITCHING
# Each domain's flops are ordered along a serpentine over bands of the placement, then cut into
# its chains, so that neighbours in a chain are neighbours on the die.
proc scan_stitch {chain_file} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set band [expr {round($::scan_band_height * $dbu)}]

  set chains_of [dict create core_clk $::core_chains]
  foreach lane {0 1 2 3} {
    dict set chains_of lane${lane}_clk 1
  }
  dict set chains_of apb_clk 1

  foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
      continue
    }
    set port [clock_port $inst]
    if {![dict exists $chains_of $port]} {
      error "scan flop [$inst getName] is clocked from '$port', which has no chain"
    }
    set domain([$inst getName]) $port
    lassign [$inst getLocation] x y
    set row [expr {$y / $band}]
    set key [expr {$row % 2 ? -$x : $x}]
    lappend members($port) [list $row $key [$inst getName]]
  }

  set out [open $chain_file w]
  set chain 0
  foreach port [dict keys $chains_of] {
    set count [dict get $chains_of $port]
    if {![info exists members($port)]} {
      puts "scan: no scan flop on $port, so its chain is left open"
      incr chain $count
      continue
    }
    set ordered {}
    foreach member [lsort -integer -index 0 [lsort -integer -index 1 $members($port)]] {
      lappend ordered [lindex $member 2]
    }
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set flops [lrange $ordered [expr {$part * $total / $count}] [expr {($part + 1) * $total / $count - 1}]]
      while {[is_first_stage [$block findInst [lindex $flops end]] domain]} {
        set flops [linsert [lrange $flops 0 end-1] 0 [lindex $flops end]]
      }
      set previous [port_net "scan_in\[$chain\]"]
      foreach name $flops {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block ${name}_scan]
          [$inst findITerm QN] connect $previous
        }
      }
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      set old [$scan_out getNet]
      if {$old ne "NULL"} {
        $scan_out disconnect
        remove_dead_logic $old
      }
      $scan_out connect $previous
      puts $out "chain $chain $port [llength $flops] [lindex $flops 0] [lindex $flops end]"
      incr chain
    }
  }
  close $out
  puts "scan: $chain chains stitched"
}
