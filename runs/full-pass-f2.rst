Second full pass (F2)
=====================

F2 took the RTL of commit 25f3172 (per-bank write-address registers) through the flow on the frozen outline, 3,665 x 2,443 um, with the designed clock tree, the repair before the one global route, detailed routing with its antenna rounds and the extraction after it. The clock tree and floorplan trials that led to it are in ``tree-f2.rst``.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - figures
     - time (8 threads)
   * - synthesis and floorplan
     - 5,618 flops after scan (seven chains of 791 or 792 clk flops, one of 76 pclk flops)
     - 3 min
   * - placement
     - 44.6% over the L at placement; longest bank path 1,857 um
     - 27 min
   * - clock tree, balancing and repair
     - 160 gates (157 with sinks), 474 register buffers, 3,247 delay buffers, 764 hold buffers; clk insertion at ss 6.07 ns (5.97 to 6.21 ns)
     - 9 min
   * - repair and global route
     - 185 slew and 32 capacitance repairs with 20% margin, 4 hold buffers; 152 single-gcell overflows left, all at the top bank row's write pins; flow slack -0.451 ns setup, -0.054 ns hold over the three corners on global-route parasitics
     - 11 min
   * - detailed route
     - 0 violations after 9 iterations
     - 36 min
   * - antenna rounds
     - 878 nets after the route, 142 after the first round
     - see below
