Partition grid at the register files
====================================

Sign-off failed ir on the partition at 1.46% on VDD and 1.36% on VSS, against its 1.0% share. The
ten worst points of the drop map were the ten register files, both columns alike, at 9.2 to 10.2 mV.
Standard cells stayed at 1.6 to 3.5 mV except at one spot, so the drop was local to the way the
macros reach the grid and not in the M5 and M6 mesh at large.

Cause
-----

Each register file draws 12.2 mW in sign-off (8.4 mW from its Liberty at the bench's activity, plus
the 4 mW that the limits add), about 17 mA. Its supply pins are 18 M4 bars a rail, 8.17 um long, and
the core's M5 straps at 4.32 um crossed each bar only twice. The current map showed the whole
macro's current passing through those 36 crossings, with up to 0.87 mA in one via, and the bar
carrying it up to 3.5 um from the centre line where the solver injects it. Each bar's own vias and
wire took most of the 10 mV.

That spot is the rows beside the west column. They start 2 um past the macro, and the nearest strap
pair that reaches them lies 3.3 um further east. The register file clock buffers placed at these row
ends read 7.0 mV on VDD, right at the limit, and set the figure once the macros were fixed.

Fix
---

``flow/aiu_chan/pdn.tcl`` now gives the register files a macro grid with M5 straps of their own at
2.16 um, which replace the core's M5 over the macro outlines only. Each bar is crossed four times,
and every crossing also gets a via up to the core's M6. The macro grid's halo is 0. With the old
2 um halo, each macro's neighbour (0.48 um away) took the straps off its first and last bar.
The core grid gets one more M5 pair at the west row ends. M6 and the partition's supply pins are
unchanged, and the LEF is identical to the one before.

Results
-------

Sign-off with ``--only ir,grid`` on the current outline (84.0 x 190.35 um) took 8 to 10 minutes a run,
the bench for activity included. The first column is the flow before this change, the second the
macro grid alone, the third the change as it stands.

================================  ==========  ==========  ==========
Figure                            Before      Macro grid  Both
================================  ==========  ==========  ==========
VDD drop                          1.46%       0.996%      0.968%
VSS drop                          1.36%       0.969%      0.940%
Register files, VDD (mV)          10.0-10.2   6.4-6.8     6.4-6.8
Register files, VSS (mV)          9.2-9.6     6.0-6.6     6.0-6.6
Worst standard cell, VDD (mV)     7.0         7.0         3.0
Worst standard cell, VSS (mV)     6.8         6.8         3.5
Setup slack, slow / fast (ps)     4.7 / 20.0  3.6 / 20.4  4.2 / 20.5
Hold slack, slow / fast (ps)      5.9 / 6.7   5.4 / 5.1   5.5 / 6.2
Router violations                 0           0           0
================================  ==========  ==========  ==========

The worst point is now ``u_rx.u_rbuf.g_slice[0].u_sram.u_macro`` on VDD and
``u_rx.u_rbuf.g_slice[2].u_sram.u_macro`` on VSS, so 3% of the share is left. The most current in
one M4-to-M5 via fell from 0.87 to 0.45 mA, and the rest of the drop still sits in the bars and those
vias next to each macro's centre line. More cuts a crossing (wider straps in the macro grid) would be
the next step, and it was not tried. The sign-off figure also charges each register file 12.2 mW
where the architecture names 4 mW, since the limits add 4 mW to the Liberty power instead of
replacing it. The limits are locked and were not changed.
