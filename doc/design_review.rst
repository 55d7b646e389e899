=========================
Loupe-AIU design review
=========================

The plan was reviewed from the requirements and the plan alone, by working
concrete cases through it and recomputing its budgets. DR-1 to DR-10 are the
first review's findings and SR-1 to SR-6 the cases of a second reading.
PR-1 to PR-5 are the findings on the revision that split off the port
partitions after the first full pass, and PB-1 to PB-6 those on the port
partition's boundary as the specification draws it. Each
was settled in the plan, and the Loupe-AIU block specification and the
Loupe-AIU interface describe the design as fixed. Testbench runs are
``aiu_tb`` with the ``+test`` named.

.. list-table::
   :header-rows: 1
   :widths: 7 9 32 30 22

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - A sector write went by the sector hash and a later full-line read of
       the same line by the line hash, so three sectors of every line were
       read from the wrong channel and came back stale with no error.
     - A ring-programmed boundary picks the hash by address region, never by
       request kind. Every request in a region uses that region's hash.
     - ``+test=regions``
   * - DR-2
     - serious
     - The request header had 29 address bits where 37 are needed, so 256
       sector addresses aliased to each location.
     - The header carries the 37-bit channel-local address. A full write takes
       one flit, a partial write two (header with strobes, then data).
     - ``+test=regions`` (addresses that differ only in high bits),
       ``+test=mixed`` (partial and full writes)
   * - DR-3
     - serious
     - With one grant per channel and in-order ports, uniformly hashed
       single-sector traffic saturated at 0.655 of full rate. The return
       buffers drained in order and had the same fault.
     - Two grants per channel per cycle from different ports, a one-entry
       hold buffer before staging, and return buffers read out of order by
       port.
     - ``+test=uniform`` (its own throughput figure), ``+test=workload``
       (192 GB/s)
   * - DR-4
     - serious
     - The single-port metadata macro needed two accesses per joined line, so
       full-line reads reached 96 GB/s and two-sector splits 48 GB/s.
     - Slot state lives in flip-flops beside the tracker. The macro holds only
       error records, written when a line ends in error and read over the
       ring.
     - ``+test=workload``, ``+test=link_errors`` (records read back)
   * - DR-5
     - serious
     - Bank writes beat drain reads, and banks were assigned by port, so drains
       stalled mid-line (154 GB/s) and two-sector lines loaded only two banks.
     - Drain reads win, a losing return waits in a per-bank write buffer that
       can also serve a drain, and sector s of slot i is in bank (s + i) mod 4.
     - ``+test=workload``, with the assertion that a line's beats leave on
       consecutive cycles while ``rsp_ready`` is high
   * - DR-6
     - serious
     - The request-lane window leaves 63 ps a side, and after uncertainty and
       OCV a lane at the 60 ps launch-skew target failed setup by 28 ps. The
       planned cells alone made data about 45 ps late.
     - The lane budget is derived from the window, the clock branch is padded
       to the flops' clock-to-output delay, and data and clock use identical
       output cells and equal wires.
     - partition sign-off, port budgets on ``tx_data*``, and the lane skew and margin
       report at both corners
   * - DR-7
     - serious
     - An rx lane with about 350 sinks behind a scan mux came to 131 to 141 ps
       with RVT buffers, against 100 ps.
     - SLVT cells in the rx trees (about 90 ps), data captured straight into
       the FIFO entries, and the FIFO depth derived from the lane-to-lane
       spread.
     - rx insertion and skew script on the routed partition at every corner
   * - DR-8
     - serious
     - One code over the whole return flit let a double error in the link tag
       answer the wrong request or leak a slot and credit, and a slipped lane
       was miscorrected about 30 % of the time with no error.
     - Separate codes for header and data, and the alignment field checked
       before decoding. An untrusted header or a misaligned lane takes the
       channel down, which answers every outstanding sector once with error
       and retrains.
     - ``+test=link_errors``
   * - DR-9
     - serious
     - ``fab_rst_n`` alone cleared the link tags while the controller kept old
       answers, and a lane with a stopped clock never saw its reset.
     - Link training after every reset, in which the controller drops its
       queue and credits stay zero until all lanes align. A lane's FIFO read
       side stays in reset until its rx domain acknowledges.
     - ``+test=fab_reset`` (mid-traffic, one rx clock stopped, an access in
       the first cycle after the reset)
   * - DR-10
     - serious
     - Loading a 120-bit matrix over the ring took about 112 cycles, during
       which siblings could land on one location and overwrite each other.
     - Shadow registers and a commit that takes effect in one fclk cycle, only
       when the block is idle and the dropped-bit and sibling submatrices are
       invertible. A hash change is stated to remap memory.
     - ``+test=commit`` (refused busy, refused singular, accepted idle) and
       ``+test=both_resets`` (the crossing cut by a reset at each offset). The
       four-state simulation of the crossing has not been run yet.
   * - SR-1
     - serious
     - An rx clock 100 ppm fast gains one FIFO word every 10,000 cycles, so
       the FIFO overflows after about 40,000 cycles and the channel goes down
       again and again.
     - Skip flits at least every 8192 flits (122 ppm), recognised by their
       alignment code and removed by a double pop on the read side. The rx
       clock limit of 100 ppm is stated.
     - ``+test=ppm``, scaled: rx clocks 2000 ppm fast on two channels and
       slow on two, with skips every 256 flits, over seven or eight skips per
       channel. The 100 ppm case at the real skip interval needs about 80,000
       cycles and is not run.
   * - SR-2
     - serious
     - A boundary at sector 4 let a sector-region address and a line-region
       address reach the same channel, pseudo-channel and local address.
     - None needed. The boundary and limit registers count 32-sector blocks,
       so no boundary can fall inside the span of the dropped bits a[4:2].
     - ``+test=regions`` (traffic on both sides of a boundary, checked for
       aliasing)
   * - SR-3
     - serious
     - A port's write waiting in the hold buffer could be passed by the same
       port's read of that sector, which then returned old data.
     - One port's requests to one sector take effect in order. A command
       enters its queue on arrival, even when its data waits in the hold
       buffer, so a later read queues behind it.
     - ``+test=regions`` (a read right after a write of the same sector from
       the same port); whether the write sat in the hold buffer at that moment
       is not checked
   * - SR-4
     - serious
     - An rx clock that starts after ``fab_rst_n`` ends never sees a reset, so
       its lane, and the channel, never come up.
     - A sticky reset request per lane in an fclk flip-flop, cleared only by
       that lane's acknowledgement.
     - ``+test=fab_reset`` (an rx clock that starts after the reset ends)
   * - SR-5
     - serious
     - One flipped alignment bit on one lane took the whole channel down,
       although every coded bit was correct.
     - Two-bit alignment fields alternating 00 and 11, with a majority vote
       over the eight lanes. One wrong bit is a corrected error and two are
       lost alignment.
     - ``+test=link_errors`` (single errors in every alignment bit position)
   * - SR-6
     - serious
     - The lane window ignored fclk's duty cycle and the rise-to-fall
       variation of the shared tree, and a 45 % duty cycle alone moved the
       forwarded edge 33 ps.
     - The fclk duty cycle is limited to 50 +- 1 % at the pin, and the window
       check includes it and the shared tree's rise-to-fall variation. The
       shared path uses balanced inverter pairs and is kept short.
     - lane skew and margin report at both corners, which needs the clock
       tree and has not been run yet
   * - IM-1
     - serious
     - Found by ``+test=workload``. A link credit came back only when its
       return buffer entry was read out to the top, and that read waits for a
       per-port return credit, so the loop was about 36 cycles for 32 credits
       and the workload reached 151.3 GB/s.
     - Link credits come back when the answer reaches the outstanding table.
       The return buffer uses all 64 words and keeps its own count of free
       entries, and issue needs both counts.
     - ``+test=workload`` (188.0 GB/s after the fix, runs table 04)
   * - IM-2
     - minor
     - Found by ``+test=ring_reset``. The ring has no ready signal, and bytes
       sent in the first two ring cycles after ``ring_rst_n`` rose were
       dropped while the nodes' reset synchronizers still held them.
     - The interface states that a ring reset ends on the second ring_clk
       edge after the pin rises.
     - ``+test=ring_reset`` (an access in the first cycle after that edge)
   * - IM-3
     - serious
     - Found by reading the commit logic. The idle flags reach the commit
       check through registers, so a request accepted a cycle or two before a
       commit could still be hashed with the old matrices after it.
     - The block counts as idle only after four quiet cycles with nothing
       accepted.
     - ``+test=commit`` (commits refused while traffic is outstanding) and
       two RTL assertions in ``aiu`` that fire if a commit is accepted with a
       command in flight (run record 11). The exact race is not hit on
       purpose by any run; the assertion was seen to fire only on a copy with
       the quiet count removed and the test's traffic thinned.
   * - PM-1
     - serious
     - Found by the link messages model in nine steps. Reloading the credits
       to OUTSTANDING at link-up overflows the return buffer while the answers
       of the channel down are still in it.
     - Credits are never reloaded. They count free entries exactly, down at
       issue and up when an answer arrives or an entry is read out.
     - the link messages model (``make model``); ``+test=protocol``
       (credits after a channel down) and ``+test=link_errors`` (traffic
       right after a retraining)
   * - PR-1
     - serious
     - With the return storage moved into port partitions, the band left for
       the top between the two partition rows is about 40 um at 64 %, while
       the crossbars put about 2,500 wires across the die's centre line, which
       need about 40 um of every horizontal track on M2, M4 and M6 and twice
       that at a routable share.
     - The band is sized from its crossing wires by a global route before the
       outline is fixed. The port partitions route signals on M1 to M5 and
       keep M6 for their supply straps, so the top crosses them on M6 between
       straps and on M7. Channels stay narrow.
     - global route of the three-level top without overflow before the outline
       is fixed, the utilization script, and no router violations; not run
       yet
   * - PR-2
     - serious
     - The sizing rule set OUTSTANDING to bring the design nearest 275,000
       cells, which at the revised estimates would give about 19, and 152 GB/s.
     - OUTSTANDING is chosen only among values that keep 192 GB/s, and among
       those the one nearest the planned total.
     - ``+test=workload`` at the chosen value, and the table of cells and
       throughput at 16, 24, 32 and 40 (run record 25)
   * - PR-3
     - serious
     - A port buffer in front of every ``rx_clk``, counted in the 100 ps, puts
       a lane tree of about 90 ps at 110 to 120 ps.
     - The port buffer takes the place of one level of the lane's tree and
       drives the lane's clock mux directly. No lane tree holds an inferred
       clock gate.
     - rx insertion and skew script on the routed top, from the block pin, at
       every corner; not run yet
   * - PR-4
     - minor
     - The return credit loop grows with the split, and with 3 credits a port
       fed by two channels falls below a sector a cycle.
     - ``RET_CREDITS`` is sized from the loop as built, 8 cycles (see PB-6)
       and a wait in the port return buffer that averaged 2.3 cycles with
       single and joined reads mixed, and goes to 5. With 4 the
       ``+test=port_pair`` stream gave 41.1 GB/s against 48.0.
     - ``+test=workload`` and ``+test=port_pair`` (one port fed by two
       channels)
   * - PR-5
     - minor
     - The revision called the partitions' power density several times the die
       average, where 9.5 W/mm2 against 5.1 W/mm2 is about twice.
     - Corrected.
     - none needed
   * - PB-1
     - serious
     - The return credit ran from the port partition's pin straight to the
       channel partition's, with 267 ps kept by each partition and the wire
       given the top's 400 ps, 934 ps in all against 666.67 ps. Port 3 to
       channel 0 is 330 to 400 um of wire.
     - A credit register in the band for each channel and port. The loop is 8
       cycles, and with the buffer's wait 5 credits give a sector a cycle to a
       port fed by two channels (PR-4).
     - flat timing at SS and FF from ``u_port*/ret_credit*`` to
       ``u_chan*/cr_credit*``, ``+test=port_pair`` and ``+test=workload``
   * - PB-2
     - serious
     - Four port partitions 100 um wide need a die of 430 um, where the channel
       row is 366 um and may not spread (channels at most 12 um), and at that
       width the band left to the top at 64 % comes to zero or less.
     - The pins alone would fit 84 um, but the join group's pin channel did not
       route there, and the port partition is 106 um wide (section Port
       partition, Outline of the specification). The die follows the port row,
       and the channel partitions keep their compact row. The band is sized by
       the top's global route, and the top's utilization is expected below
       64 %.
     - the top's floorplan and global route without overflow, the utilization
       script at every level, and the channel width and pin side checks; not
       run yet
   * - PB-3
     - minor
     - The pin density of the south edge was worked out from pitches of 0.144
       and 0.192 um, which are every fourth track of M3 (0.036 um) and M5
       (0.048 um).
     - The edge is sized from the spacing that the channel partition's north
       edge routed with (one pin every 0.167 um on each layer).
     - the port partition's detailed route without router violations or
       unrouted pins
   * - PB-4
     - minor
     - The west edge carries 192 pins, not 180, and some were planned on M6,
       which the partition's signals do not reach.
     - West pins on M4 alone, about 40 um of edge.
     - CI's unrouted net check and the pin side and layer check
   * - PB-5
     - minor
     - The channel partitions' pins were clocked at 266 to 312 ps in the first
       pass, not within 200 ps, and the budgets of each level counted from that
       level's own mean arrival, so a port partition clocked 80 ps earlier than
       a channel partition would lose 80 ps of hold on paths between them that
       neither sign-off shows.
     - The port partition's tree is built to the channel partition's
       insertion within 20 ps, every budget counts from the block's mean
       arrival at its registers, and the 120 ps block-wide skew covers both
       kinds of partition.
     - the fclk insertion and skew script on the routed top with all eight
       partitions at both corners, and flat hold at FF on the boundary paths;
       not run yet
   * - PB-6
     - minor
     - The return credit loop was 7 cycles before the split, not 6, and the
       split itself only swaps one top register for one port register.
     - The loop table counts 7 before and 8 with the band's credit register.
     - ``+test=port_pair`` and ``+test=workload``; no check counts the loop's
       cycles directly
