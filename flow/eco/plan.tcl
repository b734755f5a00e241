# The stub mask in spare cells: which cluster holds each field bit, the relay path of each bit
# to the sort, and the gate of each cut concentrator input. Builds the list of pin moves that
# the ECO stage makes and the study measures. Sourced after find.tcl.

# field bit r in a cluster by the register file, and the clusters that relay it to its gates
set eco_field_clusters {0 99 1 110 2 111 3 121}
set eco_relay_paths {
  0 {99 98 97 96 107 106 128}
  1 {110 109 108 107 117}
  2 {111 133 132 131 130 118}
  3 {121 120 119 130 129 128 116}
}
# gate clusters of each bus; a cut goes to the nearest of its bus
set eco_gate_clusters {0 {128} 1 {117} 2 {118} 3 {129 116}}
# The CTRL selects are tapped once, into the first cluster of each tree, whose buf_4 drives
# the clusters listed after it; a second buf_4 takes the farthest, so that no buffer drives
# more than about 200 um of tree.
set eco_select_trees {
  write {121 {110 111} 110 {99}}
  read {111 {121 99} 99 {110}}
}

# spare cells of a cluster, kind by kind
set spare_free [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> index kind]} {
    set names {}
    if {[dict exists $spare_free $index $kind]} {
      set names [dict get $spare_free $index $kind]
    }
    dict set spare_free $index $kind [lsort [concat $names [list [$inst getName]]]]
  }
}

proc cluster_centre {index} {
  set tie [$::block findInst spare_${index}_tie]
  if {$tie eq "NULL"} {
    error "eco: no spare cluster $index"
  }
  set property [odb::dbStringProperty_find $tie spare_centre]
  if {$property eq "NULL"} {
    error "eco: spare_${index}_tie has no planned centre"
  }
  return [$property getValue]
}

proc take_spare {index kind} {
  set kinds [dict get $::spare_free $index]
  if {![dict exists $kinds $kind] || [llength [dict get $kinds $kind]] == 0} {
    error "eco: cluster $index has no free $kind"
  }
  set names [dict get $kinds $kind]
  dict set ::spare_free $index $kind [lrange $names 1 end]
  return [lindex $names 0]
}

proc has_spare {index kind} {
  set kinds [dict get $::spare_free $index]
  expr {[dict exists $kinds $kind] && [llength [dict get $kinds $kind]] > 0}
}

# Each move is {instance pin net}; a net named eco_* that does not exist yet is made. Each
# spare used gets a line in the cell list.
set eco_moves {}
set eco_cells {}
proc move {inst pin net} {
  lappend ::eco_moves [list $inst $pin $net]
}
proc use {inst function} {
  lappend ::eco_cells [list $inst $function]
}
proc tie_low {index} {
  return spare_${index}_low
}
proc tie_high {index} {
  return spare_${index}_high
}

# relay cells, strongest first
set relay_kinds {1 {inv nand2 mux2 nor2 o21ai a21oi} 0 {buf mux2}}

proc relay_kind {free index invert} {
  foreach kind [dict get $::relay_kinds $invert] {
    if {[dict exists $free $index $kind] && [llength [dict get $free $index $kind]] > 0} {
      return $kind
    }
  }
  return ""
}

# a relay cell in a cluster from net in to net out, inverting or not
proc relay {index in out invert function} {
  set kind [relay_kind $::spare_free $index $invert]
  if {$kind eq ""} {
    error "eco: cluster $index has no [expr {$invert ? {inverting} : {buffering}}] relay left for $function"
  }
  set cell [take_spare $index $kind]
  switch $kind {
    inv - buf {
      move $cell A $in
      move $cell [expr {$kind eq "inv" ? "Y" : "X"}] $out
    }
    nand2 - nor2 {
      move $cell A $in
      move $cell B $in
      move $cell Y $out
    }
    mux2 {
      # tied to pass or invert the select
      move $cell S $in
      move $cell A0 [expr {$invert ? [tie_high $index] : [tie_low $index]}]
      move $cell A1 [expr {$invert ? [tie_low $index] : [tie_high $index]}]
      move $cell X $out
    }
    o21ai {
      move $cell A1 $in
      move $cell B1 $in
      move $cell Y $out
    }
    a21oi {
      move $cell A1 $in
      move $cell A2 $in
      move $cell Y $out
    }
  }
  use $cell $function
  return $cell
}

# select trees
set select_nets [dict create]
foreach {kind net function} [list write [$write_select getName] "CTRL write select" \
    read [$read_select getName] "CTRL read select"] {
  set stages [dict get $eco_select_trees $kind]
  dict set select_nets $kind [lindex $stages 0] $net
  foreach {index served} $stages {
    if {![dict exists $select_nets $kind $index]} {
      error "eco: the $kind select tree reaches cluster $index only after its buffer"
    }
    set driver [take_spare $index buf]
    set tree eco_${kind}_select_$index
    move $driver A [dict get $select_nets $kind $index]
    move $driver X $tree
    use $driver "$function to clusters [join $served {, }]"
    foreach other $served {
      dict set select_nets $kind $other $tree
    }
  }
}
dict for {bit index} $eco_field_clusters {
  foreach kind {write read} {
    if {![dict exists $select_nets $kind $index]} {
      error "eco: the $kind select tree misses field cluster $index"
    }
  }
}

# field bits: register, hold mux on the write select, read-back into the read mux
set field_nets {}
dict for {bit index} $eco_field_clusters {
  set flop [take_spare $index flop]
  set hold [take_spare $index mux2]
  set read_gate [take_spare $index a21oi]
  set read_driver [take_spare $index inv]
  set point [cluster_centre $index]
  set field_net [[[$block findInst $flop] findITerm Q] getNet]
  if {$field_net eq "NULL"} {
    error "eco: $flop has no scan output"
  }
  dict set field_nets $bit [$field_net getName]

  move $flop D eco_stub_mask_next_$bit
  move $flop RESET_B [[reset_net $point] getName]
  use $flop "stub_mask\[$bit\] register"

  move $hold S [dict get $select_nets write $index]
  move $hold A0 [$field_net getName]
  move $hold A1 [[data_net [expr {$bit + 2}] $point] getName]
  move $hold X eco_stub_mask_next_$bit
  use $hold "stub_mask\[$bit\] write hold"

  lassign [read_term [expr {$bit + 2}]] term gate pin
  # the field on A1, the lighter input, since the spare flop drives it weakly
  move $read_gate A1 [$field_net getName]
  move $read_gate A2 [dict get $select_nets read $index]
  move $read_gate B1 [$term getName]
  move $read_gate Y eco_read_n_$bit
  move $read_driver A eco_read_n_$bit
  move $read_driver Y eco_read_$bit
  move [$gate getName] $pin eco_read_$bit
  use $read_gate "core_rdata\[[expr {$bit + 2}]\] read-back, inverted"
  use $read_driver "core_rdata\[[expr {$bit + 2}]\] read-back"
}

# cuts: each concentrator input's nets that reach logic, gated in the nearest cluster of its
# bus, with the heaviest cuts on the strongest forms
set eco_cuts {}
for {set entry 0} {$entry < 8} {incr entry} {
  set bus [expr {$entry / 2}]
  foreach net [entry_cuts $entry] {
    set pins [loads $net]
    set sum_x 0
    set sum_y 0
    foreach iterm $pins {
      lassign [centre [$iterm getInst]] x y
      incr sum_x $x
      incr sum_y $y
    }
    set middle [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
    set best ""
    foreach index [dict get $eco_gate_clusters $bus] {
      set gap [distance $middle [cluster_centre $index]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set cluster $index
      }
    }
    set reach 0
    foreach iterm $pins {
      incr reach [distance [centre [$iterm getInst]] [cluster_centre $cluster]]
    }
    lappend eco_cuts [list $entry $net $cluster $reach [llength $pins]]
  }
}
set gate_forms {nand nand mux aoi oai}
set gate_users [dict create]
foreach cut [lsort -integer -decreasing -index 3 $eco_cuts] {
  lassign $cut entry net cluster reach count
  set bus [expr {$entry / 2}]
  dict lappend gate_users $cluster $bus
  set rank [llength [dict get $gate_users $cluster]]
  if {$rank > [llength $gate_forms]} {
    error "eco: cluster $cluster has no gate left for in_valid\[$entry\]"
  }
  set form [lindex $gate_forms [expr {$rank - 1}]]
  set mask eco_stub_mask_n_${bus}_$cluster
  set name [$net getName]
  set gated eco_in_valid_${entry}_[string map {\\ {} [ _ ] _ . _} $name]
  set old_pins [lmap iterm [loads $net] {list [[$iterm getInst] getName] [[$iterm getMTerm] getName]}]
  switch $form {
    nand {
      set first [take_spare $cluster nand2]
      set second [take_spare $cluster inv]
      move $first A $name
      move $first B $mask
      move $first Y ${gated}_n
      move $second A ${gated}_n
      move $second Y $gated
    }
    aoi {
      set first [take_spare $cluster a21oi]
      set second [take_spare $cluster nor2]
      move $first A1 $name
      move $first A2 $mask
      move $first Y ${gated}_n
      move $second A ${gated}_n
      move $second Y $gated
    }
    oai {
      set first [take_spare $cluster o21ai]
      set second [take_spare $cluster nor2]
      move $first A1 $name
      move $first B1 $mask
      move $first Y ${gated}_n
      move $second A ${gated}_n
      move $second Y $gated
    }
    mux {
      set first [take_spare $cluster mux2]
      set second ""
      move $first A1 $name
      move $first S $mask
      move $first X $gated
    }
  }
  foreach pin $old_pins {
    move {*}$pin $gated
  }
  use $first "in_valid\[$entry\] gate ($form), cut net $name"
  if {$second ne ""} {
    use $second "in_valid\[$entry\] driver to its old loads"
  }
}

# Relays: each bit along its path, inverted on arrival at every gate cluster of its bus. Of
# the ways to get there, the one with the strongest cells is taken.
set gate_buses [dict create]
foreach cut $eco_cuts {
  lassign $cut entry net cluster
  dict set gate_buses $cluster [expr {$entry / 2}] 1
}
dict for {bit path} $eco_relay_paths {
  set targets [lmap cut $eco_cuts {
    lassign $cut entry net cluster
    if {$entry / 2 != $bit} continue
    set cluster
  }]
  if {[lindex $path end] ni $targets} {
    error "eco: relay path of bit $bit ends at [lindex $path end], which gates none of bus $bit"
  }
  set steps [expr {[llength $path] - 1}]
  set best ""
  for {set choice 0} {$choice < (1 << $steps)} {incr choice} {
    set free $spare_free
    set score 0
    set inverted 0
    for {set step 0} {$step < $steps} {incr step} {
      set here [lindex $path $step]
      set invert [expr {($choice >> $step) & 1}]
      set kind [relay_kind $free $here $invert]
      if {$kind eq ""} {
        set score ""
        break
      }
      dict set free $here $kind [lrange [dict get $free $here $kind] 1 end]
      incr score [lsearch [dict get $relay_kinds $invert] $kind]
      set inverted [expr {$inverted ^ $invert}]
      if {[lindex $path [expr {$step + 1}]] in $targets && !$inverted} {
        set score ""
        break
      }
    }
    if {$score ne "" && ($best eq "" || $score < $best)} {
      set best $score
      set best_choice $choice
    }
  }
  if {$best eq ""} {
    error "eco: no relay cells bring stub_mask\[$bit\] inverted to its gates along $path"
  }
  set in [dict get $field_nets $bit]
  set inverted 0
  for {set step 0} {$step < $steps} {incr step} {
    set here [lindex $path $step]
    set there [lindex $path [expr {$step + 1}]]
    set invert [expr {($best_choice >> $step) & 1}]
    set inverted [expr {$inverted ^ $invert}]
    set out [expr {$inverted ? "eco_stub_mask_n_${bit}_$there" : "eco_stub_mask_${bit}_$there"}]
    relay $here $in $out $invert "stub_mask\[$bit\] relay to cluster $there"
    set in $out
  }
}
set moved_nets [lsort -unique [lmap move $eco_moves {lindex $move 2}]]
foreach index [lsort -unique [lmap cut $eco_cuts {lindex $cut 2}]] {
  foreach bus [dict keys [dict get $gate_buses $index]] {
    if {"eco_stub_mask_n_${bus}_$index" ni $moved_nets} {
      error "eco: no relay brings stub_mask\[$bus\] to cluster $index"
    }
  }
}

# Makes the moves on the database. A net that only gains input pins keeps its wiring, and the
# router adds the branches; a net that loses a pin or changes its driver is routed anew.
set eco_nets {}
set rewired_nets {}
set lost_pins [dict create]
proc touch {net kind} {
  set name [$net getName]
  if {$name ni $::eco_nets} {
    lappend ::eco_nets $name
  }
  if {$kind eq "rewired" && $name ni $::rewired_nets} {
    lappend ::rewired_nets $name
  }
}

proc apply_moves {} {
  foreach move $::eco_moves {
    lassign $move name pin net_name
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco: $name has no pin $pin"
    }
    set net [$::block findNet $net_name]
    if {$net eq "NULL"} {
      if {![string match eco_* $net_name]} {
        error "eco: no net $net_name"
      }
      set net [odb::dbNet_create $::block $net_name]
    }
    set old [$iterm getNet]
    if {$old eq $net} {
      continue
    }
    $inst setDoNotTouch 0
    $net setDoNotTouch 0
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      touch $old rewired
      if {[$iterm isInputSignal]} {
        set box [$inst getBBox]
        dict lappend ::lost_pins [$old getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      $iterm disconnect
    }
    $iterm connect $net
    if {[$net getWire] eq "NULL" || [$iterm isOutputSignal]} {
      touch $net rewired
    } else {
      touch $net grown
    }
  }

  # every net driven once, and no ECO net left without a load
  foreach name $::eco_nets {
    set net [$::block findNet $name]
    set drivers 0
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        incr drivers
      } else {
        incr sinks
      }
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        incr drivers
      } else {
        incr sinks
      }
    }
    if {$drivers != 1 || ($sinks == 0 && ![string match spare_* $name])} {
      error "eco: net $name has $drivers drivers and $sinks loads"
    }
  }
}
