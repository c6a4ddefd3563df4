# Scan insertion

source flow/common.tcl
open_stage pdn
set db [ord::get_db]
set block [ord::get_db_block]

# Find or make the net on a port
proc port_net {name} {
  global block
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || $bterm eq ""} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Tell whether a net is tied to a constant
proc tied_net {net} {
  foreach iterm [$net getITerms] {
    if {[string match "TIE*" [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

# Remove tie cells that drive nothing
proc remove_idle_ties {} {
  global block
  foreach inst [$block getInsts] {
    if {![string match "TIE*" [[$inst getMaster] getName]]} continue
    set used 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne "" && [$iterm isOutputSignal] && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $inst
    }
  }
}

# Swap every flop for its scan twin
# ASAP7's SDFH has the pins of DFFHQN plus SE and SI, so each flop is made anew under
# its own name with CLK, D and QN on their nets.
set scan_enable [port_net scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regsub {^DFFHQNx([123])_} [[$inst getMaster] getName] {SDFHx\1_} twin_name]} continue
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster $twin_name] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL" && $net ne ""} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped for scan flops"

# Open the clock gates in test
# Gates that synthesis inferred have their test enable tied low; in shift mode every
# gate must pass the clock, so each takes test_mode as the gates of the RTL do.
set test_enable [port_net test_mode]
set opened 0
foreach inst [$block getInsts] {
  if {![string match "ICG*" [[$inst getMaster] getName]]} continue
  set iterm [$inst findITerm SE]
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq "" || [tied_net $net]} {
    if {$net ne "NULL" && $net ne ""} {
      $iterm disconnect
    }
    $iterm connect $test_enable
    incr opened
  }
}
remove_idle_ties
puts "scan: $opened inferred clock gates take test_mode"

# Place once for the chain order
global_placement -skip_io -density $scan_first_place_density

# Tell a synchronizer's first stage
proc first_stage {inst} {
  global scan_sync_first_stage
  return [string match $scan_sync_first_stage [string map {\\ {}} [$inst getName]]]
}

# Find the clock port behind a clock pin
# The walk goes back through clock gates and buffers to the port that feeds them.
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64} {incr depth} {
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL" || $input eq ""} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || $input eq ""} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# Sort the scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  if {[string match "SDFH*" [[$inst getMaster] getName]]} {
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $scan_chains $clock]} {
      error "scan: [$inst getName] is clocked from '$clock', which has no chains"
    }
    lassign [$inst getLocation] x y
    dict lappend domains $clock [list $x $y $inst]
  }
}

# Order each domain's flops by place
# The domain is cut into columns of equal flop count, one a chain; each column is
# walked in horizontal bands, alternately west to east and east to west, south to north.
set band [expr {round($scan_band_height * [$block getDbUnitsPerMicron])}]
dict for {clock flops} $domains {
  set ports [dict get $scan_chains $clock]
  set flops [lsort -integer -index 0 $flops]
  set per_chain [expr {int(ceil([llength $flops] / double([llength $ports])))}]

  for {set column 0} {$column < [llength $ports]} {incr column} {
    set chain [lindex $ports $column]
    set keyed {}
    foreach entry [lrange $flops [expr {$column * $per_chain}] [expr {($column + 1) * $per_chain - 1}]] {
      lassign $entry x y inst
      set row [expr {$y / $band}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set order [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $entry 2 }]

    # Keep a synchronizer's first stage off the chain's end
    # Its output would reach scan_out in one step from an asynchronous input. First stages
    # can stand side by side at the end, so the last flop that is none moves there. The
    # names are matched without the escapes of their brackets.
    if {[first_stage [lindex $order end]]} {
      set index [expr {[llength $order] - 2}]
      while {$index >= 0 && [first_stage [lindex $order $index]]} {
        incr index -1
      }
      if {$index < 0} {
        error "scan: chain $chain holds only synchronizer first stages"
      }
      set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }

    # Stitch the chain
    # SDFH has only QN, so each link inverts; the shift test reads the chain as it is.
    set previous [port_net scan_in\[$chain\]]
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
    }
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL" && $old_net ne ""} {
      $out_port disconnect
      if {[llength [$old_net getITerms]] + [llength [$old_net getBTerms]] <= 1} {
        foreach iterm [$old_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $old_net
      }
    }
    $out_port connect $previous
    puts "scan: chain $chain on $clock has [llength $order] flops, ends at [[lindex $order end] getName]"
  }
}
remove_idle_ties

# Buffer a test control by place
# The controls sit under case analysis, which the repair steps leave alone, so each
# gets a two-level tree of buffers at the centres of its sinks.
proc buffer_tree {net_name fanout} {
  global block db scan_buffer_cell
  set master [$db findMaster $scan_buffer_cell]
  set root [$block findNet $net_name]
  set sinks [lmap iterm [$root getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
  set level 0
  while {[llength $sinks] > $fanout} {
    set keyed [lmap iterm $sinks {
      lassign [[$iterm getInst] getLocation] x y
      list $x $y $iterm
    }]
    set keyed [lsort -integer -index 0 $keyed]
    set groups [expr {int(ceil([llength $keyed] / double($fanout)))}]
    set columns [expr {int(ceil(sqrt($groups)))}]
    set per_column [expr {int(ceil([llength $keyed] / double($columns)))}]
    set drivers {}
    set count 0
    for {set column 0} {$column < $columns} {incr column} {
      set slice [lsort -integer -index 1 [lrange $keyed [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set start 0} {$start < [llength $slice]} {incr start $fanout} {
        set group [lrange $slice $start [expr {$start + $fanout - 1}]]
        set name ${net_name}_tree${level}_$count
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block $name]
        set sum_x 0
        set sum_y 0
        foreach entry $group {
          lassign $entry x y iterm
          $iterm disconnect
          $iterm connect $net
          incr sum_x $x
          incr sum_y $y
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        [$buffer findITerm Y] connect $net
        [$buffer findITerm A] connect $root
        lappend drivers [$buffer findITerm A]
        incr count
      }
    }
    puts "scan: $net_name level $level has $count buffers"
    set sinks $drivers
    incr level
  }
}
buffer_tree scan_en $scan_tree_fanout
buffer_tree test_mode $scan_tree_fanout
global_connect
flow_hook scan
save_stage scan
