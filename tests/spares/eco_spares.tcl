# ============================================================================
# eco_spares.tcl : spare database and ECO record for checks/spares.py
# ============================================================================
# ECO_SPARES_BASE=FOLDER ECO_SPARES_OUT=FOLDER ECO_SPARES_CASE=good|bad|loose|moved|unlisted \
#   openroad -exit -no_init -threads 1 tests/spares/eco_spares.tcl

set base   $::env(ECO_SPARES_BASE)
set out    $::env(ECO_SPARES_OUT)
set case   $::env(ECO_SPARES_CASE)
set term   spare_c05_ao22_0
set holder spare_c05_sdfh_0

read_db $base/6_final.odb
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------
# The wiring of a net is destroyed before a pin leaves it, and held nets and
# cells are released for the change and held again, as an ECO stage does.
proc cut {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL" || $net eq ""} {
    return
  }
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  $iterm disconnect
  $net setDoNotTouch $held
}

proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

# Functional nets for the AO22 inputs: the first four by name that one
# functional cell drives, away from ports, clock, reset and scan
set sources {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] ne "SIGNAL" || [string match spare_* $name] || [llength [$net getBTerms]]} {
    continue
  }
  if {[regexp {clk|clock|scan|rst} $name]} {
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] == 1 && ![string match spare_* [[[lindex $drivers 0] getInst] getName]]} {
    lappend sources $name
  }
}
set sources [lrange [lsort $sources] 0 3]
if {[llength $sources] != 4} {
  puts "eco_spares: FAIL only [llength $sources] functional nets found"
  exit 1
}

# AO22 term on the four nets, its output into the spare register
set ao22 [$block findInst $term]
set register [$block findInst $holder]
$ao22 setDoNotTouch 0
foreach pin {A1 A2 B1 B2} net $sources {
  set iterm [$ao22 findITerm $pin]
  cut $iterm
  join_net $iterm [$block findNet $net]
}
set output [odb::dbNet_create $block eco_test_${term}_y]
[$ao22 findITerm Y] connect $output
set data [$register findITerm D]
cut $data
$data connect $output
$ao22 setDoNotTouch 1

# An unused spare with one input off its tie, which the check must name
if {$case eq "loose"} {
  set loose [$block findInst spare_c05_ao22_1]
  $loose setDoNotTouch 0
  cut [$loose findITerm A1]
  $loose setDoNotTouch 1
}

# The used AO22 one micron east, and the record naming another drive of it
if {$case eq "moved"} {
  set location [$ao22 getLocation]
  $ao22 setPlacementStatus PLACED
  $ao22 setLocation [expr {[lindex $location 0] + 1080}] [lindex $location 1]
  $ao22 setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
proc connections {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    lappend pins "[[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
  }
  return [lsort $pins]
}

file mkdir $out
write_db $out/6_final.odb
file copy -force $base/spares.tsv $out/spares.tsv

# The bad record gives A2 of the AO22 the net of B1
set term_pins [connections $ao22]
if {$case eq "bad"} {
  set term_pins [lreplace $term_pins 1 1 "A2=[lindex $sources 2]"]
}
set record [open $out/eco_spares.tsv w]
puts $record "# spare cells taken into use by tests/spares/eco_spares.tcl"
puts $record "# name\tmaster\tfunction\tconnections"
set master [[$ao22 getMaster] getName]
if {$case eq "moved"} {
  set master [string map {AO22x1 AO22x2} $master]
}
# The unlisted record leaves the AO22 out, so its new wiring must fail the rules of an unused spare
if {$case ne "unlisted"} {
  puts $record "$term\t$master\ttest term of four functional nets\t[join $term_pins { }]"
}
puts $record "$holder\t[[$register getMaster] getName]\ttest register of that term\t[join [connections $register] { }]"
close $record
puts "eco_spares: wrote $out ($case), AO22 inputs on [join $sources {, }]"
