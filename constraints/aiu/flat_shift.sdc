# aiu timed flat with the four partitions' netlists, scan shift mode: the partitions' own exceptions
# under the top's names; ps. Read after shift.sdc by scripts/flat_timing.tcl alone. The sign-off
# command times each partition through its Liberty views and does not read this file.

# The partition's shift constraints cut hold at its functional inputs and outputs, which stands open
# under the partition's constrained item. Read flat, those ports are hierarchical pins, so the same
# checks are cut through them.
set_false_path -hold -through [get_pins {u_chan*/cq0_* u_chan*/cq1_* u_chan*/cr_credit* u_chan*/ring_in_*
  u_chan*/rx_data*}]
set_false_path -hold -through [get_pins {u_chan*/cq_credit* u_chan*/cr_valid u_chan*/cr_ctx* u_chan*/cr_sector*
  u_chan*/cr_write u_chan*/cr_error u_chan*/cr_cause* u_chan*/cr_ltag* u_chan*/cr_rdata* u_chan*/chan_idle
  u_chan*/ring_out_* u_chan*/tx_data*}]
