# ============================================================================
# scan_insert.tcl : swap flip-flops for scan flip-flops
# ============================================================================

# OpenROAD's scan_replace crashes on ASAP7, so the swap is done here in odb.
# Every DFFHQN becomes the SDFH of the same drive and Vt. Until the chains
# are stitched after global placement, SI sits on the flop's own D net, which
# keeps every endpoint constrained and adds no wire.

# Scan enable port
set db     [ord::get_db]
set block  [ord::get_db_block]
set enable [$block findBTerm scan_en]
if {$enable eq "NULL" || [$enable getNet] eq "NULL"} {
  error "scan insertion: port scan_en is missing or unconnected"
}
set enable_net [$enable getNet]

# ----------------------------------------------------------------------------
# Flops to swap
# ----------------------------------------------------------------------------
# Flops with an asynchronous set or reset (the reset synchronizers) have no
# scan twin and stay as they are. Any other sequential cell would break full
# scan, so it stops the flow.
set flops {}
set kept  {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name   [$master getName]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* $name] || [string match SDFH* $name]} {
    continue
  }
  if {[regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $name -> drive vt]} {
    lappend flops [list $inst [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]]
  } elseif {[$master findMTerm SETN] ne "NULL" || [$master findMTerm RESETN] ne "NULL"} {
    lappend kept "[$inst getName] ($name)"
  } else {
    error "scan insertion: [$inst getName] is a $name, which has no scan twin"
  }
}
foreach flop $flops {
  if {[lindex $flop 1] eq "NULL"} {
    error "scan insertion: no SDFH master for [[lindex $flop 0] getName]"
  }
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The new cell takes the old name, nets, location and orientation, so the
# netlist still matches the synthesized one register by register.
foreach flop $flops {
  lassign $flop old master
  set name   [$old getName]
  set nets   [lmap pin {D CLK QN} {[$old findITerm $pin] getNet}]
  set status [$old getPlacementStatus]
  set orient [$old getOrient]
  lassign [$old getLocation] x y

  odb::dbInst_destroy $old
  set new [odb::dbInst_create $block $master $name]
  foreach pin {D CLK QN} net $nets {
    if {$net ne "NULL"} {
      [$new findITerm $pin] connect $net
    }
  }
  if {[lindex $nets 0] ne "NULL"} {
    [$new findITerm SI] connect [lindex $nets 0]
  }
  [$new findITerm SE] connect $enable_net
  $new setOrient $orient
  $new setLocation $x $y
  $new setPlacementStatus $status
}

puts [format "scan insertion: %d flops swapped to SDFH, %d asynchronous reset flops left out" \
  [llength $flops] [llength $kept]]
foreach name $kept {
  puts "  left out: $name"
}
