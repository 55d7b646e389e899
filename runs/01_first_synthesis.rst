First synthesis and the sizing parameter
========================================

Both levels were synthesized at full size at the slow corner with the RTL of
commits d125b86 (top) and 88fc720 (partition), registers kept by name, the
partition as a black box in the top, and no clock gating.

============  ===========  ===========  ============  ==============
Level         OUTSTANDING  Cells        Registers     Plan (cells)
============  ===========  ===========  ============  ==============
aiu_chan      32           41,484       10,269        60,000
aiu (own)     32           226,919      60,574        35,000
============  ===========  ===========  ============  ==============

After the credit loop fix (run 04, commit c0a6b53), the partition was built
again at both ends of the sizing range that the RTL can take:

============  ===========  ===========  ============
Level         OUTSTANDING  Cells        Registers
============  ===========  ===========  ============
aiu_chan      16           35,967       9,159
aiu_chan      32           44,368       10,552
============  ===========  ===========  ============

OUTSTANDING stays at 32. The partition comes out 26% under its estimate even
there, and the top of the range cannot help: 40 gives pseudo-channel queues of
20 entries, and the queue's ring pointers assume a power of two (the bench
reported reads with an empty mask at that setting). At 32 the channel also
needs the credits, because the loop as built is 25 cycles (run 04).

The top is far over its estimate, by 6.5 times without clock gating and 4.5
times with it (157,348 cells, run 05). OUTSTANDING does not size the top. Its
registers are the 256-bit datapath held at every stage the architecture names:

=========================================  ==========
Top part                                   Registers
=========================================  ==========
join (tracker, write buffers, queues)      23,600
port return buffers (12 x 282 bits x 4)    13,600
request ports (skid, store, R1 to R3)      7,900
response merges                            5,900
write data transport R4, R5                4,100
=========================================  ==========

The tracker alone spends about 8,200 flip-flops on the channel and link tag of
every sector, which only the error records use. Writing those fields into the
record in the metadata macro as each failed sector arrives would remove them;
this is listed as open. Fewer return credits were measured and cost throughput
(179.2 GB/s at two credits against 184.0 at three, on the workload before its addresses were balanced in run 04).
