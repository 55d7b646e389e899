Runs
====

One row for each run that decided something. Times are in ps, areas in um2,
all at the slow corner with 5% OCV and the specification's uncertainty. Stage
is how far the run went; placement figures use ideal clocks.

=====  ==========  ========  ===========  =========  ==========  ========  ==========  =====  ==========  ===========================
Run    Commit      Level     Stage        WNS        TNS (ns)    Hold      Overflow    DRC    Area        Record
=====  ==========  ========  ===========  =========  ==========  ========  ==========  =====  ==========  ===========================
01     d125b86     both      synthesis    n/a        n/a         n/a       n/a         n/a    see record  01_first_synthesis.rst
02     88fc720     aiu_chan  placement    -59.9      -20.6       0 misses  routable    n/a    9,681       02_partition_placement.rst
03     d125b86     aiu       placement    -683       -2,055      n/a       n/a         n/a    132,625     03_top_placement.rst
04     c0a6b53     aiu       bench        n/a        n/a         n/a       n/a         n/a    n/a         04_credit_loop.rst
05     53d40ca     both      placement    -613       -506        n/a       11% > 100%  n/a    123,103     05_top_clock_gating.rst
06     99af62f     aiu       mutants      n/a        n/a         n/a       n/a         n/a    n/a         06_mutants.rst
=====  ==========  ========  ===========  =========  ==========  ========  ==========  =====  ==========  ===========================
