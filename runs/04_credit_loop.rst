Sustained workload and the credit loop
======================================

The first bench run on the whole RTL (commit e689735) gave
``FIGURE throughput_gbps 151.3`` in ``+test=workload``, against 192.0.

Counting signals over the measurement window showed the busiest channels (2 and
3) returning 0.81 and 0.83 sectors a cycle with 19 to 20 commands queued, while
40% of cycles could not issue: the partition's free credit count averaged 1.4
of 32. The loop as built is 25 cycles from issue to the answer reaching the
outstanding table (4 to the controller, 12 in it, 9 back), then one cycle to
write the return buffer, one to read it and one to count the credit. A credit
came back only when its return buffer entry was read out to the top, and that
read waits for one of three per-port return credits over a seven-cycle loop.
Entries waited eight cycles on average, so the loop was about 36 cycles for 32
credits. The top was not the limit: its port return buffers were never full.

The fix (commit c0a6b53) splits the count. Link credits (32) come back when the
answer reaches the outstanding table; the return buffer now uses all 64 words
of its register files and keeps its own count of free entries; issue needs
both.

The workload itself was uneven. With the reset line hash and its address
pattern, channels 0 to 3 received 1,724, 1,732, 1,872 and 1,872 of 7,200
sectors, so at one sector per channel per cycle it could not pass
7,200 / 1,872 x 4 x 48 = 184.6 GB/s. Its lines now cover a whole period of the
line hash (lines 0 to 15, each port starting at its own quarter).

===============================  ==============  ==============
Run                              Before (GB/s)   After (GB/s)
===============================  ==============  ==============
workload, credit fix only        151.3           184.0
workload, seeds 2 and 3          151.3, 145.8    184.3, 184.0
workload, balanced addresses     (184.6 bound)   188.0
uniform                          176.4           178.7
===============================  ==============  ==============

All eleven runs pass after both changes. The remaining 2% to 192.0 is open:
the join's drain was measured at 0.97 to 0.98 beats a cycle per port on joined
lines, and the window of 1,000 cycles includes the start of the stream.

Tried and not kept: OUTSTANDING = 40 (168.8 GB/s before the balanced
addresses, and the queue needs a power-of-two depth), four return credits
(148.6, no gain alone), two return credits (179.2, a loss), and no top transport
register for returns (184.8, but the top misses its clock already).
