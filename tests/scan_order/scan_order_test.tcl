#-------------------------------------------------------------------------------
# scan_order_test.tcl
# Scan order by leaf and its functional source guard
#-------------------------------------------------------------------------------

set root [file normalize [file join [file dirname [info script]] .. ..]]
source $root/flow/common/scan.tcl

set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
read_lef $lef/asap7sc7p5t_28_R_1x_220121a.lef

set scan_out {scan_out\[0\]}

proc fail { message } {
  puts "scan_order: FAIL $message"
  exit 1
}

# Four flops on two leaves, f0 and f3 close together. The hold buffer h0
# feeds f1's SI alone. b2 feeds f3's SI and g/B, and b0 feeds scan_out[0]'s
# port buffer b1 and g/A, as where placement's repair shared one buffer
# between a chain's output and the logic.
proc build_design {} {
  set db [ord::get_db]
  if { [$db getChip] != "NULL" } {
    odb::dbChip_destroy [$db getChip]
  }
  set chip [odb::dbChip_create $db [$db getTech]]
  set block [odb::dbBlock_create $chip scan_order_test]
  set dbu [$block getDbUnitsPerMicron]

  foreach { name direction } {
    scan_in[0]  INPUT
    scan_out[0] OUTPUT
    scan_enable INPUT
    d           INPUT
    clk0        INPUT
    clk1        INPUT
    y           OUTPUT
  } {
    set net [odb::dbNet_create $block [string map {[ _ ] {}} $name]]
    [odb::dbBTerm_create $net $name] setIoType $direction
  }
  foreach name { f0_q f1_q f2_q f3_q f1_si f3_si f3_buf } {
    odb::dbNet_create $block $name
  }

  # Cell, master, location (um), then pin and net pairs
  foreach { name master x y pins } {
    f0 SDFHx1 0  0 { CLK clk0 D d SE scan_enable SI scan_in_0 QN f0_q }
    f1 SDFHx1 20 0 { CLK clk1 D d SE scan_enable SI f1_si     QN f1_q }
    f2 SDFHx1 22 0 { CLK clk1 D d SE scan_enable SI f1_q      QN f2_q }
    f3 SDFHx1 2  0 { CLK clk0 D d SE scan_enable SI f3_si     QN f3_q }
    h0 HB1xp67  10 2 { A f0_q Y f1_si }
    b2 BUFx2    12 2 { A f2_q Y f3_si }
    b0 BUFx2    14 2 { A f3_q Y f3_buf }
    b1 BUFx2    16 2 { A f3_buf Y scan_out_0 }
    g  NAND2xp33 18 2 { A f3_buf B f3_si Y y }
  } {
    set inst [odb::dbInst_create $block [$db findMaster ${master}_ASAP7_75t_R] $name]
    $inst setLocation [expr { $x * $dbu }] [expr { $y * $dbu }]
    $inst setPlacementStatus PLACED
    foreach { pin net } $pins {
      [$inst findITerm $pin] connect [$block findNet $net]
    }
  }
  return $block
}

# Flops from scan_in[0] to scan_out[0], walked back through buffers
proc chain_order {} {
  set block [ord::get_db_block]
  set flops {}
  set net [[$block findBTerm {scan_out[0]}] getNet]
  while { $net != "NULL" } {
    set driver [net_driver_inst $net]
    if { $driver == "" } {
      break
    }
    set master [[$driver getMaster] getName]
    if { [string match SDFH* $master] } {
      set flops [linsert $flops 0 [$driver getName]]
      set net [[$driver findITerm SI] getNet]
    } else {
      set net [[$driver findITerm A] getNet]
    }
  }
  return $flops
}

# Messages of one step, kept and still printed
proc messages { script } {
  utl::teeStringBegin
  set status [catch { uplevel 1 $script } result]
  set log [utl::teeStringEnd]
  return [list $status $result $log]
}

#-------------------------------------------------------------------------------
# Good case: the order itself
#-------------------------------------------------------------------------------

set block [build_design]
lassign [messages { scan_order_by_leaf [list $scan_out] 5.0 }] status result log
if { $status } {
  fail "good case stopped ($result): [string trim $log]"
}

set order [chain_order]
set sources [scan_functional_sources {}]
if { $order ne {f0 f3 f1 f2} } {
  fail "good case order is $order, not f0 f3 f1 f2"
}
foreach { pin source } { g/A f3/QN g/B f2/QN scan_out[0] f2/QN y g/Y } {
  if { [dict get $sources $pin] ne $source } {
    fail "good case $pin comes from [dict get $sources $pin], not $source"
  }
}
if { [$block findInst h0] != "NULL" } {
  fail "good case kept h0, which drives nothing"
}
foreach name { b0 b1 b2 } {
  if { [$block findInst $name] == "NULL" } {
    fail "good case removed $name"
  }
}
set tail [[[[$block findInst b1] findITerm A] getNet] getName]
if { $tail ne "f2_q" } {
  fail "good case joined the new last flop elsewhere than b1/A (b1/A is on $tail)"
}
if { ![string match "*FLW-0930*" $log] || [string match "*FLW-093\[123\]*" $log] } {
  fail "good case gave no FLW-0930 or gave a change: [string trim $log]"
}
puts "scan_order: good case reordered to $order, g/A still from [dict get $sources g/A] (FLW-0930)"

#-------------------------------------------------------------------------------
# Bad case: the shared buffer moved to another flop
#-------------------------------------------------------------------------------

set block [build_design]
set recorded [scan_functional_sources [list $scan_out]]
set buffer_input [[$block findInst b0] findITerm A]
$buffer_input disconnect
$buffer_input connect [$block findNet f2_q]
lassign [messages { scan_check_functional $recorded [list $scan_out] }] status result log

if { !$status || ![string match "*FLW-0931*" $result] } {
  fail "bad case was not stopped by FLW-0931: [string trim $log]"
}
set changes [lsearch -all -inline [split $log "\n"] "*FLW-0933*"]
set expected {[WARNING FLW-0933] Functional source changed by the scan order: g/A: f3/QN -> f2/QN}
if { [llength $changes] != 1 || [lindex $changes 0] ne $expected } {
  fail "bad case named [llength $changes] changes, not g/A alone: [string trim $log]"
}
puts "scan_order: bad case stopped: [lindex $changes 0]"
