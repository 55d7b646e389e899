# aiu timed flat with the four partitions' netlists, scan shift mode: the partitions' own exceptions
# under the top's names; ps. Read after shift.sdc by scripts/flat_timing.tcl alone. The sign-off
# command times each partition through its Liberty views and does not read this file.

# The partitions' shift constraints hold no exception beyond the top's own, since their functional
# ports keep their hold checks in this mode, so nothing is added here.
