=========================
Vostok-PSEQ Design Review
=========================

Every finding below was shown by a concrete failing case, and the design now carries the fix.
R1 to R12 come from the review of the architecture before design work, S1 to S5 from the review
of later changes to it. F1 to F3 are faults of the parallel sequencer's first fetch that the
specification had listed as weaknesses, and F4 to F7 come from a review of the fetch that
replaced it, by a reviewer who had no part in that change. F1 to F7 were found after the RTL
freeze and are covered by tests that fail on the design before the fix. E1 to E5 come from the
review of release 1.1's stop on fail, by a reviewer who had no part in it, who read the
requirements, the specification and the patch and probed the patched RTL in simulation. The
review found no fault in the RTL. G1 to G4 come from the review of release 2.0's clock gating,
by a reviewer who had no part in it, who read the requirements, the specification and the RTL
change, ran release 1.1's and release 2.0's RTL side by side in the testbench, comparing 418
registers and every pin in every cycle of all twelve runs, and counted the gates' edges in a
unit testbench. P1 to P5 are cases that a review of release 2.1's plan for spare cells and the
REVISION register found before design work. V1 to V10 come from the review of release 2.1's spare
cells and REVISION register, by a reviewer who had no part in them, who read the requirements,
the specification and the RTL change, and checked the synthesized netlist and two trial layouts.
Q1 to Q5 are cases that the plan of release 2.2's hold fail, a change of metal and vias alone,
had to answer before layout work. H1 to H3 come from the review of that change by a reviewer who
had no part in it, who read the requirements, the specification, the interface and the change
list, worked the patched RTL by hand against the change, and read the base and changed layouts.
Testbench runs are named as in the testbench, sign-off groups as in the sign-off command.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. A device scan clock on a parallel pin cannot pulse once per vector
     - Each pin followed one phase flop chosen per run, so ``par_drive[0]`` could change only
       once per vector. The fastest device clock was 25 MHz against 50 Mbit/s on the channels,
       and every other scan bit was lost.
     - high
     - Start and mid flops per pin with an XOR combiner and four formats (NRZ_START, NRZ_MID,
       RZ, RO). Cross-phase paths are false, with the reason and an assertion that the timing
       sets are static while running.
     - testbench ``formats``, sign-off ``slack``
   * - R2. Leading pad bits leave a shorter chain's response uncompared
     - With chains of 1,000 and 500 bits, the shorter chain unloads its response in vectors 1
       to 500 while its drive data comes in vectors 501 to 1,000. Expect bits aligned with the
       drive data fell on pad vectors, so none of its response was compared.
     - high
     - Entry *i* holds drive for position *i* and expect for position *i* of the previous
       response. A compare pointer reads entry *v*, a drive pointer entry *v* - *P*, each with
       its own prefetch queue, and credit is returned behind the drive pointer.
     - testbench ``chains``
   * - R3. SPI reads had one turnaround bit
     - At 25 MHz the crossing to ``clk``, the register read and the acknowledge back into
       ``spi_sclk`` take up to 52 ns and two more SPI edges, so the data was loaded two or three
       bits after the master began to sample it.
     - high
     - A dummy byte between address and data in read frames, and ``spi_miso`` loaded only after
       the synchronized acknowledge.
     - testbench ``spi``, sign-off ``crossings``
   * - R4. The SPI domain's reset cannot be released without ``spi_sclk``
     - A reset synchronizer on ``spi_sclk`` needs two edges that only the first frame supplies,
       so the first two bits of the first frame after a chip reset were lost and the frame
       misaligned.
     - high
     - The SPI frame logic is reset while ``spi_cs_n`` is high and released when it falls. The
       core side refuses requests while in reset, and a read then returns all ones.
     - testbench ``spi``
   * - R5. A load-port reset in mid-traffic re-grants full buffers
     - Channel 0 holds 600 unread words. The reset clears the credits, the initialization frame
       grants 128 blocks, and after 424 words the FPGA overwrites unread data with no underrun.
       A cut burst's next data beat was also taken as a header.
     - high
     - The load-port reset also flushes every channel's pointers, queues and stream state and is
       accepted only while the sequencer is stopped. A header is taken only after an idle cycle.
     - testbench ``load_reset``, ``resets_min``
   * - R6. The vector phase after reset is random against the board's 50 MHz
     - An asynchronous release through a ``clk`` synchronizer lands on edge *k* or *k* + 1, so in
       about half of all resets every drive pin moves 10 ns late and every strobe samples the
       wrong half of the vector. Timing analysis cannot see this.
     - high
     - ``rst_n`` is a synchronous input timed at the pin, the board releases it before a vector
       start, and vectors start on even edges from edge 4.
     - testbench ``reset_phase``, sign-off ``slack``
   * - R7. A 10 ns bound on Gray pointers lets the reader see a pointer ahead of its data
     - With ``ld_clk`` 3% fast (9.7 ns), bit 0 of the write pointer arriving after 9.95 ns and
       bit 1 after 0.1 ns let a ``clk`` edge sample Gray 3 while only entries 0 and 1 were
       written.
     - medium
     - Gray-coded pointer paths bounded at 5 ns, every other crossing at 10 ns.
     - sign-off ``exceptions``, ``crossings``
   * - R8. Compare pin to ``pass_fail`` takes 5.5 core cycles
     - An input arriving 2 ns after edge T was strobed at T+20, compared at T+30, merged at
       T+40, loaded into the pad flop at T+50 and at the pin by T+57.4, 5.5 cycles from pin to
       pin against a target of 5.
     - medium
     - Compare and nine-way merge in one registered stage near the spine, 4.5 cycles worst
       case.
     - testbench ``workload`` (latency assertion), sign-off ``slack``
   * - R9. 10 pF exceeds the drive pads' Liberty capacitance limit
     - ``sg13g2_IOPadOut30mA`` allows 2.63 pF at the slow corner, so the 10 pF board load fails
       the electrical check on all 16 drive pins, and no stronger pad exists.
     - medium
     - The pads' outside pins are listed as macro pins with the reason (10 pF is inside the
       2 to 30 pF delay tables), with matching constraints.
     - sign-off ``electrical``
   * - R10. Current density was judged at the workload's power instead of 1.25 times
     - A TopMetal1 strap at 62% of its limit at workload power passes a 70% check but carries
       77.5% at 1.25 times.
     - medium
     - The current-density check scales the per-segment currents by 1.25 before comparing with
       70% of the LEF limit.
     - current-density check, also seen to fail on a deliberately narrowed strap
   * - R11. Floorplan coordinates and utilization did not close
     - With 784.48 um macros the columns overran the spine and the core edge, the top row
       overlapped the north band by 5.8 um, and 52% could mean the core with or without the
       keep-out.
     - low
     - Coordinates restated with the exact macro sizes for a 2,520 um core, utilization defined
       over the core less the keep-out without fill, and the outline at freeze taken as the
       larger of area over 0.52 and the floorplan's minimum.
     - floorplan check
   * - R12. Keeping fill out of the keep-out fails the density rules
     - Four 200 x 200 um density windows lie inside the 350 x 350 um keep-out, and unfilled they
       read 0% on four layers.
     - low
     - The keep-out blocks cells, macros and signal routing only, and fill covers it.
     - sign-off ``drc`` with density
   * - S1. A pad count larger than the ring deadlocks
     - A channel with a 30,000-bit chain and a pad count of 22,000 must compare entries 22,000
       ahead of the one it drives, but blocks are freed only behind the drive pointer. Once the
       ring is full the FPGA has no credit, the compare pointer waits for a word that is never
       written, and the stream stalls for good.
     - high
     - Pad count limited to 20,000. START is refused with DESC_ERROR above it, and longer pads
       are sent as ordinary entries with mask 1.
     - testbench ``descriptor``
   * - S2. Old bursts are accepted after a load-port reset
     - The FPGA, which learns of the reset only from the initialization frame, keeps sending
       bursts of the old stream on credits it still holds. They land at the new write pointer 0
       and are played as the first words of the next stream.
     - high
     - Beats are ignored during the reset, the initialization frame and 32 cycles after it. The
       FPGA stops at the initialization frame and resumes no earlier than 32 cycles after its
       end.
     - testbench ``load_reset``
   * - S3. ``ld_credit`` cannot meet its output delay
     - The 4.5 ns output delay leaves 5.5 ns of the 10 ns cycle for the clock pad, the tree, the
       flop and the output pad into 5 pF, which the slow corner does not meet.
     - high
     - Each credit bit is held for 3 ``ld_clk`` cycles and sampled two cycles after its launch,
       with a multicycle setup of 2 that the testbench backs by asserting that ``ld_credit``
       changes only at bit boundaries.
     - testbench ``workload`` (``ld_credit`` hold assertion), sign-off ``slack``
   * - S4. The repeat count is undefined
     - A repeat count could mean one pattern's entries replayed *R* times or *R* patterns with
       new entries. The two readings differ in the entries consumed and the credits returned, so
       the RTL and the FPGA's software could disagree and the stream would slip.
     - medium
     - The repeat count is the number of consecutive patterns, each with new entries, the next
       starting *L* entries after the last.
     - testbench ``descriptor``, ``chains``
   * - S5. BIST destroys loaded patterns without notice
     - BIST writes its backgrounds into every ring buffer and the vector SRAM, while the
       channels' pointers and the FPGA's credits survive it. After BIST the channels play March
       data as patterns, with no underrun and no error.
     - high
     - BIST holds the load-port reset for its whole run, so the pointers are flushed and the
       initialization frame at its end tells the FPGA to load again.
     - testbench ``bist``
   * - F1. A taken LOOP whose target is a taken LOOP loses a vector
     - A program word took three core cycles from its read to the word queue against two for a
       vector, and the fetch requested a LOOP's target only when the LOOP arrived. A chain of
       three taken LOOPs lost one vector, and two LOOPs that target each other lost one vector
       in every two until STOP.
     - high
     - The targets of up to eight LOOP words are noted at program load and their words read
       after START into a loop table, so a taken LOOP's target enters the queue the cycle after
       the LOOP. The specification's section Program fetch derives the margin.
     - testbench ``descriptor`` (chain of three, pair, LOOP to itself), ``programs``
   * - F2. A LOOP right after a one-vector SHIFT loses a vector
     - The LOOP waited for the channels' pattern flags to settle after the SHIFT had started its
       patterns, which left too little time to read the target word.
     - high
     - The LOOP is decided when its word arrives, from the largest enabled repeat count less the
       SHIFT words fetched before it, which equals the channels' flags once they settle.
     - testbench ``descriptor`` (LOOP after one-vector SHIFTs, taken and not taken),
       ``programs``
   * - F3. A SHIFT after a SHIFT plays an extra vector
     - ``stream_first`` was decided at the start edge, before the end of chain was known, so the
       second SHIFT word played one vector at pad value with compare masked before its patterns
       started.
     - high
     - The channels' ``in_pattern`` flags in cycle B give the end of chain one cycle early, and
       the vector loaded at the capture point carries ``stream_first`` when the next word is a
       SHIFT. The ``eoc`` path to the drive register is unchanged.
     - testbench ``descriptor`` (equal and unequal chains, one-vector pattern, three SHIFTs),
       ``programs``
   * - F4. A program word in the START cycle corrupts the loop table
     - A word whose last beat reached the core in the cycle of the START pulse was still written.
       A LOOP word so written raised the table's count after START had read it, so its target
       word was never read and every jump played stale table contents.
     - high
     - Words that reach the core in the START cycle are dropped with LOAD_ERROR, as the
       interface's conflict rules already said of words after START. The interface gives the FPGA
       100 ns between the last program beat and the end of the START frame.
     - by construction (``prog_write`` is gated by START); a scratch sweep of the last beat
       against START found the fault before the fix. The committed bench checks only words that
       arrive after START (``descriptor``), since the pins cannot place a beat in one given cycle
       repeatably.
   * - F5. A partial program reload loses vectors
     - After a program with a LOOP, a shorter program without HALT was loaded and ran into the
       old LOOP word, whose target was not in the new loop table, so the jump lost a vector.
     - medium
     - The interface states that a run may reach only words written since the last PROG_LOAD,
       and the model forgets earlier words at PROG_LOAD, so a test program that breaks the rule
       is a testbench error.
     - model (every run of the testbench)
   * - F6. A ninth LOOP word was not reported
     - The model and the STATUS description had no LOOP limit, so a program of nine LOOP words
       read STATUS 0x480 from the chip against 0x400 from the model.
     - medium
     - The model sets LOAD_ERROR on a ninth LOOP word, and the STATUS table names the case.
     - testbench ``descriptor`` (nine LOOP words)
   * - F7. Timing budgets and status did not name the fetch's new paths
     - The specification's budgets named only the ``eoc`` path, not the ``in_pattern`` flags into
       ``stream_first`` nor the repeat counts into the sequencer, and the README quoted figures of
       the layout before the change.
     - low
     - Both paths are in the specification's timing budgets and sign-off times them. The README
       quotes the rebuilt layout's run.
     - sign-off ``slack``
   * - E1. The patch had no test of its own
     - With only the RTL patch, the testbench never wrote RUN_OPTIONS, the model did not know the
       register, and the SPI test still listed 0x12 as unmapped, which passed only because the
       register reads 0 after reset. A mutant that dropped the stop, the refusal or the read-back
       changed no result.
     - medium
     - The testbench and model patch checks the last slot of every stop-on-fail case, the
       read-back, the refusal while running and the reset value, and it fails on release 1.0's
       RTL.
     - testbench ``fail_log``, ``spi``, ``workload``, ``resets_min`` and ``bist``, sign-off
       ``faults`` (``release_1_0_rtl``) and ``mutants``
   * - E2. ``busy`` was said to fall after the last played vector
     - A fail at vector 62 with slot 64 stalled: the last played vector is 63, but ``busy`` stays
       high through slot 64. A host STOP during a stall does the same in release 1.0.
     - low
     - The Interface now says that ``busy`` falls at the start edge that ends the run's last slot,
       played or stalled.
     - testbench ``fail_log`` (stalls after the failing vector, where the bench checks the slot at
       which ``busy`` falls)
   * - E3. STOP was said to end the run after the current vector
     - A stop pulse in cycle A of slot 10 ends the run after vector 11 (VECTOR_COUNT 12), and one
       in cycle B after vector 12 (13). The stop on fail was defined as a STOP, so the slot rule
       had to be stated.
     - low
     - The Interface's Stop timing gives the last slot from the pulse's cycle, and the stop on
       fail's table gives the pulse's cycle.
     - testbench ``fail_log`` (start and mid strobes, each on a channel and a parallel pin)
   * - E4. A host STOP one cycle earlier was said to end the run earlier
     - A start-strobe fail at vector 10 and a host stop pulse in cycle B of slot 10 both end the
       run after vector 12 (VECTOR_COUNT 13).
     - low
     - The Conflicts table now gives the earlier of the two last slots. The host cannot place its
       write in one given cycle through SPI, so the system testbench cannot.
     - unit test ``make orders`` (a host STOP in the cycle of the stop on fail, and a START at a
       run's last late stop pulse), and testbench ``fail_log`` for a host STOP well before the
       failing vector
   * - E5. Loose wording of the stop on fail
     - The slot *n* was also used as a vector index, the stop's last pulse was said to come when
       RUNNING was already 0, which is not so when the last slot stalls, the count of stalled
       slots in UNDERRUN_COUNT was not given, and "core reset" is no term of the specification.
     - low
     - The Specification numbers slots with stalls included and gives the real reason no pulse
       reaches the next run (the request is cleared while a run ends and while stopped). The
       Interface states the UNDERRUN_COUNT rule and the chip reset.
     - testbench ``fail_log`` (stalls after the failing vector, UNDERRUN_COUNT checked)
   * - G1. Two gated registers missed their reset value in the testbench's simulator
     - The simulator starts every flop at 0, so the synchronized core reset is low from time
       zero and never falls. Release 1.1's ``stage_mask`` and ``mask_bits`` in the parallel
       sequencer took their reset value of ones at the first clock edge in reset. Behind their
       gates, closed in reset, they stayed zero in every run until the first vector was loaded
       (side by side from 7 ns). The compare was blocked meanwhile, so no pin changed.
     - medium
     - The stage and strobe gates have ``~rst_n`` in their enables, as the vector clock gates
       do, and their 40 flip-flops keep their load condition. Without it the gating proof found
       an extra load at the edge that releases the reset, where the latch still holds the reset
       term. No other gated register resets to a value other than zero.
     - testbench (all runs pass), and ``make gating-equiv``, which proves every gated unit equal
       to release 1.1 register by register from reset
   * - G2. The BIST row of the gating table said the load-port reset holds the channels' and
       the load port's enables low
     - ``load_clear`` is high for the whole BIST run and is a term of 56 enables, so those gates
       pass every edge during BIST (100 of 100 edges counted on ``write_ptr`` and
       ``remaining``).
     - low
     - The Specification, section Clock gating, now says so. The BIST power run includes them.
     - sign-off's power check with the BIST run as workload
   * - G3. The repeat sweep gate passes the clock in reset
     - Its enable is ``repeat_index == 0``, and the index resets to 0, so the gate passed 19 of
       19 edges in reset and the register loaded zero, its reset value, at the first edge
       after the release. The specification said every enable was low in reset.
     - low
     - The Specification names this gate and the two of G1 as the exceptions in reset.
     - reading of the RTL; the register's value does not change
   * - G4. The Test section still gave a lock-up latch at every change of clock branch
     - The stitch passes register gates like buffers, so a chain moving between two gated trees
       has no latch, and its shift hold rests on the trees' balance.
     - low
     - The Test section says that a chain passes a register gate as a clock buffer. Shift hold
       is judged by sign-off at both corners.
     - sign-off ``slack`` in ``shift`` (hold +0.077 ns at the fast corner in run gating-2), and
       the scan shift simulation of all 16 chains on the final netlist
   * - P1. Scan swap and stitch could take a spare flip-flop
     - A spare flop fixed in the floorplan, swapped for an unplaced scan flop, then moved and put
       on a chain, is no longer a spare.
     - high
     - Spare flip-flops are scan flip-flops in the RTL, which the swap passes by. The stitch
       counts them apart from the listed scan flops and leaves them off the chains.
     - scan shift simulation of all 16 chains on the final netlist, and the spare-cell report
       (places, masters and ties of every spare)
   * - P2. Tie cells beyond the fanout limit
     - A tie cell with more than 8 tied inputs breaks the kit's Liberty fanout limit.
     - medium
     - Each tie cell of a cluster holds at most 8 inputs, and tie nets are kept from repair.
     - sign-off ``electrical`` with the spare nets left unrepaired, and the spare-cell report's
       tie count
   * - P3. The worked example did not fit the spares near the register unit
     - Release 1.1's stop on fail, done by hand, needs four NOR2 gates, more than one cluster.
     - medium
     - The register unit's budget is two clusters within the distance.
     - the spare-cell report's per-unit counts on the final layout
   * - P4. A new mutant survivor would fail the bar of 26 of 30
     - The new modules and the split registers change the mutants drawn.
     - medium
     - Tests that answer each survivor.
     - sign-off ``mutants`` with the answering tests
   * - P5. The record check would fail against release 2.0's figures
     - The spare cells move the cell count past the record check's 2%.
     - low
     - ``runs/signoff.csv`` renewed by a figure run on release 2.1's layout.
     - the release run's ``record`` check
   * - V1. The SPI test still read 0x13 as an unmapped address
     - ``test=spi`` ended in BENCH FAIL, register 13 read 00000201, expected 00000000.
     - high
     - The testbench takes 0x14 as the unmapped address and checks REVISION.
     - testbench ``spi`` and ``resets_min``
   * - V2. No check kept the spares intact
     - Sign-off's equivalence compares the functional mode only, so a spare flop on a chain or
       a lost tie would pass it.
     - high
     - The spare-cell report checks every spare and revision cell's place, master and ties
       against the floorplan stage, and fails on a bad input.
     - ``make spare-report`` on the final layout, and ``tests/cases/spare_bad``
   * - V3. Budgets and distance were not met
     - On the second trial layout the register unit and the load port had one cluster within
       550 um of wire where their budget was two, and 68 logic cells lay farther than that from
       any cluster. The distance was a straight line, where an ECO wire runs along x and y.
     - medium
     - The distance is wire length (Manhattan), the clusters are 23 smaller ones at places
       found from the trial layouts, and one register cluster sits by the register logic.
     - the spare-cell report on the final layout
   * - V4. The distance left out the slower edge at the receiving gate
     - A 550 um wire behind the weakest spare adds 0.62 ns, not 0.49 ns.
     - medium
     - The derivation is timed, and the distance is 650 um for 0.74 ns of a 0.75 ns budget.
     - ``make spare-distance``
   * - V5. The reason given for the spare flip-flops' gate was wrong
     - Sign-off takes the spare flip-flops' clock pins as tied and leaves them out of its checks,
       gate or no gate.
     - low
     - The specification gives the real reasons, and the gates are now tied off at the clock
       too.
     - sign-off ``constrained`` and ``clocks`` on the final layout
   * - V6. Clock cells and power of the spare gates
     - The tree builder put a drive-16 root behind each spare gate, and the gates on the core
       clock cost 0.5 to 0.7 mW of clock power on the trial layouts.
     - medium
     - The spare gates take no clock and have no tree.
     - sign-off ``power`` on the final layout, with the core power goal
   * - V7. A revision change is not confined to its pair
     - On the second trial layout other nets' Metal2 crossed the unused cell's output of 4 of
       the 16 bits.
     - low
     - None in the layout. The specification says that such a wire moves too, on metal alone.
     - reading of the trial layout's wiring; no change was laid out
   * - V8. The ECO steps for a spare flip-flop were incomplete
     - A spare flop joined to a chain stays unclocked in shift behind a shut gate, and a
       change script must clear the dont_touch marks first.
     - low
     - The specification gives both steps.
     - none: no change was laid out or simulated in this release
   * - V9. The core clock net took a cluster's name
     - dont_touch on the cluster instances kept ``u_core.spare_channel_4.clk`` as the name of
       the core clock net.
     - low
     - dont_touch on the leaf cells only, and the clusters now have no ports.
     - the synthesized netlist (no net named after a cluster)
   * - V10. The gate duty report read a missing spare activity as shut
     - A spare gate with no activity line counted as 0% duty.
     - low
     - The report fails on a missing activity or a spare gate that passes edges.
     - ``make reports`` (gate duty) on the release run
   * - Q1. The hold needs a second state bit
     - With HOLD_FAIL alone, ``fail_any`` or HOLD_FAIL would raise the pin as soon as the option
       is set, before any fail, and nothing would remember a fail once ``fail_any`` falls.
     - high
     - A held-fail bit on the spare flip-flop of ``spare_spi``, set by the failing compare that
       raises the pin and cleared by the start pulse and once HOLD_FAIL is 0.
     - testbench ``fail_log`` run (hold cases) on the patched RTL and the final netlist; sign-off
       ``equiv`` and ``rtl``
   * - Q2. Existing testbench lines must change
     - Existing cases write all ones to 0x12, which now sets HOLD_FAIL and holds the pin, so
       release 2.1's ``pass_fail`` checker fails them; REVISION reads 0x202.
     - medium
     - The testbench patch changes only the revision constant, the RUN_OPTIONS writes and the
       checker's held level, each line listed with its reason in run eco-2.
     - testbench on release 2.1's RTL (the new cases fail) and on the patched RTL
   * - Q3. Clock wiring lies on Metal4 and Metal5
     - The core clock's leaf nets near the clusters mostly run on Metal4 and Metal5. On the trial
       layouts a gate joined to leaf 103 drew Metal5, and a chain link on a net with Metal4 drew
       Metal4 and Metal5, so those masks changed.
     - medium
     - The gates join leaves 97 and 101, which run on Metal1 to Metal3, the chain links use nets
       on those layers, and each changed net keeps to the layers of its old wire.
     - sign-off ``frozen`` (Via4 to TopMetal2 held) and the by-layer GDS comparison
   * - Q4. A release run with a pending row cannot use the release bars
     - ``--release`` fails while any item is pending, so a goal missed three times would stop the
       release run itself.
     - low
     - Such a release runs ``make signoff`` without the release bars and ends in SIGNOFF OPEN on
       that row alone; with nothing pending it runs with them.
     - the release run of release 2.2
   * - Q5. The spare-cell report must know the change
     - Release 2.1's report fails every spare that the change uses (no longer tied) and the two
       moved revision bits.
     - medium
     - The report reads the change list and the revision code it gives, checks the used spares
       and moved bits against it, and names a unit whose free spares fall below its budget.
     - ``make reports`` (spare cells) on the changed layout, and its failing-input cases
   * - H1. The held fail's gate opened at every edge while HOLD_FAIL was 0
     - The plan's enable, ``fail_any`` or the start pulse or HOLD_FAIL at 0, is 1 in every cycle
       with HOLD_FAIL at 0, so the spare flip-flop reloaded 0 at 100 MHz, against the rule that a
       gate passes an edge only where its register can load (about 5 uW).
     - low
     - The enable is ``fail_any`` or the start pulse or held fail, through the free
       ``spare_nand2_1`` as an inverter. The next state is the same in every case.
     - sign-off ``equiv`` and ``rtl``; gate duty report of the change's power run
   * - H2. The ``test_mode`` taps did not follow the stated rule
     - The specification said each tap takes the nearest net with a free load, but the gate of
       ``spare_spi`` joins a ``test_mode`` net 578 um away (slew 0.81 ns at its ``SCE`` on
       sign-off's slow-corner parasitics of run eco-2), where nets 241 um away carry Metal4.
     - low
     - The specification states the rule that was applied: the nearest net on Metal1 to Metal3
       only, within 650 um. ``test_mode`` is static in every mode.
     - sign-off ``electrical`` on the changed layout
   * - H3. The change did not build from a clean checkout
     - The patch of the RTL stood as a draft under another name, so ``make eco-src`` stopped with
       no rule for ``eco/hold_fail/rtl.patch``.
     - low
     - The patch is committed under its name.
     - ``make signoff`` from a clean checkout (run release-22) and CI

Release 3.0
===========

Release 3.0 adds the 125 MHz grade on one die that is signed off at both grades. Before the
layout work the change was reviewed independently of its design against the requirements, the
section Speed grades of *Vostok-PSEQ Specification* with its clock, reset, scan and load port
sections, the timing tables of *Vostok-PSEQ Interface*, the constraints, both sign-off levels'
configurations, the flow's pad-flop and clock tree scripts and the RTL of the clock muxes and the
load port. Each interface was worked at both corners of each grade, with the crossings, the reset
lengths, BIST at 8 ns and the scan paths through the early branches. R1 to R3 are the faults that
the review showed, and S1 to S6 are the cases that the plan of the release answered itself. These
ids belong to this section and are not those of the tables above. The timer's handling of the
vector clocks was checked on a four-cell netlist with the kit's slow and fast libraries, and the
figures of the post-CTS trial of the 125 MHz flow were read. No layout was built for the review.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. The vector pins' delays count from the vector clock gates, not from the ``clk`` pin
     - The delays are set on ``vec_clk`` and ``vec_clk_mid``, and the timer adds the generated
       clock's latency from the ``clk`` pin to the gate output to every delay on it. On the
       trial the drive pins' required time is 16 - 4.0 - 0.3 + 0.50 = 12.20 ns, where the
       interface's 12 ns clock-to-out at the pin gives 11.70 ns. So ``ch_drive[7]`` at 10.44 ns
       reports +1.76 ns against a real +1.26 ns, and a pin at 12.1 ns would meet the constraints
       and miss the tester. On a gate with 0.28 ns of latency at the fast corner, a compare input
       that changes 2.0 ns after the ``clk`` pin is timed as changing at 2.28 ns, a hold credit
       that the board does not give. Both grades are affected, and the 4 ns budget of 125 MHz
       leaves the least room.
     - medium
     - The delays stay on ``vec_clk`` and ``vec_clk_mid``, the frame in which sign-off holds the
       specification's windows (on virtual clocks at the ``clk`` pin its ``sdc`` check read them
       0.52 ns loose on each side). ``constraints/pin_frame.sdc`` adds the same windows against
       the ``clk`` pin's edges, the flow repairs to both, and ``make pin-frame`` checks the pin's
       frame on sign-off's parasitics at both grades.
     - runs grade-2 and signoff-30, ``make pin-frame`` in the own checks
   * - R2. The status flops' scan input is timed at 8 ns in ``func`` and ``bist``
     - The scan flops' Liberty checks ``SCD`` setup whatever ``SCE`` is, so the case analysis of
       ``scan_en`` leaves the chain hop into each status flop as an 8 ns path, which loses the
       whole advance of the early branch. The post-CTS trial with the functional constraints
       gives ``u_fail_log.pass_fail`` at ``SCD`` a required time of 7.79 ns and an arrival of
       8.25 ns (-0.46 ns) at the slow corner. Level ``pseq_chip_125`` fails setup in both modes
       on a path that carries no data outside scan test. At 10 ns the same hop passes by about
       1.5 ns.
     - medium
     - The hop came through a lock-up latch at the entry of the status mux's branch and missed
       by 0.23 ns (route-3). The scan stitch now passes the status mux as a buffer, since in
       scan test it passes the tree's clock, so the flops need no latch. No exception is added.
       The capture flops' scan inputs meet in both modes.
     - runs grade-1 (route-4 on) and signoff-30 (worst scan-input path +0.215 ns at 125 MHz)
   * - R3. The hand-off carries one grade's constraints
     - ``make handoff`` reads each mode's constraints once, at the ``SPEED_GRADE`` of the build
       (125 by default), and writes ``pseq_chip.func.sdc`` with ``clk`` at 8 ns and ``ld_clk``
       at 7.77 ns. The Liberty views are made at the same grade. An integrator at 100 MHz gets no
       100 MHz constraints.
     - low
     - Each mode's constraints are written at both grades, ``pseq_chip.MODE.GRADE.sdc``, and
       read back by the hand-off check. The Liberty and SDF views hold no period and are
       written once a corner.
     - ``make handoff`` (47 of 47 checks)
   * - S1. The status pins must change within 5.1 ns at 125 MHz
     - At 10 ns ``busy`` reaches its pin 10 - 2.6 - 0.3 - 0.466 = 6.63 ns after the ``clk``
       pin's edge, and 8 ns allows 8 - 2.6 - 0.3 = 5.1 ns. The 30 mA pad is slower into 5 pF
       than the 16 mA pad, and a flop at the edge of sign-off's window gives 5.5 ns with no wire.
       Fed from the pad, the trial's flops reached their pins at 5.45 and 5.55 ns, 0.52 and
       0.75 ns of it in delay cells that the tester's 2 ns hold in ``shift`` had put on the pin
       paths, and in ``shift`` the pins still changed 1.76 ns after the edge at the fast corner,
       against 2.05 ns.
     - high
     - The status flops have a clock mux of their own (``u_status_clk_mux``, ``clk`` on both
       inputs). The layout feeds its functional input from the clock pad and its test input from
       the tree, so that ``shift`` keeps the tester's hold without delay cells on the pin paths.
       Both flops are listed under ``[[timing.offset]]``. The pins change 4.95 ns after the
       ``clk`` pin at the slow corner, the flops' clock arrives 0.54 ns after it, and hold at
       the fast corner keeps +1.52 ns against the output minimum of 0 ns.
     - runs grade-1, branches-1 and signoff-30
   * - S2. The ``ld_clk`` capture branch must stay behind the test clock mux
     - Taken at the pad, the 17 capture flops lose their clock in ``shift`` and their chains
       stop. Behind the mux they arrive about 1.0 ns before the mean of the other ``ld_clk``
       flops, outside sign-off's 0.5 ns window.
     - medium
     - The branch is taken from the output of ``u_ld_clk_mux``, which is placed at the
       ``ld_clk`` pad, and the capture flops are listed under ``[[timing.offset]]``. In
       ``shift`` the other load flops then came up to 1.9 ns after the mean, so the mux's test
       input takes ``clk`` from the pad through a chain of its own, and they come 0.61 ns
       before it.
     - runs branches-1, grade-2 and signoff-30 (``shift`` window 1.379 of 1.5 ns), scan shift
       of all 16 chains at both corners
   * - S3. ``ld_clk`` may run 3% faster than it was timed
     - Timed at 8.0 ns, the capture path hides 0.23 ns against a legal 7.77 ns, on the path that
       failed by 1.2 ns in the trial at 8 ns. Release 2.x timed 10 ns against a legal 9.71 ns.
     - medium
     - The constraints time ``ld_clk`` at 9.71 ns and 7.77 ns, and the interface limits the
       forwarded clock to 7.77 to 8.24 ns at 125 MHz. The capture flops meet setup at 7.77 ns by
       +0.37 ns and hold at the fast corner by +0.28 ns on the flow's extraction.
     - runs branches-1 and signoff-30
   * - S4. The late SPI synchronizer case cannot be made in the testbench
     - The testbench's synchronizers take a change at the first edge, and it cannot reach inside
       the design, so a write applied at the seventh ``clk`` edge after ``spi_cs_n`` rises never
       occurs at either period.
     - medium
     - A unit test of the core's SPI side (``pseq_spi``, ``pseq_regs``, ``pseq_fail_log``) with a
       stand-in ``pseq_sync`` that resolves at the first edge or one edge later, per instance. A
       write is applied in the cycle that begins at the third ``clk`` edge after ``spi_cs_n``
       rises, or the fourth when the frame end's synchronizer is late, and a released
       ``pass_fail`` falls at the sixth or seventh edge, as the interface states. Each write,
       and HOLD_FAIL = 1, HOLD_FAIL = 0 and START against a failing compare, run both ways at
       10 ns and 8 ns.
     - ``make spi-late`` (504 cases), ``make spi-late-fails`` (four faulty copies), in CI
   * - S5. The testbench's latency check loosens at 8 ns
     - The earliest compare arrival (18 ns before the strobe) and the ``pass_fail`` limit (50 ns)
       are 100 MHz figures. At 8 ns the limit is 6.25 cycles, and a latency of 3.75 cycles reads
       4.25.
     - low
     - Both constants follow the period, two periods less 2 ns and five periods. The workload
       gives 3.80 cycles at 10 ns and 3.75 at 8 ns.
     - testbench workload run at both periods (runs bench-30, signoff-30)
   * - S6. The HOLD_FAIL = 1 write in a failing cycle was never simulated
     - The interface's Conflicts table gives the outcome of a write of HOLD_FAIL = 1 in the cycle
       of a failing compare, and neither release 2.2 nor the first plan simulated it.
     - low
     - The case joins the testbench beside START and HOLD_FAIL = 0, each applied one, two and
       three cycles after the failing strobe, at both periods. Each fails on a scratch RTL that
       resolves its conflict the other way.
     - testbench ``fail_log`` run at both periods (run bench-30)

The review found no fault in the other cases that it worked. The load port's window is 3.27 ns of
7.77 ns, ``ld_credit`` has 11.04 ns, and the SPI pins keep 22 ns of 40 ns. The ``rst_n`` release
leaves 2 ns to the next edge at 125 MHz, and in the post-CTS trial no recovery path has less than
+0.82 ns. The crossing bound of 8 ns holds against a 7.77 ns ``ld_clk``, because held data is taken
at least two receiving edges after its qualifier, 15.5 ns or more after launch, and the Gray
pointers' 5 ns is below the faster period at both grades. The reset lengths (33.0 ns, 256 ns against
80 ns, 48 ns against 200 ns) and the SRAM read at 8 ns, 7.35 ns of access less the 0.9 ns advance,
match the specification. Apart from R1, every constraint is at least as tight as the 125 MHz limits
and the specification.

Some cases were not checked. The synchronizers' MTBF was not computed, because the kit's Liberty
gives no resolution constant, although every first stage has over 6 ns to resolve. The SRAM
macros' Liberty gives no minimum cycle time, so nothing checks that 8 ns is a legal cycle for
them at the slow corner, and BIST at 8 ns on the layout is the only evidence. No arrival, slack
or shift figure of a routed 125 MHz layout existed at the time of the review.

Release 4.0
===========

Release 4.0 adds the 2K die, a second die from the same RTL with the kit's 2048x64 macro in place
of every 1024x64 one, on its own outline at 100 MHz. Before the layout work the derivative was
reviewed independently of its design against the requirements, the section 2K derivative of
*Vostok-PSEQ Specification* with the sections that it refers to, the section Differences between
the dies of *Vostok-PSEQ Interface*, the constraints, the 2K level's sign-off configuration and
limits, and the 2K die's floorplan and spare-cell settings. The ring and credit arithmetic at
2,048 words, the pad limit, the program space, the read timing at both corners from the kit's
Liberty, BIST, the resets and the fit of the outline and floorplan were worked by hand. The RTL of
the derivative at commit 3abe7cf and release 3.0's testbench and model were read where they show
a case. R1 to R5 are the faults that the review showed. U1 to U4 are the faults that the review of
the plan found, which were fixed in the plan before the work was asked for. These ids belong to
this section and are not those of the tables above. Coordinates are from the core's lower-left
corner.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - R1. The 2K die's spare clusters leave the parallel sequencer and a spine without spares
     - The spare-cell report asks for two clusters within 650 um of the parallel sequencer's
       centre and a spare of each kind within 650 um of every logic cell. With the sequencer
       below the vector SRAM (column 1, tier 0, x 1,491 to 2,275) and its centre near
       (1,883, 215), only ``spare_parallel_0`` is in reach, 150 um away.
       ``spare_parallel_1`` and ``spare_parallel_2`` sit by the south pads of ``par_drive[7:4]``
       and ``par_drive[3:0]``, 953 and 958 um away, and the sequencer is one short wherever its
       centre at that height lies west of x 2,186. In the spine between columns 1 and 2, beside
       the tier 0 macros from y 548 to 1,020, every cluster is over 650 um away (870 um at
       (2,350, 800)), where the load bus to channel 0 and the flags to the sequencer take
       repeaters. The report fails on the first 2K layout, and the spares are fixed at the
       floorplan stage.
     - medium
     - The 2K die's clusters are anchored from its own floorplan: the channels', the fail log's
       and the parallel SRAM's below their pin edges, the other thirteen at points found over the
       trial layouts, with two beside the parallel sequencer and two beside the load port's
       registers east of column 1. No placement of the 23 clusters brought every logic cell of
       this core within 650 um (about 690 um at best), so the 2K die's distance is 750 um, with
       wires beyond 650 um driven from the cluster's ``sg13g2_buf_4`` (0.46 ns). The 23 clusters
       and their mix stay.
     - ``make spare-report`` on the 2K die's first placement and final layout (REVISION 0x0400,
       every spare free)
   * - R2. No fault above word 1,023 can be planted through the chip
     - The chip's only way to fail a macro is the injection self-test, which inverts the expected
       data at address 0, and the testbench's ``bist`` run and the BIST simulations of the final
       netlist plant their faults that way. A collar whose range check stayed at ten bits would
       keep each 2048x64 macro disabled at addresses 1,024 and above. It would still run 20,488
       cycles, fail the injected macro at address 0 and pass every other, so both checks would
       pass while half of every ring and of the program space went untested. The plan's case of
       a fault above word 1,023 has no means in the chip.
     - medium
     - The testbench brings a model of the 2048x64 macro of its own, as it does for the pad
       cells, which holds a stuck bit at a word and macro set by a plusarg. The case plants one
       between words 1,024 and 2,047, expects that macro's pass flag alone at 0, and is seen to
       fail once on a collar with a ten-bit range check. The section BIST of the 2K die says so.
       The RTL needs no change.
     - testbench ``bist`` run at depth 2,048, with a fault above word 1,023
   * - R3. Two of the 2K cases would pass on the faults of U1
     - The full-ring check of the ``load_reset`` run compares CH_STATUS under the care mask
       0x07FF0000, bits [26:16]. With 2,048 words the expected value is 0x08000000, which that
       mask clears, so the check passes when the chip reads 0. The program helpers take a ten-bit
       LOOP target, which the cases cast with ``10'(...)``, and the model jumps to
       ``word[41:32]`` and records ``pc[9:0]``. A LOOP from word 1,599 to word 1,200 is then
       built and modelled as a LOOP to word 176, and an RTL with a ten-bit target passes.
     - medium
     - The model and the helpers take every width from the depth of the design file, the LOOP
       target as the address width from bit 32 and words held as one bit more from bit 16.
       CH_STATUS is compared in bits [27:16] on both dies, which also holds the standard die to 0
       in bit 27. Each new case of the 2K level is seen to fail once on a scratch copy of the RTL
       with the standard die's widths.
     - testbench cases of a LOOP into words 1,024 to 2,047 and a CH_STATUS read with 2,048 words
       held, and the standard die's twelve runs at both periods
   * - R4. A 1,024-word program that wraps does not play the same on the 2K die
     - The table of differences and the section Deeper buffers say that a program of at most
       1,024 words with its unused bits at 0 plays the same on both dies. On the standard die
       the program counter wraps from word 1,023 to 0, as in the ``descriptor`` run's wrap case
       (1,024 words, a LOOP at word 0 to word 1,022, stopped in the second pass). On the 2K die
       the same program runs on into word 1,024, which no load since PROG_LOAD has written and
       which holds BIST data or an older program, and no error shows.
     - medium
     - The interface names the exception. A program that relies on the wrap from word 1,023 is
       loaded on the 2K die as its 1,024 words twice, which plays the same vectors if it holds
       at most four LOOP words.
     - testbench ``descriptor`` run's wrap case at both depths, with the program space taken
       from the design file
   * - R5. The plan's floor of 0.6 ns of advance misses the macro inputs' hold
     - The plan had 0.6 ns meet the macro inputs' hold "of about 1.05 ns at the fast corner".
       The kit's Liberty asks 1.03 ns on ``A_DIN`` at the slow corner (0.107 ns clock slew,
       0.06 ns data slew) and 0.40 ns at the fast corner. A flip-flop launching 0.6 ns after the
       macro's clock with about 0.4 ns of clock-to-output reaches the pin 1.0 ns after it,
       against 1.08 ns with the hold uncertainty. At the fast corner the kit's buffers take 0.44
       to 0.49 of their slow delay, so the same advance shrinks to about 0.27 ns, and with about
       0.17 ns of clock-to-output the data arrive 0.44 ns after the clock, against 0.45 ns.
     - low
     - The specification keeps release 3.0's 0.9 ns, which leaves about 0.2 ns at the slow
       corner and 0.1 ns at the fast corner, and allows less only where the layout shows the
       inputs' hold met without delay cells.
     - sign-off ``slack`` at ``pseq_chip_2k`` (hold in ``func`` and ``bist`` at both corners),
       and the read-timing trial's record of the macro inputs at both corners
   * - U1. A program word and a status field overflowed at 2,048 words
     - The LOOP target was bits [41:32] of the program word, ten bits as were ``slot_target``,
       ``walk_pc`` and the fetch address, so a LOOP at word 1,599 to word 1,200 jumped to word
       176. CH_STATUS words held was [26:16], so a ring filled through all 256 blocks before
       START held 2,048 words and read 0. The plan's test of a program longer than 1,024 words
       passed on a program that ran straight through.
     - high
     - Every register that holds a word address or a word count of a buffer has one more bit on
       the 2K die (section Address widths). The LOOP target is [42:32] and words held [27:16],
       and the interface gives both dies' fields. The RTL at commit 3abe7cf widens every field
       of that table.
     - testbench cases of a LOOP into words 1,024 to 2,047, a CH_STATUS read with 2,048 words
       held and a ring filled through 256 blocks and wrapped (see R3), and sign-off ``equiv``
       at ``pseq_chip_2k``
   * - U2. A two-cycle SRAM read breaks the program fetch and the channel port, and is not needed
     - With one more cycle of fetch latency, a LOOP whose target is again a taken LOOP (word 0 a
       VECTOR, word 1 a LOOP to word 0) brings each pair of words in 5 cycles and plays it in
       4, so about one vector in four underruns. A load-bus write, which has no back-pressure,
       finds no cycle after a read. Scaled from run trial-8ns, the 2048x64 read at 10 ns has
       about +0.50 ns with a 0.9 ns advance, and the plan's floor of about 0.5 ns gave about
       +0.10 ns, under the +0.174 ns goal.
     - medium
     - One-cycle reads with a macro clock advance designed for the 2048x64 macro, at least about
       0.6 ns for setup and more for hold (R5). The two-cycle option is removed.
     - sign-off ``slack`` at ``pseq_chip_2k`` against +0.174 ns, the read-timing trial, and the
       testbench ``programs`` and ``workload`` runs at depth 2,048 (no underrun, 2.0 cycles per
       vector)
   * - U3. REVISION must also be set per die
     - REVISION came from ``pseq_core``'s MAJOR and MINOR parameters and the spare-cell report's
       revision code from the flow settings. Set to 0x0400 in the shared RTL, they change three
       tie connections of the standard die, whose netlist then differs from run release-30's.
       Design files carry defines only.
     - low
     - Depth, ID and REVISION are set per die by the defines of its design file, the RTL's
       defaults are the standard die's, and the spare-cell report takes each die's revision
       code.
     - the release run's SHA-256 of the standard die's synthesized netlist and routed DEF, the
       spare-cell report at 0x0300 and 0x0400, and the testbench ``spi`` run of each level
   * - U4. Three figures of the plan were wrong
     - The die is 21% wider than the standard die (3,931 against 3,241 um), and the core 27%.
       Release 3.0's layout holds 770,309 um\ :sup:`2` of cells (run record30), not 770,817.
       The floor of the advance was wrong, as in U2.
     - low
     - Corrected in the plan and in the section Outline of the 2K die.
     - the run record of the outline derivation, and sign-off's ``die_area_um2`` goal at
       ``pseq_chip_2k``

The review found no fault in the other cases that it worked. At the vector where a pattern first
drives, the compare queue needs word (*e* + *P*) / 21 while the drive pointer still holds the word
of entry *e*, and a write is refused only one lap ahead inside the drive pointer's block, so a pad
of *P* entries cannot stall for good while *P* <= 2,048 x 21 - 168 = 42,840. The limit of 41,504
keeps 63 words of that, as 20,000 does at 1,024 words. A ring filled before START holds 2,048 words
with the drive pointer at word 0, the pending counts of nine bits hold 256 blocks, and an FPGA that
counts 128 blocks keeps at most 1,024 words in a ring, which is why it loads the 2K die with pads of
at most 20,000. BIST takes 2 + 1 + 10 x 2,048 + 1 + 4 = 20,488 cycles. A macro whose BIST address
bit 10 did not arrive would alias word 1,024 + *a* onto word *a*, which up(r0,w1) reads as 1 where
it expects 0, so March C- finds that fault without a planted one. The kit's Liberty gives both
macros the same setup and hold tables and the specification's 9.05 ns, 1.03 ns and 0.40 ns. The 125
MHz layouts of run grade-2 time the parallel read at +0.415 ns at 8 ns, which gives +0.63 ns for the
2048x64 macro at 10 ns with the 0.9 ns advance, above the specification's +0.49 ns. The floorplan
settings give a core of 3,210.24 x 3,213.00 um (6,688 sites, 850 rows) and a die of 3,933 um square,
15,468,489 um\ :sup:`2`, under the ceiling. Three 784.48 um columns, two 150 um spines and a 556.56
um west strip fill the width, and every macro clears the keep-out, the fail-log SRAM by 210 um above
it and column 0 by 206 um east of it. The farthest end-of-chain flags, of channels 3 and 6 in tier
2, run about 2.8 mm to the sequencer below column 1, well inside 10 ns. The reset lengths count
cycles and the load-port reset clears pointers, not memory, so they are unchanged, and BIST ends
with an initialization frame of 256 blocks. At the datasheet's access power of the 2048x64 macro
(129.2 uW/MHz against 94.0), nine macros in BIST draw about 116 mW, and the derivation of section
Power grid over the longer ring gives about 9 mV of drop at 1.25 times, under 21.6 mV.

Some cases were not checked. The 2048x64 macro's Liberty gives no minimum cycle time, so only
BIST on the layout shows that 10 ns is a legal cycle with a 9.05 ns access. Whether the load
port's flops keep sign-off's 1.5 ns window in ``shift``, which release 3.0 met at 1.379 ns,
depends on the load clock's test chain and the core tree on the wider die, and was not
estimated. The unit budgets of the load port and the register unit under the 2K anchors depend
on where placement puts their cells and were not judged. No run record of a 2K layout existed at
the time of the review, and CI's time was not judged.

Release 4.1
===========

Release 4.1 mends six faults of the RTL that both dies share and a wrong comment in the scan
test constraints. Each fault was shown by legal input at the pins against a sentence of
*Vostok-PSEQ Interface* or *Vostok-PSEQ Specification*, after release 4.0. Each is covered by a
case of the testbench that was seen failing on release 4.0's RTL at all three levels and passes
on the mended RTL. B1 to B7 belong to this section.

.. list-table::
   :header-rows: 1
   :widths: 14 34 8 28 16

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - B1. A write is lost when ``spi_sclk`` rises while the core takes it
     - A master at 25 MHz with a free-running ``spi_sclk`` raises ``spi_cs_n`` 16 ns after the
       edge of bit 47. An edge 24 to 36 ns after the rise set the frame's write flag
       (``write_idle``) again before the core took the write three or four ``clk`` edges after
       the rise, so about a third of such writes of DRIVE_FORMAT_PAR were lost.
     - high
     - ``spi_sclk`` passes a latch clock gate enabled while ``spi_cs_n`` is low, so no edge
       reaches the SPI flip-flops between frames. The Interface states that ``spi_sclk`` may run
       while ``spi_cs_n`` is high.
     - testbench ``spi`` run (12 writes on a running ``spi_sclk`` at stepped phases), the unit
       test ``make spi-late`` (every phase from 0 to 40 ns)
   * - B2. A write frame clocked before a chip reset release is lost
     - A PAD_VALUE frame clocked to bit 47, then ``rst_n`` low for 150 ns, then one more bit and
       ``spi_cs_n`` rising 130 ``clk`` edges after the release. The core armed a write only after
       it had seen the write flag idle since its reset, and the flag had fallen at bit 47, before
       the release, so the write was dropped on every such frame.
     - high
     - With the frame gate, every frame whose end the core sees refreshed the flag at its own
       first edge, so the arming went and the core applies every frame that ends with the flag
       low. After power-up ``spi_cs_n`` must be high at least once before the first chip reset
       ends, because the frame logic has no other reset (Interface, section SPI frames).
     - testbench ``resets_min`` run (seven frames across a chip reset), ``make spi-late``
       (frames ending 1 to 200 cycles after the release, and the reverse cases)
   * - B3. A channel at the end of its chain stalls the stream until its next word arrives
     - Channel A (*L* = 21, *R* = 2) ends its chain at the end of word 0, channel B (*L* = 200)
       continues, and A's word 1 comes late or never. A channel out of its pattern with patterns
       remaining held ``ready`` low until its next pattern's first entries were queued, and the
       sequencer waited for every enabled channel's ``ready``: 48 underruns, or a run that never
       ended.
     - high
     - Each channel gives ``ready`` for a vector that continues (always 1 out of its pattern) and
       ``ready_first`` for a vector that starts its next pattern, and the sequencer waits for
       ``ready_first`` only on such a vector (Specification, sections Stream and capture
       insertion and Stall and underrun).
     - testbench ``underrun`` run (both cases, UNDERRUN_COUNT 0)
   * - B4. BIST_CONTROL written while BIST runs is taken
     - BIST_CONTROL = 0x03, BIST_START, then BIST_CONTROL = 0x18 while BIST_RUNNING is 1: the
       register read 0x18 and ACCESS_ERROR stayed 0.
     - low
     - The write is refused with ACCESS_ERROR set.
     - testbench ``bist`` run
   * - B5. CLEAR_STATUS clears UNDERRUN_COUNT
     - A run with stalled slots, then CLEAR_STATUS: UNDERRUN_COUNT read 0.
     - low
     - Only START clears the count.
     - testbench ``underrun`` run
   * - B6. FAIL_LOG_FULL is set by the 512th entry
     - 512 failing vectors: FAIL_LOG_FULL read 1 with no entry dropped.
     - low
     - The flag is set by an entry dropped with 512 held.
     - testbench ``fail_log`` run (512 and 513 failing vectors)
   * - B7. The scan test constraints' comment gives the wrong output window
     - ``constraints/shift.sdc`` said that outputs are valid 12 ns after the clock pin's edge,
       while its 8 ns output delay on the 50 ns clock and the Interface ask them 8 ns before the
       next edge.
     - low
     - The comment gives the window that the constraint holds.
     - reading of the file
