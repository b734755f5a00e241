# Region clock tree above its leaves, as planned in the region layout document: a root beside
# clk_core's pin, a spine to the core's centre, an H-tree of inverters to sixteen leaf drivers
# and two side leaves, placed FIRM before global placement and kept from sizing and removal.
# The clock tree stage hangs the gate copies and register buffers on the leaves. Needs
# settings.tcl and route_settings.tcl.

# upper tree: name, cell, the stage that drives it, place (um)
# The root's place sets the pin's load, see clock_root_stub in route_settings.tcl.
set clock_plan {
  clk_root     clkinv_16 port        pin
  clk_centre   clkinv_16 clk_root    {382.72 231.2}
  clk_half_w   clkinv_16 clk_centre  {191.36 231.2}
  clk_half_e   clkinv_16 clk_centre  {574.08 231.2}
  clk_q_sw    clkinv_8  clk_half_w  {191.36 115.6}
  clk_q_nw    clkinv_8  clk_half_w  {191.36 346.8}
  clk_q_se    clkinv_8  clk_half_e  {574.08 115.6}
  clk_q_ne    clkinv_8  clk_half_e  {574.08 346.8}
  clk_o_sw0   clkinv_8  clk_q_sw    {95.68 115.6}
  clk_o_sw1   clkinv_8  clk_q_sw    {287.04 115.6}
  clk_o_nw0   clkinv_8  clk_q_nw    {95.68 346.8}
  clk_o_nw1   clkinv_8  clk_q_nw    {287.04 346.8}
  clk_o_se0   clkinv_8  clk_q_se    {478.4 115.6}
  clk_o_se1   clkinv_8  clk_q_se    {669.76 115.6}
  clk_o_ne0   clkinv_8  clk_q_ne    {478.4 346.8}
  clk_o_ne1   clkinv_8  clk_q_ne    {669.76 346.8}
  clk_leaf_sw0a clkinv_8  clk_o_sw0   {95.68 57.8}
  clk_leaf_sw0b clkinv_8  clk_o_sw0   {95.68 173.4}
  clk_leaf_sw1a clkinv_8  clk_o_sw1   {287.04 57.8}
  clk_leaf_sw1b clkinv_8  clk_o_sw1   {287.04 173.4}
  clk_leaf_nw0a clkinv_8  clk_o_nw0   {95.68 289.0}
  clk_leaf_nw0b clkinv_8  clk_o_nw0   {95.68 404.6}
  clk_leaf_nw1a clkinv_8  clk_o_nw1   {287.04 289.0}
  clk_leaf_nw1b clkinv_8  clk_o_nw1   {287.04 404.6}
  clk_leaf_se0a clkinv_8  clk_o_se0   {478.4 57.8}
  clk_leaf_se0b clkinv_8  clk_o_se0   {478.4 173.4}
  clk_leaf_se1a clkinv_8  clk_o_se1   {669.76 57.8}
  clk_leaf_se1b clkinv_8  clk_o_se1   {669.76 173.4}
  clk_leaf_ne0a clkinv_8  clk_o_ne0   {478.4 289.0}
  clk_leaf_ne0b clkinv_8  clk_o_ne0   {478.4 404.6}
  clk_leaf_ne1a clkinv_8  clk_o_ne1   {669.76 289.0}
  clk_leaf_ne1b clkinv_8  clk_o_ne1   {669.76 404.6}
  clk_side_a   clkinv_8  clk_o_sw0   {24.0 85.0}
  clk_side_b   clkinv_8  clk_o_se1   {741.44 85.0}
}

# Places a new cell at the free site nearest to x, y (um), in the nine rows nearest to y.
proc place_clock_cell {name master_name x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  set x [expr {round($x * $dbu)}]
  set y [expr {round($y * $dbu)}]
  set rows [lsort -command {apply {{a b} {
    upvar y y
    expr {abs([[$a getBBox] yMin] - $y) - abs([[$b getBBox] yMin] - $y)}
  }}} [$block getRows]]
  set rows [lrange $rows 0 8]
  set taken [dict create]
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$inst isPlaced] && abs([$box yMin] - $y) < 6 * [[[lindex $rows 0] getSite] getHeight]} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  set best ""
  foreach row $rows {
    set box [$row getBBox]
    set ry [$box yMin]
    set site [[$row getSite] getWidth]
    set spans [expr {[dict exists $taken $ry] ? [dict get $taken $ry] : {}}]
    for {set step 0} {$step < 400} {incr step} {
      set found 0
      foreach sign {1 -1} {
        set cx [expr {[$box xMin] + (($x - [$box xMin]) / $site + $sign * $step) * $site}]
        if {$cx < [$box xMin] || $cx + $width > [$box xMax]} {
          continue
        }
        set free 1
        foreach span $spans {
          if {$cx < [lindex $span 1] && $cx + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set distance [expr {abs($cx - $x) + abs($ry - $y)}]
          if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $cx $ry [$row getOrient]]
          }
          set found 1
        }
      }
      if {$found} {
        break
      }
    }
  }
  if {$best eq ""} {
    error "clock plan: no free site for $name near [expr {$x / $dbu}] [expr {$y / $dbu}] um"
  }
  lassign $best distance cx ry orient
  place_inst -name $name -cell $master_name -orientation $orient -status PLACED \
    -location [list [expr {double($cx) / $dbu}] [expr {double($ry) / $dbu}]]
  return [$block findInst $name]
}

proc clock_output {inst} {
  $inst findITerm [expr {[$inst findITerm Y] ne "NULL" ? "Y" : "X"}]
}

# Places the upper tree, FIRM and held, with its nets, the root on the clock port's net. Every
# register and gate stays on the port's net until the clock tree stage.
proc place_clock_plan {} {
  global clock_plan clock_root_stub
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port [$block findBTerm clk_core]
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  set outputs [dict create port [$port getNet]]
  set names {}
  foreach {name cell parent place} $clock_plan {
    if {$place eq "pin"} {
      set place [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}] \
        [expr {double([$pin_box yMin]) / $dbu - $clock_root_stub}]]
    }
    set inst [place_clock_cell $name sky130_fd_sc_hd__$cell {*}$place]
    $inst setPlacementStatus FIRM
    [$inst findITerm A] connect [dict get $outputs $parent]
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [clock_output $inst] connect $net
    dict set outputs $name $net
    lappend names $name
  }
  set_dont_touch $names
  set_dont_touch [lmap name [lsearch -all -inline -not -regexp $names {^clk_(leaf|side)_}] {string cat $name _out}]
  return $names
}

# The leaf drivers' output nets as a dict of leaf name and net, and the nets above them.
proc clock_plan_nets {} {
  global clock_plan
  set block [ord::get_db_block]
  set leaves [dict create]
  set upper_nets {}
  foreach {name cell parent place} $clock_plan {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "clock plan: $name was not placed"
    }
    set net [[clock_output $inst] getNet]
    if {[string match clk_leaf_* $name] || [string match clk_side_* $name]} {
      dict set leaves $name $net
    } else {
      lappend upper_nets $net
    }
  }
  return [list $leaves $upper_nets]
}

# The leaf for a sink at x, y (database units): the side leaves take the sinks beside their
# pins, every other sink takes the nearest leaf.
proc clock_leaf_at {x y} {
  global clock_plan clock_side_depth clock_side_top
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  if {$y < $clock_side_top * $dbu} {
    if {$x < [$die xMin] + $clock_side_depth * $dbu} {
      return clk_side_a
    } elseif {$x > [$die xMax] - $clock_side_depth * $dbu} {
      return clk_side_b
    }
  }
  set leaf ""
  foreach {name cell parent place} $clock_plan {
    if {![string match clk_leaf_* $name]} {
      continue
    }
    set distance [expr {abs($x - [lindex $place 0] * $dbu) + abs($y - [lindex $place 1] * $dbu)}]
    if {$leaf eq "" || $distance < $best} {
      set best $distance
      set leaf $name
    }
  }
  return $leaf
}

# Moves each register and gate clock pin from the port's net to its leaf. A gate copy goes to
# the leaf that its registers belong to (copy_clock_gates).
proc hang_clock_sinks {leaves port_net} {
  global clock_gate_leaf
  set counts [dict create]
  foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {[$inst getName] eq "clk_root"} {
      continue
    }
    if {[info exists clock_gate_leaf([$inst getName])]} {
      set leaf $clock_gate_leaf([$inst getName])
    } else {
      set leaf [clock_leaf_at {*}[$inst getLocation]]
    }
    # held spare and tap registers are let go for the move alone
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect [dict get $leaves $leaf]
    $inst setDoNotTouch $held
    dict incr counts $leaf
  }
  return $counts
}

# register clock pins below a net, through the tree's buffers and inverters and the clock gates
proc clock_registers {net} {
  set registers {}
  set nets [list $net]
  while {$nets ne {}} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master findMTerm Q] ne "NULL" && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend registers "[$inst getName]/CLK"
      } else {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $registers
}

proc arrivals {pins} {
  lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }
}

proc mean {values} {
  expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Sets each driver of a list (instance, input pin, sizes) so that the mean arrival of the
# registers below it at the slow corner meets the target: delay cells from the step table go in
# ahead of it while it lags by more than a step's bound, and then it takes the size that lands
# nearest. With fine set, every step cell is tried in each new place instead.
proc trim_clock_drivers {drivers target steps {fine 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach {name pin sizes} $drivers {
    set inst [$block findInst $name]
    set place [lmap v [$inst getLocation] {expr {$v / double($dbu)}}]
    set output [$inst findITerm [expr {[$inst findITerm GCLK] ne "NULL" ? "GCLK" : "X"}]]
    set registers [clock_registers [$output getNet]]
    set before [mean [arrivals $registers]]
    set cells {}
    while {[llength $cells] < 6} {
      set lag [expr {$target - [mean [arrivals $registers]]}]
      set cell ""
      foreach {least candidate} $steps {
        if {$lag > $least} {
          set cell $candidate
          break
        }
      }
      if {$fine && $lag > $::clock_trim_tolerance} {
        # every step cell is tried in its place, and the one that lands nearest without passing
        # the target stays; if each passes it, the cell is taken out again
        set cell [lindex $steps end]
      }
      if {$cell eq ""} {
        break
      }
      set added [insert_buffer -buffer_cell $cell -load_pins [list $name/$pin] -location $place \
        -buffer_name clk_trim -net_name clk_trim_net]
      estimate_parasitics -placement
      if {$fine} {
        set best ""
        foreach {least candidate} $steps {
          replace_cell [$added getName] $candidate
          estimate_parasitics -placement
          set miss [expr {$target - [mean [arrivals $registers]]}]
          if {$miss > -$::clock_trim_tolerance && ($best eq "" || $miss < [lindex $best 0])} {
            set best [list $miss $candidate]
          }
        }
        if {$best eq ""} {
          set input [[$added findITerm A] getNet]
          set load [$added findITerm X]
          set load_net [$load getNet]
          set pin_iterm [$inst findITerm $pin]
          $pin_iterm disconnect
          $pin_iterm connect $input
          odb::dbInst_destroy [$block findInst [$added getName]]
          odb::dbNet_destroy [$block findNet [$load_net getName]]
          estimate_parasitics -placement
          break
        }
        replace_cell [$added getName] [lindex $best 1]
        estimate_parasitics -placement
      }
      lappend cells $added
    }
    if {abs($target - [mean [arrivals $registers]]) <= $::clock_trim_tolerance} {
      continue
    }
    # A size whose edge at its loads passes the slew bound is not taken: a register buffer
    # or gate that drives its registers directly sized down to buf_4 gave 174 ps at the
    # typical corner, over sign-off's 150 ps.
    set best ""
    set sharpest ""
    set out_pin [[$output getMTerm] getName]
    foreach size $sizes {
      replace_cell $name $size
      estimate_parasitics -placement
      set edge [get_property [get_pins $name/$out_pin] slew_max_rise]
      set miss [expr {abs($target - [mean [arrivals $registers]])}]
      if {$edge <= $::clock_trim_slew && ($best eq "" || $miss < $best)} {
        set best $miss
        set chosen $size
      }
      if {$sharpest eq "" || $edge < $sharpest} {
        set sharpest $edge
        set strongest $size
      }
    }
    if {$best eq ""} {
      set chosen $strongest
    }
    replace_cell $name $chosen
    estimate_parasitics -placement
    set after [mean [arrivals $registers]]
    puts [format "clock plan: %-50s %4d registers, %.3f ns before trim, %.3f ns after (%+.3f), %s%s" \
      $name [llength $registers] $before $after [expr {$after - $target}] [regsub {.*__} $chosen {}] \
      [join [lmap cell $cells {format " after %s" [regsub {.*__} [[$cell getMaster] getName] {}]}] ""]]
    lappend ::clock_trim_cells {*}[lmap cell $cells {$cell getName}]
  }
}

# Hangs the registers of each leaf under a buffer of their own, so that the gate copies stay
# on the leaf net and clock their trees a stage earlier. Returns the buffers' names.
proc split_free_registers {leaves buffer_cell} {
  global clock_gate_leaf
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set buffers {}
  dict for {leaf net} $leaves {
    set pins {}
    set held {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [[$inst getMaster] findMTerm Q] ne "NULL"} {
        lappend pins "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[$inst isDoNotTouch]} {
          $inst setDoNotTouch 0
          lappend held $inst
        }
      }
    }
    if {$pins eq {}} {
      continue
    }
    set place [lmap v [[$block findInst $leaf] getLocation] {expr {$v / double($dbu)}}]
    set buffer [insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $place \
      -buffer_name clk_free -net_name clk_free_net]
    foreach inst $held {
      $inst setDoNotTouch 1
    }
    set clock_gate_leaf([$buffer getName]) $leaf
    lappend buffers [$buffer getName]
  }
  return $buffers
}

# Clusters of sinks, as {leaf sinks} pairs, from a dict of leaf and sinks {x y iterm}: each group
# is halved along the longer side of its box until a part holds at most max_sinks within
# max_span (um).
proc clock_clusters {groups max_sinks max_span} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set clusters {}
  dict for {leaf part} $groups {
    set parts [list $part]
    while {$parts ne {}} {
      set parts [lassign $parts part]
      set xs [lmap sink $part {lindex $sink 0}]
      set ys [lmap sink $part {lindex $sink 1}]
      set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
      set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $part] <= $max_sinks && max($width, $height) <= $max_span * $dbu} {
        lappend clusters [list $leaf $part]
        continue
      }
      set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $part]
      set half [expr {[llength $sorted] / 2}]
      lappend parts [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
  }
  return $clusters
}

# Copies of each clock gate, one for the registers under each pair of leaves that share an
# H-tree node (clock_clusters splits larger groups), hung on the leaf nearest to its registers'
# centre. Every copy takes the gate's inputs, stands at that centre and is made gate_cell.
# Returns the gates' and copies' names.
proc copy_clock_gates {gate_cell max_sinks max_span} {
  global clock_gate_leaf
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set copies 0
  set names {}
  foreach gate [$block getInsts] {
    if {![regexp {__s?dlclkp_[0-9]+$} [[$gate getMaster] getName]]} {
      continue
    }
    set output [$gate findITerm GCLK]
    set groups [dict create]
    foreach iterm [[$output getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [[$iterm getInst] getLocation] x y
        dict lappend groups [regsub {^(clk_leaf_.*)[ab]$} [clock_leaf_at $x $y] {\1}] [list $x $y $iterm]
      }
    }
    set clusters [clock_clusters $groups $max_sinks $max_span]
    set held [$gate isDoNotTouch]
    $gate setDoNotTouch 0
    set index 0
    foreach cluster $clusters {
      lassign $cluster group part
      set cx [expr {round([mean [lmap sink $part {lindex $sink 0}]])}]
      set cy [expr {round([mean [lmap sink $part {lindex $sink 1}]])}]
      set leaf [expr {[string match clk_side_* $group] ? $group : [clock_leaf_at $cx $cy]}]
      if {$index == 0} {
        set copy $gate
      } else {
        set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
        foreach pin {CLK GATE SCE} {
          set iterm [$gate findITerm $pin]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            [$copy findITerm $pin] connect [$iterm getNet]
          }
        }
        set net [odb::dbNet_create $block "[[$output getNet] getName]_copy$index"]
        $net setSigType CLOCK
        [$copy findITerm GCLK] connect $net
        foreach sink $part {
          set iterm [lindex $sink 2]
          set inst [$iterm getInst]
          set sink_held [$inst isDoNotTouch]
          $inst setDoNotTouch 0
          $iterm disconnect
          $iterm connect $net
          $inst setDoNotTouch $sink_held
        }
        incr copies
      }
      $copy swapMaster [[ord::get_db] findMaster $gate_cell]
      $copy setLocation $cx $cy
      $copy setPlacementStatus PLACED
      set clock_gate_leaf([$copy getName]) $leaf
      lappend names [$copy getName]
      incr index
    }
    $gate setDoNotTouch $held
  }
  return $names
}

# The cells from a side leaf down to its register buffer: its trim cells and the buffer.
proc side_chain {leaf} {
  set block [ord::get_db_block]
  set chain {}
  set net [[clock_output [$block findInst $leaf]] getNet]
  while {1} {
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} {
      error "clock plan: [$net getName] below $leaf has [llength $loads] loads"
    }
    set inst [lindex $loads 0]
    lappend chain $inst
    if {[string match clk_free* [$inst getName]]} {
      return $chain
    }
    if {![string match clk_trim* [$inst getName]]} {
      error "clock plan: $leaf reaches [$inst getName] before its register buffer"
    }
    set net [[$inst findITerm X] getNet]
  }
}

# Sets the side leaves' trim cells and register buffers on extracted wires, so that each side's
# registers meet the mean of the other registers at the slow corner: each cell in turn takes
# the size from its list that lands nearest, twice over, lead ahead of it. Returns the cells
# that changed.
proc retrim_sides {leaves steps sizes lead} {
  set block [ord::get_db_block]
  set others {}
  dict for {leaf net} $leaves {
    if {![string match clk_side_* $leaf]} {
      lappend others {*}[clock_registers $net]
    }
  }
  set target [expr {[mean [arrivals $others]] - $lead}]
  set changed {}
  dict for {leaf net} $leaves {
    if {![string match clk_side_* $leaf]} {
      continue
    }
    set registers [clock_registers $net]
    set before [mean [arrivals $registers]]
    set chain [side_chain $leaf]
    unset_dont_touch [lmap inst $chain {$inst getName}]
    foreach inst $chain {
      $inst setPlacementStatus PLACED
    }
    foreach round {1 2} {
      foreach inst $chain {
        set cells [expr {[string match clk_free* [$inst getName]] ? $sizes : [dict values $steps]}]
        set best ""
        foreach cell $cells {
          replace_cell [$inst getName] $cell
          set miss [expr {abs([mean [arrivals $registers]] - $target)}]
          if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss $cell]
          }
        }
        replace_cell [$inst getName] [lindex $best 1]
      }
    }
    set_dont_touch [lmap inst $chain {$inst getName}]
    lappend changed {*}$chain
    puts [format "clock plan: %s at %.3f ns on extracted wires, %.3f ns after (%+.3f from the others' mean %.3f ns), %s" \
      $leaf $before [mean [arrivals $registers]] [expr {[mean [arrivals $registers]] - $target}] $target \
      [join [lmap inst $chain {regsub {.*__} [[$inst getMaster] getName] {}}] { }]]
  }
  return $changed
}
