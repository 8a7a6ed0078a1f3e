set input $::env(BUILD)/1_synth.v
source [file dirname [info script]]/load.tcl

# scan flops go in ahead of the floorplan, so that the outline is sized for them
set block [ord::get_db_block]
set plain_cell sg13g2_dfrbpq_1
# the scan flop without Q_N, which no register here uses: 63.5 um2 against the 68.9 of sg13g2_sdfrbp_1
set scan_cell sg13g2_sdfrbpq_1
set scan_master [[ord::get_db] findMaster $scan_cell]
set enable [[$block findBTerm scan_enable] getNet]

set registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name eq $plain_cell} {
    lappend registers $inst
  } elseif {[string match sg13g2_*df* $name] || [string match sg13g2_dl* $name]} {
    error "[$inst getName] is a $name, which has no scan replacement here"
  }
}
if {![llength $registers]} {
  error "no $plain_cell found"
}

# an odb swap, because scan_replace crashes once the grid is built
foreach register $registers {
  set name [$register getName]
  set nets {}
  foreach pin {D CLK RESET_B Q} {
    lappend nets $pin [[$register findITerm $pin] getNet]
  }
  odb::dbInst_destroy $register
  set flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $nets {
    if {$pin eq "Q" && $net eq "NULL"} {
      set net [odb::dbNet_create $block ${name}_Q]
    }
    if {$net ne "NULL"} {
      [$flop findITerm $pin] connect $net
    }
  }
  [$flop findITerm SCE] connect $enable

  # the scan input takes the flop's own output until the chains are stitched, so that no input floats
  [$flop findITerm SCD] connect [[$flop findITerm Q] getNet]
}

set channel [open $::env(REPORTS)/scan_replace.txt w]
puts $channel "[llength $registers] $plain_cell replaced by $scan_cell"
close $channel
tee -quiet -append -file $::env(REPORTS)/scan_replace.txt {report_design_area}

write_db $::env(BUILD)/1_2_scan.odb
