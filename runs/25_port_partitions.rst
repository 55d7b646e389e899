Port partitions: first synthesis, credits and OUTSTANDING
=========================================================

Run 25 is the first synthesis and bench of the design split into three levels, with the return side
of each crossbar port in a port partition (``aiu_port``, ``u_port0`` to ``u_port3``). The split was
made because the size check read 172,280 cells of the top's own against 105,000 and the top's whole
sign-off run could not end in a session (run record 23). The boundary was written into the
specification first and worked through case by case; its findings are PB-1 to PB-6 in the design
review, and two of them changed the plan before the RTL was committed: a credit register in the band
for the return credits (PB-1) and a port partition as wide as its pins need (PB-2, PB-3).

Cells
-----

Synthesis at the slow corner with the project's script, each partition alone and the top with both
partitions as black boxes, at commit 03fb4d2. The port partition was synthesized with a constraint
that only defines fclk, since its own constraints were not yet in the repository, and its count does
not depend on OUTSTANDING.

=============  ============  ============  ===========  ===========  ==========  =============
OUTSTANDING    aiu_chan      aiu_port      aiu (own)    Whole        Workload    Uniform
=============  ============  ============  ===========  ===========  ==========  =============
16             28,484        36,510        49,590       309,566      108.2       108.4
24             31,211        36,510        49,564       320,448      162.2       161.3
32             34,930        36,510        49,653       335,413      190.9       179.3
40             36,334        36,510        49,576       340,952      190.8       181.5
=============  ============  ============  ===========  ===========  ==========  =============

Throughput in GB/s from ``signoff run signoff/aiu.toml --only bench`` at each value, 49 of 49 items
passing at every value. The whole design counts four copies of each partition. The top's own logic
went from 172,280 cells to 49,653 at 32, within the locked 70,000, and the port partition is within
its locked 60,000.

Before commit df0e7ba the bench failed at 40, where the pseudo-channel queues have 20 entries and
their pointers wrapped at 32. With the fix every depth wraps at its own size, and the channel
partition's netlist at 32 is the same as before, byte for byte. With the bench of that time,
``+test=both_resets`` still failed at 40: its ring reset drew an offset that released ``ring_rst_n``
before the last byte of a packet, which the interface forbids, and node 1's byte count stayed off by
one. The reset cases added to the bench since moved that draw, and the run passes at 40 now, but the
bench can still release the ring reset inside a packet. That weakness is listed here and not mended.

Choice of OUTSTANDING
---------------------

The rule is to keep only values that give 192 GB/s and take the one nearest 275,000 cells. No value
reaches 192.0 yet. Below 32 the rate falls with OUTSTANDING, as the credit loop of about 28.5 cycles
in the bench (more than the specification's 25) predicts, and 32 and 40 give the same 190.9 and
190.8. Among those two, 32 is nearer 275,000, so OUTSTANDING stays 32. The design at 32 holds 335,413
cells, 22% over the plan, because the port partitions keep every stage of the 256-bit return path in
flip-flops.

Return credits
--------------

The loop is 7 cycles on the RTL before the split and 8 with the band's credit register. The new
``+test=port_pair`` stream (one port fed by two channels, joined two-sector reads and single sectors
mixed) measured the credits as built:

===========  ==========================  ===================
Credits      port_pair (GB/s)            Beats a cycle
===========  ==========================  ===================
3 (before)   36.6                        0.76
4            41.1                        0.86
5            48.0                        1.00
6            48.0                        1.00
===========  ==========================  ===================

With single and joined reads mixed, a single sector waits in the port return buffer while a joined
line drains, and a credit came back 10.3 cycles after it was spent on average (7 to 17), so 4 credits
fell short where the plan expected them to be enough. ``RET_CREDITS`` is 5, and each port return
buffer holds 20 entries (commit b733496).

Bench
-----

With 5 credits and the bound of run record 24, all twelve runs pass (49 of 49 items, 35.2 s together),
the workload reads 190.9 GB/s and uniform traffic 179.3 GB/s. The top's mutation check passes without
its pending row, 26 of 30 drawn and 16 of 20 control mutants caught. ``make assertions-bad`` sees
each of six RTL assertions fire on a broken copy.

What was not run
----------------

No layout of the three-level design existed when this record was written, so no figure here rests on
placement, the clock tree or routing. The cycle model's 0.86 sectors a cycle for 3 credits before the
split was not reproduced by the bench, which measured 0.76.
