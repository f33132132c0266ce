# ============================================================================
# clock_tree.tcl -- H-tree from the clock pin to the partition taps
# ============================================================================
# The H-tree is built here by hand. The tree builder then adds only the local
# trees of the spine's registers below the H-tree nodes, and the ring clock.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set tree_buffer  BUFx16f_ASAP7_75t_L
set local_buffer BUFx12f_ASAP7_75t_L
set buffer_step  120.0

# Registers that hang from the centre node wherever they are placed. Every
# other register of the spine hangs from the nearest column node.
set centre_groups {take_loop.* g_grant* table_store.*}

# Non-leaf clock nets on M6 and M7, estimated on M6. The global router
# reads this range from the database. The H-tree's trunk, centre and
# quarter nets run on M6 across and M7 up. The column nets reach the
# partitions' clock pins, which are register clocks to the router, so they
# are leaf nets and keep the signal range: they drop to the taps' M5 pins in
# the channel between the rows, since the partitions block M6 at their edge.
# With a range of M5 to M7 here, the global router put the east half of the
# centre node's net on M4, below the range (156 um in the build of commit
# 3e0b407, and again with the range set just ahead of global routing in
# that of 8ad7de7): the clock reached the quarter node with 106 ps of slew
# (63 ps on M6), and the taps of partitions 2, 3, 6 and 7 came 16 ps after
# the others. Global routing run again on that build's clock tree database
# with M6 to M7 kept the whole net on M6, with no overflow (run record
# 2026-12-25-clock-layers).
set_routing_layers -clock M6-M7
set_wire_rc -clock -layer M6

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc pin_point {iterm} {
  set box [$iterm getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
               [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc sta_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# A buffer at a point, taking the given loads off their net. insert_buffer
# appends a number to the names that it is given, so the buffer and its
# output net are renamed after it.
proc tree_buffer {net loads name master point} {
  set inst [sta::sta_to_db_inst [insert_buffer -net [$net getName] -load_pins [lmap pin $loads {sta_pin $pin}] \
    -buffer_cell $master -location $point -buffer_name $name -net_name $name]]
  $inst rename $name
  set output [[$inst findITerm Y] getNet]
  $output rename ${name}_out
  return $output
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# The wrapper's ICGx1 is too weak for its flops. A gate is sized by its
# fan-out, and a gate of more than 16 flops is cloned for each group of at
# most 16 flops along the spine, so that every gated flop hangs one gate
# below the tree and no gated net needs a tree of its own.
set group_size 16
set clones     0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} continue
  set output [$gate findITerm GCLK]
  set sinks  [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  if {[llength $sinks] <= 4} {
    $gate swapMaster [[ord::get_db] findMaster ICGx2_ASAP7_75t_L]
    continue
  }
  $gate swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  if {[llength $sinks] <= $group_size} continue

  set sorted [lsort -real -index 0 [lmap pin $sinks {list {*}[pin_point $pin] $pin}]]
  set count  [expr {int(ceil([llength $sinks] / double($group_size)))}]
  set size   [expr {int(ceil([llength $sinks] / double($count)))}]
  for {set index 1} {$index < $count} {incr index} {
    set group [lrange $sorted [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
    set name  [$gate getName]_group$index
    set clone [odb::dbInst_create $block [$gate getMaster] $name]
    foreach pin {CLK ENA SE} {
      [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block ${name}_clk]
    $net setSigType CLOCK
    [$clone findITerm GCLK] connect $net
    set x 0.0
    set y 0.0
    foreach entry $group {
      lassign $entry pin_x pin_y pin
      $pin disconnect
      $pin connect $net
      set x [expr {$x + $pin_x / [llength $group]}]
      set y [expr {$y + $pin_y / [llength $group]}]
    }
    $clone setLocation [expr {int($x * $dbu)}] [expr {int($y * $dbu)}]
    $clone setPlacementStatus PLACED
    incr clones
  }
}
utl::info FLW 7106 "clock_tree: $clones clock gate clones"

# ----------------------------------------------------------------------------
# Taps, nodes and sinks
# ----------------------------------------------------------------------------
set clock [[$block findBTerm clk] getNet]
set box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set pin_x [microns [$box xMax]]
set centre_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

# Taps by column, west to east
set taps [dict create]
foreach pin [$clock getITerms] {
  if {[[[$pin getInst] getMaster] getType] eq "BLOCK"} {
    dict lappend taps [lindex [pin_point $pin] 0] $pin
  }
}
set columns [lsort -real [dict keys $taps]]
if {[llength $columns] != 4 || [llength [concat {*}[dict values $taps]]] != 8} {
  utl::error FLW 7102 "clock_tree: expected eight taps in four columns, found [dict size $taps] columns"
}

# Nodes: each quarter point midway between its two columns, the centre
# midway between the quarter points.
set quarters [list [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}] \
                   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]]
set centre_x [expr {([lindex $quarters 0] + [lindex $quarters 1]) / 2}]

# Spine sinks: the centre group, and one group for each column by distance
set centre_sinks {}
set column_sinks [dict create]
foreach pin [$clock getITerms] {
  set inst [$pin getInst]
  if {[[$inst getMaster] getType] eq "BLOCK" || [$pin getIoType] ne "INPUT"} continue
  set central 0
  foreach pattern $centre_groups {
    if {[string match $pattern [$inst getName]]} { set central 1 }
  }
  if {$central} {
    lappend centre_sinks $pin
    continue
  }
  set x [lindex [pin_point $pin] 0]
  set nearest 0
  for {set column 1} {$column < 4} {incr column} {
    if {abs($x - [lindex $columns $column]) < abs($x - [lindex $columns $nearest])} {
      set nearest $column
    }
  }
  dict lappend column_sinks $nearest $pin
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# From the west pin to the centre, with buffers at most 120 um apart
set trunk_length [expr {$centre_x - $pin_x}]
set segments [expr {int(ceil($trunk_length / $buffer_step))}]
set net $clock
set loads [$clock getITerms]
set htree_nets [list $clock]
for {set index 0} {$index < $segments} {incr index} {
  set x [expr {$pin_x + 2.0 + $index * ($trunk_length - 2.0) / $segments}]
  set net [tree_buffer $net $loads clock_htree_trunk_$index $tree_buffer [list $x $centre_y]]
  lappend htree_nets $net
}

# ----------------------------------------------------------------------------
# Centre, quarter and column nodes
# ----------------------------------------------------------------------------
set centre_net [tree_buffer $net $loads clock_htree_centre $tree_buffer [list $centre_x $centre_y]]
lappend htree_nets $centre_net

set column_nets {}
foreach side {0 1} {
  set quarter_loads {}
  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    lappend quarter_loads {*}[dict get $taps [lindex $columns $column]]
    if {[dict exists $column_sinks $column]} {
      lappend quarter_loads {*}[dict get $column_sinks $column]
    }
  }
  set quarter_net [tree_buffer $centre_net $quarter_loads clock_htree_quarter_$side $tree_buffer \
                     [list [lindex $quarters $side] $centre_y]]
  lappend htree_nets $quarter_net

  foreach column [list [expr {2 * $side}] [expr {2 * $side + 1}]] {
    set column_loads [dict get $taps [lindex $columns $column]]
    if {[dict exists $column_sinks $column]} {
      lappend column_loads {*}[dict get $column_sinks $column]
    }
    set column_net [tree_buffer $quarter_net $column_loads clock_htree_column_$column $tree_buffer \
                      [list [lindex $columns $column] $centre_y]]
    lappend htree_nets $column_net
    lappend column_nets $column $column_net
  }
}

# ----------------------------------------------------------------------------
# Local roots
# ----------------------------------------------------------------------------
# Each local root hangs on its node and drives the spine registers below it.
# The tree builder grows the local tree from its output, and the delay that
# matches the partitions' own insertion is added ahead of it once the tree
# stands (clock_repair.tcl).
set local_nets {}
lappend local_nets [tree_buffer $centre_net $centre_sinks clock_local_centre $local_buffer \
                      [list $centre_x [expr {$centre_y - 2.0}]]]
foreach {column column_net} $column_nets {
  if {![dict exists $column_sinks $column]} continue
  lappend local_nets [tree_buffer $column_net [dict get $column_sinks $column] clock_local_column_$column \
                        $local_buffer [list [lindex $columns $column] [expr {$centre_y - 2.0}]]]
}

# ----------------------------------------------------------------------------
# Placement and wires of the H-tree
# ----------------------------------------------------------------------------
# The H-tree's buffers are legalized now and then held, so that later repair
# neither moves nor resizes them. The local roots are held once their delay
# is in (clock_repair.tcl).
detailed_placement
global_connect
foreach inst [$block getInsts] {
  if {[string match clock_htree_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
    set_dont_touch [get_cells [$inst getName]]
  }
}

# Double spacing on M6 and M7, up to the column nodes, at the layers' own
# width. The column nets are short stubs into the partitions' pin edge,
# where a wide rule takes the pins' access tracks. Up to commit 92360a9 the
# rule doubled the width too: the build of 3e0b407 then had a vertical jog
# of M6 at twice its width beside the column 0 node, which the deck's
# M6.W.3 forbids (an even multiple of the minimum width), and failed DRC.
set widths {}
set spacings {}
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  lappend widths $layer_name [expr {[$layer getWidth] / double($dbu)}]
  lappend spacings $layer_name [expr {2.0 * [$layer getSpacing] / $dbu}]
}
create_ndr -name clock_double -width $widths -spacing $spacings
foreach net $htree_nets {
  $net setSigType CLOCK
  if {[lsearch -exact $column_nets $net] < 0} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
  set_dont_touch [get_nets [$net getName]]
}

utl::info FLW 7103 [format "clock_tree: trunk %.1f um in %d segments, nodes at %s, centre %.3f, quarters %s" \
  $trunk_length $segments [join $columns " "] $centre_x [join $quarters " "]]
utl::info FLW 7104 "clock_tree: [llength $centre_sinks] sinks at the centre, [join [lmap c {0 1 2 3} {expr {[dict exists $column_sinks $c] ? [llength [dict get $column_sinks $c]] : 0}}] {, }] at columns 0 to 3"

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------
# The ring clock's gated nets are listed too, because the builder grows no
# tree behind a clock gate on its own, and their registers lie along the spine.
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_nets [list [$ring_net getName]]
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [[$gate findITerm CLK] getNet] eq $ring_net} {
    lappend ring_nets [[[$gate findITerm GCLK] getNet] getName]
  }
}
# So are the core clock's gated nets whose registers spread over more than
# 20 um: the status frame's registers stand across the spine's height, and
# one gate drove 15 of them at 168 ps of slew at TT.
set spread_nets {}
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]] || [[$gate findITerm CLK] getNet] eq $ring_net} continue
  set output [$gate findITerm GCLK]
  set points [lmap pin [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output] {pin_point $pin}]
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  if {[llength $points] > 1 && ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                                [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) > 20.0} {
    lappend spread_nets [[$output getNet] getName]
  }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable \
                       -clk_nets [concat [lmap net $local_nets {$net getName}] $ring_nets $spread_nets] \
                       -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}]
utl::info FLW 7105 "clock_tree: tree builder on [llength [lindex $::env(CTS_ARGS) 2]] nets, [llength $ring_nets] of the ring clock, [llength $spread_nets] spread gated nets"
