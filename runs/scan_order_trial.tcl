#-------------------------------------------------------------------------------
# scan_order_trial.tcl
# The grouping order of trials slice-scan-order-1 and top-scan-order-1
#-------------------------------------------------------------------------------

# Not part of the flow. The trials ran scan_order_by_leaf of flow/common/
# scan.tcl (commit e06f2de) with its order, the block from '# Flops by leaf,
# with their centres' to the loop that builds ORDER, replaced by the lines
# below, and without the reach argument: each leaf's flops follow each other,
# the leaves in the order in which the stitched chain first meets them. The
# chain walk, the reconnection and the buffer removal are the procedure's
# own.

    # Leaves in the order of their first flop, flops in chain order
    set leaves [dict create]
    foreach inst $flops {
      dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set order {}
    dict for {leaf members} $leaves {
      lappend order {*}$members
    }
