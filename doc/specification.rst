=============================
Loupe-AIU block specification
=============================

Loupe-AIU is one slice of a GPU memory fabric. It takes sector requests from
four crossbar ports, sends each sector to one of four HBM3 channels chosen by a
programmable XOR hash, carries it over a forwarded-clock link to that channel's
controller, and gathers the returning sectors back into responses on the same
four ports. The GPU carries 32 slices. We build it in ASAP7 at 1.5 GHz (fclk
period 666.67 ps) as a top level (``aiu``) with four copies of one hardened
channel partition (``aiu_chan``, instances ``u_chan0`` to ``u_chan3``), four
copies of one hardened port partition (``aiu_port``, ``u_port0`` to
``u_port3``) and 57 SRAM macros.

Every port, register, format and rule that can be seen from outside is given
in the Loupe-AIU interface document. This document gives the structure and
derives the sizes, latencies and margins.

Data flow
=========

A request is one beat with a 40-bit sector address, a 4-bit sector mask, a
10-bit tag and, for a write, one sector of data with byte strobes. A ring
register splits the address space into a line region and a sector region. In
the line region a request goes by its line address through the line hash to one
channel and pseudo-channel, so a read of any mask is one command. In the sector
region each sector goes by its own address through the sector hash, so the
siblings of a line land on different channels. A write always carries one
sector. Reads of one sector, and writes, take the bypass back to the port.
Reads of two or more sectors are joined in a slot of the port's join buffer
and leave as consecutive beats.

Request pipeline
----------------

Each port has its own pipeline down to per-channel arbitration. The stages are
registers at 1.5 GHz, and the hash is evaluated in one cycle from the R0
register.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Stage
     - Work
   * - R0
     - Ingress register with a two-entry skid buffer. ``req<p>_ready`` is a
       register output. The write data lands in a register of its own and
       enters the port's five-entry store a cycle later.
   * - R1
     - Both hashes for all four sector addresses and both region compares
       (the address against the boundary and limit registers), each
       registered as it is, and the bits of the mask that the request class
       needs.
   * - R2
     - Choice of hash and the request class from the R1 registers, split into
       per-channel commands, join slot allocation, and error beats
       for malformed requests. An error beat leaves R2 into a two-entry queue
       of its own, from which the response merge takes it a cycle later. A
       joined read enters R2 only while the port's joined sectors out at the
       channels leave room for its line (see Joined sectors per port).
   * - R3
     - Per-channel arbitration. Each channel grants up to two commands a cycle
       from different ports, round-robin, under queue credits, the staging
       rule below and each port's sectors out to the channel (see Return path
       and join). A split request leaves only when every sibling is granted.
       The port's copy of its R2 head, with the write data and strobes read
       out of the port's five-entry store, is registered beside the port.
   * - R4, R5
     - Transport across the die to the partition's north edge.
   * - Partition input
     - Command input registers ``cq0`` and ``cq1``.

Each port hashes against its own copy of the active configuration, held
beside the port. The shared active registers reach it through a relay
register a third of the way across the band, so the copy follows a commit two cycles
later, and all four copies change in the same cycle. A request accepted in
the commit cycle or in the cycle after it is therefore hashed whole with the
old configuration. This is allowed, since the interface asks only that each
request be hashed whole with one configuration, the old or the new one
(Loupe-AIU interface, Meeting on one resource).

A joined read takes the lowest free slot of its port. The slot allocator
prepares that choice a cycle ahead, as the lowest free slot and as the next
one up for the case that a read takes the first, and holds it one-hot and
encoded in registers. A slot freed by the port partition waits a cycle in a
register beside the free inputs and wins over the prepared choice when it is
lower, which a compare of six bits decides. R2 and the clear of the taken slot
therefore start from registers, and the choice is the one a search of all free
slots in that cycle would make.

The head of each port's R2 queue drives the arbiters from registers of its
own, which hold its pending channels, error bit, and a queue and write bit for
each channel. Their next values, the head as it stays and the entry behind it,
are formed ahead of the grants, which only clear bits and choose between the
two. A channel's queue and write bits matter only while the head asks that
channel, so they keep their value while it still asks and take the entry
behind otherwise. Each then follows the grant of its own channel rather than
the completion of the whole head, which waits for all four arbiters.

Commands granted to one channel in one cycle leave on ``cq0`` (lower port
index) and ``cq1``. The partition's write staging takes one write a cycle and
holds a second one in a one-entry buffer. The arbiter therefore tracks the
occupancy H of that buffer (H' = max(0, H + W - 1), with W the writes granted
to the channel this cycle) and grants W <= 2 - H. A port presents one request
at a time to R3, so its commands reach a channel in request order, and the
partition enters them into their queues in arrival order even when a write's
data waits in the hold buffer. That keeps one port's requests to one sector in
order.

Two grants per channel are needed because with one grant a port stalled on a
busy channel blocks its next request for an idle one. Uniformly hashed
single-sector traffic then saturates at 0.66 of full rate, and a cycle model
with two grants reached 0.94.

Partition
---------

Each partition holds two pseudo-channel command queues, write staging in five
64x64 register files, the link trainer, the flit builder with its SEC-DED
encoders, eight request lanes with forwarded clocks, eight return lanes with
their elastic FIFOs, the realigner and decoders, the outstanding table, and the
return buffer in another five 64x64 register files. Issue takes one command
per flit cycle, alternating between the two queues when both can go. A command
issues when a link tag is free and the credit count covers its sectors
(popcount of the mask for a read, one for a write). A partial write takes two
consecutive flits.

Return path and join
--------------------

Every command carries a 13-bit context through the outstanding table and back
with each sector: port and tag for a bypassed request, port and slot for a
joined one. The return buffer keeps one queue of entry indices per response
port and is read out of order, round-robin among ports that hold a return
credit, so a busy port never blocks the others. At the top each port has a
return buffer, from which bypass beats go to the response merge and joined
sectors go to the join banks.

The entries of a channel's return buffer are shared by all four ports, and the
answers of a port whose ``rsp_ready`` stays low wait there for its credits. If
they filled the buffer, no command of any port would issue. Each port
therefore has at most 20 sectors out to one channel, reads and writes,
bypassed and joined alike, counted from the grant until the answer reaches the
top's transport register. Any three ports then hold at most 60 of the 64
entries, their commands still in the queues included, so the commands queued
ahead of a fourth port's line all issue and its line of four sectors finds
room. The bound follows from the buffer alone.

Each request port keeps the room left under it for each channel, which its
grants take and its copies of the return transport registers give back, and
drives the arbiters from a room flag per channel, which the head needs in
order to ask. The flag is formed a cycle ahead for each way the head can go
(granted in this cycle, still waiting, or replaced by the entry behind it or
by the request leaving R1), and the grant only chooses among them, so the
bound is never passed. The room left is kept in the same way, as it stands and
as it would stand after a grant of either R2 entry, so a grant drives just
those two choices, and each R2 entry holds its count of sectors for every
channel.

The join has 256 slots of a 128-byte line, 64 per port. The sibling tracker
keeps each slot's tag, masks and error state in flip-flops because up to four
siblings of one slot can arrive in one cycle, and it merges all of a cycle's
arrivals before it tests for completion. A joined sector enters the join
through an arrival register and a three-entry queue, is written to its bank or
to the bank's write buffer, and updates the tracker one cycle later. The slot
is tested for completion in that same cycle, against its state merged with the
sector, so a line completes only once all its data is held. A complete slot
goes onto its port's drain queue, and the drain emits one beat per requested
sector in increasing sector order on consecutive cycles. The slot is freed
after its last beat is accepted. The metadata macro holds only error records,
written when a line completes with an error, because a single-port macro
touched on every line would cap joined traffic at half rate. The record of a
failed line is read out of the tracker in two registered steps (eight groups of
eight slots, then the groups), and arrivals at that port wait until it has been
handed on.

Port partition
==============

The first full pass left the top with 172,280 synthesized cells, because the
return side holds 256-bit data in flip-flops at several stages. The return
side of each crossbar port is therefore a hardened partition of its own,
``aiu_port``, placed four times (``u_port0`` to ``u_port3``) in one
orientation so that one abstract serves all four.

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Level
     - Units
     - Macros
   * - ``aiu`` (top)
     - request ingress, region select and hashes, split and slot
       allocation, per-channel arbitration, command transport, return
       transport, error records and status reads, ring node
     - join metadata (``fakeram_256x64``)
   * - ``aiu_chan`` (4)
     - as before
     - 5 write staging, 5 return buffer (``fakeregfile_64x64``)
   * - ``aiu_port`` (4)
     - port return buffer, 64 join slots with their tracker and drain, the
       four join banks, response merge and the ``rsp<p>_*`` outputs
     - 4 join data (``fakeram7_64x256``)

The boundary is drawn on registers. Every input of a partition goes straight
to a register, every output comes straight from one, no combinational path
crosses a partition, and no loop crosses a boundary twice in one cycle. The
port's own response handshake is the one exception to the first rule, as
before: ``rsp<p>_ready`` comes from the crossbar and enables the response
output register.

Pins
----

A port partition drops the ``<p>`` from the crossbar names and has no ring
node. Its status counters leave on pins and are read through the top's
status path.

.. list-table::
   :header-rows: 1
   :widths: 34 10 8 48

   * - Pins
     - Width
     - Dir
     - Edge and source
   * - ``ret<c>_valid``, ``ret<c>_ctx[12:0]``, ``ret<c>_sector[1:0]``,
       ``ret<c>_write``, ``ret<c>_error``, ``ret<c>_cause[1:0]``,
       ``ret<c>_ltag[5:0]``, ``ret<c>_rdata[255:0]``, c = 0 to 3
     - 4 x 282
     - in
     - south, channel 0 furthest west; the copy for port p of the top's
       return transport register of channel c
   * - ``ret_credit[3:0]``
     - 4
     - out
     - south; to ``cr_credit[p]`` of each channel partition
   * - ``alloc_valid``, ``alloc_slot[5:0]``, ``alloc_tag[9:0]``,
       ``alloc_mask[3:0]``
     - 21
     - in
     - west, south end; the slot allocator's R2 register
   * - ``free_valid``, ``free_slot[5:0]``
     - 7
     - out
     - west, south end; to the slot allocator
   * - ``lerr_valid``, ``lerr_tag[9:0]``, ``lerr_write``,
       ``lerr_sector[1:0]``, and ``lerr_credit``
     - 14, 1
     - in, out
     - west, between the bank rows; error beats of malformed requests from
       the port's error queue
   * - ``record_valid``, ``record_slot[5:0]``, ``record_data[63:0]``, and
       ``record_credit``
     - 71, 1
     - out, in
     - west, south end; error records to the metadata macro
   * - ``beat_count[31:0]``, ``error_count[31:0]``, ``port_idle``
     - 65
     - out
     - west, south end; status counters and the idle flag
   * - ``rsp_valid``, ``rsp_ready``, ``rsp_tag[9:0]``, ``rsp_sector[1:0]``,
       ``rsp_last``, ``rsp_write``, ``rsp_error``, ``rsp_rdata[255:0]``
     - 273
     - out, in
     - north, in the crossbar's order, under the top's ``rsp<p>_*`` pins
   * - ``fclk``
     - 1
     - in
     - south, centre
   * - ``fab_rst_n``, ``scan_clk``, ``test_mode``, ``scan_en``,
       ``scan_in[7:0]``
     - 12
     - in
     - west, south end
   * - ``scan_out[7:0]``
     - 8
     - out
     - east, south end

The south edge carries 1,133 pins, in turn on M3 (track pitch 0.036 um) and
M5 (0.048 um). The channel partition's north edge routed 981 pins on 84 um,
one every 0.167 um on each layer, so the pins alone would fit a port partition
84 um wide. The join group's pin channel sets the width instead (section
Outline). The west edge carries
192 pins on M4 alone, because M6 holds the supply straps and the partition's
signals route on M1 to M5. The 177 pins of slot allocation, records, status,
reset and test take its south end, about 34 um, facing the top's band, and the
error beat pins face the gap between the bank rows. The registers behind the
slot allocation, record and status pins stay in the band north of the bank
group, beside the tracker and the response merge, so the long wire between pin
and register lies inside the partition, within its 267 ps.

Boundary registers
------------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Path
     - Top side
     - Port partition side
   * - Returns, channel c to port p
     - Transport register of channel c, one copy for each port placed between
       the channel and the port, with the valid decoded per port from
       ``ctx[11:10]``
     - Input register per channel, then the port return buffer
   * - Return credits, port p to channel c
     - Credit register in the band, one per channel and port, which drives
       ``cr_credit[p]`` of channel partition c, whose credit counter takes it
     - Credit register, set when an entry of channel c leaves the buffer
   * - Slot allocation
     - The slot allocator's R2 register
     - Input register, then the tracker
   * - Slot free
     - The slot allocator's free-slot register
     - The response merge's free register
   * - Error beats
     - The port's error queue, sent while the top holds an error credit (2)
     - Two-entry error queue, read by the response merge; a credit register
       returns each entry as it leaves
   * - Error records
     - An input register per port, then a hold register read by the metadata
       writer beside the macro; a credit register beside the macro and one
       near the port partition return the record's credit once written
     - Record output register, loaded while the port holds its one record
       credit
   * - Status counters and idle
     - A counter copy per port, loaded for a status read; a quiet register per
       port, then the idle register
     - The merge's counter registers, the port's idle register
   * - Responses
     - none, the top's port buffers only
     - Response output register

The error beats and records have a credit each way in place of a ready,
because a ready that crossed the boundary would be a combinational path
through two levels. Both are rare, so two error credits and one record credit
cover them.

Budgets
-------

The top's transport register and the port partition's input register are
one period apart, and so are the port's output registers and the registers of
the top and of the channel partitions that take them. As at the channel
partition, the top takes 400 ps of each such cycle (its register, the wire
across the band and its repeaters) and the partition 267 ps (its pin to
register or register to pin hop), and both count from the mean clock arrival
at the registers. The return credits cross the band in two hops, from a port
partition's south edge to the band's credit register and from there to a
channel partition's north edge, up to about 400 um in all, and each hop has
the top's 400 ps.

Every budget at both kinds of partition counts from one reference, the block's
mean fclk arrival at its registers. A channel partition's tree took about 200
to 230 ps inside in the first pass. The port partition's tree is built to the
same insertion within 20 ps, and the top's tree brings both kinds of partition
pin to one arrival, so the registers on both sides of every boundary are
clocked within the 120 ps block-wide skew of one another and a boundary path's
hold sees no offset between the two kinds.

The ``rsp<p>_*`` pins have the crossbar's budgets of 270 ps in and 300 ps out
at the top's pins. The port partition sits under its port's pins, and the
top's port buffers and about 20 um of wire take 40 ps, so the partition's own
budgets are 310 ps in and 340 ps out.

.. list-table::
   :header-rows: 1

   * - Pins of aiu_port
     - Input or output delay
     - Partition keeps
   * - ``ret*``, ``alloc_*``, ``lerr_valid``, ``lerr_tag*``,
       ``lerr_write``, ``lerr_sector*``, ``record_credit``, ``scan_in*``
     - 400 ps in
     - 267 ps
   * - ``ret_credit*``, ``free_*``, ``lerr_credit``, ``record_*`` out,
       ``beat_count*``, ``error_count*``, ``port_idle``, ``scan_out*``
     - 400 ps out
     - 267 ps
   * - ``rsp_ready``
     - 310 ps in
     - 357 ps
   * - ``rsp_*`` outputs
     - 340 ps out
     - 327 ps

Hold counts from the same mean arrival with no minimum delay (0 ps) on both
sides, as at the channel partition, and the top's tree brings the eight
partition fclk pins and its own registers to matched arrivals.

Return credit loop
------------------

The port return buffer now lies behind the port's input register and hands
its credits back through the port's credit register and a credit register in
the band. The loop was 7 cycles before the split (the top's input and
transport registers in place of the transport and port input registers, and no
credit register in the band), and it is 8 now.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 0
     - The channel partition picks a return for port p and spends a credit
   * - 1
     - Return buffer read in the channel partition
   * - 2
     - Channel output register (``cr_*``)
   * - 3
     - Top transport register
   * - 4
     - Port input register, which writes the port return buffer entry
   * - 5
     - Entry read out, earliest
   * - 6
     - Port credit register (``ret_credit[c]``)
   * - 7
     - Top credit register (``cr_credit``)
   * - 8
     - The channel's credit counter holds the credit again and may spend it

A (channel, port) pair therefore carries at most ``RET_CREDITS``/8 sectors a
cycle, and less when an entry waits in the port return buffer. That buffer
reads one entry a cycle, and a single sector waits there while a joined line
drains, so with single and joined reads mixed a credit came back after 10.3
cycles on average in ``+test=port_pair`` (7 to 17). A port fed by two channels
must still take a sector every cycle, so each pair needs 5 credits, and
``RET_CREDITS`` goes from 3 to 5. With 4 credits that run gave 41.1 GB/s
against the 48.0 of a sector a cycle, with 5 and 6 it gave 48.0. The same stream
took 0.76 sectors a cycle on the RTL before the split, with 3 credits and a
7-cycle loop. The port
return buffer grows to ``PORT_RET_DEPTH`` = 4 x 5 = 20 entries. A port fed by
one channel alone is held below ``RET_CREDITS``/8 by its bound of sectors out
(section Credit loop), and the hashes spread a port's lines over the channels
anyway.

Bypass and ordering
-------------------

The top's input register and transport register become one top transport
register and the port's input register, so the bypass stays within 9 cycles
(section Bypass latency). A return's path from channel to response port is one
pipeline without reordering between the channel's output register and the
port return buffer, so everything the port saw in one order before the split
arrives in that order now, only later. Error beats reach the response merge
two cycles later than before, and slot frees reach the allocator one cycle
later. Neither is ordered against other beats (Loupe-AIU interface,
Responses).

Idle, reset, clocks and scan
----------------------------

Each port partition has its own fclk clock mux and its own ``fab_rst_n``
synchronizer, like a channel partition. Its ``port_idle`` register is set when
its input registers, return buffer, join, error queue, record register and
response merge are all empty. The top ANDs each port's flag with that port's
transport register copies, record registers and error credits in a quiet
register near the port, because the four flags leave the north row far apart,
and its idle register for the commit rule ANDs the four quiet registers. A
return in a channel partition's output register in cycle h shows in the top's
idle register through the transport register at h + 3 and through the port's
flag (input register, port idle register, quiet register, top idle register)
at h + 5. The channel's own flag covers it up to h + 2, so reading h + 4 is
left uncovered, and the commit rule's four quiet cycles still cannot be met
across it.

The top's fclk tree feeds the eight partition fclk pins with matched rise and
fall, within the 200 ps budget to a partition pin. The fclk skew budget of 120
ps block-wide covers the registers of both kinds of partition and the top's own
together. Each top scan chain runs
through the top's own registers, then chain i of channel partitions 0 to 3 and
then chain i of port partitions 0 to 3, with a lockup latch at each
partition's scan outputs.

Outline
-------

A port partition holds 6,224 um2 of macros and, routed, about 9,300 um2 of
cells. The four banks stand as a 2 x 2 group flush with the west and east
core edges, with their pins facing a channel in the middle that carries about
2,100 bank pins and the write buffers and read multiplexers between them. At
84 um that channel is 15 um wide and global routing asked for up to 631 % of
its tracks. At 100 um (31 um of channel) the partition routed with four
return credits, and with five it needs 106 um (37 um of channel), since at
104 and 105 um the router did not close. The routed partition is 105.948 x
235.980 um (866 rows), where its cells and macros fill 62.7 % of the core.
With 858 and 848 rows it filled 64.0 and 64.1 % and routed clean, but missed
setup by 16.5 and 146.6 ps at the slow corner, so the partition stays just
below the floorplan's 63 %. The row of four port partitions is therefore wider
than the channel partitions' row, which stays compact because its channels may
not exceed 12 um. The top's own cells (50,682 synthesized) and the metadata macro fill
a band of about 45 um at 64 %, while the crossbar wires that cross the die's centre line need
about 40 um of every horizontal track on M2, M4 and M6 and twice that at a
routable share. The band is therefore sized by a global route of the top
without overflow, and the top's utilization is expected below 64 %, since the
channels between partitions and the port buffer strips count in its core too.

Routing and power
-----------------

The port partition routes signals on M1 to M5. Its supply straps and pins are
on M6, as the channel partition's are, so the top can run horizontal trunks on
M6 between those straps and vertical ones on M7 over the partition. Its
abstract therefore blocks M1 to M5 whole and M6 only under the straps. Its
four join data macros form one 2 x 2 group with mirrored pairs facing a
shared pin channel. Its static IR drop is at most 1.0%.

Sizing parameter and depths
===========================

``OUTSTANDING`` is the number of sectors a channel may have at its controller.
It is a package constant, planned at 32 and allowed from 16 to 40. The other
depths follow from it.

.. list-table::
   :header-rows: 1
   :widths: 30 12 58

   * - Quantity
     - Value
     - Reason
   * - Link credits per channel
     - 32
     - Sectors at the controller. Issue takes as many as the command has
       sectors, and each comes back when its answer reaches the outstanding
       table.
   * - Return buffer entries
     - 64 of 64
     - A second count, of free entries, also gates issue. An entry is freed
       when it is read out to the top, which can wait for a port's return
       credit, so the buffer is twice the link credits to keep that wait out
       of the credit loop. The macro word is 320 bits, enough for 256 data
       bits, context, sector, status and link tag.
   * - Pseudo-channel queue depth
     - 16
     - OUTSTANDING/2 per queue, 32 per channel. The queue credit loop (grant at
       R3, R4, R5, input register, queue write, issue, ``cq_credit`` register,
       back at R3) is about eight cycles, so one busy queue covers it twice and
       two cover it four times.
   * - Write staging entries in use
     - 32 of 64
     - A staged write also holds a queue entry until its data has left, so
       staging never holds more writes than the queues hold commands.
   * - Link tags
     - 32
     - Six-bit field, OUTSTANDING tags in use. Every outstanding command holds
       at least one link credit, so tags cannot run out before credits.
   * - Joined sectors out per port
     - 64
     - 2 x OUTSTANDING, counted from slot allocation until the sector leaves a
       partition. A port running alone still covers its own loop to the
       partition's output, about 35 cycles, one and a half times over.
   * - Sectors out per port and channel
     - 20
     - (64 - 4) / 3 at every OUTSTANDING, so that three ports leave a line's
       room in the return buffer for the fourth (see Return path and join).

The values are those at 32. Every depth follows OUTSTANDING as it is, also
where it is not a power of two, and every pointer and count is as wide as its
range needs. Link credits and link tags are OUTSTANDING. The outstanding
table has that many entries, the free-tag choice and the channel-down walk end
at its last, and a return whose tag lies past it is a protocol error; the tags
fit the six-bit field, the credit count its seven bits and the tags in use its
six. Each pseudo-channel queue holds OUTSTANDING/2 entries, rounded down (20
at 40, 12 at 24 and 25), its pointers wrap at its last entry, and the top's
queue credits start at the same depth. At a power of two that wrap is the
pointer's own, so the circuit at 32 is the same. Write staging uses
OUTSTANDING of its 64 entries, and the two queues together hold no more
than OUTSTANDING commands, so a staged write always finds an entry.

The return buffer stays at its 64 words, the macro's depth, for every value.
Up to 32 that is at least twice the link credits. Above 32 it holds the
OUTSTANDING sectors in flight and 64 - OUTSTANDING more (24 at 40) waiting for
a port's return credit, beyond which its free-entry count, not the link
credits, holds issue back. Both counts are exact, so the buffer cannot
overflow; only a longer wait for a port's return credit reaches into the
credit loop. The RTL stops at elaboration for a value outside 16 to 40.

Credit loop
-----------

A channel's link credits and link tags go round one loop. A command's flit
reaches the controller's request pins, the controller answers, and the answer
of its last sector comes back to the outstanding table, which frees the
command's credit and tag for the next command. We count the controller latency
L at the controller's pins, from the command's flit at its request pins to the
answer's flit on its return lanes. A flit is at a set of pins at the rising
clock edge of the last lane that carries it. The rest of the loop is the
block's own.

.. list-table::
   :header-rows: 1

   * - Step of the block
     - Cycles
   * - Answer's flit on the return lanes to the next fclk edge
     - 0 to 1
   * - rx FIFO crossing, realignment, decoding and the table lookup, which
       returns the credit
     - 6
   * - Free-tag choice, then issue into the slot register
     - 2
   * - Field and payload registers of the flit builder and the lane's launch
       register, then ``tx_clk`` rising in the middle of the eye
     - 3.5

The block thus takes 11.5 cycles after the fclk edge that follows the answer,
so the loop is a whole number of cycles, 12 + L rounded to the nearest cycle
(24 for a controller at 12). The tag comes back a cycle after the credit, and
a channel busy with single-sector reads, each of which holds a tag and a
credit of its own, runs at min(1, OUTSTANDING/(12 + L)) sectors a cycle. The
return buffer's own wait for a port credit is outside the loop, because that
buffer has its own count of free entries. Neither count is reloaded at
link-up. Both count exactly, because the answers of a channel down may still
sit in the return buffer when the link comes back, and a reload would let it
overflow (the link messages model found this, see Loupe-AIU protocol models).

The bench's controller model counts its 12 cycles (``CTRL_LATENCY``) from the
fclk edge at which it decodes the command, the first after the flit reaches
its pins, to the first cycle in which its transmitter may send the answer. Its
transmitter's phase and its lane delays come on top. At their pins the four
controllers answer in 14.57 to 15.00 cycles with the bench's default seed, and
in 14.31 to 15.42 with seeds 1 to 3, so the bench runs a loop of 27 cycles on
every channel but one (26 on channel 0 with seed 3). The figures of this
section come from ``make credit-loop`` on the RTL of commit 8307c48, with the
default seed where no other is named. It streams single-sector reads to
channel ``CREDIT_CHANNEL`` (0 unless named) from all four ports and then from
port 0 alone, and runs the workload, at the ``OUTSTANDING`` of
``CREDIT_OUTSTANDING`` and with the model's answers moved by ``CREDIT_LATE``
cycles. At -3 channel 0's controller answers at 11.68 cycles, which gives the
loop of any L from 11.5 to 12.5.

.. list-table::
   :header-rows: 1

   * - OUTSTANDING
     - Rate at L = 11.68 (loop 24)
     - Rate with the bench's model, L = 14.68 (loop 27)
     - L that still gives full rate
   * - 16
     - 0.664
     - 0.592
     - below 4.5 cycles
   * - 24
     - 1.0
     - 0.889
     - below 12.5 cycles
   * - 32 (planned)
     - 1.0
     - 1.0
     - below 20.5 cycles

Full rate is one sector per channel per cycle, which is 32 bytes x 1.5 GHz x 4
channels = 192 GB/s. The sustained workload run (``+test=workload``) measures
it. At 32 the loop may grow to 32 cycles before the rate falls, which leaves a
controller 8 cycles beyond 12 and the bench's model 5 beyond its own. With the
model 5, 6 and 7 cycles late (L = 19.68, 20.68 and 21.68) the channel runs at
0.999, 0.970 and 0.940 sectors a cycle. At 16 the block loses about a tenth of
its cells, and the workload gets 108.2 GB/s with the bench's model (0.56 of
full rate) and 121.3 GB/s with every controller 3 cycles early, at 11.57 to
12.00 cycles and a loop of 24 (0.63). That is less than a channel under
single-sector reads, because a line-region read needs four credits at once.

One port alone draws less from a channel, because of its bound of 20 sectors
out (section Return path and join), which counts a sector from the grant until
it reaches the top's transport register. With the bench's model that path
takes about 36 cycles, so port 0 alone gets 0.555 sectors a cycle from channel
0, at 16 as at 32 (0.571 with seed 3, 0.606 at L = 11.68). With the bound
raised to 40 in a local copy of the RTL, not committed, the same stream got
0.592 at 16, the channel's credit loop, and 0.625 at 32, the port's 5 return
credits over their 8-cycle loop (section Port partition, Return credit loop).
A port fed by two channels still takes a sector every cycle, with its
controllers up to four cycles later than the bench's model (run record 34).

Joined sectors per port
-----------------------

The four ports share the channels, their command queues and their return
buffers, while each port drains at most one beat a cycle. Round-robin grants
share the channels evenly among the ports that ask, so a lead that one port
gains at the start of a stream is kept. That port's surplus then waits in the
command queues and the partitions' return buffers, where it holds back issue
for every port, while a port that fell behind runs dry. The 64 join slots do
not stop it, because the leading port holds fewer than 64 lines while their
data waits in the partitions.

Each request port therefore counts the sectors of its joined reads from slot
allocation until they leave a partition. The partitions' return outputs reach
the request side through the port's copies of the return transport registers,
which take the place of its own input register, and are counted there per
port. A joined read enters R2 only while the count of the
cycle before is at most 56. Looking a cycle back keeps the flag a compare of
flops, and the margin covers a line taken meanwhile, so the count never passes
64. Bypass reads and writes are not counted. A port that is ahead thus waits
at R1, and the channels serve the others until they catch up.

Return credits and the port return buffer
-----------------------------------------

A channel partition sends a return for port p only while it holds one of that
port's ``RET_CREDITS`` = 5 credits, and port partition p hands a credit back
on ``ret_credit[c]`` when the entry leaves its return buffer. Each port
partition's return buffer therefore has ``PORT_RET_DEPTH`` = 4 x 5 = 20
entries, enough for all four channels to send to one port at once with no
overflow. The loop is 8 cycles as built, and its count is in section Port
partition, Return credit loop. A port takes at most one beat a cycle in all,
so with uniform hashing each (channel, port) pair carries a quarter of a beat
per cycle, which needs 2 credits over the loop, and a port fed by two channels
needs 5, since entries also wait in the buffer.

Link
====

Flit formats and check bits
---------------------------

A request flit is eight lanes of 42 bits (336 bits) per fclk cycle and a
return flit eight lanes of 38 bits (304 bits). Each lane carries a two-bit
alignment field, which leaves 320 payload bits going out and 288 coming back.
Header and data have separate extended Hamming (SEC-DED) codes, so a double
error in a header cannot misdirect a return whose data is fine. For k
information bits the code needs r check bits with 2^r >= k + r + 1, plus the
overall parity bit.

.. list-table::
   :header-rows: 1

   * - Field
     - k
     - r
     - Coded bits (k + r + 1)
   * - Request header (command, pseudo-channel, link tag, 37-bit address)
     - 47
     - 6
     - 54
   * - Return header (kind, link tag, sector, status)
     - 12
     - 5
     - 18
   * - Data (either direction)
     - 256
     - 9
     - 266

Going out, 54 + 266 = 320 bits, which fills the eight 40-bit lane payloads
exactly. Coming back, 18 + 266 = 284 bits fit eight 36-bit payloads (288
bits), and the four spare bits are zero. A partial write cannot fit one flit
because its 256 data bits and 32 strobes would need a 298-bit data code and
then 352 bits with the header. It takes a header flit carrying the strobes and
then a data flit. Reads and full writes take one flit.

Alignment field and skips
-------------------------

Normal flits alternate A = 00 and A = 11 on every lane, training flits use 01
(marker) and 10 (training idle), and the receiver classifies each flit by a
majority of five lanes or more. One flipped alignment bit on a lane gives an
odd code, which is counted as a corrected error. Two flipped bits give the
opposite normal code, which is taken as a lane out of alignment and takes the
channel down.

The rx clocks are asynchronous to fclk and may run up to 100 ppm fast. A lane
writes one word per rx cycle whatever it carries, so a fast clock gains one
word every 10,000 cycles. Each transmitter therefore sends a skip flit once at
least 4096 flits have passed since its last one, in the first slot with
nothing else to send, and forces one at 8192. A skip repeats the previous
normal flit's alignment code, so the realigner recognises it on all lanes
together. When the eight lane heads hold a skip, the read side pops the skip
and, in the same fclk cycle, the following word too (a double pop). The skip
costs no fclk cycle and the FIFO gives back one word. One skip per 8192 flits
removes 1/8192 = 122 ppm, more than the 100 ppm the rx clock may be fast. A
slow rx clock needs no help, because the read side simply waits a cycle when a
lane has no word.

Elastic FIFO depth
------------------

Each return lane writes its words straight into an eight-word FIFO on its own
clock, with Gray-coded pointers. A word becomes visible to the fclk read side
three cycles after it is written (the Gray pointer register on rx_clk, then
two fclk synchronizer stages), plus up to one cycle of phase. The read side
pops all eight lanes together, so an early lane holds words while the latest
lane's word crosses. The depth is set by the most an early lane can hold.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Contribution (planned)
     - Words
   * - Word at the head, being read
     - 1
   * - Written but not yet visible (Gray register and two synchronizer stages)
     - 3
   * - Phase between rx_clk and fclk
     - 1
   * - Lane-to-lane spread, up to one flit
     - 1
   * - Drift between skips (100 ppm x 8192 flits = 0.82 words)
     - 1
   * - Synchronizer that resolves a cycle late
     - 1
   * - Total (``RX_FIFO_DEPTH``)
     - 8

Join banks
==========

Join data sits in sixteen single-port 64x256 macros, four per port. Sector s
of slot index i of port p is in bank (s + i) mod 4 of port p's group, at word
i. The four sectors of a line are then in four different banks, and two-sector
lines in consecutive slots use all four banks between them.

.. list-table:: Example for slot index 5 of port 2
   :header-rows: 1

   * - Sector
     - Bank of group 2
     - Word
   * - 0
     - 1
     - 5
   * - 1
     - 2
     - 5
   * - 2
     - 3
     - 5
   * - 3
     - 0
     - 5

A two-sector line with sectors 0 and 1 uses banks 0 and 1 in slot 4, 1 and 2
in slot 5, 2 and 3 in slot 6, and 3 and 0 in slot 7. Each bank takes one access
a cycle. A drain read wins over a return, and the losing return waits in a
one-entry write buffer per bank, from which a drain read can also be served.
The drain therefore reads one bank per cycle without a gap, and a line's beats
leave on consecutive cycles.

Bypass latency
==============

The bound is 9 fclk cycles from the cycle a returned word is at the head of
its return queue to ``rsp<p>_valid``, with ``rsp<p>_ready`` high and no other
beat contending. Both the head cycle and the first cycle of ``rsp<p>_valid``
are counted. The stages are these.

.. list-table::
   :header-rows: 1

   * - Stage
     - Level
     - Cycles
   * - Head of the return queue, port choice and read address
     - partition
     - 1
   * - Return buffer read
     - partition
     - 1
   * - Partition output register (``cr_*``)
     - partition
     - 1
   * - Transport register
     - top
     - 1
   * - Input register, which writes the port return buffer at its end
     - port partition
     - 1
   * - Port return buffer read
     - port partition
     - 1
   * - Response merge
     - port partition
     - 1
   * - Response output register
     - port partition
     - 1
   * - Total
     -
     - 8

The testbench's bypass probe times every answer that meets nothing else on
its way. Such an answer enters an empty queue of a channel whose other queues
are empty too, while every return credit of its port is at home and the port
partition is idle, and ``rsp<p>_ready`` stays high with no other return or
error beat for that port until it leaves. The probe fails the run when such an
answer has not reached ``rsp<p>_valid`` within 9 cycles. It looks inside the
design, which the sign-off command's bench must not do, so only the project's
own simulator runs bind it into the bench. ``+test=bypass`` sends one
single-sector read for each of the 16 pairs of channel and port on an idle
block, and each answer takes 8 cycles. With the probe's bound lowered to 7,
``make assertions-bad`` sees that run fail.

Clocks, modes and resets
========================

.. list-table::
   :header-rows: 1

   * - Clock (SDC name)
     - Source
     - Period
     - Relation
   * - ``fclk``
     - pin ``fclk``
     - 666.67 ps
     - main
   * - ``tx_fwd<l>`` (partition), ``ch<c>_tx_fwd<l>`` (top)
     - generated on ``tx_clk<l>``
     - 666.67 ps
     - fclk inverted, rising edge in the middle of the data eye
   * - ``rx_lane<l>``, ``ch<c>_rx_lane<l>``
     - pin ``rx_clk<l>``
     - 666.67 ps
     - asynchronous to fclk, mesochronous with one another
   * - ``ring_clk``
     - pin ``ring_clk``
     - 5.0 ns
     - asynchronous
   * - ``scan_clk``
     - pin ``scan_clk``
     - 10.0 ns
     - shift mode only

There are two modes, ``func`` (``test_mode`` = 0, ``scan_en`` = 0) and
``shift`` (``test_mode`` = 1, ``scan_en`` = 1). In ``shift`` a clock mux at the
root of every domain selects ``scan_clk``. These muxes are the top's fclk and
ring_clk, the same pair in each partition, and one per rx lane.

The crossings are the rx lane FIFOs (Gray pointers), each lane's reset
handshake, and the ring-to-fclk commit and snapshot handshakes (four-phase
request and acknowledge). ``fab_rst_n`` resets the fclk domain of both levels
and, through a handshake per lane, every rx lane domain. ``ring_rst_n`` resets
the ring domain. Both are asynchronous at the pin and are synchronized into
each domain and applied synchronously, because ASAP7's scan flip-flops have no
asynchronous reset. Their minimum lengths and effects are in the Loupe-AIU
interface document, Resets.

Clock trees
===========

fclk insertion and skew
-----------------------

fclk enters at the north centre. The top tree delivers matched edges to the
four partition fclk pins and to the top's own registers, which are balanced to
the partitions' mean arrival.

.. list-table::
   :header-rows: 1

   * - Budget
     - Value
   * - Block pin to a partition fclk pin
     - at most 200 ps
   * - Partition fclk pin to any flop or macro
     - at most 400 ps
   * - Margin to the 640 ps insertion limit
     - 40 ps
   * - Skew within a partition
     - 60 ps
   * - Spread of the four partition pin arrivals
     - 20 ps
   * - Top registers against the partitions' range
     - 40 ps
   * - Block-wide skew (60 + 20 + 40)
     - 120 ps

Request-lane window
-------------------

Data is launched on fclk's rising edge, and the forwarded clock is the gated
fclk inverted, so its rising edge comes from fclk's falling edge half a period
later. The controller needs each bit valid 270 ps before and after that edge.
Each side of the edge therefore has 333.3 - 270 = 63.3 ps for everything that
can move data against clock.

.. list-table::
   :header-rows: 1
   :widths: 58 21 21

   * - Item
     - Data late (setup), ps
     - Data early (hold), ps
   * - Half period less 270 ps
     - 63.3
     - 63.3
   * - fclk uncertainty
     - 20.0
     - 8.0
   * - fclk duty cycle at the pin, 50 +- 1 % (1 % of 666.7 ps)
     - 6.7
     - 6.7
   * - 5 % OCV on the unshared branches (about 110 ps each, one late and one
       early)
     - 11.0
     - 11.0
   * - Left for the shared tree's rise-to-fall variation and launch skew
     - 25.6
     - 37.6
   * - Rise-to-fall variation, 2 % of a 600 ps shared path (planned
       allowance for balanced inverter pairs)
     - 12.0
     - 12.0
   * - Left for launch skew (data against clock at the pins)
     - 13.6
     - 25.6

The unshared branches start at the leaf buffer from which a lane's launch flops
and its forwarded-clock gate both hang. The data side is the flop's
clock-to-output delay and the output cell, and the clock side is the gate, the
inverter and padding that matches them. Data and clock use identical output
cells and equal wire lengths.

The shared path runs from the fclk pin to that leaf, up to 600 ps, and carries
the rising edge that launches data and the falling edge that becomes the
forwarded clock. If the opposite edges varied independently by 5 % on that path,
that alone would take 30 ps, more than the 25.6 ps on the setup side. The
shared path is therefore built from balanced inverter pairs, in which each edge
passes one pull-down and one pull-up per pair, so a shift between NMOS and PMOS
strength cancels within the pair and only local mismatch remains. It is also
kept short, with the fewest stages the insertion and skew budgets allow,
because that mismatch grows with the number of stages. The lane report applies
the table above at both corners. It takes the rising and falling arrivals at
each leaf from the extracted timing, adds the 2 % allowance and the OCV, and
checks the launch skew against what is left (13.6 ps late, 25.6 ps early).
That is tighter than the specification's plus or minus 60 ps launch skew,
which the report also checks together with the 150 ps spread of the eight
forwarded edges.

Return lane trees
-----------------

Each rx lane has its own small tree in a cluster at its pins. It is the clock
mux followed by two levels of SLVT buffers driving the FIFO write side, about
300 sinks (8 x 38 data flops, the write pointer and the reset handshake). Data
is captured straight into the FIFO entries, with no separate capture rank. At
the slow corner the mux is about 46 ps and the two SLVT levels about 44 ps, so
about 90 ps against the 100 ps insertion limit and 20 ps skew within a lane.
The insertion limit also protects hold. Data stays valid 180 ps after the
clock edge at the pins, and the clock reaches the FIFO at most 100 ps later,
which leaves 80 ps plus the data wire for hold time and uncertainty. The rx
insertion and skew script checks every lane on the routed partition at every
corner.

Floorplan
=========

The die is a rectangle of about 380 x 320 um. Utilization is 64 % at both
levels, and it fixes the outline at RTL freeze. Partition utilization is cells
and macros over its core. Top utilization is the top's own cells and macros
over the core less the partition footprints.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Arithmetic
   * - Partition footprint
     - 84 x 210 um = 17,640 um²
   * - Partition macros
     - 10 x 8.36 x 28.0 um = 2,341 um²
   * - Partition cells at 64 %
     - 0.64 x 17,640 - 2,341 = 8,950 um², about 0.15 um² per cell for 60,000
       cells
   * - Partition row
     - 4 x 84 + 3 x 10 = 366 um of the 380 um width
   * - Top area less partitions
     - 380 x 320 - 4 x 17,640 = 51,040 um²
   * - Top macros
     - 16 x 33.25 x 46.8 + 16.72 x 42.0 = 25,600 um²
   * - Top cells at 64 %
     - 0.64 x 51,040 - 25,600 = 7,070 um²

The outline was fixed at RTL freeze from the routed areas (runs table, run
13). The routed partition held 9,841 um² of cells and macros, which at 64 %
gives a core of 1,515 sites by 697 rows and a partition of 83.97 x 190.35 um.
The routed top held 72,460 um² of its own cells and macros, which at 64 % of
the core less the partitions gives 1,794 rows and a die of 370.224 x 488.700
um (180,928 um²). The first estimate was far too small because the top's
storage is held in flip-flops at every stage of the 256-bit datapath.

The four partitions sit in a row on the south edge, 10 um apart (the limit is
12 um), each below its controller's pins, all in the same orientation so that
they share one abstract. Above them is a band of about 294 um for the top.

Inside a partition the request lanes take the west half of the south edge and
the return lanes the east half, lane 0 furthest west in each half. Each lane's
pins are together, with its clock pin in the middle of its data pins. The five
write staging macros form a column on the west side, mirrored (MY) so that
their pins, on the macro's west edge as drawn, face the logic. The five return
buffer macros form a column on the east side in R0, pins facing west. The
command queues and the top interface lie along the north edge. Its roughly
1,000 pins (two command inputs of 345 signals, returns of 282, credits and
``chan_idle``) alternate between M3 and M5. ``ring_in`` and ``scan_in`` are on
the west edge, ``ring_out`` and ``scan_out`` on the east edge.

At the top the crossbar pins (618 per port) are on the north edge, port 0 to
port 3 from west to east, request pins then response pins within each port,
with ``fclk`` and ``fab_rst_n`` at the centre. The ring and test pins are on
the west edge. The lane pins are on the south edge in front of their
partition, in the partition's own order. The sixteen join data macros form
four groups, one under each port's pins. Each group is a 2 x 2 block of two
mirrored pairs (west macro MY, east macro R0) facing a shared pin channel,
about 75 x 94 um. The metadata macro and the tracker sit in the middle, the
ingress, hash and response merge in a band under the north pins, and the
return arbitration in a band above the partitions. Every port's R2 head asks
all four arbiters and takes their grants back in the same cycle, so the
arbiters stand at the top of the band between port partitions 1 and 2, halfway
between the heads of ports 0 and 1 and those of ports 2 and 3. The top routes
M1 to M7 and the partitions M1 to M6.

Power
=====

Static IR drop is at most 2.5 % per rail across both levels, shared as 1.0 %
inside a partition and 1.5 % at the top, because the two drops add. Each SRAM
draws 4 mW at full rate for the analysis (40 mW per channel partition, 16 mW
per port partition and 4 mW for the top's metadata macro).

Each partition has M1 and M2 rails under its rows, straps on M5 and M6, and its
supply pins on M6. Nothing of its grid goes above M6. The top has the same
rails and straps in its own area, M7 straps that land on the partitions' M6
pins, and a main grid on M8 and M9 fed at modelled bump sites rather than along
whole straps. The macros connect at their M4 supply pins. The power-grid check
of each level's sign-off will give the drops.

Scan and clock gating
=====================

Every flip-flop is scanned. Each partition has eight chains. Each of the top's
eight chains (``scan_in[i]`` to ``scan_out[i]``) passes through the top's own
registers and then chain i of partitions 0 to 3 in order. A lockup latch sits
wherever a chain changes clock tree and at each partition's scan outputs. No
chain ends on a synchronizer's first stage. The scan shift simulation runs
every chain.

Clock gates are ``ICGx2`` cells behind the ``clock_gate`` wrapper, with the
test enable on ``scan_en``. Each forwarded clock is a gate on fclk followed by
the ``clock_inv`` inverter. Wide data registers that load under an enable (the
skid buffers, pipeline data, return buffer entries and bank write buffers) are
gated too.

Size
====

The first estimates were about 60,000 cells per partition and 35,000 of the
top's own, 275,000 in all, with 57 macros (16 join data, 1 join metadata, and
10 per partition). With the port partitions and OUTSTANDING at 32, synthesis
gave 34,930 cells a channel partition, 36,510 a port partition and 49,653 of
the top's own, 335,413 in all (run record 25). Since the rx lanes' FIFO entries
lost their clock gates, and since the training return, the link counters and
the training end changed, a channel partition takes 38,958 cells. The
registers that the top's RTL paths took and each port's count of sectors out
to each channel bring the top's own to 68,892, so that with 36,549 a port
partition the whole design is 370,920 (run record 37). The table below is the storage
of the first plan, before the port partitions took the return side and the
port return buffers grew to 20 entries.

.. list-table::
   :header-rows: 1
   :widths: 55 25 20

   * - Storage
     - Arithmetic
     - Flip-flops
   * - Top: port return buffers
     - 4 x 12 x 281
     - 13,488
   * - Top: R0 to R3 per port, with skid buffer
     - 4 x 6 x about 330
     - about 7,900
   * - Top: R4 and R5 per channel, two commands
     - 4 x 2 x 2 x 344
     - 5,504
   * - Top: join bank write buffers
     - 16 x about 262
     - about 4,200
   * - Top: join arrival registers and queues
     - 4 x 4 x 277
     - 4,432
   * - Top: configuration copies in the ports
     - 4 x 310
     - 1,240
   * - Partition: return lane FIFOs
     - 8 x 8 x 38
     - 2,432
   * - Partition: command queues
     - 32 x 62
     - 1,984
   * - Partition: command inputs and hold buffer
     - 3 x about 345
     - about 1,000

The top's storage alone comes to more than 30,000 flip-flops before the tracker
and control logic, so its 35,000-cell estimate is likely low. At 0.36 um² per
scan flip-flop (``SDFHx1``) those registers take about 11,300 um², more than the
7,070 um² that the first outline leaves for the top's cells, so we expect the
die to grow when utilization fixes it at RTL freeze. First synthesis will
settle the count against the 110,000 cells per level that sign-off fits.

Testbench
=========

The top-level testbench drives the four crossbar ports, models the four
controllers at the far end of their links, and reaches the registers over the
ring. Every beat is checked against a reference model of the Loupe-AIU
interface document, and counters and error records are read back over the
ring where a run knows what they must hold. In every run the data of each
request lane must also hold for 270 ps on both sides of the rising edge of its
forwarded clock, and each request lane may leave training only after the
partition has sent a whole group with locked = 1 on it and the controller has
reported lock, by a locked marker on every return lane or by ending training
(interface, Training, step 4). Each run is selected with ``+test=NAME``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Run
     - What it covers
   * - ``workload``
     - Sustained joined reads in both regions, and the throughput figure
   * - ``uniform``
     - Single-sector reads hashed uniformly, the round-robin shares and order
       of ports that contend for one pseudo-channel queue, and the order of
       two ports' writes to one queue after one of them was served alone
   * - ``port_pair``
     - One port fed by two channels. Port 1 streams joined reads of the two
       sectors of each line that hash to channels 1 and 2, each followed by a
       single-sector read to one of them, with ``rsp_ready`` high and the
       other ports idle. The port must take at least 0.97 beats a cycle
       (46.6 GB/s, figure ``port_pair_gbps``). The sign-off command takes
       twelve runs at most, so its list runs this stream at the end of
       ``uniform`` (``+test=uniform +port_pair``)
   * - ``regions``
     - Both regions and hashes, partial writes, read after write, the hold
       buffer, every slot of every port in use, and the latency probes
   * - ``malformed``
     - Error beats for malformed requests and addresses outside the map
   * - ``link_errors``
     - Corrected and uncorrectable link errors, a single error in every bit of
       the data code on every channel, controller status errors, channel downs
       in mid-traffic, and the error records of failed lines in slots drawn
       over each port's join buffer, including lines that fail with cause 2
       and then with cause 3. Before these, port 0 holds a failed line in each
       of its 64 slots, with one sector failing with cause 1 or 2 before any
       has come back good and a later one with the other cause. Sixteen of
       their records are read back and compared field by field, with the link
       tag of every sector, the port's error beat and failed line counters are
       read, and once every line is complete the port must send a beat in
       every cycle, with two single reads waiting beside the lines. Then
       each port in turn takes five failed lines back to back, whose failing
       sectors (cause 2) arrive last, each while the record of the line
       before it holds the join's arrivals, so that the last ones pass
       through the third and second places of the arrival queue. The record
       of each port's last line is read back
   * - ``fab_reset``
     - The fclk reset in mid-traffic over a committed configuration, a request
       of each class in the first cycle after it, the shadows, active copy and
       counters after it, the reset again at each cycle of the lane reset
       handshakes, stopped return lane clocks, a peer that never locks, queue
       alternation, and the forwarded clocks in shift mode
   * - ``ring_reset``
     - The ring reset during traffic over a committed configuration, which the
       active copy and the counters keep, a commit and a snapshot cut by it,
       and an access in the first ring cycle after it
   * - ``both_resets``
     - Both resets at their minimum lengths from the start, with an access on
       every port and on the ring in the first cycle after each ends, both
       again in mid-traffic, and the commit handshake cut by a ring reset at
       each ring cycle and by an fclk reset at four points
   * - ``commit``
     - Commits refused as busy and as singular, then accepted
   * - ``ppm``
     - Return clocks 2000 ppm off fclk with frequent skips, one lane of each
       channel nearly a flit late, and all return clocks of every channel
       stopped for a few flits in mid-traffic, eight times. Each stop comes
       just after a rising edge of the late lane, when the other lanes hold
       the next word and it does not, so its FIFO alone runs empty, and while
       the clocks stand the next lane becomes the late one. Every lane of
       every channel is thus once the only empty one, which a lane whose
       FIFO showed a word before it was written would not survive
   * - ``mixed``
     - A random mix of every request class with random ``rsp_ready``, after
       which every credit must be back
   * - ``protocol``
     - The six cases that the protocol models give for the testbench, answers
       with a tag not in use or for a sector not pending, a read and a write
       that reach one channel in the same cycle, and a channel with every link
       tag in use
   * - ``commit_readback``
     - An accepted commit of line hash rows with columns 1 and 0 set, every
       active copy read back, and line-region reads through the new hash
   * - ``link_error_counts``
     - On one channel with no traffic, single errors in the data field and in
       the header and double errors in the data field of idle flits and write
       acknowledgements, with the channel's counters read back
   * - ``bypass``
     - A single-sector read for every channel and port on an idle block, each
       timed by the bypass probe (section Bypass latency)
   * - ``train_restart``
     - A controller reset after the partition has ended training and before
       it has seen normal flit 0, at 24 reset moments, and the same with an
       fclk reset at the partition's side
   * - ``train_error``
     - One bit of the A field of one lane flipped in a flit of the
       controller's last training group, at every position with both wrong
       codes and a controller receive path of 24 cycles, and in the
       partition's last group as the controller's receiver takes it. The
       link must train again and come up, and every read must be answered
       once
   * - ``train_lock_flip``
     - The locked bit of one lane flipped in the only locked marker that a
       side receives, on each of the eight lanes at both ends. At the
       partition's end the controller's receiver starts 100 to 140 cycles
       late and its one locked group carries the flip, and at the
       controller's end the partition sends one locked group. The side with
       the flip must end training on the peer's normal flit 0, the link must
       read link state 2, and a four-sector read on every port must be
       answered
   * - ``rsp_stall``, ``rsp_stall_streams``, ``rsp_stall_two``,
       ``rsp_stall_three``
     - One, two or three ports' ``rsp_ready`` held low while the other ports
       read, and each of those ports must be answered
   * - ``snapshot_resets``
     - The snapshot handshake cut by a ring reset at each ring cycle and by an
       fclk reset at each fclk cycle (see Reset cases)
   * - ``rx_fifo_resets``
     - An rx FIFO word's crossing cut by an fclk reset at each fclk cycle (see
       Reset cases)

The runs after ``protocol`` are not in the sign-off command's list, whose runs
must take under 40 s together. ``make bench-cases`` runs the single cases, and
the two reset sweeps run in make targets of their own.

The RTL's assertions are seen to fire on broken copies: ``make assertions-bad``
takes each case of ``tests/cases/assertions``, breaks one or two lines of the
RTL or the bench with sed, and passes only if the named run then fails with
that assertion's message.

Some logic is out of reach of any run, so a mutant there survives the
mutation check.

* The status counters are 32 bits wide and only ``fab_rst_n`` clears them.
  The interface gives no way to load one, and a run counts a few thousand
  events at most, so the upper bits of the request counters and of the
  partitions' link error counters are never set. Bit 29 of a counter would
  take more than 5 x 10^8 events, about 85 hours of simulation at the runs'
  pace.
* Write staging's all-free flag feeds only the partition's idle flag, and a
  flag that reads all free too early matters only in the cycle or two after a
  write issues, while its staging entry is still held and the queues are
  already empty. The outstanding table holds the write from then on, but its
  count of link tags in use reaches the idle flag a cycle later, so the flag
  can rise for one cycle, as it does after every read, and the commit rule's
  four quiet cycles do not count a single one.

Reset cases
-----------

The cases that the requirements ask of the two resets are covered as follows.
Every reset in the bench holds for its minimum length from the Loupe-AIU
interface document, Resets (16 fclk cycles, 4 ring_clk cycles), except the
one at the start of the runs other than ``both_resets``, which holds longer.

No ring reset is released in the middle of a ring packet, which the interface
forbids. The ring master reports such a release as an error, and a ring reset
whose minimum length would end inside a packet is held until the packet has
been sent. In ``both_resets`` the reset that cuts the snapshot write falls in
its last bytes or just after them, so its release at the minimum length comes
after the packet.

.. list-table::
   :header-rows: 1
   :widths: 36 16 48

   * - Case
     - Run
     - How
   * - ``fab_rst_n`` alone, mid-traffic
     - ``fab_reset``
     - All four ports stream reads and writes in both regions of a committed
       split boundary. Requests dropped by the reset must never be answered,
       the shadow boundary keeps its value, the active boundary and one
       port's counters read from reset, and later traffic is routed with the
       reset configuration
   * - ``ring_rst_n`` alone, mid-traffic
     - ``ring_reset``
     - Traffic runs through the reset and is checked beat by beat. The active
       boundary keeps the committed value and a port's request counter keeps
       counting
   * - Both, mid-traffic
     - ``both_resets``
     - Both at once while all ports stream and a snapshot is in flight
   * - Access in the first cycle after ``fab_rst_n`` ends
     - ``fab_reset``
     - A joined read, a single-sector read, a write and a malformed request,
       one a port, wait from the first cycle after the release. Each must be
       the request taken when its ``req_ready`` first rises (three cycles
       later), and its beats are checked
   * - Access in the first cycle after ``ring_rst_n`` ends
     - ``ring_reset``
     - A write of ``LIMIT`` whose first byte is sampled on the third ring_clk
       edge after the release, read back
   * - Access in the first cycle after both end
     - ``both_resets``
     - At the start, the four requests above and a read of ``LIMIT``, which
       must return its reset value
   * - Each reset alone at its minimum length
     - ``fab_reset``, ``ring_reset``
     - As above. In ``fab_reset`` the fclk reset also comes again 1 to 16
       cycles after each release, sixteen times in a row
   * - Both together at their minimum lengths
     - ``both_resets``
     - From the start, ``ring_rst_n`` after 4 ring_clk cycles and
       ``fab_rst_n`` after 16 fclk cycles or in the fclk cycle after
       ``ring_rst_n`` rises, whichever is later, and in mid-traffic. The bench
       never releases ``fab_rst_n`` while ``ring_rst_n`` is asserted, as the
       interface's Resets section requires
   * - From a random start state
     - ``both_resets``
     - Run by ``make bench-random-start`` with every register and memory word
       of ``aiu`` drawn at random, for three draws (``fab_reset`` and
       ``ring_reset`` too, after their longer first reset). The bench, the
       controller models and the ring master start as written, and the lane
       clock phases come from the bench's seed. The sign-off command's bench
       starts the RTL at zero, and its gate-level runs start the netlists from
       three random states and from all ones
   * - Each cycle of the commit handshake
     - ``both_resets``
     - A ring reset in each ring cycle from the one before the request is
       set to the one after the acknowledge falls, and an fclk reset at four
       offsets 12 fclk cycles apart, one in each step of the handshake
       (request crossing, check, hold, and the acknowledge's release).
       ``make bench-reset-sweep`` takes every fclk cycle of the 64 that span
       it. After an fclk reset the active boundary must be the reset value,
       or the new one with status accepted
   * - Each cycle of the snapshot handshake
     - ``snapshot_resets``
     - Run by ``make bench-snapshot-sweep`` on the top's node, which reads
       the active boundary, and on channel 0's node, which reads its link
       state. A ring reset falls in each of the 8 ring cycles from the one
       before the request is set to the one after the acknowledge falls on
       the ring side, while all ports stream. The node's ``SNAP_ADDR``,
       ``SNAP_DATA`` and ``SNAP_STATUS``, the shadow boundary and ``COMMIT``
       must then read 0, and the next snapshot must read the value that the
       fclk side kept. An fclk reset falls at each of 40 fclk offsets, from
       about six cycles before the request reaches the fclk side to about
       eight after that side has released its acknowledge, on an idle block.
       The snapshot must still be answered, with the value from before the
       reset or the one from just after it (offsets 0 to 11 read the reset
       value, the later ones the old one). The shadow boundary must keep its
       value, the active boundary and a port's counters must read from
       reset, and a request on every port and the next snapshot must go
       through
   * - Each cycle of an rx FIFO word's crossing
     - ``rx_fifo_resets``
     - Run by ``make bench-rx-fifo-sweep`` on an idle block. An fclk reset
       falls at each of 40 fclk offsets from the cycle in which channel 0's
       controller takes a single-sector read. The lane words of its answer
       are written about 14 cycles later, and the reset reaches the FIFO read
       side six cycles after its offset, so offsets 0 to 7 fall before the
       words are written, 8 to 13 in each cycle of their crossing, from the
       write to the aligner, and the later ones on their way to the port.
       From offset 29 the beat has been taken before the reset. The read must
       be answered in full or not at all. Once the link is up, the channel's
       link state, error and down counters, credits and tags in use must read
       their reset values, and the same read and a request on every port must
       go through
   * - Each cycle of the lane reset handshake
     - ``fab_reset``
     - The sixteen resets 1 to 16 cycles after a release fall in each cycle of
       the four crossings. Every link must then come up and carry traffic

The snapshot and rx FIFO sweeps release ``ring_rst_n`` first at their start,
and each of their cuts asserts one reset alone. Each sweep is seen to fail on a
broken copy of the RTL (``make reset-sweeps-bad``, cases in
``tests/cases/resets``). The commit sweep fails at 15 of its 64 fclk offsets
when the fclk reset clears the commit result. The snapshot sweep fails at its
first ring reset when the ring reset leaves ``SNAP_DATA``, and at fclk offset 7
of the top's node when the fclk side keeps its state through an fclk reset
while the ring side's request is high. The rx FIFO sweep fails at its first
offset when the partition's link credit and tag counts take only the first fclk
reset. Faults in the FIFO's own resets do not show at the ports, because the
link trains again after every fclk reset and drops whatever the FIFO held. A
copy whose synchronized count keeps its value through the reset, or whose read
side leaves reset without the lane handshake, passes the sweep, and one whose
pointers or window are never reset fails from the first reset of every run.

One case has no run. A single reset from a random start is not run, because
the other domain would keep its random state, a pending commit among it, and
the interface gives the outcome only from a reset state.

Throughput window
-----------------

The workload streams full lines in the line region and full, lower-half and
upper-half lines in the sector region from every port, with no gaps between
requests and ``rsp_ready`` held high. ``BOUNDARY`` is committed at
``35'h8_0000``, so a ``req_addr`` below 2^24 lies in the line region. Port p
reads 150 lines, n = 4p, 4p + 1 and on, wrapping at 16, and reads each line
four times in turn: mask ``4'hF`` at ``req_addr`` = p x 2^20 + 4n in the line
region, then masks ``4'hF``, ``4'h3`` and ``4'hC`` at 2^24 + p x 2^20 + 4n in
the sector region. The controller models answer each read 12 fclk cycles after
they take its command flit off the request lanes, and the return lanes run at
the phases that the bench draws from its default seed (1).

The figure is taken in steady state. The window opens once every port has
taken 256 beats of the stream. That is more lines than a port has join slots,
so by then the slots, the port return buffers and the credit loops hold their
running occupancy. The window lasts 1,000 fclk cycles, and every port must
still have requests waiting when it closes, so neither the start nor the tail
of the stream is counted. The figure is the number of beats in the window
times 32 bytes over the window's length, so four beats a cycle give the full
rate of 192 GB/s.

The port pair stream is measured in the same way on port 1 alone. Its window
opens once the port has taken 128 beats, by when its return buffer and both
credit loops are full, and lasts 500 cycles, as the uniform run's does. The
stream holds 320 lines and 320 single sectors, so requests still wait when the
window closes. The reset
sector hash sends the four sectors of a line to four different channels, so
exactly two sectors of every line reach channels 1 and 2, and no commit is
needed.
