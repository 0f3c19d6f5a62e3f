=================
Integration notes
=================

Burdock-HSC is delivered as one hard block, ``hsc``, with its GDS, LEF, Liberty views, netlist, parasitics and constraints. It sits in the south-west of the chip with the frame-buffer controller in its notch.

Clocks and resets
=================

* ``clk`` must be the clock of the frame-buffer controller's fetch channel and of the downlink packetizer, because both ports are synchronous to it with no crossing inside the block.
* ``pclk`` may be any clock from 25 to 50 MHz with no phase relation to ``clk``. Both clocks must run from the fall of a reset that is asserted while the other reset is high until 1 us after it rises. At other times either clock may stop: while ``pclk`` stands, the block under way finishes and the next block waits for its snapshot, and while ``clk`` stands, APB accesses complete and STATUS keeps its last copy.
* ``rst_n`` must also reset the frame-buffer controller's fetch channel and the downlink packetizer. A core reset abandons the block under way, so the controller must drop the beats that it still owes and the packetizer must drop its open packet. Otherwise the beats still owed would be taken as the start of the next block.
* Clock latency inside the block, from the clock pin to the registers, as the timing models give it (``min_clock_tree_path`` to ``max_clock_tree_path``, rising edge). Release 1.1 (run F9, and its rebuild F10 with the same figures; gate-balanced tree): ``clk`` 3.91 to 4.55 ns at ss_100C_1v60, 2.19 to 2.50 ns at tt_025C_1v80 and 1.45 to 1.65 ns at ff_n40C_1v95; ``pclk`` 1.49 to 1.59, 0.81 to 0.86 and 0.54 to 0.57 ns. Release 1.0 (run F5): ``clk`` 5.17 to 6.50, 2.89 to 3.64 and 1.89 to 2.37 ns; ``pclk`` 1.41 to 1.69, 0.77 to 0.92 and 0.51 to 0.61 ns. Release 1.0's upper ends rose from run F3's (6.26, 3.48 and 2.28 ns for ``clk``) with the clock buffers that the repair stage puts ahead of clock pins over 135 ps of slew. ``make handoff`` writes the views of whichever database is built; release 1.0's views come from its commit. The chip's clock tree must balance its own registers that talk to the block against these figures; the port budgets count from the mean arrival at the port registers.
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
     - 791 or 792 each
     - ``clk``
   * - ``scan_in[7]`` to ``scan_out[7]``
     - 76
     - ``pclk``
   * - all eight
     - 5,618
     -

The tester must hold ``rst_n`` and ``presetn`` high while the chains shift, and must reset the block only with ``test_mode`` low. Mode ``shift`` sets both resets by case analysis, and no mode times the bypass path from the reset pins to the flops with ``test_mode`` high.

No chain crosses between the clocks, so the chip's skew between ``clk`` and ``pclk`` does not matter for shifting. Chain lengths follow the last layout and are written in its run record.

Scan does not test the SRAMs or the clock gates in front of their clock pins, since it cannot observe a macro's clock pin. A functional pattern that writes and reads every word of every SRAM through both ports, as the chip's memory test must do anyway, also covers those gates. The read register behind each SRAM output takes ``dout`` at the rising edge after the macro's falling-edge read, and the macro's Liberty has no arc from its rising edge to ``dout``, so the hold of that register against the macro's next rising edge rests on the macro model's 1 ns and is not timed.

Power
=====

The block's supplies are ``VDD`` and ``VSS`` on the met5 horizontal straps (1.6 um wide, 27.2 um pitch), which carry no signal. The chip's grid must join every strap at both of its ends, on the block's west edge and on its east edge or the notch's west-facing edge. These are the only feed points used in the IR analysis. They are listed under ``[power]`` in the sign-off configuration, which ``flow/power_sources.py`` writes from the power grid.

The requirements allow 3% static IR drop per rail, and the drops of the chip's grid and the block's grid add. Sign-off measures the block's part, from those feed points to its cells, against the full 3%. The chip's grid may take what the block leaves, which is 3% less the block's measured drop in the README. The SRAMs are taken at 3 mW each for the IR analysis.

Pins
====

The block has 225 signal pins: 99 on the west edge, 35 on the south edge, 66 on the south-facing edge of the notch and 25 on its west-facing edge. Pins on the south-facing edges are on met2 and pins on the west-facing edges on met3.

The table gives each pin's position as the centre of its shape in um from the south-west corner of the die, as x along the south-facing edges and as y along the west-facing edges. The notch's south-facing edge lies at y = 1,343.65 um and its west-facing edge at x = 2,199 um. A bus row covers bits with consecutive indices that stand side by side on one edge and layer. It gives the position of the first-named bit and then of the last-named bit, so ``fetch_rdata[63:0]`` runs from bit 63 at x = 2,331.05 um to bit 0 at x = 2,215.13 um.

The fetch pins are placed at fixed locations in index order, four tracks apart. The pin placer orders the pins on the outer edges, so the APB and scan buses on the west edge fall into single bits and short runs. On the south edge the downlink data bits stand in the order of their names, not their indices (``dl_data[0]``, the three control pins, then ``dl_data[9:3]``, ``dl_data[31:30]``, ``dl_data[2]`` and so on). The chip's routes must follow the table.

``make pin-table`` writes the table with ``flow/pin_table.py`` from the routed database when one exists and from the placed database otherwise, because pins do not move after placement. The script stops with an error and writes nothing when the database is missing or a pin lies on no edge of the L. The table below was written from the placed database of run F2.

.. include:: pins.rst

Cell list
=========

The block uses only the parts board's approved cell list, which was drawn up after flight-lot yield screening. The list is not committed. It is built from the installed sky130_fd_sc_hd library by ``flow/approved_cells.py``, and an integrator who adds or repairs cells next to the block builds it from the chip's own PDK installation:

.. code-block:: sh

   python3 flow/approved_cells.py --pdk-root $PDK_ROOT --pdk sky130A --out build/cells

The script reads the Liberty files of the three corners (ss_100C_1v60, tt_025C_1v80, ff_n40C_1v95) and the library's SPICE netlists. It stops with an error when the corners name different cells or a cell has no netlist, because the series stacks are read from the transistors and not from the cell names. ``make cells`` runs the same script into ``build/flow/cells/``, where the flow reads it. Its stamp covers only the script, so after a library update we delete ``build/flow/stamps/cells`` before running it.

A cell is removed when it falls in one of the classes below. Each cell is counted under the first class that applies, and the counts are those of the PDK installation on which the block was built. The specification lists every removed name under Approved cells.

.. list-table::
   :header-rows: 1

   * - class
     - rule
     - removed
   * - delay cells
     - the dlygate, dlymetal and clkdlybuf4s families
     - 14
   * - latches
     - every latch except the integrated clock gates
     - 18
   * - low-power cells
     - the lpflow cells, and any cell that its Liberty marks as an isolation cell or level shifter
     - 33
   * - drives 12 and 16
     - every cell of drive 12 or 16 except the clock buffers, so clkbuf_16 stays and clkinv_16 goes
     - 7
   * - four series devices
     - a stage with four or more series devices of one type between a rail and its output (the nand4, nor4, and4 and or4 families, a41o, a41oi, o41a, o41ai, a2111o, a2111oi, o2111a, o2111ai)
     - 61

Because no delay cell is left, hold is repaired with plain buffers, and so must be any chip-level repair that uses the list.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``approved_cells.txt``
     - one cell a line, 300 in all, including five cells that the flow places without a Liberty view (tapvpwrvgnd_1, fill_1, fill_2, fill_4, fill_8), which hold no transistor
   * - ``removed_cells.txt``
     - each removed cell with its reasons, separated by a tab (133 of 428 Liberty cells)
   * - ``dont_use.mk``
     - the removed cells as the flow's ``DONT_USE_CELLS``

``make check-handoff`` holds both hand-off netlists to the list. Another netlist or database is checked with ``python3 flow/check_cells.py --approved build/cells/approved_cells.txt <design>``, which allows the two SRAM macros besides the list.

Views
=====

``make handoff`` builds the views into ``build/handoff/`` from one routed database, ``HANDOFF_ODB``, which is the flow's ``6_final.odb`` unless another database is named. The GDS is taken from beside the database. Every view is rebuilt when the content or the path of the database or its GDS changes. ``make check-handoff`` compares the views with that database.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made by
   * - layout
     - ``gds/hsc.gds``
     - the flow's GDS, which already holds the SRAM layouts, copied unchanged. An SRAM cell without layout is filled from the PDK's GDS.
   * - abstract
     - ``lef/hsc.lef``
     - OpenROAD's ``write_abstract_lef``, then cut to the L (see below)
   * - timing models
     - ``lib/hsc_ss_100C_1v60.lib``, ``hsc_tt_025C_1v80.lib``, ``hsc_ff_n40C_1v95.lib``
     - ``write_timing_model`` in mode ``func``, one OpenROAD session for each corner with only that corner's Liberty and SPEF loaded
   * - netlists
     - ``netlist/hsc.v``, ``netlist/hsc_pg.v``
     - ``write_verilog``. ``hsc.v`` leaves out the cells without a signal pin (taps, decap, fill) and is for timing. ``hsc_pg.v`` has the supply pins and every instance, for LVS and power analysis.
   * - parasitics
     - ``spef/hsc_<corner>.spef``
     - OpenRCX, with the rules below
   * - constraints
     - ``sdc/hsc_func.sdc``, ``sdc/hsc_shift.sdc``
     - ``constraints/<mode>.sdc`` read on the routed design with all three corners and their SPEF loaded, then written by OpenSTA's ``write_sdc``

Abstract
--------

The abstract gives the block as an L. The outline is an ``OVERLAP`` polygon, and li1 to met4 are blocked over both arms and nowhere over the notch, which is left to the frame-buffer controller. The notch is read from the routing obstructions in the database. Signal pins keep their placed shapes (met2 and met3 on the edges listed under Ports, ``clk`` and ``pclk`` with ``USE CLOCK``). The met5 straps are the shapes of the ``VDD`` and ``VSS`` pins, and met5 is otherwise free.

The reader's technology LEF must define an ``OVERLAP`` layer. The sky130hd technology LEF of OpenROAD-flow-scripts has none, so OpenROAD drops the polygon with warning ODB-0176 and sees the die rectangle with the arms' obstructions, which still leave the notch free.

Parasitics
----------

The PDK holds OpenRCX rules for three RC corners, each derived from three extractors (``calibre``, ``magic``, ``spef_extractor``). The flow's platform has one set of its own (``rcx_patterns.rules``), which the flow uses for the ``6_final.spef`` of its final report. We take the ``calibre`` rules at each corner, as the sign-off does, with the slow corner on maximum RC and the fast corner on minimum RC. The same script (``flow/extract.tcl``, one corner per session) serves the hand-off SPEF and the flow's repair stage after detailed routing.

.. list-table::
   :header-rows: 1

   * - library corner
     - RC corner
     - rules
   * - ss_100C_1v60
     - max
     - ``$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre``
   * - tt_025C_1v80
     - nom
     - ``$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.nom.calibre``
   * - ff_n40C_1v95
     - min
     - ``$PDK_ROOT/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre``

Constraints
-----------

Each mode's SDC stands alone: every value is written out and nothing is sourced. The port budgets count from the mean clock arrival at the port registers, so each input and output delay is given against the clock pin of the register nearest that mean at all three corners (``-reference_pin``), and both clocks are propagated. These pins exist in the netlist only, so the SDCs serve timing of the block from its netlist and SPEF. The SRAM derates name the macros in any library (``*/sky130_sram_...``), because the flow's copies of the SRAM Liberty exist only in its build.

Timing models
-------------

The models describe the block from its pins in mode ``func``: setup and hold of each input against ``clk`` or ``pclk``, clock-to-output arcs as tables over the load, and the clock latency inside the block as ``min_clock_tree_path`` and ``max_clock_tree_path`` on the clock pins. They are written from the hand-off SDC with two changes. The clock ports have no driving cell, because its delay would enter every arc. The data ports have the slew of the budgets' sky130_fd_sc_hd__buf_4 at the pin (the largest of the three corners) in place of the driver, because the chip times its own driver into the pin. ``VDD`` and ``VSS`` are ``pg_pin`` entries on a voltage map at the corner's voltage.

The models have these limits:

* Every arc through an SRAM rests on the typical-only view of the macro at all three corners, so the models are estimates wherever a port path crosses an SRAM.
* ``write_timing_model`` sets the derates aside, so the models carry neither the 5% on-chip variation nor the 10% on the SRAMs. The chip must apply its own.
* Setup and hold values are scalars, so they do not follow the input slew or the clock slew at the pin.
* Paths inside the block are not in the models. The block's own setup and hold misses stand in the README, and a model from a database that is not signed off inherits them unseen.
* Ports with no arc are the constant and unread ports of the sign-off configuration and ``scan_en`` and ``test_mode``, which mode ``func`` holds at 0. There is no model of mode ``shift``, which the chip times on the netlist.
* The models have no power data.

Check
-----

``make check-handoff`` passes when every view is present and agrees with the database:

* GDS: ``hsc`` is the only top cell, both SRAM cells have layout, as many of each are placed as in the database, and nothing lies outside the die.
* Abstract: size, class and origin as the die, the ``OVERLAP`` polygon on the L, li1 to met4 obstructions covering exactly the L, every port with the database's direction, layer and shapes and on an edge of the L, and the supply pins on met5 only.
* Timing models: exactly the database's ports with their directions, the two ``pg_pin`` entries, and an arc or constraint on every port except those listed above.
* OpenROAD reads the abstract and the three models together without a warning other than ODB-0176. It links both netlists against the platform's cell LEF and the PDK's cell Liberty and SRAM views, with as many instances and ports as the database.
* Every cell of both netlists is on the approved list or is an SRAM.
* Each SPEF names ``hsc`` and every signal port.
* Each SDC uses SDC commands and queries only, without a variable or a sourced file, and OpenROAD reads it on the netlist without a warning.

``make test-handoff`` runs the check on ``build/handoff`` and then on six broken copies, each of which must fail on its own item. A case copies the good views and changes one with a sed script from ``tests/cases/handoff/`` (a pin moved to met4, the outline polygon removed, the arcs of ``dl_valid`` removed from the slow model, a buffer turned into a delay cell, a sourced file in the ``func`` SDC) or removes one (the typical SPEF). The slow model without arcs also fails the joint read of the three models, because their arcs no longer agree.

The views of run F5, the signed-off run, were made from its routed database (``make handoff``, flow of commit c672641), and ``make check-handoff`` passes on them: three SPEF files of 51,196 routed signal nets each, three timing models with arcs or constraints on 194 ports, the abstract with 227 pins, both netlists on the approved list. On a routed database the power netlist also holds the filler cells (fill_1, fill_4, fill_8), which have a LEF and no Liberty cell like the tap cell, so the check allows their warning when OpenROAD reads it. ``make test-handoff`` passes on them too (the good views pass and each of the six broken copies fails on its own item).
