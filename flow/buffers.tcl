# =============================================================================
# buffers.tcl : buffer insertion on odb nets
# =============================================================================

# The pins move to a new net, which the buffer drives (side X) or which
# drives the buffer (side A, for the driver of an output port).
proc buffer_pins { block master name net_name net pins x y { side X } } {
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block $net_name]
  foreach pin $pins {
    set inst  [$pin getInst]
    set mterm [[$pin getMTerm] getName]
    $pin disconnect
    [$inst findITerm $mterm] connect $inner
  }
  if { $side eq "X" } {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  return $buffer
}
