Power of F6 after the first repair round (P1)
=============================================

P1 measures the power of run F6 (the SRAM port clock gates of RTL commit 593719a and the gate-balanced tree) before F6 reached sign-off, to learn whether the goal of at most 118 mW is within reach. ``signoff run signoff/hsc.toml --only power -D layout=5_2_eco -j 3`` read the database that the repair stage's first round wrote (``5_2_eco.odb``: routed, 47,650 nets, three nets over the antenna rule left for the later rounds) and passed::

   PASS  power        4 of 4 items passed, 385 s
   figures: power_mw=97.811

The later rounds change about 1,300 nets and a few hundred cells of this database, so the figure of the signed-off layout will differ a little from this one. Every SRAM figure here is an estimate from the typical-only SRAM Liberty, and the sign-off notes that its activity comes from a run without cell delays, so glitch power is left out. The tables are the output of ``make power-table POWER_RUN=build/signoff/power-eco1``; the columns and rules are those of ``power-p0.rst``.

Against release 1.0 (P0, run F5's recorded sign-off)
----------------------------------------------------

.. list-table::
   :header-rows: 1

   * - group
     - P0 (mW)
     - P1 (mW)
     - change (mW)
   * - macros (estimate)
     - 73.16
     - 48.24
     - -24.92
   * - clock network
     - 23.23
     - 17.61
     - -5.62
   * - sequential
     - 11.93
     - 12.06
     - +0.13
   * - combinational
     - 20.53
     - 19.90
     - -0.63
   * - total
     - 128.85
     - 97.81
     - -31.04

The SRAMs' clock pins draw 17.90 mW against 42.84 mW, since each port's clock now toggles only in the cycles in which the port is selected, in the cycle after a burst and in reset. Within the clock network the delay chains fell from 3,247 clkbuf_2 (5.48 mW) to 759 (2.34 mW) and the clock group from 5,247 to 2,007 cells; the 312 gate cells (gates and their copies, against 157 in P0) draw 2.13 mW against 0.65 mW.

Groups
------

   ==============
   
   =============  =========  ===========  ============  ==========  ========  ========  ===========
   group          instances  internal mW  switching mW  leakage mW  fixed mW  total mW  sign-off mW
   =============  =========  ===========  ============  ==========  ========  ========  ===========

Units
-----

   =============
   
   ====================================  ===========  ================  ========  =============  =======  ========
   unit                                  named cells  attributed cells  cells mW  attributed mW  SRAM mW  total mW
   ====================================  ===========  ================  ========  =============  =======  ========

Clock network
-------------

   =============
   
   ==============================  =====  ============  ========  =====  =========================================
   kind                            cells  below a gate  area um2  mW     main cells
   ==============================  =====  ============  ========  =====  =========================================

SRAM ports
----------

   ======================
   
   =================================  =====================  =================  =================  ==========  ===========  =============  ======================  =========
   macro                              cell                   port 0 selected %  port 1 selected %  Liberty mW  internal mW  clock pins mW  clock pins if gated mW  saving mW
   =================================  =====================  =================  =================  ==========  ===========  =============  ======================  =========
