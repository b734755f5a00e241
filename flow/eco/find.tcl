# Objects of the routed 1.1 top that the trigger-mask ECO changes, found by structure and
# location. Sourced by the ECO stage and the study, with the database read and $block and
# $units set.

# Lookups that fail loudly. Names are matched without the escapes of their brackets.
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco: [$inst getName]/$pin is not connected"
  }
  return $net
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  error "eco: net [$net getName] has no cell driver"
}

proc expect_master {inst pattern} {
  set master [[$inst getMaster] getName]
  if {![string match $pattern $master]} {
    error "eco: [$inst getName] is $master, not $pattern"
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# write select of CTRL: the enable register's D is o22a(A1 = select, A2 = enable, B1 = data,
# B2 = not select)
set enable_reg [find_inst {u_reg_file.enable$*}]
set enable_mux [net_driver [pin_net $enable_reg D]]
expect_master $enable_mux *__o22a_*
set write_select [pin_net $enable_mux A1]
set write_select_n [pin_net $enable_mux B2]
set select_inverter [net_driver $write_select]
expect_master $select_inverter *__inv_*
if {[pin_net $select_inverter A] ne $write_select_n} {
  error "eco: [$write_select getName] is not the inverse of [$write_select_n getName]"
}

# CTRL read select: the other input of the nand2 that forms the write select
set select_nand [net_driver $write_select_n]
expect_master $select_nand *__nand2_*
set read_select ""
foreach pin {A B} {
  if {[string match *__and3_* [[[net_driver [pin_net $select_nand $pin]] getMaster] getName]]} {
    set read_select [pin_net $select_nand $pin]
  }
}
if {$read_select eq ""} {
  error "eco: no and3 decode drives [$select_nand getName]"
}

# the spare cluster nearest the register file
set best ""
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_tie$} [$inst getName] -> index]} {
    set gap [distance [centre $inst] [centre $enable_reg]]
    if {$best eq "" || $gap < $best} {
      set best $gap
      set cluster $index
    }
  }
}
puts "eco: spare cluster $cluster, [format %.0f [expr {double($best) / $units}]] um from the register file"
set mask_reg [find_inst spare_${cluster}_flop_0]
set hold_mux [find_inst spare_${cluster}_mux2_0]
set tie_low [pin_net [find_inst spare_${cluster}_tie] LO]
set tie_high [pin_net [find_inst spare_${cluster}_tie] HI]

# write data bit 1: the net of its buffer tree with a pin nearest the hold mux
set data_flop [find_inst {u_reg_port.request_wdata\[1\]$*}]
set data_nets [list [pin_net $data_flop Q]]
set data_net ""
set best ""
for {set index 0} {$index < [llength $data_nets]} {incr index} {
  set net [lindex $data_nets $index]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {__(buf|clkbuf|bufbuf)_\d+$} [[$inst getMaster] getName]]} {
      lappend data_nets [pin_net $inst X]
    }
    set gap [distance [centre $inst] [centre $hold_mux]]
    if {$inst ne $data_flop && ($best eq "" || $gap < $best)} {
      set best $gap
      set data_net $net
    }
  }
}
puts "eco: write data [$data_net getName], [format %.0f [expr {double($best) / $units}]] um from the hold mux"

# core reset: the leaf of the core reset tree with a register nearest the mask register
set reset_net ""
set best ""
foreach net [$block getNets] {
  if {![string match tree_core_rst_n_* [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "RESET_B"} {
      set gap [distance [centre [$iterm getInst]] [centre $mask_reg]]
      if {$best eq "" || $gap < $best} {
        set best $gap
        set reset_net $net
      }
    }
  }
}
puts "eco: core reset leaf [$reset_net getName], [format %.0f [expr {double($best) / $units}]] um from the mask register"

# trigger: station_code[0] feeds only the trigger, and its scan output stays on it
set code_reg [find_inst {u_ctrl.station_code\[0\]$*}]
set code_net [pin_net $code_reg Q]
set code_loads {}
foreach iterm [$code_net getITerms] {
  if {![$iterm isOutputSignal] && [[$iterm getMTerm] getName] ne "SCD"} {
    lappend code_loads [list [$iterm getInst] [[$iterm getMTerm] getName]]
  }
}

# read data bit 1: core_rdata[1] takes a21oi(A1, A2, B1 = write) through a buffer
set rdata_reg [find_inst {u_reg_file.core_rdata\[1\]$*}]
set rdata_buffer [net_driver [pin_net $rdata_reg D]]
set rdata_gate [net_driver [pin_net $rdata_buffer A]]
expect_master $rdata_gate *__a21oi_*
set rdata_term [pin_net $rdata_gate A1]
