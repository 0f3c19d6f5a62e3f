Global route and clock-tree trials
==================================

These runs decided the routing settings and the clock-tree settings of the first full pass. Each was judged at global route or right after the tree, before any detailed routing. The RTL was the working tree between commits bb1fd82 and 85fc8e5, with the fetch and crossing changes in progress, so the cell counts differ a little from P3.

Global route without overflow (P4, B)
-------------------------------------

G3 overflowed by 1,228 with the layer adjustments 0.6, 0.45, 0.2 and 0.15 on met1 to met4. Its resource column shows the cause: those reductions left 487,000 tracks on met1 and 628,000 on met2, where the same core has 705,000 and 724,000 at 0.45 and 0.35. Average use was only 23%, so the overflow came from the reduced capacity where the logic gathers, not from the placement as a whole.

P4 repeated P3's recipe (placement density 0.5, not routability-driven) and was routed globally with 0.45, 0.35, 0.1 and 0.1. B did the same with ``GPL_ROUTABILITY_DRIVEN = 1``. Both routed with no overflow::

    P4:
    met1            705094        120829           17.14%             0 /  0 /  0
    met2            723859        119078           16.45%             0 /  0 /  0
    met3            772556        130705           16.92%             0 /  0 /  0
    met4            493222         35114            7.12%             0 /  0 /  0
    Total          2694731        405726           15.06%             0 /  0 /  0

.. list-table::
   :header-rows: 1

   * - run
     - placement
     - adjustments met1 to met4
     - overflow
     - WNS at ss after placement (ns)
     - global route time
   * - G3
     - P3
     - 0.6, 0.45, 0.2, 0.15
     - 1,228
     - +0.780
     - 20 min
   * - P4
     - as P3
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - +0.262
     - 1 min
   * - B
     - routability-driven
     - 0.45, 0.35, 0.1, 0.1
     - 0
     - +0.825
     - 43 s

The adjustments alone removed the overflow, so the placement recipe stays as it was and ``flow/route_pre.tcl`` sets the new adjustments for the global route of the flow. P4 and B started from different synthesized netlists (the RTL changed between them), so their slacks are not a comparison of the placers. The lanes still gather in the west of the channel. That costs wire but no longer overflows, so the fences proposed after P3 were not built.

Clock tree (C1 to C5)
---------------------

The first tree (C1, stock settings with the SRAM balancing hook) gave a median insertion delay near 10 ns at ss, and the repair after it inserted 5,333 hold buffers and still ended at -1.887 ns. Two faults of the constraints were behind most of it, not the tree:

* Paths between ``clk`` and ``pclk`` had no exception, so the handshakes and snapshots were timed as synchronous paths (the worst at -9.669 ns) and hold-repaired. ``constraints/func.sdc`` now bounds them by one core period without clock latency and cuts their hold check.
* In the flow, ``scan_en`` is timed against ``clk`` at the mean arrival, and its paths to pclk flops fell under that bound with the clk tree's latency inside the input delay (-1.729 ns). ``flow/flow.sdc`` cuts ``scan_en`` and ``test_mode`` to ``pclk``. Sign-off holds both by case analysis, so this touches only the flow.

The tree itself is slow because the builder balances the ungated register tree against the deepest gated branch with chains of up to 19 clkbuf_16 delay buffers at its root, and ``clk`` entered at the far end of the west edge (2.09 ns from the pin to the root buffer, with a 2.7 ns slew). The clock pin now enters level with the lane channel, and the hook repeats the trunk from the pin. Trials on one placement, tree only, at ss:

.. list-table::
   :header-rows: 1

   * - trial
     - settings
     - 5th percentile (ns)
     - median (ns)
     - 95th percentile (ns)
     - latest (ns)
   * - C2
     - repeaters every 100 um
     -
     - 10.60
     -
     - 12.10
   * - C3
     - every 300 um
     -
     - 8.00
     -
     - 9.12
   * - C4
     - every 600 um
     - 6.63
     - 7.39
     - 8.33
     - 8.88
   * - C5
     - every 600 um, leaf clusters of 30 within 100 um
     - 6.59
     - 7.28
     - 8.01
     - 8.23

Level balancing (``-balance_levels``) changed nothing, and ``-no_insertion_delay`` took 0.3 ns off the median and widened the spread. C5's settings went into ``flow/config_cts.mk``. The spread of about 1.4 ns between the 5th and 95th percentiles is still large, and the 5% derates act on most of the 7 ns.

With the constraints mended and the trunk repeated, but still with repeaters every 100 um (C1b), the repair reached -0.119 ns of setup and +0.050 ns of hold, and added 9,625 hold buffers, 11.4% of the standard-cell area against the limit of 8%. Most of them (8,269) drive further hold buffers, so an endpoint took nine on average: the skew between gated branches, not the data paths, sets the hold repair. That is the open problem of the tree, and the next step after this pass is an own trunk to the clock gates.
