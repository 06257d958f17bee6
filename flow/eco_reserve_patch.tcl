# ==============================================================================
# eco_reserve_patch.tcl : replay credit reserve, netlist edit
# ==============================================================================

# Sourced with a database open and eco_layout set: 1 for the routed base,
# 0 for the synthesized netlist. block is the design's block. In the routed
# base every new cell is a spare, so new_cell only records the cell there,
# and flow/eco_reserve.tcl maps it onto a spare.
#
# The reserve is the optical side's, on CTRL bit 8. A trial of a second
# change of the same size sets these first: the transmitter side (opt or
# host), the CTRL bit, the prefix of the new cells' and nets' names and the
# new register's name in the synthesized netlist.
foreach {setting value} [list eco_side opt eco_bit 8 eco_prefix eco \
                              eco_register {u_regs.ctrl_reserve$_DFFE_PP_}] {
  if {![info exists $setting]} {
    set $setting $value
  }
}
if {$eco_bit < 8 || $eco_bit > 15} {
  error "CTRL bit $eco_bit is not in the byte of w_strb\[1\]"
}

# ==============================================================================
# Base objects
# ==============================================================================

# Flip-flops are scan flops in the layout and plain ones in the synthesized
# netlist.
proc is_flop {inst} {
  regexp {^(SDFH|DFFHQN)} [[$inst getMaster] getName]
}

proc base_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the base has no instance $name"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set net [[[base_inst $inst_name] findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "$inst_name/$pin is not connected"
  }
  return $net
}

# Registers by their RTL name, without the escapes and the suffix that
# synthesis adds
set registers [dict create]
foreach inst [$block getInsts] {
  if {[is_flop $inst]} {
    set name [string map {\\ ""} [$inst getName]]
    dict set registers [lindex [split $name \$] 0] [$inst getName]
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    error "the base has no register $name"
  }
  dict get $::registers $name
}

proc flop_output {name} {
  pin_net [register $name] QN
}

proc driver {net} {
  foreach pin [$net getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  return NULL
}

proc is_buffer {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# The first net behind buffers and inverters
proc through_buffers {net} {
  while {1} {
    set pin [driver $net]
    if {$pin eq "NULL" || ![is_buffer [$pin getInst]]} {
      return $net
    }
    set net [[[$pin getInst] findITerm A] getNet]
  }
}

# Whether a register matching the pattern drives the net through at most
# the given number of gates. The database keeps the escapes of bus indices
# in names, which the pattern leaves out.
proc cone_holds {net pattern depth} {
  set pending [list $net]
  for {set level 0} {$level <= $depth && [llength $pending]} {incr level} {
    set next {}
    foreach item $pending {
      set pin [driver $item]
      if {$pin eq "NULL"} continue
      set inst [$pin getInst]
      if {[is_flop $inst]} {
        if {[string match $pattern [string map {\\ ""} [$inst getName]]]} {
          return 1
        }
        continue
      }
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set pending $next
  }
  return 0
}

proc driver_of_inst {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} {
      return $pin
    }
  }
  error "[$inst getName] drives nothing"
}

proc gate_inputs {net} {
  set found {}
  foreach pin [[[driver $net] getInst] getITerms] {
    if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
      lappend found [$pin getNet]
    }
  }
  return $found
}

# ------------------------------------------------------------------------------
# Spares of the routed base
# ------------------------------------------------------------------------------

proc inst_centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc register_places {pattern} {
  set places {}
  dict for {name inst_name} $::registers {
    if {[string match $pattern [regsub -all {\[\d+\]} $name ""]]} {
      lappend places [inst_centre [base_inst $inst_name]]
    }
  }
  if {![llength $places]} {
    error "the base has no register $pattern"
  }
  return $places
}

# A spare is free while its inputs are all on spare tie nets.
proc spare_is_free {inst} {
  foreach pin [$inst getITerms] {
    set mterm [$pin getMTerm]
    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
    if {[$mterm getName] in {CLK SE SI}} continue
    set net [$pin getNet]
    if {$net eq "NULL" || ![string match spare_*_tie_*_net [$net getName]]} {
      return 0
    }
  }
  return 1
}

proc nearest_spare_flop {clock places} {
  set sum_x 0
  set sum_y 0
  foreach place $places {
    incr sum_x [lindex $place 0]
    incr sum_y [lindex $place 1]
  }
  set x [expr {$sum_x / [llength $places]}]
  set y [expr {$sum_y / [llength $places]}]
  set best "NULL"
  set best_distance 1e30
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]] || ![is_flop $inst] || ![spare_is_free $inst]} continue
    if {[clock_port_of [$inst findITerm CLK]] ne $clock} continue
    lassign [inst_centre $inst] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    error "no free $clock spare flop"
  }
  return $best
}

# The clock port behind a clock pin, through the tree's buffers and inverters
proc clock_port_of {pin} {
  set net [$pin getNet]
  while {$net ne "NULL"} {
    foreach port [$net getBTerms] {
      return [$port getName]
    }
    set source [driver $net]
    if {$source eq "NULL"} break
    set net [[[$source getInst] findITerm A] getNet]
  }
  return ""
}

# Moves one spare pin from its tie net, if any, onto a net.
proc connect_spare {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    if {$old ni $::touched_nets} {
      lappend ::touched_nets $old
    }
  }
  $iterm connect $net
  if {$net ni $::touched_nets} {
    lappend ::touched_nets $net
  }
}

# ------------------------------------------------------------------------------
# Arbiter of the optical-side transmitter
# ------------------------------------------------------------------------------

# The replay window enters the arbiter only through the new-flit
# condition, which both the new-flit grant and the choice of a credit-only
# flit read. Every gate behind granted_new and granted_credit that reads the
# window register therefore gets the window ANDed with the reserve check,
# which changes both decisions as the patched RTL does. The window's other
# loads (replay timer, replay start, STATUS) keep the register's output.
set arbiter u_tx_${eco_side}.u_arbiter
set window  [flop_output "u_tx_${eco_side}.u_replay.unacked\[5\]"]

# A gate that both decisions share is counted behind each of them.
set decision_nets [dict create]
foreach register [list "$arbiter.granted_new" "$arbiter.granted_credit"] {
  set pending [list [pin_net [register $register] D]]
  set seen [dict create]
  for {set level 0} {$level < 12 && [llength $pending]} {incr level} {
    set next {}
    foreach net $pending {
      if {[dict exists $seen $net]} continue
      dict set seen $net 1
      dict lappend decision_nets $net $register
      set pin [driver $net]
      if {$pin eq "NULL" || [is_flop [$pin getInst]]} continue
      foreach input [[$pin getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
    set pending $next
  }
}

# Loads behind buffers and inverters, with the number of inversions
set window_pins {}
set pending [list [list $window 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item net inversions
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    set inst [$pin getInst]
    if {[is_buffer $inst]} {
      set invert [string match INV* [[$inst getMaster] getName]]
      lappend pending [list [[driver_of_inst $inst] getNet] [expr {($inversions + $invert) % 2}]]
      continue
    }
    if {[is_flop $inst]} continue
    set out [[driver_of_inst $inst] getNet]
    if {[dict exists $decision_nets $out]} {
      lappend window_pins [list [$inst getName] [[$pin getMTerm] getName] $inversions [dict get $decision_nets $out]]
    }
  }
}
foreach register [list "$arbiter.granted_new" "$arbiter.granted_credit"] {
  set reached 0
  foreach entry $window_pins {
    if {$register in [lindex $entry 3]} {
      set reached 1
    }
  }
  if {!$reached} {
    error "the window register reaches no gate behind $register"
  }
}
foreach entry $window_pins {
  puts "window enters the arbiter at [lindex $entry 0]/[lindex $entry 1], inverted [lindex $entry 2]"
}

set far_valid_n [flop_output "u_rx_${eco_side}.far_valid"]
for {set bit 0} {$bit < 8} {incr bit} {
  set far_limit_in_n($bit)  [flop_output "u_rx_${eco_side}.far_limit\[$bit\]"]
  set far_limit_n($bit)     [flop_output "$arbiter.far_limit\[$bit\]"]
  set spent_next_n($bit)    [flop_output "$arbiter.spent_next\[$bit\]"]
}

# ------------------------------------------------------------------------------
# Control register
# ------------------------------------------------------------------------------

# The write and read decodes are built from the address, strobe and held
# flags, so they depend on register names alone.
for {set bit 0} {$bit < 10} {incr bit} {
  set write_word_n($bit) [flop_output "u_regs.aw_word\[$bit\]"]
  set read_word_n($bit)  [flop_output "u_regs.ar_word\[$bit\]"]
}
set address_held_n [flop_output {u_regs.aw_held}]
set data_held_n    [flop_output {u_regs.w_held}]
set strobe1_n      [flop_output {u_regs.w_strb[1]}]
set data8_n        [flop_output "u_regs.w_data\[$eco_bit\]"]
set cfg_reset_n    [flop_output {u_reset_cfg.rst}]

# read_value[8] ahead of axil_rdata[8]: the input of its next-state gate
# that the read address reaches. CTRL reads 0 there in the base. Where more
# than one input of that gate reaches the read address, or the one input
# has other loads, the read value's term cannot be told apart, and the new
# bit is merged at the register's D pin instead, gated by the read's load
# condition (ar_held and not reset).
set read_register [register "u_regs.axil_rdata\[$eco_bit\]"]
set read_gate [through_buffers [pin_net $read_register D]]
set read_terms {}
foreach net [gate_inputs $read_gate] {
  if {$net ni $read_terms && [cone_holds $net "u_regs.ar_word*" 6]} {
    lappend read_terms $net
  }
}
if {[llength $read_terms] == 1 && [llength [[lindex $read_terms 0] getITerms]] == 2} {
  set read_merge_at term
  set read_bit8 [lindex $read_terms 0]
} else {
  set read_merge_at register
  set read_d      [pin_net $read_register D]
  set read_held_n [flop_output {u_regs.ar_held}]
  puts "read_value\[$eco_bit\]: [llength $read_terms] terms reach the read address; merged at the register's D pin"
}

# In the layout the RESERVE flop is the clk_cfg spare flop nearest the
# TIMEOUT flops, which the base already clocks from a clk_cfg leaf and
# holds in the clk_cfg chain, so clock and scan stay as they are. The
# synthesized netlist has no scan, and its flop takes the TIMEOUT flops'
# clock.
if {$eco_layout} {
  set reserve_spare [nearest_spare_flop clk_cfg [register_places u_regs.ctrl_timeout*]]
  puts "RESERVE is spare [$reserve_spare getName], on [[pin_net [$reserve_spare getName] CLK] getName]"
} else {
  set leaf_clock [pin_net [register {u_regs.ctrl_timeout[0]}] CLK]
}

# ==============================================================================
# Edit
# ==============================================================================

set new_insts {}
set new_cells {}
set touched_nets {}

# Net names take a suffix, so that no net shares a name with a new cell.
proc new_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] ${name}_net]
  lappend ::touched_nets $net
  return $net
}

# One cell; connections are pin and net pairs. In the layout the cell is
# recorded for the mapping onto a spare of the cluster in spare_home.
proc new_cell {name master connections} {
  if {$::eco_layout} {
    foreach {pin net} $connections {
      if {$net ni $::touched_nets} {
        lappend ::touched_nets $net
      }
    }
    lappend ::new_cells [list $name $master $connections $::spare_home]
    return
  }
  set lib_master [[ord::get_db] findMaster $master]
  if {$lib_master eq "NULL"} {
    error "no master $master"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $lib_master $name]
  foreach {pin net} $connections {
    [$inst findITerm $pin] connect $net
    if {$net ni $::touched_nets} {
      lappend ::touched_nets $net
    }
  }
  lappend ::new_insts $inst
  return $inst
}

# Instance and pin names of a net's loads
proc input_pins {net} {
  set found {}
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal]} {
      lappend found [list [[$pin getInst] getName] [[$pin getMTerm] getName]]
    }
  }
  return $found
}

# Moves a base pin onto a new net.
proc move_pin {inst_name pin net} {
  set iterm [[base_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  foreach changed [list $old $net] {
    if {$changed ni $::touched_nets} {
      lappend ::touched_nets $changed
    }
  }
}

# ------------------------------------------------------------------------------
# RESERVE flop, write and read
# ------------------------------------------------------------------------------

set spare_home regs

if {$eco_layout} {
  set reserve_n [pin_net [$reserve_spare getName] QN]
} else {
  set reserve_n [new_net ${eco_prefix}_reserve_n]
}
set reserve     [new_net ${eco_prefix}_reserve]
set write_low     [new_net ${eco_prefix}_write_word_low]
set write_high    [new_net ${eco_prefix}_write_word_high]
set write_blocked [new_net ${eco_prefix}_write_blocked]
set write_open    [new_net ${eco_prefix}_write_open]
set write         [new_net ${eco_prefix}_reserve_write]
set write_n       [new_net ${eco_prefix}_reserve_write_n]
set data8       [new_net ${eco_prefix}_reserve_data]
set next_value  [new_net ${eco_prefix}_reserve_next]
set flop_input  [new_net ${eco_prefix}_reserve_d]

if {$eco_layout} {
  connect_spare $reserve_spare D $flop_input
} else {
  new_cell $eco_register DFFHQNx1_ASAP7_75t_R \
    [list CLK $leaf_clock D $flop_input QN $reserve_n]
}

new_cell ${eco_prefix}_reserve_inv INVx1_ASAP7_75t_R [list A $reserve_n Y $reserve]
new_cell ${eco_prefix}_write_low AND5x1_ASAP7_75t_R \
  [list A $write_word_n(1) B $write_word_n(2) C $write_word_n(3) D $write_word_n(4) E $write_word_n(5) Y $write_low]
new_cell ${eco_prefix}_write_high AND4x1_ASAP7_75t_R \
  [list A $write_word_n(6) B $write_word_n(7) C $write_word_n(8) D $write_word_n(9) Y $write_high]
new_cell ${eco_prefix}_write_hold OR4x1_ASAP7_75t_R \
  [list A $address_held_n B $data_held_n C $strobe1_n D $write_word_n(0) Y $write_blocked]
new_cell ${eco_prefix}_write_open INVx1_ASAP7_75t_R [list A $write_blocked Y $write_open]
new_cell ${eco_prefix}_write_hit AND3x1_ASAP7_75t_R [list A $write_low B $write_high C $write_open Y $write]
new_cell ${eco_prefix}_write_inv INVx1_ASAP7_75t_R [list A $write Y $write_n]
new_cell ${eco_prefix}_data_inv INVx1_ASAP7_75t_R [list A $data8_n Y $data8]
new_cell ${eco_prefix}_reserve_mux AO22x1_ASAP7_75t_R \
  [list A1 $write A2 $data8 B1 $write_n B2 $reserve Y $next_value]
new_cell ${eco_prefix}_reserve_reset AND2x2_ASAP7_75t_R \
  [list A $cfg_reset_n B $next_value Y $flop_input]

# CTRL read: ar_word is 1
set word_low    [new_net ${eco_prefix}_read_word_low]
set word_high   [new_net ${eco_prefix}_read_word_high]
set word_bit0   [new_net ${eco_prefix}_read_word_bit0]
set read_hit    [new_net ${eco_prefix}_read_reserve]
set read_value  [new_net ${eco_prefix}_read_bit8]

new_cell ${eco_prefix}_read_low AND5x1_ASAP7_75t_R \
  [list A $read_word_n(1) B $read_word_n(2) C $read_word_n(3) D $read_word_n(4) E $read_word_n(5) Y $word_low]
new_cell ${eco_prefix}_read_high AND4x1_ASAP7_75t_R \
  [list A $read_word_n(6) B $read_word_n(7) C $read_word_n(8) D $read_word_n(9) Y $word_high]
new_cell ${eco_prefix}_read_bit0_inv INVx1_ASAP7_75t_R [list A $read_word_n(0) Y $word_bit0]
new_cell ${eco_prefix}_read_hit AND4x1_ASAP7_75t_R \
  [list A $word_low B $word_high C $word_bit0 D $reserve Y $read_hit]
if {$read_merge_at eq "term"} {
  set read_loads [input_pins $read_bit8]
  new_cell ${eco_prefix}_read_merge OR2x2_ASAP7_75t_R [list A $read_bit8 B $read_hit Y $read_value]
  foreach load $read_loads {
    move_pin {*}$load $read_value
  }
} else {
  set read_held     [new_net ${eco_prefix}_read_held]
  set read_load     [new_net ${eco_prefix}_read_load]
  set read_load_hit [new_net ${eco_prefix}_read_load_hit]
  new_cell ${eco_prefix}_read_held_inv INVx1_ASAP7_75t_R [list A $read_held_n Y $read_held]
  new_cell ${eco_prefix}_read_load AND2x2_ASAP7_75t_R [list A $read_held B $cfg_reset_n Y $read_load]
  new_cell ${eco_prefix}_read_load_hit AND2x2_ASAP7_75t_R [list A $read_load B $read_hit Y $read_load_hit]
  new_cell ${eco_prefix}_read_merge OR2x2_ASAP7_75t_R [list A $read_d B $read_load_hit Y $read_value]
  move_pin $read_register D $read_value
}

# ------------------------------------------------------------------------------
# Reserve check in the arbiter
# ------------------------------------------------------------------------------

set spare_home arb_${eco_side}

# One credit is left when the far limit that the credit check sees equals
# spent_next. Both candidate limits are compared with spent_next straight
# from their registers, and far_valid only selects the result, so the check
# adds no more depth to the loop than the credit check has.
set far_valid [new_net ${eco_prefix}_far_valid]
new_cell ${eco_prefix}_far_valid_inv INVx2_ASAP7_75t_L [list A $far_valid_n Y $far_valid]

foreach source {in arbiter} {
  for {set bit 0} {$bit < 8} {incr bit} {
    set equal($source,$bit) [new_net ${eco_prefix}_equal_${source}_$bit]
    set limit_n [expr {$source eq "in" ? $far_limit_in_n($bit) : $far_limit_n($bit)}]
    new_cell ${eco_prefix}_equal_${source}_$bit XNOR2x2_ASAP7_75t_L \
      [list A $limit_n B $spent_next_n($bit) Y $equal($source,$bit)]
  }
  foreach {half first} {low 0 high 4} {
    set last($source,$half) [new_net ${eco_prefix}_last_${source}_$half]
    new_cell ${eco_prefix}_last_${source}_$half AND4x2_ASAP7_75t_L \
      [list A $equal($source,$first) B $equal($source,[expr {$first + 1}]) \
            C $equal($source,[expr {$first + 2}]) D $equal($source,[expr {$first + 3}]) \
            Y $last($source,$half)]
  }
}

set last_credit     [new_net ${eco_prefix}_last_credit]
set window_shut     [new_net ${eco_prefix}_window_shut]
set window_reserved [new_net ${eco_prefix}_window_reserved]

# window and not (last credit and reserve)
new_cell ${eco_prefix}_last_credit AO33x2_ASAP7_75t_L \
  [list A1 $far_valid A2 $last(in,low) A3 $last(in,high) \
        B1 $far_valid_n B2 $last(arbiter,low) B3 $last(arbiter,high) Y $last_credit]
new_cell ${eco_prefix}_window_inv INVx1_ASAP7_75t_L [list A $window Y $window_shut]
new_cell ${eco_prefix}_window_reserved AOI21x1_ASAP7_75t_L \
  [list A1 $last_credit A2 $reserve B $window_shut Y $window_reserved]
if {[lsearch -index 2 $window_pins 1] >= 0} {
  set window_reserved_n [new_net ${eco_prefix}_window_reserved_n]
  new_cell ${eco_prefix}_window_reserved_inv INVx1_ASAP7_75t_L [list A $window_reserved Y $window_reserved_n]
}
foreach entry $window_pins {
  lassign $entry inst pin inversions
  move_pin $inst $pin [expr {$inversions ? $window_reserved_n : $window_reserved}]
}

if {$eco_layout} {
  puts "ECO cells to map onto spares: [llength $new_cells], and the RESERVE flop"
} else {
  puts "ECO cells added: [llength $new_insts]"
}

