Protocol models
===============

The request, join and link protocol is model-checked in Murphi. The models were meant to come before the join and
tracker RTL, but that RTL was written from the architecture while the models were still being cut down to size, so
the order was not kept. The models' rules listed below were compared with the join RTL by reading it, not by a
test. There are two models in ``model/``. ``link_messages.m`` follows the messages between the crossbar ports, the top and two
channel partitions with their controllers. ``join_pipeline.m`` follows one response port's join cycle by cycle.
Both are checked by ``model/run_models.sh``, which builds them with rumur and the C compiler (``-O2 -mcx16``) and
fails when a model reports an error or runs longer than five minutes.

Message model
-------------

Each step of the model moves one message: a port request, a sibling command into a channel's queue, an issue onto
the link, a controller execution, a return on the return link, a return taken by the top, and a beat delivered to
the port. A message that its receiver does not expect in its current state is an error. Link faults are modelled
from both ends. The partition can take the channel down, which answers every pending sector with an error, drops
the controller's queue and waits for the controller to report ready. The controller can also reset on its own, which
drops its queue and sends training, and the partition takes the channel down when it sees it. Every return that
reaches the partition between the channel down and link-up is discarded.

The sizes are the smallest at which requests collide.

.. list-table::
   :header-rows: 1

   * - Item
     - Size
   * - ports
     - 2 (port 0 up to two requests of any kind, port 1 one write)
   * - channels
     - 2, with one pseudo-channel each
   * - line
     - 2 sectors, one address
   * - slots
     - 1 per port
   * - link tags and return buffer entries
     - 2 per channel (``OUTSTANDING`` = 2)
   * - top command queue
     - 1 entry per channel
   * - region
     - both, chosen at the start state

The model checks the following.

* Every beat belongs to an outstanding request and sector, and every request is answered once.
* A joined line's beats leave together, in sector order, with ``last`` on the final one.
* A write is acknowledged without error only after the controller executed it.
* A read never executes ahead of an earlier write of its own port to the same sector that can still take effect.
* No request tag, slot or link tag is reused while an answer for it can still arrive.
* The return buffer never holds more than ``OUTSTANDING`` entries, and credits never exceed its free entries.
* The idle state can be reached from every state (liveness).

The read data rule is checked through its parts rather than through data values. The controller keeps the only copy
of each sector and applies commands in order, so a read that is executed by its own command after it was issued sees
every write acknowledged before that. The model checks that acknowledgements follow execution, that each answer
reaches the request it belongs to, and the same-port order above.

It leaves out the following.

* Data values, partial writes and the error classes made at the top (mask 0, multi-sector writes, outside the map).
* The top's port return buffer and its credits. The top takes returns straight from the partition buffer.
* Link faults on the channel that holds sector 0 in the sector region.
* The training procedure. Training is one message each way, and the controller resets only while the link is up,
  so the order in which the two ends end training, and a reset between the two, are left to the testbench.
* Commands that the controller still executes after a channel down and before it sees training. Their answers are
  discarded, so only the ordering of the link matters, and that is kept.
* Port 1 reads and a second port 1 request, which made the run too long (more than 50 million states).

Join model
----------

One port's join is modelled with 3 slots, lines of 4 sectors and 4 banks, sector ``s`` of slot ``i`` in bank
``(s + i) mod 4``. Slots are allocated with 2-sector and 4-sector lines, returns come back in any order, and
``rsp_ready`` is free in every cycle. Each cycle the model does the following in order.

1. The drain reads its next sector and wins the bank. If the sector is in that bank's write buffer, it is read from
   there, the entry is consumed and the bank stays free.
2. A full write buffer writes into its bank if the drain did not read that bank.
3. The cycle's returns, a stalled one first, write a free bank, or else the empty write buffer, or else stall.
4. The tracker merges all returns taken this cycle and then tests completion. A complete slot is queued on the drain
   queue once, and the drain takes the head of the queue for the next cycle.
5. The slot is freed with its last beat.

The port return buffer offers at most one return a cycle (``ARRIVALS_PER_CYCLE``). The model checks that every
sector is written once and read by the drain with its own data, that the drain never waits for data, so the beats of
a line are consecutive while ``rsp_ready`` is high, that no return is lost or overwritten in a write buffer, that a
freed slot leaves nothing behind in the banks, and that the idle state can be reached from every state.

Three-sector lines are left out to keep the run short. They add no new bank pattern, because a line always moves to
the next bank from one beat to the next.

Decisions the specification must state
---------------------------------------

* The partition's credits are not reloaded at link-up. They stay equal to the free return buffer entries, because
  the channel-down answers can still hold entries when the link comes up.
* The controller drops its queue when it enters training, and the partition discards every return from the channel
  down until link-up. With both links in order, no stale answer can reach a reused link tag.
* The channel-down answers may leave in any order. The top takes each by its context.
* A write that is answered with an error may or may not have taken effect, and later reads may return either value.
* A joined line with a failed sector still gives one beat per requested sector in order, the failed one with
  ``error`` set and zero data.
* No other beat leaves on a port between the beats of a line being drained.
* One port's commands to one channel keep request order through the top, the pseudo-channel queue (hold buffer
  included) and the controller.
* A bank's write buffer is written into the bank in the first cycle the drain does not read that bank, before any new
  return to it. A drain read may be served from the write buffer.
* A return stalls when its bank is read by the drain and that bank's write buffer is full. It stays at the head of
  the port return buffer, is not counted by the tracker and is offered first in the next cycle.

Findings
--------

The message model, with credits reloaded at link-up as the first plan had them, failed the credit
invariant in nine steps. A port writes sector 1, the write is issued, the channel goes down and answers it with an
error, and the link comes back before the top has taken that answer. Credits are then 2 while one of the two return
buffer entries is still in use. The reload was removed.

The join model shows when a return must stall. With one return a cycle the drain must read the same bank on two
consecutive cycles, which happens only where one line ends and the next starts in the same bank. Returns to that
bank must arrive in both cycles. The shortest case is slot 0 with sectors 0 and 2, slot 1 with sectors 1 and 3 and
slot 2 with sectors 0 and 1. While slot 0 drains, sector 3 of slot 1 (bank 0) and sector 0 of slot 2 (bank 2) go into
write buffers. Slot 0 is then reused for sectors 0 and 2, and its sector 2 (bank 2) arrives in the cycle in which the
drain reads sector 1 of slot 1, also in bank 2. It waits one cycle. After a stall the next beat reads another bank, so
we expect a stall never to last more than one cycle, but the model does not check that.

With up to four returns a cycle, the safety checks still hold over 13,054,007 states (153 s without the liveness
check), and stalls also come from two returns to one bank in the same cycle. The liveness check did not finish in
five minutes at that rate, so deadlock freedom is checked for one return a cycle only.

Both models were shown to catch a fault on a copy that was not kept. A controller that keeps its queue through
training makes the message model fail in seven steps, because a write acknowledgement for link tag 0 arrives after
link-up, when that tag is free. A write buffer that takes a return while full makes the join model fail with a drain
read of a sector that was never written.

Runs
----

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``link_messages``
     - 1,006,998
     - 4,815,014
     - 28 to 36 s
     - pass
   * - ``join_pipeline``, one return a cycle
     - 1,371,622
     - 4,928,246
     - 96 to 99 s
     - pass
   * - ``join_pipeline``, four returns a cycle, no liveness
     - 13,054,007
     - 59,877,359
     - 153 s
     - pass

Times are for four threads. ``model/run_models.sh`` took 230 s in all, including code generation and compiling.

Cases for the testbench
-----------------------

Each case is a step of the bench's ``+test=protocol`` run, which counts the sequences it completed and fails if
any count is zero. The join bank stall is driven by a sweep of 18 return latencies. Whether a return really lost
its bank in a step cannot be seen at the ports, so the run shows only that every swept sequence completed with
the right data.

Credits after a channel down
   Hold ``rsp_ready`` low on port 0 and send a write from port 0 to one channel. Inject an uncorrectable return header
   before the write's acknowledgement, so that the channel goes down and answers the write with an error. Let the
   link train again while ``rsp_ready`` stays low, then send reads from the other ports to that channel until it
   stops issuing, and raise ``rsp_ready``. Expected: the write's error beat, every read answered once, and the
   partition's credits (snapshot index 0x06) never above ``OUTSTANDING`` less the entries in use.

Stale answers after retraining
   Keep several reads and writes outstanding on one channel, and make the controller model reset. Expected: every
   outstanding sector is answered once with an error of cause 3, nothing is answered twice after link-up, and the
   link tags are used again without a protocol error.

Write ends in error
   Write a sector, force a channel down before its acknowledgement, and then read the sector. Expected: the write
   beat has ``error`` set, and the scoreboard accepts the read's data as either the old or the new value.

Read after own write under a hold
   In one cycle send writes from ports 0 and 1 to the same channel, and in the next cycle a read from port 1 of the
   sector it wrote. Expected: the read returns port 1's data.

Failed sector in a joined line
   Read a full line in the sector region and make one sibling's channel go down. Expected: four beats in sector
   order, on consecutive cycles, with ``error`` set on every beat (the tracker keeps one error flag per slot) and
   ``last`` on sector 3.

Join bank stall
   On one port, allocate slot 0 for sectors 0 and 2, slot 1 for sectors 1 and 3 and slot 2 for sectors 0 and 1, with
   ``rsp_ready`` high. Return slot 0's sectors first, then sector 1 and sector 3 of slot 1, then sector 0 of slot 2
   in the cycle after, and reuse slot 0 for sectors 0 and 2, returning its sector 2 in the cycle in which slot 1's
   sector 1 is drained. Expected: that return waits one cycle, every line's beats leave on consecutive cycles, and
   all data is right.
