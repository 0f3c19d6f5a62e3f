=================
Integration notes
=================

Burdock-HSC is delivered as one hard block, ``hsc``, with its GDS, LEF, Liberty views, netlist, parasitics and constraints. It sits in the south-west of the chip with the frame-buffer controller in its notch.

Clocks and resets
=================

* ``clk`` must be the clock of the frame-buffer controller's fetch channel and of the downlink packetizer, because both ports are synchronous to it with no crossing inside the block.
* ``pclk`` may be any clock up to 50 MHz with no phase relation to ``clk``.
* ``rst_n`` must also reset the frame-buffer controller's fetch channel and the downlink packetizer. A core reset abandons the block under way, so the controller must drop the beats that it still owes and the packetizer must drop its open packet. Otherwise the beats still owed would be taken as the start of the next block.
* ``presetn`` may be asserted alone. It returns the registers to their reset values and clears ENABLE, so the block under way finishes and no new block starts until software writes ENABLE again.

Ports
=====

* Port timing is budgeted from the mean clock arrival at the port registers: 4.4 ns for ``fetch_*``, 6.3 ns for ``dl_*`` and 9 ns for ``apb_*`` (on ``pclk``), with a sky130_fd_sc_hd__buf_4 driver and 10 fF load assumed outside.
* Fetch pins stand on the two inner edges of the notch, the downlink pins on the south edge of the west corridor, and clocks, resets, APB and test pins on the west edge.
* At most four fetch requests are outstanding, and responses must come back in request order.
* The frame-buffer controller must keep block n readable until it accepts the block request for block n + 1, and may free it then. It may hold a block request unanswered until that block exists, because no request of an earlier block waits behind it, so the last block of an acquisition always completes.

Test
====

``test_mode`` bypasses both reset synchronizers to their pins and must be high in every test mode. ``scan_en`` shifts the eight chains at up to 20 MHz, with ``clk`` and ``pclk`` driven from one tester clock. In functional use both are tied low.

.. list-table::
   :header-rows: 1

   * - chains
     - flops
     - clock
   * - ``scan_in[6:0]`` to ``scan_out[6:0]``
     - 779 or 780 each
     - ``clk``
   * - ``scan_in[7]`` to ``scan_out[7]``
     - 76
     - ``pclk``

No chain crosses between the clocks, so the chip's skew between ``clk`` and ``pclk`` does not matter for shifting. Chain lengths follow the last layout and are written in its run record.

Power
=====

The block's supplies are ``VDD`` and ``VSS`` on the met5 horizontal straps (1.6 um wide, 27.2 um pitch), which carry no signal. The chip's grid must join every strap at both of its ends, on the block's west edge and on its east edge or the notch's west-facing edge. These are the only feed points used in the IR analysis. They are listed under ``[power]`` in the sign-off configuration, which ``flow/power_sources.py`` writes from the power grid.

The requirements allow 3% static IR drop per rail, and the drops of the chip's grid and the block's grid add. Sign-off measures the block's part, from those feed points to its cells, against the full 3%. The chip's grid may take what the block leaves, which is 3% less the block's measured drop in the README. The SRAMs are taken at 3 mW each for the IR analysis.
