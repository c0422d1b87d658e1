# Scan insertion by database edits: flip-flop swap and chain stitching

set ::scan_chains 16

proc scan_net_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} { return "NULL" }
  return [$iterm getNet]
}

proc scan_port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} { error "scan: no port $name" }
  return [$bterm getNet]
}

# The instance that drives a net, or the port that does, as {kind object}.
proc scan_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [list inst [$iterm getInst]] }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} { return [list port $bterm] }
  }
  return {none {}}
}

# Spare registers stay off the chains.
proc scan_is_spare {inst} {
  return [string match spare_* [$inst getName]]
}

proc scan_is_tie {inst} {
  return [string match TIE* [[$inst getMaster] getName]]
}

# Falling-edge scan flip-flops. Each heads a chain: it takes scan_in at the falling
# edge and the chain's first rising-edge flip-flop takes its bit at the next rising
# edge, so that it is a shift stage of its own and keeps its captured value until it
# is shifted on. Between two rising-edge flip-flops it would take its neighbour's new
# bit within the same shift cycle and overwrite that neighbour's captured value.
proc scan_is_falling {inst} {
  return [string match SDFL* [[$inst getMaster] getName]]
}

proc scan_falling_flops {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[scan_is_falling $inst] && ![scan_is_spare $inst]} { lappend found $inst }
  }
  return $found
}

# Each falling-edge flip-flop goes at the head of the chain whose scan_in port lies
# nearest it in x. orders: chain -> list of flip-flops; returns it with the heads.
proc scan_head_falling {orders} {
  set block [ord::get_db_block]
  foreach inst [scan_falling_flops] {
    lassign [$inst getLocation] x y
    set best -1
    set best_distance -1
    dict for {chain order} $orders {
      set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
      set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x)}]
      if {$best_distance < 0 || $distance < $best_distance} {
        set best $chain
        set best_distance $distance
      }
    }
    if {$best < 0} { error "scan: no chain for [$inst getName]" }
    dict set orders $best [concat [list $inst] [dict get $orders $best]]
    puts "scan: falling-edge flip-flop [$inst getName] heads chain $best"
  }
  return $orders
}

# Swap
# Every flip-flop becomes the LVT scan flip-flop of its edge and drive strength, SDFH
# for a rising-edge one and SDFL for a falling-edge one, under its own name, with its
# scan enable on scan_en. Clock gates that synthesis inferred have their test enable
# tied low; it goes to scan_en too, so that shift reaches the registers behind them.
proc scan_swap_flops {} {
  set db [ord::get_db]
  set block [ord::get_db_block]
  set scan_en [scan_port_net scan_en]
  set swapped 0
  set counts {}
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^DFF([HL])QNx([0-9])_ASAP7_75t_\w+$} $master -> edge drive]} continue
    set twin [$db findMaster "SDF${edge}x${drive}_ASAP7_75t_L"]
    if {$twin eq "NULL"} { error "scan: $master has no scan twin" }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} { dict set nets $pin [scan_net_of $inst $pin] }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} { [$scan findITerm $pin] connect $net }
    }
    [$scan findITerm SE] connect $scan_en
    dict incr counts "$master [$twin getName]"
    incr swapped
  }

  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net ne "NULL" && $net eq $scan_en} continue
    if {$net ne "NULL"} {
      lassign [scan_driver $net] kind driver
      if {$kind ne "inst" || ![scan_is_tie $driver]} {
        error "scan: clock gate [$inst getName] has its test enable on [$net getName]"
      }
      $se disconnect
    }
    $se connect $scan_en
    incr gates
  }

  # Tie cells left without loads
  set removed 0
  foreach inst [$block getInsts] {
    if {![scan_is_tie $inst]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$iterm isSpecial]} continue
      if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} { set used 1 }
    }
    if {!$used} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} { $iterm disconnect; odb::dbNet_destroy $net }
      }
      odb::dbInst_destroy $inst
      incr removed
    }
  }

  set report [open $::env(REPORTS_DIR)/scan_swap.txt w]
  puts $report "# from to count"
  dict for {pair count} $counts { puts $report "$pair $count" }
  close $report
  puts "scan: $swapped flip-flops swapped, $gates clock gates on scan_en, $removed tie cells removed"
}

# First stages of the reset synchronizers: flip-flops whose data come from an
# asynchronous port through buffers alone. A chain must not end on one, because its
# output would then also drive a scan_out port.
proc scan_first_stages {ports} {
  set block [ord::get_db_block]
  set found {}
  foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]] || [scan_is_spare $inst]} continue
    set net [scan_net_of $inst D]
    for {set depth 0} {$net ne "NULL" && $depth < 8} {incr depth} {
      lassign [scan_driver $net] kind driver
      if {$kind eq "port"} {
        if {[$driver getName] in $ports} { lappend found $inst }
        break
      }
      if {$kind ne "inst" || ![string match BUF* [[$driver getMaster] getName]]} break
      set net [scan_net_of $driver A]
    }
  }
  return $found
}

# A buffer beside a scan port, as every other port has. It goes in the core's bottom
# row below the pin, and legalisation moves it to a free site.
proc scan_port_buffer {port} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  set name [string map {[ _ ] {}} [$port getName]]
  set buffer [odb::dbInst_create $block $master "${name}_buffer"]
  set net [odb::dbNet_create $block "${name}_buffered"]
  set box [$port getBBox]
  set core [$block getCoreArea]
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [$core yMin]
  $buffer setPlacementStatus PLACED
  return [list $buffer $net]
}

# The last flip-flop of a chain that is no synchronizer first stage goes to its end.
proc scan_end_off_first_stages {chain order first_stages} {
  for {set last [expr {[llength $order] - 1}]} {$last >= 0} {incr last -1} {
    if {[lindex $order $last] ni $first_stages} break
  }
  if {$last < 0} { error "scan: chain $chain holds only synchronizer first stages" }
  return [concat [lreplace $order $last $last] [list [lindex $order $last]]]
}

# Stitch
# The flip-flops are cut by x into 16 stripes of equal count. Each chain climbs the
# western half of its stripe and comes down the eastern half, so that both ends lie by
# its pins on the south edge.
proc scan_stitch_chains {} {
  set scan_chains $::scan_chains
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lappend flops [list $x $y $inst]
  }
  set total [llength $flops]
  if {$total < $scan_chains} { error "scan: only $total flip-flops" }
  set first_stages [scan_first_stages {rst_n axi_rst_n}]
  set flops [lsort -integer -index 0 $flops]

  set orders {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set from [expr {$chain * $total / $scan_chains}]
    set to [expr {($chain + 1) * $total / $scan_chains - 1}]
    set stripe [lrange $flops $from $to]
    set middle [expr {[llength $stripe] / 2}]
    set up [lsort -integer -index 1 [lrange $stripe 0 [expr {$middle - 1}]]]
    set down [lsort -integer -decreasing -index 1 [lrange $stripe $middle end]]
    set order [lmap entry [concat $up $down] { lindex $entry 2 }]
    dict set orders $chain [scan_end_off_first_stages $chain $order $first_stages]
  }
  set orders [scan_head_falling $orders]

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "# chain length first last"
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set order [dict get $orders $chain]
    set port [$block findBTerm "scan_in\[$chain\]"]
    lassign [scan_port_buffer $port] buffer source
    [$buffer findITerm A] connect [$port getNet]
    [$buffer findITerm Y] connect $source
    foreach inst $order {
      set si [$inst findITerm SI]
      if {[$si getNet] ne "NULL"} { $si disconnect }
      $si connect $source
      set source [scan_net_of $inst QN]
      if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $source
      }
    }

    # The RTL ties scan_out low; the chain's last output takes the port over.
    set port [$block findBTerm "scan_out\[$chain\]"]
    set old [$port getNet]
    if {$old ne "NULL"} {
      $port disconnect
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        $iterm disconnect
        if {[scan_is_tie $inst]} { odb::dbInst_destroy $inst }
      }
      if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} { odb::dbNet_destroy $old }
    }
    lassign [scan_port_buffer $port] buffer net
    [$buffer findITerm A] connect $source
    [$buffer findITerm Y] connect $net
    $port connect $net
    puts $report "$chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
  }
  close $report
  puts "scan: $total flip-flops stitched into $scan_chains chains"
}

# Clock tree walk
# Depth first from the clock pin: a net's flip-flops first, then the cells that it
# clocks, each group nearest first, so that a leaf's flip-flops follow one another.
proc scan_nearest {items} {
  set best 0
  set best_distance -1
  set index 0
  foreach item $items {
    lassign [[lindex $item 1] getLocation] x y
    set distance [expr {abs($x - [lindex $::scan_walk_at 0]) + abs($y - [lindex $::scan_walk_at 1])}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  return $best
}

proc scan_walk_clock {net} {
  if {[dict exists $::scan_walk_seen [$net getId]]} return
  dict set ::scan_walk_seen [$net getId] 1
  set flops {}
  set cells {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match SDF* [$master getName]]} {
      # Falling-edge flip-flops head chains of their own choosing and stay out of the walk.
      if {[scan_is_spare $inst] || [scan_is_falling $inst]} continue
      if {[[$iterm getMTerm] getName] eq "CLK"} { lappend flops [list flop $inst] }
    } else {
      lappend cells [list cell $inst]
    }
  }
  foreach group [list $flops $cells] {
    while {[llength $group] > 0} {
      set index [scan_nearest $group]
      set inst [lindex $group $index 1]
      set group [lreplace $group $index $index]
      set ::scan_walk_at [$inst getLocation]
      if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend ::scan_walk_order $inst
        continue
      }
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { scan_walk_clock [$iterm getNet] }
      }
    }
  }
}

# Unloaded nets and buffers
proc scan_sweep {nets} {
  set removed 0
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[llength [$net getBTerms]] > 0} continue
    set driver "NULL"
    set loads 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } else { incr loads }
    }
    if {$loads > 0} continue
    if {$driver eq "NULL"} { odb::dbNet_destroy $net; continue }
    if {![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} continue
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    if {$input ne "NULL"} { lappend nets $input }
    incr removed
  }
  return $removed
}

# Stitch by clock leaf
# The walk is cut into 16 chains of equal length. Only SI pins and the scan_out
# buffers' inputs are reconnected, and the pieces take the port pairs in order of x.
proc scan_restitch_by_leaf {} {
  set scan_chains $::scan_chains
  set block [ord::get_db_block]
  set ::scan_walk_order {}
  set ::scan_walk_seen {}
  set clock [[$block findBTerm clk] getNet]
  set box [[$block findBTerm clk] getBBox]
  set ::scan_walk_at [list [$box xMin] [$box yMin]]
  scan_walk_clock $clock

  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![scan_is_spare $inst]} { lappend flops $inst }
  }
  set total [llength $flops]
  if {[llength $::scan_walk_order] != $total} {
    error "scan: the clock walk reached [llength $::scan_walk_order] of $total flip-flops"
  }
  set first_stages [scan_first_stages {rst_n axi_rst_n}]

  # Old scan connections off
  set touched {}
  foreach inst [concat $flops [scan_falling_flops]] {
    set si [$inst findITerm SI]
    set net [$si getNet]
    if {$net ne "NULL"} {
      $si disconnect
      lappend touched $net
    }
  }
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set buffer [$block findInst "scan_out_${chain}_buffer"]
    if {$buffer eq "NULL"} { error "scan: no buffer at scan_out\[$chain\]" }
    set input [$buffer findITerm A]
    lappend touched [$input getNet]
    $input disconnect
  }

  # Pieces of the walk
  set pieces {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set from [expr {$chain * $total / $scan_chains}]
    set to [expr {($chain + 1) * $total / $scan_chains - 1}]
    set order [scan_end_off_first_stages $chain [lrange $::scan_walk_order $from $to] $first_stages]
    lassign [[lindex $order 0] getLocation] first_x
    lassign [[lindex $order end] getLocation] last_x
    lappend pieces [list [expr {($first_x + $last_x) / 2}] $order]
  }
  set pieces [lsort -integer -index 0 $pieces]
  set ports {}
  for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
    lappend ports [list [$box xMin] $chain]
  }
  set ports [lsort -integer -index 0 $ports]

  set orders {}
  foreach piece $pieces port $ports {
    dict set orders [lindex $port 1] [lindex $piece 1]
  }
  set orders [scan_head_falling $orders]

  set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
  puts $report "# chain length first last"
  set lines {}
  dict for {chain order} $orders {
    set buffer [$block findInst "scan_in_${chain}_buffer"]
    if {$buffer eq "NULL"} { error "scan: no buffer at scan_in\[$chain\]" }
    set source [[$buffer findITerm Y] getNet]
    foreach inst $order {
      [$inst findITerm SI] connect $source
      set source [scan_net_of $inst QN]
    }
    [[$block findInst "scan_out_${chain}_buffer"] findITerm A] connect $source
    lappend lines [list $chain [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]]
  }
  foreach line [lsort -integer -index 0 $lines] { puts $report [join $line] }
  close $report
  set removed [scan_sweep $touched]
  puts "scan: $total flip-flops stitched again by clock leaf into $scan_chains chains, $removed buffers removed"
}
