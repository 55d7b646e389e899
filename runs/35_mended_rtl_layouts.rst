Every level laid out again on the mended RTL
=============================================

Run 35 lays out every level again from the RTL that mends four faults found at the block's ports,
and signs each level off again. The faults and their tests:

========================================  =======================  ===========================================
Fault                                     Test (``make             On the RTL before the mend
                                          bench-cases``)
========================================  =======================  ===========================================
A controller reset after the partition    ``train_restart``        ``ERROR: no response for 4000 cycles with 4
has ended training hangs the channel                               requests outstanding``
One held response port stops every        ``rsp_stall``,           ``ERROR: port 0 had 0 of 20 reads answered
other port                                ``rsp_stall_streams``,   within 200 cycles while port 1 was held``
                                          ``rsp_stall_two``,       (run record 34)
                                          ``rsp_stall_three``
The active line hash rows read bits 1     ``commit_readback``      ``ERROR: active copy of register 0x00 reads
and 0 as zero                                                      0000000000024924, committed
                                                                   0000000000024927``
Data-field errors of idle flits and       ``link_error_counts``    ``ERROR: node 2 corrected data errors is 0,
acknowledgements are not counted                                   expected 2``
========================================  =======================  ===========================================

Each run passes on the mended RTL, in the simulator and in Verilator, at OUTSTANDING 16, 32 and 40.
The partition returns to training on a peer's marker with locked = 0 after it has ended training
and before it has seen normal flit 0 (interface, Link, Training, step 6). Each port has at most 20
sectors out to each channel (run record 34). An accepted commit loads the line hash rows whole, and
both data-error counters of a channel partition step on every decoded flit.

The bench's figures do not move: 190.9 GB/s for the workload, 179.3 GB/s uniform, 48.0 GB/s for a
port fed by two channels, 11 cycles of idle command latency, and 8 cycles for a bypass answer from
the head of its return queue to ``rsp_valid`` (``+test=bypass``, the bypass probe).

Bench build
-----------

The sign-off command's Verilator build of the bench took about 50 minutes at first: every test was
inlined into the one initial block, a function of 210,000 lines of C++ that the compiler took 50
minutes over, so that each of a whole run's bench, coverage, mutant and gate-level builds would have
taken as long. Each test now runs from an initial block of its own, which the main block starts and
waits for, and the build takes about 1.5 minutes. The runs' own times are those of before: the
sign-off command read 48 s for the twelve listed runs on a loaded machine, over the 40 s it asks
for, as the same runs at the base commit were.

Layouts
-------

The channel partition's RTL changed, so it was laid out again from synthesis with four threads.
The port partition's netlist came out as before, and its layout with it. The top was laid out again
with eight threads.

=====================  ==============  ==============  ==============
Flow, final            aiu_chan        aiu_port        aiu
=====================  ==============  ==============  ==============
Synthesized cells      38,970          36,549          68,826
Setup, slow            +0.8 ps         +12.6 ps        -218.7 ps
TNS, slow              0               0               -88.3 ns
Hold, slow             +3.3 ps         +16.6 ps        +7.2 ps
Setup, fast            +17.5 ps        +117.8 ps       +9.9 ps
Hold, fast             +6.7 ps         +4.5 ps         +3.2 ps
Shift hold, slow/fast  +23.6/+7.3 ps   +16.6/+6.3 ps   +15.6/+3.2 ps
Router violations      0               0               0
=====================  ==============  ==============  ==============

The top came out much slower than the top of run record 30 (-138.7 ps), on the same paths: the
request heads' round trip from each port through the four arbiters and back, now with the port's
room flags for each channel among its endpoints, and the snapshot data of the shared configuration
registers. Its placement reads as before (67.7% of the rows' free area, overflow 0.094), but the
global routes were crowded, detailed routing took 33 minutes against 8, and the routed repair found
1,000 pins past their library's limits against 71. The launch clock of the worst path arrives
64 ps after its capture clock, as on the old layout.

The routed repair then stopped after one round, since the worst miss was out of its reach
(-250.9 ps on the routed layout), and the shift-mode hold repair after it took the functional setup
to -275.7 ps. Two changes of the top's last stages were tried on copies of the routed layout:

===================================================  ===================  ==============
Routed stages                                        Setup, slow, final   TNS (ns)
===================================================  ===================  ==============
Functional repair, then shift-mode hold repair       -275.7 ps            -97.4
Functional repair for any gain, then shift mode      -239.9 ps            -86.9
Shift-mode hold repair, then functional repair for   -218.7 ps            -88.3
any gain
===================================================  ===================  ==============

The last is the flow now (``flow/aiu/shift.tcl`` reads the routed layout, ``flow/aiu/eco.tcl`` the
shift stage's), and the layout above is the copy that it made, taken into the build with the
stamps that make writes for it. The shift-mode round repairs to a margin of 20 ps, because sign-off
read the request inputs into the landing registers about 12 ps worse than the flow did on the
layout of run record 30, where a margin of 15 ps turned sign-off's -9.7 ps into +0.5 ps.

The final netlists of the channel partition and the top are proved equal to the RTL, and every
chain of both shifts clean (``make scan-shift-aiu_chan scan-shift-aiu``).
