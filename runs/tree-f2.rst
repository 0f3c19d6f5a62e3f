Clock tree and floorplan on the frozen outline (F2 to the tree)
==============================================================

Run F1 left four classes open, and its clock tree caused or worsened three of them: 6 to 7.5 ns of insertion at ss, port registers 1.55 ns apart, 146 register clock pins over the slew limit and 6,633 hold buffers after the tree. This record covers the trials that set the tree, the floorplan changes on the frozen outline, and the tree of run F2 (RTL 25f3172, die 3,665 x 2,443 um).

Cause
-----

Tracing the latest register of a trial tree at ss showed three parts of the delay:

* The trunk from the west pin to the root: the port's own driver took the first 700 um of wire, and a repeater every 400 um (the F1 hook) gave five stages, 2.7 ns to the root.
* The tree builder puts clock gates and SRAM pins on a macro tree of their own. By default it clustered four gates within 1.4 mm, so leaf buffers stood up to a millimetre from their gates, and the wires between got repeaters of their own.
* Its latency balancing then strung 117 delay buffers through the gated branches and ahead of the ungated registers (nine clkbuf_16 in a row at the root), and still left the gated branches 1.5 ns apart.

Every clock stage cost 0.38 to 0.55 ns at ss, with or without a long wire. One synthesized gate drove the write and output registers of all eight banks, so its branch spanned the die.

Trials
------

Each trial built the tree on the same placement with one corner (ss) loaded and placement parasitics, and read the register clock arrivals:

.. list-table::
   :header-rows: 1

   * - trial
     - median (ns)
     - 5th to 95th percentile (ns)
   * - stock options
     - 7.34
     - 6.62 to 9.05
   * - gates copied per 400 um tile and moved to their sinks' centroid
     - 6.48
     - 5.54 to 7.31
   * - and gates clustered by eight within 200 um
     - 5.72
     - 5.11 to 6.59
   * - and no latency balancing by the builder
     - 5.75
     - 4.64 to 6.22
   * - and repeaters every 1,000 um
     - 5.41
     - 4.50 to 5.78

The last trial left gated groups at 5.0 to 6.0 ns and ungated registers at 4.3 ns on average, each group within 0.1 ns. The flow then balances each register driver in its hook. A first version measured each delay buffer before the parasitics of its nets were estimated and overshot by half (units 5.2 to 8.5 ns after 796 buffers). A second version balanced gates and leaf buffers as units, but 40 of its 235 units drove other units too (a leaf buffer that also drives a gate), and delaying them moved the others, so the passes diverged (2,643 buffers, shortfall growing). The committed hook gives registers that share a net with other clock pins a buffer of their own, treats every register driver as a unit, and runs six calibrated passes.

Tree of run F2
--------------

``make clock-report`` on the tree's database (placement parasitics, mode func):

.. list-table::
   :header-rows: 1

   * - figure
     - F1 (routed)
     - F2 after the tree
   * - clk insertion at ss, median (5th to 95th percentile)
     - about 7 ns
     - 6.07 ns (5.97 to 6.21)
   * - clk insertion at tt and ff, median
     -
     - 3.47 ns, 2.38 ns
   * - clk port registers over 0.5 ns from their mean (ss, tt, ff)
     - 82, -, 22
     - 4, 4, 4 (the clock gates of the fetch arbiter's entries, whose enables come from ports)
   * - pclk port registers over 0.5 ns (ss, tt, ff)
     -
     - 2, 2, 0 (APB register gates)
   * - register clock pins over 150 ps slew at tt
     - 146 (worst 1,131 ps)
     - 334 (worst 310 ps, behind clkbuf_8 register buffers)
   * - hold buffers after the tree
     - 6,633
     - 764
   * - flow slack after the tree's repair (ss)
     - +0.092 setup, +0.020 hold
     - +0.440 setup, +0.107 hold (tt +0.045, ff -0.009)

The hook added 474 register buffers and 3,247 clkbuf_2 delay buffers (about 12,000 um2), and the 108 synthesized gates became 157 after copies (three gates had no sinks left). Units ended -0.33 to +0.34 ns from their target. Balancing at every leaf costs buffers: balancing at the gates and the trunk would need fewer, and a clock entering near the channel's centre would save about 1.5 ns of insertion. The register buffers' slew is left to the repair after detailed routing, which makes them clkbuf_16.

``signoff run --only equiv`` on the tree's database passed: the gate copies keep every register's clock function.

Floorplan
---------

* The die is the frozen outline, 3,665 x 2,443 um, and notch, macro rows, pins and grid follow by query.
* S stands at the east end of the west arm (x 1,669 to 2,149 um) and C at the west end. At placement the longest start-to-end distance on a bank path fell from 2,578 um (the write band register to bank 0's write data) to 1,857 um (a read request register to bank 0), with the per-bank write-address copies of the RTL.
* Pins on the outer edges stand at least 10 um apart.

Global route
------------

The first global route of the new floorplan overflowed by 90 (met3 47, met2 28, met4 15) in the strip above the top bank row, at 15% average use. With more tracks on met2 to met4 and clock nets allowed on met2, 56 overflows of one track were left, all in the gcells that hold the top bank row's write pins (y 1,304.1 to 1,311.0 um), where the macros cover the gcell's lower 0.8 um and the router counts no vertical track. The global route now ends with them and the detailed router's pin access serves them.
