Testbench order checks and the mutation check
=============================================

Run 19 makes two testbench runs stricter, so that two more of the top's drawn mutants are caught.
The control mutants are unchanged.

Survivors before
----------------

The mutation check of the top (``signoff run signoff/aiu.toml --only mutants``) at commit 1b3b354
caught 25 of 30 drawn mutants (85% needed, one more proved equivalent) and 13 of 20 control ones
(70% needed). Two of the drawn survivors were reachable by legal traffic:

* the request arbiter of channel 0 with its round-robin pointer unable to move past port 2 from one
  position (``rtl/aiu_req_arbiter.sv``, ``pointer_next``). The ``uniform`` run compared only the
  counts that contending ports took, with a tolerance that such a pointer stays inside;
* port 2's free-slot tree, wrong for slots 32 to 39 (``rtl/aiu_req_port.sv``, ``free_two``). The
  ``regions`` run filled every join slot of port 0 only.

Changes
-------

* The controller model counts the commands it takes and keeps the last one's address, and the
  bench logs, for each channel, the port of every command in link order.
* ``uniform`` checks the order at each contended queue: while every contender has requests
  waiting, each must get a command within any 2n commands for n contenders. It then serves one port
  alone on a channel and has it and the opposite port stream writes to one queue from the same
  cycle. Under the staging rule the link order must then be the pair (lower port first) followed by
  strict alternation that starts with the other port. Each channel sees every port served alone,
  two channels at a time.
* ``regions`` fills every join slot of all four ports at once, then frees them and uses them again.

Each new check was seen to fail on a copy of the RTL with the survivor's mutation applied by hand,
and to pass on the real RTL. With the arbiter mutation, ``uniform`` stops with
``channel 0 wrote in the order 02202020 after port 2 was served alone``. With the free-slot
mutation, ``regions`` reads wrong data for port 2's tag 239 and then a response with no request
outstanding, and the RTL's ``slot_any_matches`` assertion fires.

Result
------

``signoff run signoff/aiu.toml --only lock,design,bench,coverage,mutants -j 3``:

=================  ================  ================
                   Before (1b3b354)  After
=================  ================  ================
Drawn mutants      25 of 30          27 of 30, met
Control mutants    13 of 20          13 of 20, open
Bench cycles       58,187            59,015
Bench time         43 s              46 s
Lines / branches   98.65% / 97.09%   98.65% / 97.09%
=================  ================  ================

The bench times were measured on a loaded machine, and both are over the 40 s that the bench
check notes. The specification's runs table now names the new checks.

Left open
---------

The seven control survivors stay in ``signoff/pending``. Four change the error cause of one
join slot each (port 0 slot 40, port 1 slots 21 and 41, port 3 slot 29), which only a read of that
slot's error record over the ring shows. A read costs about 400 fclk cycles, so all 256 records
would take about 100,000 cycles; a bench aimed at these four slots would be tuned to this draw of
mutants, and was not written. The other three need a 17th entry in a 16-deep command queue, which
the credits prevent; a snapshot acknowledge two cycles after the request, which the node ignores;
or a ring write inside the last two ring cycles of the snapshot acknowledge, where the ring master
cannot place one. The interface document does not say whether a snapshot is still pending after
ready reads back, so the last one may be as correct as the design.
