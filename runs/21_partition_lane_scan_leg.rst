Partition shift-mode hold: the return lanes' scan clock leg
===========================================================

Run 21 tries a stage in the partition's flow after detailed routing, ``7_1_lanes``, which delays
each return lane's clock tree in shift mode by one buffer on the scan_clk leg of its clock mux. On
the partition it works: a whole sign-off run of the new partition passes every check but the listed
port hold cuts. The top, placed again on the new partition's views, lost 74 ps of setup, so the
change was not kept. The landed flow and layouts are those of runs 13 and 18. The trial's script
stands at the end of this record for the next round of the top's floorplan.

Cause
-----

The partition's whole run (record 13) missed shift-mode hold at FF by 6.7 ps on 33 endpoints, from
the return lanes' FIFO words into the fclk registers that read them
(``u_rx.g_lane[1].u_lane.entries[219]`` into ``head[29]``). In shift mode every tree hangs from
scan_clk through its own clock mux, and the shift stage before routing balances the trees' mean
arrivals on estimated wires. In the sign-off report of that path at FF, the lane's register was
clocked at 216 ps and the fclk register, which sits behind a clock gate late in the fclk tree, at
286 ps; the read path is about 75 ps long.

The repair cannot mend these paths without buffers on the D pins of ``head`` and ``next``, which also
end functional fclk paths: record 18 tried that on the routed partition, and functional setup went
to -77.5 ps. Moving the lane's whole tree later in shift mode alone needs one cell on the scan leg of
its mux and touches no functional path.

The other direction limits how far a lane can move: paths from the fclk and ring trees into a lane's
registers (the reset request into ``u_request_sync``, the chains behind their lockup latches) had at
least 39.1 ps of hold slack at the fast corner in the flow's timer.

A first try in the shift stage before routing, which aimed each lane tree at least 25 ps after the
latest tree on estimated wires, gave one buffer to lanes 0 to 3 and left shift-mode hold at FF at
-5.1 ps in sign-off timing (44 endpoints), because the hold repair that follows in the same stage
then took out buffers that the old layout had on these paths. It was not kept.

The stage
---------

The stage (a script of 150 lines that the trial called ``flow/aiu_chan/lanes.tcl``) read the routed layout, extracts it, and for each lane measures the
worst hold over both corners from the lane's registers to the other trees' and back. While the first
was under 10 ps and the second over it, a BUFx2 went between scan_clk and the mux's scan input. The
new cells were legalized with the rest of the layout held and their nets routed incrementally, with
no router violation left, and the final stage read its database.

Flow figures of the stage's report, worst hold in ps over both corners:

======  ===========  ==========  =======  ==========  =========
Lane    out, before  in, before  buffers  out, after  in, after
======  ===========  ==========  =======  ==========  =========
0       -2.4         51.7        1        16.3        31.1
1       -7.6         60.1        1        11.1        39.5
2       -1.2         50.1        1        17.5        29.5
3       2.9          51.3        1        21.8        30.5
4       8.1          51.1        1        18.6        39.1
5       6.9          52.4        1        17.7        40.1
6       4.4          46.1        1        23.2        25.3
7       8.4          39.1        1        19.0        27.1
======  ===========  ==========  =======  ==========  =========

A first version aimed at 3 ps gave buffers to lanes 0 to 3 only, and sign-off timing then read
+0.2 ps at FF on lane 6, whose flow figure had been 4.4 ps: the flow's timer reads these paths up to
about 4 ps more kindly than the sign-off command. The aim of 10 ps gives every lane its buffer.

The partition
-------------

``signoff run signoff/aiu_chan.toml --only slack,electrical`` on the new partition (built with
``make THREADS=4 aiu_chan-abstract aiu_chan-final`` from the unchanged routed database of run 13):

=====================  ==================  ==================
Sign-off timing        Run 13              Run 21
=====================  ==================  ==================
setup, func, SS        +3.9 ps             +2.5 ps
hold, func, FF         +5.7 ps             +5.7 ps
hold, shift, SS        +14.0 ps            +14.0 ps
hold, shift, TT        +3.0 ps             +11.4 ps
hold, shift, FF        -6.7 ps, 33 ends    +5.7 ps
slack items            35 of 36            36 of 36
electrical             13 of 13            13 of 13
=====================  ==================  ==================

The setup path, ``cq1_wdata[108]`` into ``u_tx.u_input.in_wdata[364]``, is an input port path that the
stage does not touch; its 1.4 ps comes with the new extraction of the rerouted layout. The flow's
own summary of the functional mode is unchanged (+4.2 / +5.5 ps at the slow corner, +20.5 / +6.2 ps
at the fast).

A whole run of the new partition (``signoff run signoff/aiu_chan.toml -j 4``, 55 minutes) passed 26
checks, among them gatesim, drc, lvs, crossings, clocks, sdc, exceptions, power and IR; constrained
stayed open on the listed port hold cuts, and slack failed only because ``signoff/pending`` still
listed the shift-mode hold that it no longer found.

The top
-------

The new partition's views differ from run 13's in the last digits of their tables, since the
extraction after the stage prices a different sample of nets exactly. The top's placement reads the
views, so ``make THREADS=8 aiu-final`` placed and routed the top again. The flow's timer then read
-75.9 ps of setup at the slow corner (TNS -20.6 ns), against -1.6 ps (TNS -2.7 ps) for run 18, and
the routed repair gained nothing in two rounds. The worst paths enter at ``rsp2_ready`` and reach
port 2's response merge registers (``u_ret.g_port[2].u_merge.o_beat``) through twelve repeaters in
series. The merge registers themselves sit where they sat in run 18: the centres of each port's 278
``o_beat`` registers moved by 2 um at most, about 55 to 65 um below the ready ports on the north
edge. What changed is the repeater tree of the ready input, which steers every one of those
registers. The same command on the landed sources with run 13's partition rebuilt the top of run 18
to the last digit (-1.6 ps, TNS -2.7 ps, hold -13.2 ps), so the flow repeats, and the loss comes from
how the repairs buffered that net on the new views.

The top's setup of run 18 therefore rests on a buffering of the crossbar ports' ready inputs that a
change in the partition's views does not keep. Those nets want a tree of their own, built before the
repairs, before the partition changes again; then this stage can be taken in.

The trial's script
------------------

Run as stage ``7_1_lanes`` between ``7_route`` and ``8_final`` of the partition, with ``SHIFT_SDC`` set
as for the other late stages::

    # aiu_chan return lanes' scan clock leg, set on the routed layout in shift mode

    source flow/common.tcl
    source flow/scan_stitch.tcl
    set build $::env(BUILD_DIR)
    set reports $build/reports
    file mkdir $reports

    read_db $build/7_route.odb
    set ::clock_tree_built 1
    read_sdc $::env(SHIFT_SDC)
    set_propagated_clock [all_clocks]
    set_wire_values
    set_routing_layers -signal M2-M6 -clock M2-M6
    set block [ord::get_db_block]

    # In shift mode each lane's tree takes scan_clk through its clock mux, and the FIFO words that its
    # registers hold are read by fclk registers (entries into head and next) through short paths. The
    # tree stage balances the trees' mean arrivals on estimated wires, and on the routed layout some
    # lanes still arrive early enough at the fast corner for those reads to miss hold. The repair cannot
    # mend them without buffers on the head and next D pins, which also end functional paths. Here each
    # such lane takes scan_clk through one more buffer at a time, which moves the lane's whole tree in
    # shift mode alone, as long as the paths from the other trees into the lane keep the margin.
    set margin 10.0
    set most 3

    # parasitics of the routed layout
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $build/7_1_lanes.spef
    foreach corner $corners {
      read_spef -corner $corner $build/7_1_lanes.spef
    }

    set fclk_root u_fclk_mux.u_mux
    set roots [list $fclk_root u_ring_clk_mux.u_mux]
    for {set lane 0} {$lane < 8} {incr lane} {
      lappend roots "u_rx.g_lane\\\[$lane\\\].u_lane.u_clock_mux.u_mux"
    }
    set domains [scan_clock_roots $roots]
    set members {}
    dict for {flop root} $domains {
      dict lappend members $root $flop
    }

    proc clock_pins {flops} {
      get_pins [lmap flop $flops {string cat [string map {\\ {}} $flop] /CLK}]
    }
    proc data_pins {flops} {
      set pins {}
      foreach flop $flops {
        set name [string map {\\ {}} $flop]
        lappend pins $name/D $name/SI
      }
      get_pins $pins
    }

    # worst hold slack over the corners from one set of flops to another, or 1e6 where no path
    proc hold_between {from to} {
      set worst 1e6
      foreach corner $::corners {
        set paths [find_timing_paths -path_delay min -corner $corner -from [clock_pins $from] -to [data_pins $to] \
          -group_path_count 1]
        foreach path $paths {
          set worst [expr {min($worst, [get_property $path slack])}]
        }
      }
      return $worst
    }

    # The routes of the nets that change are updated at the end of this session of edits.
    global_route -start_incremental

    set log [open $reports/lanes_shift.txt w]
    puts $log "Return lanes' scan clock leg in shift mode, on extracted wires of the routed layout (ps)"
    puts $log "Written by flow/aiu_chan/lanes.tcl."
    puts $log [format "%-8s %10s %10s %8s %10s %10s" lane "out before" "in before" buffers "out after" "in after"]
    set added {}
    for {set lane 0} {$lane < 8} {incr lane} {
      set root [lindex $roots [expr {$lane + 2}]]
      set inside [dict get $members $root]
      set outside {}
      dict for {other flops} $members {
        if {$other ne $root} {
          lappend outside {*}$flops
        }
      }
      set out [hold_between $inside $outside]
      set in [hold_between $outside $inside]
      set out_before $out
      set in_before $in
      set mux [$block findInst $root]
      lassign [$mux getLocation] x y
      set count 0
      while {$count < $most && $out < $margin && $in > $margin} {
        set pin [$mux findITerm B1]
        set net [$pin getNet]
        set name [string map {\\ {} [ {} ] {} . _} $root]_lane_delay$count
        set buffer [scan_cell $name BUFx2_ASAP7_75t_R $x $y]
        $pin disconnect
        [$buffer findITerm A] connect $net
        set delayed [scan_net ${name}_out]
        [$buffer findITerm Y] connect $delayed
        $pin connect $delayed
        lappend added $buffer
        incr count
        set out [hold_between $inside $outside]
        set in [hold_between $outside $inside]
      }
      if {$count && $in < $margin} {
        error "lane $lane: the paths into the lane fell to $in ps"
      }
      puts $log [format "%-8d %10.1f %10.1f %8d %10.1f %10.1f" $lane $out_before $in_before $count $out $in]
    }
    close $log

    # the new buffers into the rows, the rest of the layout left where it is, and their nets routed
    if {[llength $added]} {
      set moved {}
      foreach inst [$block getInsts] {
        if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
          $inst setPlacementStatus FIRM
          lappend moved $inst
        }
      }
      detailed_placement
      foreach inst $moved {
        $inst setPlacementStatus PLACED
      }
      check_placement
      foreach inst $added {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    global_route -end_incremental
    close [open $reports/lanes_drc.rpt w]
    if {[llength $added]} {
      detailed_route -output_drc $reports/lanes_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6 -verbose 1
      if {[file size $reports/lanes_drc.rpt] > 0} {
        error "the router left violations after the lane buffers; see $reports/lanes_drc.rpt"
      }
    }

    save_stage $build 7_1_lanes
