Runs
====

One row for each run that decided something. Times are in ps, areas in um2,
all at the slow corner with 5% OCV and the specification's uncertainty. Stage
is how far the run went; placement figures use ideal clocks, routed ones the
flow's own extraction. From run 12 on, Area is the cells and macros that the
utilization script counts (the top's own, without the partitions).

=====  ==========  ========  ===========  =========  ==========  ========  ==========  =====  ==========  ===========================
Run    Commit      Level     Stage        WNS        TNS (ns)    Hold      Overflow    DRC    Area        Record
=====  ==========  ========  ===========  =========  ==========  ========  ==========  =====  ==========  ===========================
01     d125b86     both      synthesis    n/a        n/a         n/a       n/a         n/a    see record  01_first_synthesis.rst
02     88fc720     aiu_chan  placement    -59.9      -20.6       0 misses  routable    n/a    9,681       02_partition_placement.rst
03     d125b86     aiu       placement    -683       -2,055      n/a       n/a         n/a    132,625     03_top_placement.rst
04     c0a6b53     aiu       bench        n/a        n/a         n/a       n/a         n/a    n/a         04_credit_loop.rst
05     53d40ca     both      placement    -613       -506        n/a       11% > 100%  n/a    123,103     05_top_clock_gating.rst
06     99af62f     aiu       mutants      n/a        n/a         n/a       n/a         n/a    n/a         06_mutants.rst
07     13616d2     aiu       placement    -234.9     -306.8      n/a       n/a         n/a    n/a         07_top_timing_rtl.rst
08     13616d2     aiu_chan  GDS          -56.1      -0.06       -7.9      none        0      10,105      08_partition_route.rst
09     cb84be6     aiu       GDS          -473.7     -335.7      -44.7     0 edges     0      126,780     09_top_route.rst
10     2bfa288     aiu       placement    -586.7     -307.9      n/a       n/a         n/a    n/a         10_top_timing_rtl2.rst
11     cd99d0e     aiu       placement    -291.6     -222.4      n/a       n/a         n/a    n/a         11_commit_idle.rst
12     aa4964c     aiu_chan  GDS          +4.2       0           +5.5      none        0      9,881       12_chan_regfile_grid.rst
13     669a2ad     aiu_chan  sign-off     +4.2       0           +5.5      none        0      9,881       13_first_signoff.rst
13     669a2ad     aiu       sign-off     -181.1     -38.4       -41.4     none        0      72,422      13_first_signoff.rst
14     f4dc351     aiu       early        n/a        n/a         n/a       n/a         n/a    n/a         14_top_signoff_time.rst
15     36b4cdc     aiu       GDS          -53.4      -3.6        -13.2     none        0      72,513      15_top_timing_round.rst
16     e0aee0a     aiu       sign-off     n/a        n/a         n/a       n/a         n/a    n/a         16_top_whole_run.rst
17     1b3b354     aiu       sign-off     -53.4      -3.6        -13.2     none        0      72,513      17_top_whole_run.rst
18     ea02675     aiu       GDS          -1.6       -0.003      -13.2     none        0      73,021      18_top_routed_repair.rst
19     9b5ef0d     aiu       mutants      n/a        n/a         n/a       n/a         n/a    n/a         19_bench_order_checks.rst
20     398a1a4     aiu       flat timing  -15.5      -0.30       -25.2     none        0      73,021      20_flat_timing_exceptions.rst
21     n/a         aiu_chan  trial        +4.2       0           +5.5      none        0      9,881       21_partition_lane_scan_leg.rst
22     03ebcbe     aiu_chan  sign-off     +4.2       0           +5.5      none        0      9,881       22_whole_runs.rst
22     03ebcbe     aiu       sign-off     -1.6       -0.003      -13.2     none        0      73,021      22_whole_runs.rst
23     f16f051     aiu       sign-off     -1.6       -0.003      -13.2     none        0      73,021      23_waiting_checks.rst
24     c916dbc     aiu       bench        n/a        n/a         n/a       n/a         n/a    n/a         24_joined_sectors_out.rst
25     03fb4d2     all       synthesis    n/a        n/a         n/a       n/a         n/a    see record  25_port_partitions.rst
26     a9c83e4     aiu_chan  GDS          +7.3       0           +4.4      none        0      see record  26_three_level_layout.rst
26     a9c83e4     aiu_port  GDS          +3.5       0           +12.1     none        0      see record  26_three_level_layout.rst
26     a9c83e4     aiu       routed       -339.3     -247.2      +4.8      none        0      see record  26_three_level_layout.rst
27     f8d9176     aiu_port  GDS          +5.5       0           +5.0      none        0      see record  27_port_partition_layout.rst
28     bd16ce5     aiu_chan  GDS          +0.6       0           +3.3      none        0      see record  28_chan_lanes_and_shift.rst
29     4d60cd2     aiu       routed       -337.3     -118.6      -14.1     none        18     see record  29_top_rtl_paths.rst
30     34b92c2     aiu       final        -138.7     -50.0       +4.1      none        0      see record  30_top_routed_clean.rst
31     13375a8     aiu_chan  sign-off     +16.6      0           +4.5      none        0      see record  31_three_levels_signoff_runs.rst
31     13375a8     aiu_port  sign-off     +12.4      0           +3.8      none        0      see record  31_three_levels_signoff_runs.rst
31     a07b49b     aiu       sign-off     -128.4     -15.5       -9.7      none        0      see record  31_three_levels_signoff_runs.rst
32     db4d2a7     all       own checks   n/a        n/a         n/a       n/a         n/a    n/a         32_own_checks_restored.rst
33     17f0072     aiu       own checks   n/a        n/a         n/a       n/a         n/a    n/a         33_lane_report_bad_wire.rst
34     86fd946     aiu       bench        n/a        n/a         n/a       n/a         n/a    n/a         34_port_sectors_out.rst
35     ac7e8a6     aiu       final        -218.7     -88.3       +3.2      none        0      see record  35_mended_rtl_layouts.rst
35     ff71a2d     aiu_chan  sign-off     +9.4       0           +3.2      none        0      see record  35_mended_rtl_layouts.rst
35     ff71a2d     aiu_port  sign-off     +12.4      0           +3.8      none        0      see record  35_mended_rtl_layouts.rst
35     ac7e8a6     aiu       sign-off     -198.9     -46.1       +1.9      none        0      see record  35_mended_rtl_layouts.rst
36     c4e77ce     aiu_port  sign-off     +12.4      0           +3.8      none        0      see record  36_training_loss_request_loop.rst
36     3b05e08     aiu_chan  sign-off     +16.6      0           +5.6      none        0      see record  36_training_loss_request_loop.rst
36     fdd26e6     aiu       final        -14.9      -7.5        +0.0      none        0      see record  36_training_loss_request_loop.rst
36     fdd26e6     aiu       sign-off     -3.0       -0.003      +2.1      none        0      see record  36_training_loss_request_loop.rst
37     n/a         aiu_chan  trial        -23.6      -0.03       +5.0      none        0      see record  37_single_locked_marker.rst
37     n/a         aiu       trial        -43.6      -16.2       0.0       none        0      see record  37_single_locked_marker.rst
37     c3cf267     aiu_chan  sign-off     +12.0      0           +0.6      none        0      see record  37_single_locked_marker.rst
37     c3cf267     aiu_port  sign-off     +12.4      0           +3.8      none        0      see record  37_single_locked_marker.rst
37     c3cf267     aiu       final        -8.7       -2.3        +0.1      none        0      see record  37_single_locked_marker.rst
37     c3cf267     aiu       sign-off     -3.0       -0.005      +2.1      none        0      see record  37_single_locked_marker.rst
=====  ==========  ========  ===========  =========  ==========  ========  ==========  =====  ==========  ===========================
