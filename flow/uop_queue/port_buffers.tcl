# ============================================================================
# port_buffers.tcl -- one buffer at each signal pin of the partition
# ============================================================================
# The top times the partition through its Liberty view, which describes a
# pin truly only if the pin's first cell sits at the pin. Each data port
# gets one buffer placed against its pin, and the port's own net is held
# (dont_touch), so that no later repair puts a cell or a long wire between
# the two. The clock port is left to the tree builder.

set block [ord::get_db_block]
set core  [$block getCoreArea]

set input_master  [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set output_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]

proc output_pin {inst} {
  foreach pin [$inst getITerms] {
    if {[$pin isOutputSignal]} { return $pin }
  }
  return NULL
}

# Buffer origin at the core's nearest point to the pin
proc place_at_pin {inst port} {
  set core   [[ord::get_db_block] getCoreArea]
  set master [$inst getMaster]
  set box    [$port getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [$master getHeight]))}]
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------
# buffer_ports has given most ports a buffer already. The scan ports are
# connected only by the stitch, so they get theirs here. Outputs drive the
# top's long spine wires, so their buffers become BUFx4.
set moved 0
set added 0
foreach port [$block getBTerms] {
  set net [$port getNet]
  if {$net eq "NULL" || [$port getSigType] ne "SIGNAL" || [$port getName] eq "clk"} continue

  if {[$port getIoType] eq "INPUT"} {
    set loads [$net getITerms]
    set first [lindex $loads 0]
    if {[llength $loads] == 1 && [string match BUFx* [[[$first getInst] getMaster] getName]]} {
      set buffer [$first getInst]
      incr moved
    } else {
      set name port_buffer_[regsub -all {[\[\]]} [$port getName] _]
      set buffer [odb::dbInst_create $block $input_master $name]
      set inner  [odb::dbNet_create $block ${name}_out]
      foreach pin $loads {
        $pin disconnect
        $pin connect $inner
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $inner
      incr added
    }
  } else {
    set driver NULL
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} { set driver $pin }
    }
    if {$driver ne "NULL" && [llength [$net getITerms]] == 1 &&
        [string match BUFx* [[[$driver getInst] getMaster] getName]]} {
      set buffer [$driver getInst]
      $buffer swapMaster $output_master
      incr moved
    } else {
      set name port_buffer_[regsub -all {[\[\]]} [$port getName] _]
      set buffer [odb::dbInst_create $block $output_master $name]
      set outer  [odb::dbNet_create $block ${name}_port]
      $port disconnect
      $port connect $outer
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $outer
      set net $outer
      incr added
    }
  }

  place_at_pin $buffer $port
  $net setDoNotTouch 1
}

global_connect
utl::info FLW 751 "port_buffers: $moved port buffers moved to their pins, $added added"
