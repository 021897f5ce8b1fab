=============
Design review
=============

The architecture plan was reviewed against the requirements before design work, and each finding came with a
failing case. The plan was then fixed as listed, and no requirement was eased. Rows R1 to R10 are the findings of
that review. Rows S1 to S3 are cases found in a second reading of the plan. Rows H1 to H5 are faults found in a hand-off
reading of the repository at 99a699d, by the standard of a chip team accepting the block, and H6 one that the
timing view check found. Rows K1 to K7 are the findings of a review of the changed scan and macro clock structure
of release 1.1 (the Clocking and Scan sections of the specification), made against the requirements alone, and K8
to K11 those of a review of the same kind of the FIFO write gate's move (section Clocking). Bench runs are named by their
``+test=`` plusarg. The last column gives each case's result: bench runs as run by ``signoff run --only bench`` on
the RTL and bench of b25d4ad (all twelve runs pass), layout checks on the sign-off run of the clean ``make signoff`` of 94c25a8 (the design of
e959d7c), whose verdict was FAIL on the transition limit and the record, and whose other checks all passed.

.. list-table::
   :header-rows: 1
   :widths: 5 15 24 7 21 16 12

   * - 
     - Finding
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
     - Result
   * - R1
     - Small TLPs need more than one beat per cycle at full link rate.
     - Back-to-back 64-byte writes with a 3DW header arrive every 2.67 ns and take three beats each, which is
       1.125 beats per ns against 1.0.
     - serious
     - None in the block. One TLP per beat is the requirements' tap format, and the block takes each beat the
       tap delivers. The specification states the limit for the tap's designers (section Throughput).
     - ``workload`` with single-beat writes back to back on both taps, no beat lost, and the throughput figure
       (also in ``review``)
     - ``workload`` passes, 32.0 GB/s
   * - R2
     - One stale bit per entry covers only one of its two state rows.
     - Entry 0 watches a whole block whose rows hold all ones from before the arm. A write to the low half
       clears the single stale bit, a later one-byte write to the high half reads the old ones, and the entry
       fires although most of its bytes were not written after the arm.
     - serious
     - One stale bit per entry and half, cleared by that half's write-back, with forwarded data taking
       precedence.
     - ``review``, re-arm over all-ones rows and write the halves in turn, no trigger until every masked byte
       has been written again, and ``entries``, the same for every entry and half of both lanes
     - ``review`` and ``entries`` pass
   * - R3
     - The lane clock wakes one cycle too late for a lone beat.
     - On an idle lane an 8-byte write is read from the register file in cycle c. In cycle c + 1 the FIFO is
       empty and no stage holds the beat. The gate then closes and stage 1 does not clock.
     - serious
     - The lane-gate enable includes a register-file read in flight, and the stage-0 register sits behind the
       lane gate.
     - ``review``, single-beat writes on an idle lane, each triggering at the stated latency
     - ``review`` passes
   * - R4
     - Gate-enable flops clocked early from the trunk break the 80 ps skew limit.
     - An enable flop clocked at the gate's 150 ps sits beside lane flops at 300 to 350 ps, a skew of 150 to
       200 ps on real paths in both directions.
     - serious
     - The enable flops are ordinary sinks on balanced leaves. The enable path keeps about 730 ps to its gate
       and closes without an exception.
     - Sign-off's clock skew check and ``make check_clock_targets`` (insertion delay and spread at every
       register, enable flops included)
     - sign-off clock skew 50.2 ps; core_clk latest sink 291.9 ps with 57.3 ps of spread at SS
   * - R5
     - A synchronous reset does not reach flops behind a closed gate.
     - With lane A armed on an idle link, ``core_rst_n`` is pulsed. No gate enable is true, the entries stay
       enabled and the lane stays armed, and the next ring write to the lane is refused.
     - serious
     - Every gate enable, the tap-valid gates included, is forced on while its domain's synchronized reset is
       asserted, and the synchronizer holds that copy asserted for at least two edges, however short the pulse.
     - ``review``, core reset with both lanes armed and idle and lane accesses in the first cycle after
       release, and ``resets``
     - ``review`` and ``resets`` pass
   * - R6
     - Resets that act in other domains were synchronized only in the domain of their pin.
     - The core reset releases asynchronously to ``rxa_clk`` while a start beat is captured. The write pointer
       sees the release and the write enable does not. Slot 0 is then read with stale data and the real start
       is lost.
     - serious
     - A reset synchronizer in each domain a reset acts on (rx resets into the core, the core reset into both
       rx domains and the ring), declared as reset crossings in mode ``func`` with separate entries in
       mode ``shift``.
     - ``resets``, each reset alone in mid-traffic with an access in the first cycle after release. The
       sign-off crossings check covers the synchronizers.
     - ``resets`` passes; sign-off crossings check passes
   * - R7
     - Arming a lane with beats in flight lets old state through.
     - A beat that read an entry's row just before the arm writes back its old bits after the arm has set the
       stale bit and loaded the half-complete flop, and the entry fires on bytes not written since the arm.
     - serious
     - The armed flag is sampled as a beat enters stage 1 and travels with it. A beat without it neither writes
       back nor forwards.
     - ``review``, arm while writes to an entry's block are in the pipeline, no trigger from bytes written
       before the arm
     - ``review`` passes
   * - R8
     - A ring request that straddles a short core reset is performed after an error response.
     - The ring node raises a write request, the core is reset for 3 ns and comes back with the synchronized
       request still high, and the bridge performs the write while the node answers with an error.
     - serious
     - After its reset the bridge takes a request only once it has seen the request low.
     - ``review``, a ring write across a core reset shorter than one ring cycle, error response, register
       unchanged, next write performed
     - ``review`` passes
   * - R9
     - The stage budget was optimistic.
     - 1,000 ps less 30 ps uncertainty, 80 ps skew and the 5% derate leaves about 820 ps, not 900, and about
       730 ps on an enable path from a leaf to a trunk gate.
     - minor
     - The budgets use these figures (specification, section Clocking).
     - Placed timing at SS with ideal clocks (run record First full-size placement) and sign-off's setup check
       on the final database
     - setup +74.5 ps at SS; +207.1 ps placed with ideal clocks (+152.3 ps on c75aaec)
   * - R10
     - The FIFO register files cannot face the logic to the south.
     - Their pins are on the left edge on M4, and a 90-degree turn would make them run the wrong way.
     - minor
     - They sit in the north row as two face-to-face pairs per lane with a pin channel in each pair.
     - Floorplan check, which holds the pairs' orientations (run record First full-size placement)
     - floorplan check passes, in CI and on the placed database of the clean run
   * - S1
     - A reset asserted asynchronously reaches synchronous logic in domains that keep running.
     - One flop of a one-hot state machine sees the assertion and another misses it, and the ring hangs.
     - serious
     - Each reset synchronizer's output passes through two plain flops in the receiving domain, so both edges
       are synchronous.
     - ``resets`` (each reset alone in mid-traffic) and ``ring`` (requests during a core reset are answered
       with status 0x02 and the ring carries the next request), and the sign-off crossings check
     - ``resets`` and ``ring`` pass; sign-off crossings check passes
   * - S2
     - A ring response that reaches the next instance with hop count 0 would be performed as a request.
     - The first instance answers a read, and its response passes the second instance with hop count 0 and is
       taken there as a request to that instance's registers.
     - serious
     - Responses carry separate operation codes (bit 3 set), and each node forwards a response unchanged.
     - ``ring``, a response with hop count 0 arriving at ``ring_in`` is forwarded unchanged and nothing is
       written
     - ``ring`` passes
   * - S3
     - Arming an armed lane keeps old forwarded match bits.
     - The second arm sets the stale bits while armed write-backs are in flight. Their forwarded bits take
       precedence over the stale bits, and an entry fires on bytes written before the second arm.
     - serious
     - Arming an armed lane is refused with status 0x01, and the lane must be disarmed first. Re-arming the
       sequencer alone leaves lane match state unchanged.
     - ``collisions``, arming an armed lane is refused and its match state is kept
     - ``collisions`` passes
   * - H1
     - The flow does not fix the outline.
     - The core was sized from a utilization and an aspect ratio, so each synthesis moved the die, the LEF outline
       and every pin. It moved after the freeze, from 411.73 x 105.93 um to 411.572 x 105.893 um.
     - serious
     - The die and core are set to the frozen outline in the flow's configuration. The pin map holds the frozen
       die, core and every pin box, and the floorplan check compares the built design with it.
     - ``make check_floorplan`` and ``make check_floorplan_outline_fault`` (a die one site wider and core_clk one
       track east), both in CI
     - passes in CI on a fresh clone of bc73b5a, which also rejects the bad database
   * - H2
     - ``scan_en`` is timed in neither mode.
     - Mode ``func`` holds it at 0 and mode ``shift`` at 1, so its net to every scan enable and clock gate test
       enable has no checked arrival, while the integration notes give it a 5.0 ns shift budget.
     - serious
     - Mode ``shift`` leaves ``scan_en`` free with its budget from core_clk's mean arrival. ``test_mode`` stays
       held, because it is static for the whole test.
     - Sign-off's setup and hold checks in mode ``shift``
     - ``signoff run --only timing`` with the shift constraints of bc73b5a on the clean run's database: all 42
       slack items pass, ``scan_en`` worst setup +4,112 ps at SS (tap A's clock gate), worst hold +41.8 ps at FF
   * - H3
     - The documents give ``SCAN_CHAINS`` as 24 and the stitched design has 25 chains.
     - An integrator sizing the tester's scan channels from the notes misses one chain.
     - minor
     - Both documents corrected, with a table of the chains (clock, length, ports) in the integration notes.
     - ``make check_scan_chains`` (documents, RTL parameter and chain table against the chains traced in the
       database) and ``make check_scan_chains_fault`` (an interface description stating 24)
     - passes on the clean run's final database (25 chains); the bad input is rejected
   * - H4
     - The README quoted figures that no committed record held.
     - Hold at TT and SS, the sign-off skew and the clock transition "at every corner", where sign-off checks
       clock slew at TT only.
     - minor
     - The README quotes only ``runs/signoff.csv`` and committed excerpts of the sign-off reports, and names the
       corner of each check.
     - Run record Clean sign-off runs and its excerpts
     - the README's table comes from the clean run's excerpts
   * - H5
     - The flow's final SDC cannot serve as the hand-off SDC.
     - It is the flow's variant of the functional constraints (scan delays of 0, no case analysis), and a timing
       view written under functional case analysis has no arcs for the scan ports.
     - serious
     - ``make handoff`` writes an SDC for each mode from the sign-off constraints, and a shift-mode model besides
       the functional ones.
     - ``make handoff`` and its read-back (``handoff_check``), with its bad inputs (``handoff_fault``)
     - ``make handoff_views handoff_check`` on the clean run's final database: every view read back.
       The Liberty views still differ from flat timing, and ``check_views_timing`` fails.
   * - H6
     - The timing views were written without wire parasitics.
     - The views session extracted the routed database but read the result into no timing corner, so every
       model held cell delays only. The slow model's clock-to-output of ``trig_valid`` was 281 ps, where the flat
       timing of the same path reads 419 ps, and the models' port slacks differed from flat timing by up to 262 ps.
     - serious
     - The views session writes its extraction and reads it back after the constraints, and stops when a driver
       with loads has no parasitics.
     - ``make check_views_timing`` (two model instances against the flat timing, port by port) and, in
       ``make handoff_fault``, a model session on a SPEF without the ``trig_valid`` net
     - found by ``check_views_timing`` on the clean run of 94c25a8 (3,001 port checks outside 8 ps); with the fix,
       the same database's models pass it (4,408 port checks, 44 within their listed bounds)
   * - K1
     - Moving macro clocks earlier has no skew bound.
     - Macro pins count in core_clk's 80 ps skew limit. With 57.3 ps of spread at SS, a pin moved 40 ps earlier at FF
       moves about 56 ps at SS and can fall below the latest sink less 80 ps.
     - serious
     - A level is taken only if the pin arrives no more than 10 ps before the domain's earliest register at SS and
       at FF on the placement estimate.
     - The tree stage's log (FLW-1116, FLW-1112), ``make route_judgment`` and ``make clock_regions`` on the
       extracted routed design
     - met on the release run of a85b2b8: core_clk skew 78.7, 72.7 and 71.1 ps at SS, TT and FF with the macro pins (``make clock_regions``), within 80 ps by 1.3 ps at SS
   * - K2
     - Setup into a macro whose clock moves earlier is not checked.
     - An earlier capture clock costs each macro input about 1.4 times the FF shift at SS, on paths such as the
       hit encode into the read addresses and the request fields into the far pattern store.
     - serious
     - A level is taken only if the macro's inputs keep 40 ps of setup on the estimate.
     - The tree stage's log and sign-off setup at SS in both modes
     - met on the release run of a85b2b8: setup +88.7 ps at SS in mode func and +711.4 ps in mode shift at sign-off
   * - K3
     - Taps on high clock nets slow the other sinks.
     - Tapping macros at a lane gate adds long stubs to an ICGx2 whose only load was the lane driver, and every flop
       of the lane arrives later.
     - serious
     - The climb stops below the lane drivers and gates (column nets at most), and the arrival of each level is
       measured with the stubs in place.
     - Region latencies in ``make route_judgment`` against release 1.0's
     - met on the release run of a85b2b8: latest core_clk sink 293.4 ps at SS (limit 350 ps; 1.0: 291.9 ps), lane B's spread 78.7 ps against lane A's 59.6 ps
   * - K4
     - A restitched chain can end on a synchronizer's first stage, and CI does not see the restitch.
     - The walk is cut at fixed lengths, so the ring_clk chain's end falls on whatever flop the walk reaches last.
     - serious
     - The restitch moves a ``sync_first`` flop off a chain's end, as the first stitch does. CI stops at global
       placement, before the restitch.
     - ``make check_scan_chains`` and ``make check_scan_shift`` on the final database, sign-off's crossings check
     - met on the release run of a85b2b8: ``make check_scan_chains`` and ``make check_scan_shift`` pass on the final database (25 chains, longest 439), sign-off's crossings check passes
   * - K5
     - The crossing rule between leaves leaves out hold time and uncertainty.
     - At FF a QN to SI link with 25 ps clock to output, 12 ps hold and 8 ps uncertainty fails at 20 ps of leaf
       difference.
     - minor
     - The flow's constraints leave ``scan_en`` free, so every shift path gets hold repair, and the specification
       says so.
     - Sign-off hold at FF in mode shift
     - met on the release run of a85b2b8: hold +8.1 ps at FF in mode shift at sign-off
   * - K6
     - The walk ignores the scan ports' places.
     - A chain whose ports are on the west edge can start in lane B, about 400 um away.
     - minor
     - Left as it is; the first scan net is repaired for length and slew, and the specification says so.
     - Sign-off slew and capacitance
     - open; sign-off's slew and capacitance checks pass on the release run of a85b2b8
   * - K7
     - Hold from the FIFO read data rests on a typical-only view.
     - A read clock moved earlier by D leaves about 196 - D ps of hold on ``rdata_out`` into the stage-0 register,
       where 196 ps is the view's 218 ps after the 10% derate.
     - minor
     - The climb is limited to the column nets (about 25 ps at FF), and the figure is an estimate.
     - Sign-off hold at FF
     - open; sign-off hold at FF +8.1 ps on the release run of a85b2b8, an estimate on the typical-only view
   * - K8
     - The rule that keeps the FIFO write gate's move compares worst slacks, not repair work.
     - Lane B's write inputs gain 46.6 ps of worst hold and its write-side registers lose 27.0 ps, but the counts
       differ (284 write inputs with a hold check per lane, about 160 registers), so a worst-slack rule can keep
       a move that adds repair or refuse one that saves it.
     - minor
     - The move is kept only where the delay that hold repair would add at FF, summed over the write inputs and
       the registers' inputs, falls (FLW-1130 gives both sums).
     - The tree stage's log (FLW-1130, RSZ-0032) and ``make route_judgment``
     - met on the release run of a85b2b8: both moves kept (FLW-1130), 1,169 FIFO hold buffers in the final database against 2,004 in 1.0
   * - K9
     - The move is judged on a database that already has hold buffers.
     - Applied after hold repair, the write inputs would keep 21 to 25 ps of buffers that no longer serve.
     - minor
     - The move runs before the tree stage's hold repair, on the bare tree, and the specification gives the order
       of the tree stage's steps.
     - The tree stage's log (FLW-1130 before RSZ-0046)
     - met on the release run of a85b2b8: FLW-1130 comes before RSZ-0046 in the tree stage's log
   * - K10
     - The plan still said that the rx branches are balanced.
     - After the move the write-side registers come 16 to 27 ps later than the balance put them.
     - minor
     - The specification says that the balance leaves the FIFO write gate to the move, and that the move leaves
       the write-side registers later than the tap registers.
     - ``make route_judgment`` (rx regions)
     - closed: text changed
   * - K11
     - The lanes are not mirrored on the rx side, and the gate's site is left to the legalizer.
     - The two lanes' write-side registers lose 16.1 and 27.0 ps; a placement change could flip the decision of one
       lane. The centre of the four clock buffers can lie on macro area.
     - minor
     - Both lanes' decisions and sums are logged in every run (FLW-1130), and the stage's detailed placement
       legalizes the gate; the clock buffers stand in a row above the register files, so their centre does too.
     - The tree stage's log and ``check_placement``
     - met on the release run of a85b2b8: both lanes' decisions logged (FLW-1130) and ``check_placement`` clean in the tree stage
