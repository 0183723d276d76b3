# Scan flop swap

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set inverted 0
set kept 0

foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]

  # Keep flops that have no scan twin
  if {![regexp {^DFF([HL])Q(N?)(x[0-9]+)_ASAP7_75t_(\w+)$} $master_name -> edge negative drive vt]} {
    if {[string match DFF* $master_name]} {
      incr kept
    }
    continue
  }
  set scan [[ord::get_db] findMaster SDF${edge}${drive}_ASAP7_75t_${vt}]
  if {$scan eq "NULL"} {
    error "scan swap: no scan twin for $master_name"
  }

  # Note the flop's nets and fence, then replace it under the same name
  # swapMaster refuses masters with more pins, so the flop is made anew.
  set name [$inst getName]
  set group [$inst getGroup]
  set nets {}
  foreach term [$inst getITerms] {
    set net [$term getNet]
    if {$net ne "NULL"} {
      dict set nets [[$term getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $scan $name]
  foreach pin {D CLK} {
    if {[dict exists $nets $pin]} {
      [$flop findITerm $pin] connect [dict get $nets $pin]
    }
  }
  [$flop findITerm SE] connect $scan_enable
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  incr swapped

  # Invert a Q output, since the scan flop has only QN
  if {$negative eq "N"} {
    if {[dict exists $nets QN]} {
      [$flop findITerm QN] connect [dict get $nets QN]
    }
  } elseif {[dict exists $nets Q]} {
    set qn_net [odb::dbNet_create $block ${name}_qn]
    [$flop findITerm QN] connect $qn_net
    set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx1_ASAP7_75t_${vt}] ${name}_qinv]
    [$inverter findITerm A] connect $qn_net
    [$inverter findITerm Y] connect [dict get $nets Q]
    incr inverted
  }
}

puts "scan swap: $swapped flops swapped, $inverted outputs inverted, $kept flops without a scan twin kept"

# Open every clock gate that synthesis added while the chains shift
# Synthesis ties these gates' test enable low. Joined to scan_en, their
# registers take every clock edge while the chains shift. They are not
# joined to test_mode, as the RTL's own gates are: their registers have no
# hold multiplexer behind the gate, so a gate held open in test mode would
# let them load in every cycle of a test-mode capture or of the functions
# that run in test mode.
set test_enable $scan_enable
set test_mode [[$block findBTerm test_mode] getNet]
set joined 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set pin [$inst findITerm SE]
  set net [$pin getNet]
  if {$net eq $test_enable || $net eq $test_mode} {
    continue
  }
  if {$net ne "NULL"} {
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set ties [[$driver getInst] getName] [$driver getInst]
      }
    }
    $pin disconnect
  }
  $pin connect $test_enable
  incr joined
}

# Remove the tie cells that fed only the test enables
set removed 0
dict for {name tie} $ties {
  if {![string match TIE* [[$tie getMaster] getName]]} {
    error "scan swap: clock gate test enable driven by $name, not by a tie cell"
  }
  set net [[lindex [$tie getITerms] 0] getNet]
  foreach term [$tie getITerms] {
    if {[$term isOutputSignal]} {
      set net [$term getNet]
    }
  }
  if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $net
    incr removed
  }
}
puts "scan swap: $joined clock gate test enables joined to scan_en, $removed tie cells removed"
