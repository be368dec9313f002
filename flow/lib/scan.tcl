# SCAN FLOP SWAP
# Every rising-edge flop without asynchronous pins becomes the scan flop of the
# same drive and threshold voltage. SDFH has only QN, so a flop with a Q output
# gets an inverter behind its QN.
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    return [list SDFHx${drive}_ASAP7_75t_$vt 0]
  }
  if {[regexp {^DFFHQx4_ASAP7_75t_(\w+)$} $master_name -> vt]} {
    return [list SDFHx4_ASAP7_75t_$vt 1]
  }
  return {}
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    return "NULL"
  }
  return [$iterm getNet]
}

proc scan_replace_flops {scan_enable_port} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm $scan_enable_port] getNet]
  set swapped 0
  set inverted 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} {
      continue
    }
    lassign $twin twin_name invert
    set name [$inst getName]
    set data [pin_net $inst D]
    set clock [pin_net $inst CLK]
    set output [pin_net $inst [expr {$invert ? "Q" : "QN"}]]
    odb::dbInst_destroy $inst

    set flop [odb::dbInst_create $block [$db findMaster $twin_name] $name]
    [$flop findITerm D] connect $data
    [$flop findITerm CLK] connect $clock
    [$flop findITerm SE] connect $scan_enable
    # SI follows D until the chains are stitched, which keeps the flop's
    # function and adds no pull on the first placement.
    [$flop findITerm SI] connect $data
    if {$output ne "NULL" && $invert} {
      set inverse [odb::dbNet_create $block ${name}_scan_qn]
      [$flop findITerm QN] connect $inverse
      set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] ${name}_scan_inverter]
      [$inverter findITerm A] connect $inverse
      [$inverter findITerm Y] connect $output
      incr inverted
    } elseif {$output ne "NULL"} {
      [$flop findITerm QN] connect $output
    }
    incr swapped
  }
  puts "scan: $swapped flops swapped for scan flops, $inverted of them with an output inverter"
  return $swapped
}

# CLOCK DOMAINS
# The clock port behind a clock pin, followed through buffers, inverters and
# clock gates.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [pin_net $driver CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [pin_net $driver A]
    } else {
      return ""
    }
  }
  return ""
}

# CHAIN ORDER
# Flops are ordered along horizontal bands, alternating direction from band to
# band, so that neighbours in a chain are neighbours on the die.
proc snake_order {insts band_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set band [expr {int($y / $band_height)}]
    set along [expr {$band % 2 ? -$x : $x}]
    lappend keyed [list $band $along $inst]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc mean_x {insts} {
  set sum 0.0
  foreach inst $insts {
    set sum [expr {$sum + [lindex [$inst getLocation] 0]}]
  }
  return [expr {$sum / max(1, [llength $insts])}]
}

proc place_between {inst first second} {
  lassign [$first getLocation] x0 y0
  lassign [$second getLocation] x1 y1
  $inst setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  $inst setPlacementStatus PLACED
}

# A synchronizer's first stage must feed one flop of its own clock and nothing
# else, so it never ends a chain or a clock port's run, where the scan output or
# a lockup latch would follow it. The last other flop is moved to the end.
proc end_on_plain_flop {flops} {
  set last [expr {[llength $flops] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *stage1* [[lindex $flops $index] getName]]} {
      break
    }
  }
  if {$index < 0 || $index == $last} {
    return $flops
  }
  set keep [lindex $flops $index]
  return [concat [lreplace $flops $index $index] [list $keep]]
}

# CHAIN STITCHING
# Chains are cut from one sequence of all scan flops, grouped by clock port, so
# that a chain crosses between clock ports at most where the sequence does. Each
# such crossing gets a lockup latch on the launching flop's clock.
proc stitch_scan_chains {chain_count scan_in_format scan_out_format latch_master band_height} {
  set db [ord::get_db]
  set block [ord::get_db_block]

  set domains [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set port [clock_port [$inst findITerm CLK]]
    if {$port eq ""} {
      error "scan flop [$inst getName] has no clock port"
    }
    dict lappend domains $port $inst
  }

  set domain_order {}
  dict for {port flops} $domains {
    lappend domain_order [list [mean_x $flops] $port]
  }
  set sequence {}
  set domain_of [dict create]
  foreach item [lsort -real -index 0 $domain_order] {
    set port [lindex $item 1]
    foreach inst [end_on_plain_flop [snake_order [dict get $domains $port] [to_dbu $band_height]]] {
      lappend sequence $inst
      dict set domain_of $inst $port
    }
    puts "scan: clock port $port has [llength [dict get $domains $port]] scan flops"
  }

  set total [llength $sequence]
  set base [expr {$total / $chain_count}]
  set extra [expr {$total % $chain_count}]
  set start 0
  set latch_count 0
  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set length [expr {$base + ($chain < $extra ? 1 : 0)}]
    set flops [lrange $sequence $start [expr {$start + $length - 1}]]
    incr start $length

    set flops [end_on_plain_flop $flops]

    set scan_in [$block findBTerm [format $scan_in_format $chain]]
    set previous_net [$scan_in getNet]
    if {$previous_net eq "NULL"} {
      set previous_net [odb::dbNet_create $block [format $scan_in_format $chain]]
      $scan_in connect $previous_net
    }
    set previous ""
    foreach flop $flops {
      if {$previous ne "" && [dict get $domain_of $previous] ne [dict get $domain_of $flop]} {
        set name scan_lockup_${chain}_$latch_count
        set latch [odb::dbInst_create $block [$db findMaster $latch_master] $name]
        set latch_net [odb::dbNet_create $block ${name}_q]
        [$latch findITerm CLK] connect [pin_net $previous CLK]
        [$latch findITerm D] connect $previous_net
        [$latch findITerm Q] connect $latch_net
        place_between $latch $previous $flop
        set previous_net $latch_net
        incr latch_count
        puts "scan: chain $chain passes from [dict get $domain_of $previous] to [dict get $domain_of $flop] through $name"
      }
      set si [$flop findITerm SI]
      $si disconnect
      $si connect $previous_net
      set previous_net [pin_net $flop QN]
      if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block [$flop getName]_scan_qn]
        [$flop findITerm QN] connect $previous_net
      }
      set previous $flop
    }

    # The output port keeps its buffer, which now takes the chain's last flop.
    set scan_out [$block findBTerm [format $scan_out_format $chain]]
    set out_net [$scan_out getNet]
    set driver ""
    foreach iterm [$out_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne "" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
    } else {
      if {$driver ne ""} {
        $driver disconnect
      }
      set buffer [odb::dbInst_create $block [$db findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$chain]
      [$buffer findITerm Y] connect $out_net
      place_between $buffer $previous $previous
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $previous_net
    puts [format "scan: chain %2d has %4d flops from %s to %s" $chain [llength $flops] \
      [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  }
  puts "scan: $total flops in $chain_count chains, $latch_count lockup latches"
}

# SCAN ENABLE TREE
# Loads are taken in groups of neighbours, each group behind one buffer at its
# centre, and the buffers again in groups until the port drives few enough.
proc buffer_scan_enable {port buffer_master group_size band_height} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set root [[$block findBTerm $port] getNet]
  set level 0
  while {1} {
    # The clock gates are fixed and untouchable, so they stay on the port.
    set loads {}
    foreach iterm [$root getITerms] {
      if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] <= $group_size} {
      break
    }
    set by_inst [dict create]
    foreach iterm $loads {
      dict lappend by_inst [$iterm getInst] $iterm
    }
    set ordered [snake_order [dict keys $by_inst] [to_dbu [expr {$band_height * ($level + 1)}]]]
    set index 0
    for {set start 0} {$start < [llength $ordered]} {incr start $group_size} {
      set group [lrange $ordered $start [expr {$start + $group_size - 1}]]
      set name scan_enable_buffer_${level}_$index
      set net [odb::dbNet_create $block scan_enable_${level}_$index]
      set buffer [odb::dbInst_create $block [$db findMaster $buffer_master] $name]
      set sum_x 0
      set sum_y 0
      foreach inst $group {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
        foreach iterm [dict get $by_inst $inst] {
          $iterm disconnect
          $iterm connect $net
        }
      }
      [$buffer findITerm A] connect $root
      [$buffer findITerm Y] connect $net
      $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "scan: scan enable level $level has $index buffers"
    incr level
  }
}
