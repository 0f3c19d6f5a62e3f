=============
Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. Each finding below has its failing case, the fix that the specification now carries, and the test or run that covers it. R11 to R14 come from a second review of the plan and the specification, made in the same way. R15 to R22 come from a review of the clock tree and floorplan of the frozen outline, made on the specification and the change before the long routing run. R23 and R24 come from probes of run F4's routed database, which listed the nets over the slew and capacitance limits with their drivers, loads and parasitics. R25 to R31 come from a review of the SRAM port clock gates, made on the requirements, the specification and the change before the long run of release 1.1 (R30 and R31 predate the change). R32 to R39 come from a review of the clock tree balanced at the gates, made in the same way on the tree's trial record and hooks, before its first detailed route. R40 and R41 come from simulation probes of a reset of one side with a slow or stopped clock on the other, and from a reading of the interface against the RTL.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - W = 8, 63 pixels at 1,000 and one at 1,064 in every band. The background coefficient -1/63 quantizes to -1/64, every background residual becomes 4 LSB, and squares truncated to 8 fraction bits give zero brightness while q is not zero, so the reciprocal has no leading one.
     - serious
     - Squares are exact (16 fraction bits, 48-bit sum), so b = 0 only when every residual is zero. The reciprocal of 0 is 0, which gives U = 0 and vq = 0 for that pass and every later one, and the block keeps its p passes and its stream shape.
     - Bench runs ``flat``, ``lowrank`` and ``extreme``, matched word for word against the model.
   * - R2
     - ``rst_n`` alone at beat 500 of a load. The frame-buffer controller still owes 524 beats and sends them after release as the start of the next block. A block cut off before ``dl_last`` is joined to the next one by the packetizer.
     - serious
     - The frame-buffer controller's fetch channel and the packetizer are on ``clk`` and are reset by ``rst_n`` with the compressor. The interface specification and the integration notes state it, and the bench's port models do the same.
     - Bench run ``core_reset``: ``rst_n`` alone in mid-load and in mid-output, an access in the first cycle after release, and the following blocks matched against the model.
   * - R3
     - (a) A WIDTH write lands in the cycle that starts a block while a toggle is pending, so the core takes bits in transition. (b) After an even number of writes a toggle is back at 0, a core reset clears the core's copy, and the core runs on defaults while APB reads back the written values. ``presetn`` alone fails the mirror way, and so does status.
     - serious
     - Every multi-bit crossing is a four-phase request and acknowledge that carries a held snapshot. The core requests configuration at each block start and after its reset, the APB side requests status after its reset, and either reset returns its own half of the handshake to idle.
     - Bench runs ``reconfig`` (writes at block start), ``core_reset`` and ``apb_reset`` (each reset alone after an even and an odd number of writes), each checking the header's p and W against the registers read back and an access in the first cycle after release.
   * - R4
     - (a) ``dl_ready`` low for 27,000 cycles from the start of block n. Block n's passes end, block n+1's load overwrites the centroid before the coder has read it, and block n goes out with the wrong centroid. (b) In steady state the coder reaches block n+1's centroid before the load has written its upper bands.
     - serious
     - The load of block n+1 waits until the coder has read block n's centroid, and the coder starts block n+1's centroid only after c(63) is written. Every region of S and C has one owner at a time, asserted in the RTL.
     - Bench runs ``stalls`` and ``backlog`` (the downlink held low for longer than a block, with the next block waiting on the coder) and ``workload``, all matched against the model, with the ownership assertions live in every run.
   * - R5
     - Block n runs p = 12, W = 12, and p = 8, W = 8 are written during it. Block n+1 takes them while the coder is still on block n's pixel 12, so the coder's count never ends and its escape fields are 8 bits for a 12-bit vector.
     - serious
     - The sequencer keeps a record for each block (p, W, block index) that travels with it. The coder latches it with the header and uses it until ``dl_last``, and refetch addresses come from it.
     - Bench runs ``reconfig`` and ``pixels``, which change p and W before every block, matched block by block against the model.
   * - R6
     - No four-input AOI or OAI cell of the library has a four-device stack, while a41oi, o41ai, a2111oi and o2111ai (and and4, or4, a41o, o41a, a2111o, o2111a) do. A rule by name keeps them and the netlist check passes with the same list. clkinv_16 was kept although only clock buffers are excepted.
     - serious
     - Stack depth is read from the cell netlists. Every cell with a stage of four series devices is removed, clkinv_16 is removed, and the specification lists every removed name.
     - ``make test-cells``, which fails on a netlist with one removed cell of each kind, and ``make check-cells`` on the synthesized netlist and the placed database in CI.
   * - R7
     - With R4 to R7 40 um below the arm boundary and S and C just north of it, about 149 pin nets of four macros face a 40 um strip that must also hold the read registers of S and C, and every net leaves through a 40 um mouth.
     - serious
     - S and C stand about 200 um north of the top bank row. S is mirrored so that its read port faces the band and the selection unit, and C keeps R0 so that its write port faces the band and its read port faces the coder.
     - Runs P3 and its global route (``runs/place-p1-p3.rst``), and the macro spacing held by ``make check-floorplan`` in CI.
   * - R8
     - The plan's formula gave 31,046 cycles for 14 pixels at four lanes while its table said 13, and at three lanes a 12-pixel workload takes about 35,976 cycles.
     - minor
     - The table keeps 5% margin (9, 13, 16 and 16 pixels for 3 to 6 lanes), and the workload runs 12 pixels, or 9 at three lanes.
     - ``FIGURE block_cycles`` of the ``workload`` run, and the ``pixels`` run at 13 pixels, the table's limit for four lanes.
   * - R9
     - Scan, the clock tree, repair and hold buffers take about 0.42 mm2 of synthesized cells to about 0.51 mm2, so an outline frozen from synthesis reaches about 47.5% utilization.
     - minor
     - The outline is frozen from the cell area of the first routed database at the chosen LANES.
     - The utilization figure of ``make check-floorplan`` on the first routed database, which sets the die. Not run yet, because nothing has been routed.
   * - R10
     - Counting the register hops from the lane channel to the selection unit and back, the turnaround is about 80 to 85 cycles, not 75.
     - minor
     - The plan states about 80, and the specification counts it stage by stage.
     - An RTL assertion in every pass of every bench run that the first projection read follows the final brightness within 100 cycles.
   * - R11
     - p = 12, and ``dl_ready`` low long enough that block n's pixel 12 waits for its refetch buffer past the end of block n's last projection. The load requests block n + 1, and the refetch of pixel 12 is queued behind it on the one request channel. If block n is the last of an acquisition, block n + 1 never arrives, so neither pixel 12 nor ``dl_last`` is ever sent.
     - serious
     - The sequencer holds the next block until every refetch of the current one has been requested and answered (``refetch_done``). A refetch is still requested as soon as its buffer is free, so the full-rate block interval stays at 26,836 cycles. An RTL assertion checks that no block request starts while a refetch of an earlier block is pending.
     - A bench run that ends an acquisition with a late refetch and expects the last block in full, with its ``dl_last``.
   * - R12
     - The interface did not say how long the frame-buffer controller must keep a block. A controller that frees block n when it takes the request for block n + 1 serves stale data to the refetches of block n that may still follow.
     - serious
     - The interface specification states the retention rule: block n stays readable until the request for block n + 1 is accepted, no pixel request of block n follows it (R11), and a core reset ends every obligation.
     - The bench's fetch model scrambles every block once it takes the next block request, in every run.
   * - R13
     - A scan chain that runs from ``clk`` flops into ``pclk`` flops is timed in mode shift on one tester edge, but the two clocks enter through separate pins, so hold at the crossing depends on skew outside the block.
     - serious
     - The ``pclk`` flops form one chain of their own, and the ``clk`` flops are balanced over the other seven, so no chain crosses domains.
     - The floorplan and scan check in CI on the placed design.
   * - R14
     - ``rst_n`` alone just after the core acknowledges a status request. The APB side may capture the held copy until its synchronizer shows the acknowledge low, up to 60 ns later at a 20 ns ``pclk``, while the core reloads the copy once its own synchronizer sees the request again, 62.5 ns after the reset at the shortest. ``presetn`` alone is the mirror case for the configuration, with 55 ns to spare.
     - minor
     - After its own reset each side loads no held copy until its guard counter has run out (16 ``clk`` or 8 ``pclk`` cycles), as it already raised no request before then. The held copies keep no reset.
     - RTL assertions that every capture takes a copy stable over the two previous edges of the capturing clock, with reset pulses at the capture edges in the ``apb_reset`` and ``core_reset`` runs.
   * - R15
     - The port registers of ``clk`` lay up to 1.217 ns from their mean arrival at ss after a first balancing of gate groups only (66 of 181 over the 0.5 ns limit), and the balancing ended up to 0.516 ns short of its target.
     - serious
     - Every register's clock driver is a unit, nets that mix registers with other clock pins give the registers a buffer of their own, and six passes bring each unit to the latest one. The port figures count the clock gates whose enables come from ports.
     - ``make clock-report`` at ss, tt and ff after the tree, and the sign-off ``clocks`` check on the routed database.
   * - R16
     - Registers behind the new register buffers (clkbuf_8) saw up to 310 ps of clock slew at tt, on 334 pins, against 150 ps.
     - serious
     - The repair stage after detailed routing makes every register buffer clkbuf_16, and gives each group of register or gate clock pins over 135 ps at tt a clock buffer below its net (specification, Clock tree). A split of the spread nets with copies of their buffer shifted whole units and was taken out.
     - ``make clock-report`` and the sign-off ``clocks`` check on the routed database.
   * - R17
     - A copy of a clock gate takes its enable from the original's net, up to a tile away, and its own clock arrives before its registers, so the enable's setup shrinks and a late copy could take a hold miss.
     - minor
     - The latch's setup and hold on GATE are ordinary timing checks at every corner, and the enable nets get repair_design like any other net.
     - The sign-off ``slack`` and ``electrical`` checks at all three corners.
   * - R18
     - Copies of clock gates exist only after synthesis, so the final netlist has more gates than the synthesized one.
     - serious
     - Each copy takes the clock, enable and test enable of the original, so every register keeps the same gated clock function.
     - The sign-off ``equiv`` check on the tree's netlist and on the final netlist, and ``gatesim``.
   * - R19
     - With S at the east end of the west arm and the tree's chains at every leaf, global routing overflowed by 90 in the strip above the top bank row and at the notch corner.
     - serious
     - Clock nets may use met2, and met2 to met4 keep more of their tracks at global route.
     - The global route's congestion report (no overflow) before detailed routing.
   * - R20
     - Mode shift holds both resets by case analysis, so the synchronizer bypass of ``test_mode`` is timed in no mode. A tester that pulses reset while ``test_mode`` is high relies on an untimed path.
     - minor
     - The integration notes state that the tester holds ``rst_n`` and ``presetn`` high while it shifts and resets the block only with ``test_mode`` low. A capture mode with a timed bypass is not defined; this stays open.
     - Not covered by a run. Listed as open in the README.
   * - R21
     - Without diodes at global route, the SRAM inputs, whose antenna gate area exists only in the run-time LEF, may keep antenna misses that the detailed route's rounds do not clear.
     - serious
     - The detailed route repairs what its wires leave, and the repair stage after detailed routing checks antennas after each of its routes and repairs again.
     - The sign-off ``antenna`` check on the final database.
   * - R22
     - The specification's first insertion budget did not add up to its own target and left out the balancing chains.
     - minor
     - The budget is now given per part of the longest branch from the measured run, with the resulting insertion at each corner.
     - ``make clock-report`` at each corner.
   * - R23
     - Every SRAM blocks met1 to met4, and the resizer plans its buffers on straight estimates, so a net whose driver and loads lie on opposite sides of a macro routes round it unbuffered: in run F4, clkbuf_16 drivers at the north edge of bank 5 reached their loads at its south edge over 442 fF and 2.86 kOhm (1.5 ns of slew at ss), which ``repair_design`` on the extracted parasitics left as they were.
     - serious
     - The repair stage's later rounds give each net still over the slew limit after their repairs a buffer half-way along it, moved clear of the side of the macro that the route passes, driving the loads beyond the macro (specification, Macros). Placement's own repair does not see the macros, so the nets are found only after the route.
     - The sign-off ``electrical`` check on the final database; trials E6 and E7 (``runs/repair-stage-trials.rst``).
   * - R24
     - An SRAM output drives its routed net unbuffered, and ``repair_design`` does not buffer a net that a macro drives: the spectrum memory's ``dout0[0]`` carried 50.7 fF against its 27.6 fF limit at ss in run F4.
     - minor
     - Each round of the repair stage gives a macro output over its capacitance limit a buffer at the pin, driving every load of the net.
     - The sign-off ``electrical`` check on the final database.
   * - R25
     - A port gate whose enable is only the registered select stops the macro's clock low right after an access. The macro keeps its registered chip select until its next rising edge, and in the sky130 macro's control logic the word line is enabled while the clock is low with that select set, so the last row stays open with its bit lines not precharged for the whole idle time. A port-0 write to that row while port 1's word line is still on must then flip cells against port 1's bit lines. The macro is also never clocked during reset, so its registered select is unknown at power-up. The simulation model has no word line and passes.
     - serious
     - Each port gate is also open in the cycle after the last selected cycle and during reset (enable ``select || select_last || !reset_n``), so one deselected edge clears the macro's registered select after every burst and at power-up, which is the state the ungated macro was left in.
     - The formal check of the port gates (``make check-gating``): equivalence with the ungated wrapper at the read data and at a tracked word, and properties that the macro's registered select never stays active across an edge that the macro does not see and is inactive when reset is released; ``make test-gating`` plants a gate without the release and one without the reset term.
   * - R26
     - The saving rests on the macro's Liberty, whose three corner views are the same typical view and whose clock pins carry the same energy on every edge, selected or not (13.8 pJ for the 512x32, 9.6 pJ for the 256x32). In the real macro a deselected edge switches only its clock buffers and input registers, so the real saving is a smaller, unmeasured part of the figure.
     - minor
     - Every SRAM power figure is marked as an estimate from the typical-only model. The fixed 3 mW per macro of the limits stays in the power and IR figures.
     - The sign-off ``power`` and ``ir`` checks, whose notes state the estimate.
   * - R27
     - Each port gate drives only a macro clock pin, which scan cannot observe, so the stuck-at faults of the 20 gates' pins are untestable by scan, where before only the macro clock pins were.
     - minor
     - Accepted. The macros have no built-in self-test and need a functional pattern that writes and reads every macro through both ports, which also covers the gates.
     - Not covered by a run. The integration notes name the functional memory pattern.
   * - R28
     - The specification said that a deselected port does nothing on either edge, while the simulation model sets ``dout`` unknown after every rising edge, selected or not.
     - minor
     - The specification's Memories section now says what a deselected edge does in the model and why no read register takes it.
     - The bench and the formal check of the port gates.
   * - R29
     - The Clock tree section named the SRAM pins as the builder's macro sinks and said that they are balanced like the units. Each SRAM pin now sits alone behind its port gate, its delay chain stands between the gate and the pin, and its target is the mean arrival at every scan flop of its wrapper.
     - minor
     - The Clock tree section is reworded.
     - Not covered by a run.
   * - R30
     - The SRAMs' setup, hold and output delay at ss and ff are the typical view's, since all three views are the typical one.
     - minor
     - Every timing figure that crosses a macro is marked as an estimate (README).
     - Not covered by a run.
   * - R31
     - ``dout`` has only an arc from the falling clock edge, so the read register's hold against the macro's next rising edge is not timed. Only the model's 1 ns hold after the rising edge stands for it.
     - minor
     - None in the design. The integration notes state it.
     - Not covered by a run.
   * - R32
     - The balance pushes needs up the distribution from register units only, and its search up the tree stops at a clock gate, so an SRAM clock pin behind its port gate takes no share of a node's chain into account. A node that is delayed for another unit delays the SRAM pin with it, and a pin that ends late is left there. On the placement of RTL 593719a, bank 1's and bank 5's clk0 pins end 0.35 and 0.32 ns after their wrappers' mean at ss (0.11 ns at ff), which costs hold at the macro inputs.
     - medium
     - Not fixed in the hooks yet. The repair stage repairs hold on the extracted parasitics at every corner.
     - The sign-off ``slack`` check (hold at ff on the SRAM inputs, setup on ``dout`` into the read registers) on the first routed database of this tree.
   * - R33
     - A region may hold nodes on both sides of a bank row, since its 600 um limit exceeds a row's height with halos. Its net then routes round the macro, about 1,150 um against the 470 um that placement parasitics estimate, so the balance is tuned to a wire that the router does not draw.
     - medium
     - Not fixed in the hooks yet. The routed tree is measured after the route.
     - ``make clock-report`` on the routed database at each corner, and the sign-off ``clocks`` check.
   * - R34
     - The pin placer places ``pclk`` on the west edge. If it falls within 100 um below a macro row, the ``pclk`` hub moves to the row's gap nearest the units, about 1.3 mm east of the APB registers, and the trunk runs east and back.
     - minor
     - In run F6 ``pclk`` lies at y = 1,246 um, clear of both bands, and its hub stands at x = 77 um beside the pin. The hooks should keep a hub within its units' span.
     - ``make clock-report`` (``pclk`` insertion) on every run.
   * - R35
     - The specification's stage budget for the new tree left out the region buffer and allowed a branch of no stage.
     - minor
     - The budget now gives the stages and delays measured on the latest and earliest registers of trial G6.
     - Not covered by a run.
   * - R36
     - The tree configuration said that hold is repaired at ff only, while the flow repairs it at ss, tt and ff.
     - minor
     - The comment is corrected.
     - Not covered by a run.
   * - R37
     - The integration notes give release 1.0's clock latency (``clk`` 5.17 to 6.50 ns at ss), which no longer holds for the new tree.
     - minor
     - The integration notes take the latency of the first routed run of this tree, from its timing models.
     - ``make handoff`` and ``make check-handoff`` on that run.
   * - R38
     - Two figures of the tree's trial record do not add up from the stated cell counts (the distribution's area, and 312 gates against 308 plus 20 SRAM port gates).
     - minor
     - The area is from the database, and the gate copies depend on the placement, so the two placements give different copies. The record says so.
     - Not covered by a run.
   * - R39
     - The specification said that the leaves keep clock-pin slew under the limit without later buffers, which only placement parasitics had shown.
     - minor
     - The claim is qualified as a placement figure.
     - The sign-off ``clocks`` check on the routed database.
   * - R40
     - ``rst_n`` alone with ``pclk`` slower than about 13.3 MHz, or stopped across the reset and started again after the core's guard. The APB side can capture the copy held from before the reset up to 3 ``pclk`` periods after the pin falls, while the core reloads it 225 ns after the fall at the earliest, so STATUS can read BUSY and BLOCKS torn. ``presetn`` alone with ``clk`` stopped is the mirror case for the configuration snapshot.
     - serious
     - The integration notes limit ``pclk`` to 25 to 50 MHz and ask both clocks to run from the fall of a reset of one side until 1 us after it rises. The specification gives the crossing bounds over that range, so the copy is reloaded at least 105 ns after its last capture.
     - Not covered by a run. The bench runs ``pclk`` at 20 ns only and never stops a clock.
   * - R41
     - The interface said that STATUS lags the core by a few ``pclk`` cycles, while the four-phase round trip allows up to 12 ``pclk`` and 8 ``clk`` cycles, and BLOCKS counts a ``dl_last`` up to two ``clk`` cycles after it transfers. It did not say what STATUS shows while the core is in reset, nor whether BUSY covers a block that waits for a fetch response or for the downlink.
     - minor
     - The interface gives the lag bound, the copy kept through a core reset, and BUSY from the block's start until its last word is sent, as the RTL does.
     - The bench's register checks read STATUS 24 ``pclk`` cycles after each checked event. No run measures the lag bound.
