#-------------------------------------------------------------------------------
# scan_order_trial.tcl
# The grouping order of trials slice-scan-order-1 and top-scan-order-1
#-------------------------------------------------------------------------------

# Not part of the flow. The trials ran post_clock.tcl with this procedure in
# place of scan_order_by_leaf in flow/common/scan.tcl (called with the
# level's scan output ports only): each leaf's flops follow each other, the
# leaves in the order in which the stitched chain first meets them. Chain
# walk, reconnection and buffer removal are those of scan_order_by_leaf.
proc scan_order_by_leaf { out_patterns } {
  set before 0
  set after 0
  set removed 0
  foreach bterm [scan_ports $out_patterns] {
    # The chain, walked back from its output port through any buffers
    set flops {}
    set reader $bterm
    set net [$bterm getNet]
    while { $net != "NULL" } {
      set driver [net_driver_inst $net]
      if { $driver == "" } {
        break
      }
      set master [[$driver getMaster] getName]
      if { [string match SDFH* $master] } {
        if { [llength $flops] == 0 } {
          set tail_reader $reader
        }
        set flops [linsert $flops 0 $driver]
        set reader [$driver findITerm SI]
        set net [$reader getNet]
      } elseif { [string match BUF* $master] || [string match HB* $master] } {
        set reader [$driver findITerm A]
        set net [$reader getNet]
      } else {
        break
      }
    }
    if { [llength $flops] < 2 } {
      continue
    }
    set head [[[lindex $flops 0] findITerm SI] getNet]

    # Leaves in the order of their first flop, flops in chain order
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf members} $leaves {
      lappend order {*}$members
    }
    incr before [scan_leaf_changes $flops]
    incr after [scan_leaf_changes $order]
    if { $order eq $flops } {
      continue
    }

    # Old scan inputs' nets, then the chain again in the new order
    set old_nets {}
    foreach inst $flops {
      set iterm [$inst findITerm SI]
      lappend old_nets [$iterm getNet]
      $iterm disconnect
    }
    set previous $head
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set previous [scan_output_net $inst]
    }
    $tail_reader disconnect
    $tail_reader connect $previous

    # Buffers that now drive nothing
    foreach net $old_nets {
      while { $net != "NULL" && [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
        set driver [net_driver_inst $net]
        if { $driver == "" } {
          break
        }
        set master [[$driver getMaster] getName]
        if { ![string match BUF* $master] && ![string match HB* $master] } {
          break
        }
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        incr removed
        set net $input
      }
    }
  }
  utl::info FLW 909 "Scan paths between leaf clock nets: $before before ordering by leaf, $after after; $removed buffers removed."
}

 two flops sit on different leaf clock nets
