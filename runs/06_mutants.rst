Mutation check at the top
=========================

The sign-off command's mutation check was run on the top, whose bench covers
the partitions where they stand.

=================  ======================  ======================  ========
Commit             Drawn (need 26 of 30)   Control (need 14/20)    Time
=================  ======================  ======================  ========
99f8cf1 (first)    17 of 30                12 of 20                1,288 s
99af62f            22 of 30                passes                  1,029 s
=================  ======================  ======================  ========

The first run's survivors were mostly outputs that the bench never compared
exactly: status counters read over the ring, the fields of error records, a
single-bit fault hidden by SEC-DED correction, the alternation between the two
pseudo-channel queues, and a peer that never sends locked markers. The bench
now checks each of those from the interface document (commit 99af62f), and six
survivors were tried against the new checks by hand and caught.

Eight drawn mutants still survive. Two are the upper bits of long counters,
which no short run reaches, and one is a clock mux input used only in test
mode. The others (the join's second arrival entry bit 265, the request
arbiter's round-robin pointer, a Gray pointer synchronizer stage, the staging
free list's all-free flag and a flit builder data select) need tests not
written yet and are listed as open.
