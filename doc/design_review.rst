Design review
=============

The plan was reviewed against the requirements before design work, by working
concrete cases through it. Findings 1 to 9 come from that review. A1 to A3
come from a second review of the changed plan, and their fixes are listed in
the plan, section Changes to the architecture plan. A test marked planned
does not exist yet. C1 to C4 come from a review of the Release 1.2 top
arrangement and clock structure (the floorplan note, Top region and its SRAMs,
and Clock) against the requirements, with a placed and globally routed trial
of it, before the release build. D1 to D3 come from a review of the Release
1.3 changes (the split squarer, the descriptor join's compare and the top's
repair margins) against the requirements, before the release build. E1 to E8
come from a review of the Release 1.4 provisions for metal-only changes (spare
cells, the ``ID`` revision field, the metal-only ECO stage and its sign-off
configurations) against the requirements, with the trial layouts of the
spare cells, before the release build. F1 to F7 come from a review of the
plan of revision 0x02 (Spare cells and metal revisions, Revision 0x02, with
the interface specification's APB registers and Resets) against the
requirements, before its layout was judged, and F8 and F9 from writing the
revision's bench from the specification. G1 to G4 come from a review of the
plan of the derivative of 128 templates (Derivative of 128 templates)
against the requirements. The first synthesis and trial t40, whose
floorplan and placement figures the plan quotes, ran while the plan was
written and reviewed, and the review's fixes change no input of its layout.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - In a U shape, the right arm B (15 pixels on lines 0 to 4) was merged
       into A on line 5 but still closed at that line end, and its pixels
       left in two records.
     - high
     - A merged-away ID leaves the open objects at the merge, is never
       closed, and is freed two line ends later.
     - objects, with U, W and spiral shapes against the model's records
   * - 2
     - After a core reset at pixel 120, a pixel at x = 130 on the next line
       joined ID 17 through a stale label, though 17 was free and held old
       votes. An early ``pix_sol`` or a mid-line disable did the same.
     - high
     - A register counts the labels that the previous line wrote, labels
       beyond it read as background, and a core reset or flush clears it. A
       new ID's votes and descriptor are cleared at allocation.
     - resets, framing, fill (labels beyond a short line), disable
   * - 3
     - A class-table write during a 1 ms core reset held ``apb_ready`` low for
       50,000 ``pclk`` and then completed. A 30 ns core reset inside the
       handshake made the core run an access twice.
     - high
     - A core-in-reset flag in the ``pclk`` domain ends pending and new
       core-side accesses with ``apb_slverr``, and the core's request
       detector waits for the request to fall after reset. ``presetn`` is
       handled the same way on the ``clk`` side.
     - resets, with a reset in each cycle of a core-side write, access
       carried out at most once
   * - 4
     - At 9 or 10 columns two 256x64 SRAMs need 1,569 um in a 1,383 um
       outline, and a fifth compare level puts the merge at edge 6 with no
       reserve.
     - high
     - None needed from 6 to 8 columns. 9 or 10 need stacked SRAM strips and
       the slot-3 compare in its accumulate cycle, and are reviewed again
       first.
     - first synthesis record with the cell count and the chosen ``COLUMNS``
   * - 5
     - With equal scores in partitions 0 and 2 (templates 1 and 22), a
       compare of the whole third beat kept partition 2.
     - medium
     - The third compare uses the score bits only, and remaining ties go to
       the lowest partition.
     - classify, with template ties across and inside partitions
   * - 6
     - After an APB reset the floor was 0. An all-zero pixel scored 0,
       template 0 won, and with any threshold above 0 the pixel became
       foreign and made a record.
     - medium
     - A pixel is dark when S is at or below the floor, and the floor resets
       to 0x1000.
     - dark, black and zero pixels after an APB reset give no record
   * - 7
     - ``rst_n`` timed as recovery into 2,200 flops up to 1.87 mm from the
       port field needed about 2.0 ns inside a one-flop budget of about
       0.7 ns.
     - medium
     - ``rst_n`` is registered at the partition port by a plain flop (see
       A1), so the inside has a full cycle.
     - recovery and removal in the partition's sign-off (+3.317 / +1.747 ns
       at the slow corner), the top's and the flat run (+1.371 / +0.847 ns),
       run records of both sign-offs and of flat timing
   * - 8
     - Counting the top's clock latency of about 2.8 ns from the port,
       ``rec_data`` would miss its 3.65 ns output budget.
     - medium
     - No change to the budgets, which count from the mean clock arrival at
       the registers, with the port registers near that mean. The plan sets
       insertion targets (2.0 ns partition, 3.0 ns top, slow corner), and the
       integration notes give the measured values.
     - clock latency in both levels' sign-off: 1.78 ns inside the
       partition and 2.812 ns at the top, slow corner (run records of both
       sign-offs, integration notes)
   * - 9
     - A result appears about 15 cycles after the next broadcast must start,
       so with one reserved result slot every pixel would wait and the line
       would exceed its 14 cycles of margin.
     - low
     - The result FIFO has 4 slots.
     - workload with ``FIGURE cycles_per_line``, and backpressure
   * - A1
     - A core reset asserted asynchronously during a template write can clear
       the SRAM's enable, address or data flops inside the macro's setup or
       hold window and corrupt a word that the reset must keep.
     - high
     - Both resets are synchronized on both edges in their own domain, and
       the partition's port reset flop is a plain flop, so SRAM-driving flops
       change only just after a clock edge.
     - resets, with templates read back and classification checked after
       the reset sweeps; the reset-assertion timing check into the kept SRAMs
       (step reset-sram of ``make signoff``, final layouts, slow and fast)
   * - A2
     - ``enable`` fell with an object open at x = 40 on line 10. After
       re-enable, a pixel at x = 41 on the next line joined it through the
       stale previous line, and one record covered two objects.
     - high
     - Disabling flushes. The complete pixels are finished, the line ends,
       every open object is closed and reported, and the previous line
       becomes background before the core is idle.
     - disable, with a new object at an overlapping x after re-enable
   * - A3
     - An object on lines 3 to 72 gave first and last line modulo 64 of 3 and
       8, so its record showed 6 lines.
     - medium
     - The record holds the last line modulo 16 and a height saturating at
       255. The labeler takes no pixel of a later line until a line end's
       records are taken.
     - objects, with the tall case (71 lines beside objects of 16, 17 and
       64 lines) and the height case of 259 lines

The closure of the first full pass was reviewed against its sign-off reports.
Its findings are B1 to B7. B8 came from the mutant runs of builds ``r12`` to
``r15``, and B9 and B10 from the release bars run on build ``r16``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - item
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - B1
     - At 8 columns synthesis counted 21,411 partition cells against the
       estimate of about 16,000, and the chip about 100,000 against 77,000.
     - medium
     - ``COLUMNS`` = 6, the count nearest the estimate (16,198 cells), with
       three columns over each SRAM and 96 templates.
     - runs/first_synthesis.rst, section Six columns (build r8)
   * - B2
     - The labeler's above-right lookup, root compare and decision missed
       setup by 0.346 ns on one route and 0.048 ns on another of the same RTL.
     - high
     - The lookup has a registered state of its own, so the decision starts
       from flops.
     - bench, mutants and coverage (runs/labeler_lookup.rst); the top's
       sign-off slack of the Release 1.0 build
   * - B3
     - The far pair's clock branches ran round the lower pair along the die
       margin (2.8 mm, 1 ns of slew at the pins), and the partitions'
       registers were clocked from 2.65 to 2.98 ns.
     - high
     - The margins and channels outside the spine are blocked, Metal1 is
       blocked in the spine past the near pair, and the near pair's branches
       get buffers to match the far pair's.
     - clock arrivals of the Release 1.0 build (integration notes, section
       Clocks)
   * - B4
     - Delay cells from hold repair drove the long scan nets to the far pair,
       up to 482 fF against 300 fF.
     - medium
     - The top repairs hold with buffers only.
     - the top's electrical check and the scan flush of the Release 1.0 build
   * - B5
     - 21 spine nets ran on Metal1 for about 1.4 mm.
     - medium
     - Metal1 is blocked in the spine between the near and the far pin
       fields, so the long nets take Metal3 and Metal5.
     - the spine report of the global-route stage (runs/top_routing.rst)
   * - B6
     - The latency limits of the broadcast (5 cycles) and the merge
       (6 cycles) were not measured by any run.
     - medium
     - A monitor with probes at the SRAM and partition pins measures both on
       every pixel. The merge takes exactly its 6 cycles.
     - runs/latency_checks.rst, in CI and in ``make signoff``
   * - B7
     - The flat run scales one extraction by 1.12 and 0.88 for the corners,
       and its figures had never been compared with the top's sign-off.
     - low
     - The worst paths of both are compared at each corner.
     - runs/flat_timing.rst (Release 1.0 build)
   * - B8
     - The partition's mutant score stayed at 25 of 30 against 85%. One
       survivor was an upper accumulator bit, which no case could set,
       because the top sends normalized samples and scores stay below about
       2^27, while the requirements ask for 30-bit dot products.
     - medium
     - A bench of the partition at its own ports drives full-scale
       references and samples and checks ``rpt_data`` in every cycle; the
       interface specification states that scores are exact for any 12-bit
       samples. At a release only the top's bench counts, which still gives
       25 of 30.
     - runs/mutants.rst (Partition bench), build ``r16``
   * - B9
     - At a release only a design's own bench counts, and for the partition
       that was the top's bench, so ``signoff run --release`` on build
       ``r16`` failed the partition at 25 of 30 mutants. Its own bench alone
       caught only 22 of 30 and 13 of 20, and its gate-level runs were built
       by hand.
     - high
     - The partition bench is the partition's sign-off bench, with workload,
       winners, resets and overlap runs. The interface specification states
       the partition's reset and its minimum length.
     - the partition's sign-off and release runs (bench, gatesim, coverage,
       mutants 26 of 30 and 18 of 20), runs/mutants.rst (The partition's own
       bench at sign-off)
   * - B10
     - Requests could meet a read in its 8 quiet cycles, and the interface
       specification gave no outcome there, nor did any test show that the
       top keeps the partition rules. Mutants 5, 18 and 20 showed only there.
     - medium
     - The specification gives the outcome of each request in those cycles,
       or says that it is undefined and why the top never sends it. A checker
       bound to every partition instance fails a run of the top's testbench
       that breaks a rule. It failed the classify, config and resets runs on
       a copy of the configuration engine with a read's next beat one cycle
       early.
     - the partition's overlap run; the top's probe runs in CI and in
       ``make signoff`` (latency-rtl, latency-final)
   * - C1
     - Release 1.2 proposal: useful skew of two ``sg13g2_buf_2`` on the
       squarer's 23 registers. The clock stage's search also matched the
       flops' reset tie cells and stopped on a missing clock pin; the paths
       that the registers launch into the 30-bit sum had -0.129 to +0.040 ns
       (``square[0]``, ``square[2]`` to ``sum[27]``); and 0.24 ns on them
       would spread the top's registers to about 0.38 ns against the 0.25 ns
       target.
     - high
     - Useful skew on the squarer alone left out: the clock stage of build
       r19a measured the paths that it launches at -0.021 ns. After r19a's
       ECO stage the squarer's top four bits still missed by up to 0.22 ns, so
       the squarer and the sum that it feeds are skewed together (three
       ``sg13g2_buf_2``), which leaves the add into the sum its time. The
       clock spread target then counts these 54 registers too.
     - build r19a (clock and ECO stage logs); the release build's sign-off
       slack and clock-arrivals step
   * - C2
     - Release 1.2 proposal: the class table standing below the mouth
       (y = 362 to 599 um) split the merge and broadcast stages. Ten of the
       17 nets across it were ``bc_data`` bits 3, 5, 6, 7 and 11 and
       ``best_template`` bits 0 to 4, routed round its west side at 1.26 to
       1.77 times their half-perimeter; ``bc_data[3]`` had -0.645 ns at
       global route. Over a standing SRAM the TopMetal1 straps leave gaps of
       2 and 4 um, too narrow for a 1.64 um wire with its spacing.
     - medium
     - The class table stands at the east end just above the descriptors,
       and the strip below the mouth holds the merge and broadcast stages.
     - the release build: net-detours step, sign-off slack
   * - C3
     - Release 1.2 proposal: the class table's clock pin joined
       ``clknet_4_14_0_clk_tap_net_1_regs``, a net between tree levels with
       four leaf buffers, one ``sg13g2_buf_16`` stage early (2.516 ns
       against its part's mean of 2.636 ns at slow). The leaf list was made
       before the stray registers left such nets.
     - low
     - Leaves are listed after the stray registers are moved, and a net that
       drives a tree buffer is never a leaf.
     - the release build: clock-arrivals step
   * - C4
     - Release 1.2 proposal: three comments of the floorplan script described
       an earlier arrangement (labels below the ports facing north, labels
       and pixel buffer never at one height, the clock below the
       descriptors).
     - low
     - Comments rewritten to the script.
     - reading of the floorplan script
   * - D1
     - Release 1.3 proposal: hold repair at the top with a setup margin of
       0.25 ns. In a small OpenROAD case (a register driving a fanout buffer
       that feeds a flop with -0.09 ns of hold and a 16-buffer chain), the
       hold cell went behind the fanout buffer while the chain had +0.32 ns,
       but on the register's own net, ahead of the chain, once the chain had
       +0.47 ns. Setup at the tree stage reads far better than after routing,
       so a descriptor accumulate path at +0.47 ns there could end near
       +0.08 ns, as in build r19.
     - medium
     - The top's hold repair keeps 0.5 ns of setup at every stage. Setup read
       0.8 ns worse at global route than after the tree in trial t22.
     - trial t22 after detailed routing: none of its 1,247 hold cells lies on
       a path under +0.72 ns; builds r21 and r22 (Release 1.3), where no hold
       cell is on the worst setup path (runs/top_closure_paths.rst,
       runs/release_1_3_paths.rst)
   * - D2
     - Release 1.3 proposal: setup repaired to 0.3 ns at global route and in
       the ECO stage, where build r19's reroute lost up to 0.14 ns, which ends
       near +0.16 ns against the 0.2 ns target.
     - medium
     - The top repairs to 0.35 ns at global route and in the ECO stage.
     - trial t22 (ECO repair to +0.350 ns); the sign-off slack and
       release-targets step of builds r21 (+0.349 ns) and r22 (+0.380 ns,
       Release 1.3)
   * - D3
     - Release 1.3 proposal: the floorplan note, the integration notes, the
       README and a comment of the patch stage still described the squarer's
       useful skew, and the plan named the wrong release for it.
     - low
     - Rewritten for the split squarer without skew.
     - reading of the documents and the patch stage
   * - E1
     - Release 1.4 proposal: the top's metal-only ECO streamed and timed the
       top with the released partition, so a change in both levels would
       have left the partition's patch out of the top's GDS and timing.
     - high
     - Each rehearsal changes one level, and the top's keeps the released
       partition. The partition that the top's ECO reads is now one setting
       (``METAL_ECO_PARTITION``, the released one by default) for its views,
       its GDS and its sign-off run. A change in both levels must write the
       partition's views in its patched folder first, which the flow does not
       do yet (README, Open).
     - ``make metal-eco`` (top rehearsal, released partition)
   * - E2
     - Release 1.4 proposal: a register counted as reached by a cluster whose
       flops are on another clock. In the trial, 56 of 2,237 top registers on
       ``clk`` had no ``clk`` spare flop within 250 um (``desc_acc[6]`` at
       366.5 um), because the APB cluster also took the core port's ``clk``
       registers.
     - medium
     - Registers are grouped by unit and clock, the core port is a unit of
       its own, and placement and the check count only clusters of the
       register's clock.
     - spare-cells step of ``make signoff``; the check fails on the trial
       layout (2,278 of 2,334 registers reached)
   * - E3
     - Release 1.4 proposal: a revision patch could not move a bit to its
       other tie cell, whose net was ``dont_touch`` (ODB-0373), and a raised
       field would fail the testbench, the revision check and ``equiv``
       against the old netlist.
     - medium
     - The stage releases and restores ``dont_touch`` on both nets of a
       moved pin, and tie nets are no longer ``dont_touch``. The revision
       check reads the expected value from the RTL. A revision patch also
       carries the RTL's new ``VALUE`` and the testbench's expected ``ID`` as
       patches in ``eco/``, and its netlist is synthesized again for
       ``equiv``.
     - not run: no revision patch exists yet (README, Open)
   * - E4
     - Release 1.4 proposal: the rehearsal is not a step of ``make signoff``
       and runs with ``--only``, so it can never give SIGNOFF PASS.
     - medium
     - None for the rehearsal: it changes no function and is not released,
       and its checks are the frozen base, routing, antennas, DRC, LVS,
       timing, equivalence and the bench. A released metal revision gets a
       whole run of its configuration and a step of ``make signoff``.
     - ``make metal-eco``
   * - E5
     - Release 1.4 proposal: a spare inserted in front of a partition input
       at the top would leave that pin's antenna diode on the old net, and no
       check sees the partition's gate area.
     - medium
     - ``insert_spare`` refuses a partition pin, and the patch must move the
       diode with ``connect_pin`` as well.
     - the stage's own check; the top rehearsal ends on an SRAM pin
   * - E6
     - Release 1.4 proposal: the spares and their ties add 2.4% of cell area
       to the partition and 3.0% to the top, against the record's 2%.
     - low
     - The record is renewed from the release build.
     - ``signoff run --record`` on the release build
   * - E7
     - Release 1.4 proposal: clusters legalized 15.6 um from the vote SRAM's
       pins, because the pin clearance counted only the level's ports.
     - low
     - Sites keep 35 um from every port and macro signal pin, and the check
       allows no spare within 20 um of a port or 15 um of a macro pin.
     - spare-cells step of ``make signoff``
   * - E8
     - Release 1.4 proposal: the six columns were named one by one, so
       another ``COLUMNS`` value would put the extra columns in the unit
       other, or stop the stage.
     - low
     - Column units are taken from the ``g_column[N]`` names.
     - reading of ``flow/spares.tcl``
   * - F1
     - Revision 0x02 layout: ``nor2_1_1`` keeps one input on its tie, cluster
       ``apb_0`` no longer has the planned mix, nine ties drive nothing, a
       spare flop is on chain 5 and ten spares leave the count, so the
       released spare checks fail on it or skip it unsaid.
     - medium
     - The spare-cell measurement takes a revision's RTL and judges count,
       mix, ties and placement on the spares left. It lists the used spares
       and the registers left without a whole cluster in reach, which a
       revision does not fail. The Scan section names the exception, and
       the plan says that ``apb_0`` has no mux, inverter or NOR left.
     - revision-02-spare-cells step of ``make signoff`` at Release 1.6's
       commit
   * - F2
     - ``IRQ_ENABLE`` = 0x7 with ``OVERFLOWS`` = 1 and the core idle: after a
       write of 0x3, ``irq`` stays high, though the specification said it
       falls. After a write of ``CTRL.enable`` = 1 the specification gave no
       bound for the end of bit 2's term.
     - medium
     - The specification states bit 2's term only, its bounds in ``pclk``
       edges after ``CTRL.enable`` is written and after ``rst_n`` falls, and
       that software reads ``IRQ_STATUS`` and clears ``IRQ_ENABLE[2]`` before
       it sets ``CTRL.enable``.
     - idle_irq run of the revision 0x02 bench
   * - F3
     - A core reset alone with ``CTRL.enable`` = 1 and ``IRQ_ENABLE[2]`` = 1:
       the core sees ``enable`` = 0 for two ``clk`` cycles after reset, so
       its idle flag pulses and could raise a false ``irq``.
     - medium
     - The idle flop stays 0 out of a core reset until a pair of flops on
       the same reset as the enable synchronizer shows that ``CTRL.enable``
       has been sampled (``u_enable_known``), so the level does not pulse and
       the crossing carries a level whatever the clocks' phase. The
       specification states this.
     - idle-reset bench (``make idle-reset``, in CI): 40 core resets at each
       of three seeds with ``pclk`` at 20, 15 and 10 ns; idle_irq run of the
       bench
   * - F4
     - The plan's meaning of ``apb_rst_n`` did not say whether it is taken
       before or after the reset's ``test_mode`` bypass, so in scan shift the
       new register could be reset by the synchronizer's shifted data.
     - low
     - ``apb_rst_n`` is the bypass output (``test_mode ? presetn :
       synchronized``), the root of the APB registers' reset tree, and the
       plan says so. Its recovery and removal arcs are timed by sign-off.
     - scan flush of the revised top, sign-off slack (recovery, removal)
   * - F5
     - If ``_09914_`` stayed high in the cycle with ``apb_ready``, bit 2 of
       words 4 and 5 would stay in ``apb_rdata`` one cycle after the read.
     - low
     - ``_09914_`` is a local read while the access is pending, which ends
       when ``apb_ready`` rises, and the plan says so. The patched netlist is
       proved equal to the revision's RTL.
     - equivalence of the revision 0x02 configuration
   * - F6
     - The Resets table said that ``presetn`` clears ``IRQ_ENABLE``, whose
       reset value is 0x3.
     - low
     - The table says that it returns ``IRQ_ENABLE`` to its reset value.
     - reading of the specification
   * - F7
     - ``rst_n`` falls just before a ``pclk`` edge while bit 2 holds ``irq``:
       the core-in-reset flag is set asynchronously, so the edge after it
       cannot be the bound.
     - low
     - The specification gives the bound as the third ``pclk`` edge after
       ``rst_n`` falls, through the flag's synchronizer.
     - idle_irq run of the revision 0x02 bench
   * - F8
     - A ``STATUS`` read that started as ``rst_n`` fell ended 55.5 ns later
       and read 0x1 (``core_reset`` 0), in both revisions, though the
       specification said the flag is set as soon as ``rst_n`` falls.
     - low
     - No change to the design. The flag is set at once, but ``STATUS``
       reads it through a synchronizer, and the Resets section now gives
       ``STATUS.core_reset`` from the second ``pclk`` edge after ``rst_n``
       falls to the fourth after it rises.
     - idle_irq run of the revision 0x02 bench (reads after the first edge)
   * - F9
     - The specification did not say on which ``pclk`` edge of an APB write
       the register takes its value, so the ``irq`` bounds after a write of
       ``CTRL.enable`` had no fixed start.
     - low
     - A write takes effect on the edge that ends its wait state, on which
       ``apb_ready`` rises, and the bounds count from it.
     - idle_irq run of the revision 0x02 bench
   * - G1
     - The derivative's plan had the top compare the report beats on arrival
       with the merge at edge 5 and a cycle in reserve. The RTL registers the
       beats at the mouth, so the merged best is at edge 267, 6 cycles after
       the last accumulate, and a second input register would make it 7.
     - high
     - The plan states the mouth registers, the merge at 6 of 6 cycles and
       no reserve. A miss from the far pair is closed by routing and the one
       rebudget, never by a register. The margin of the report ports in
       their budget is named as the partition side's unused part, not wire
       slack. The released Port budgets section is corrected too.
     - latency runs on the derivative's RTL and final netlist (merge at most
       6 cycles), flat timing and the port table before and after the
       rebudget
   * - G2
     - At 8 columns the out-of-range column beats of the partition bench,
       the ``CONFIG`` value and the cases must follow ``COLUMNS``, and the
       six-column cases never let templates of columns 6 and 7 win.
     - medium
     - The benches take ``COLUMNS`` from the package (unchanged, the
       partition bench draws out-of-range columns from ``COLUMNS`` to 15),
       the specification gives ``CONFIG`` 0x0000_8008 and the template
       range, and the generator writes the derivative's own cases. The plan
       gives the load of 4,096 writes (0.744 ms).
     - the derivative's partition and top benches on RTL and netlists with
       its own cases, mutants and coverage
   * - G3
     - The outline's sizing leaves out the spare clusters, at least 2,540 um2
       in 25 clusters, which could lift the placed utilization above 56%.
     - low
     - None needed: the placement of trial t40 measured 56.1% with the
       spares, within the floorplan check's tolerance, and the plan quotes it.
     - floorplan check of the placed and final partition (utilization)
   * - G4
     - Figures of the derivative's section disagreed with their
       derivations: the scan and tree rows, the density above the SRAM row
       (50%, not 49%), the top region's density (50.6%, not 53.3%), the
       channels (19.68 um on the site grid), the spine past the near pair
       (53 tracks, 38%) and the growth of the far wire (9% of 1,283 um).
     - low
     - Corrected in the plan.
     - floorplan check of both levels (channels, utilization)
   * - H1
     - Lower-power spin: a clock gate hung on a leaf of its part's tree like
       a register puts the gate and the gate's own tree behind the part's
       other registers, 0.24 to 0.51 ns at the slow corner by the
       library's tables, against the 0.25 ns limit on the top's registers.
     - high
     - The synthesis gates are left out of this spin. Trials t45a to t45e
       measured 0.34 ns of lateness for the latest gate, and 0.299 ns of
       spread at best with feed buffers from the taps and per-gate delays.
     - clock stage's arrival check; clock-arrivals step of ``make signoff``
   * - H2
     - The synthesis pass ties or leaves open the gates' test enable, so a
       group whose enable is 0 in shift would hold, and the gates stand
       outside the RTL's clock-gate wrapper.
     - high
     - Left out with H1. The trial connected each test enable to
       ``scan_en`` after the pass, but the wrapper rule stays, so a later
       spin that gates these groups does it in the RTL through
       ``sam_clock_gate``.
     - scan flush of the final netlists; equivalence in sign-off
   * - H3
     - Gated port registers would move away from the registers' mean
       arrival, which the port budgets count from, by about 0.22 ns at the
       slow corner.
     - medium
     - Left out with H1; the spin's port registers keep the released tree.
     - port-budgets step; sign-off port budgets and skew
   * - H4
     - Scan hops from an ungated into a gated register would miss hold at
       the fast corner in shift by about 0.03 to 0.06 ns before repair.
     - low
     - Left out with H1. The flow repairs hold with ``scan_en`` free, so
       shift paths are repaired as before.
     - sign-off hold in ``shift`` at the fast corner
   * - H5
     - The plan's Power section gave the first plan's TopMetal2 straps
       (10 um, a pair every 100 um) beside the grid as built (5 um, a pair
       every 60 um), which the IR figures come from.
     - low
     - The Power section now gives the grid as built.
     - TM2 spacing step; static IR drop in sign-off

Checked and found sound: the band-major schedule back to back, the broadcast
latency (4 of 5 cycles), S in 30 bits, the 64-bit record, the label SRAM ports
never meeting on one address, the spine at 87 of 141 tracks, SRAM capture with
about 1.1 ns left, the 30-bit accumulate, the far pair's data paths, the top
region width, static IR at 1.5% per level with feeds at the die edges, and
scan shift at 25 MHz. In the review of the Release 1.3 changes: the split
square equals the whole one for every 12-bit sample, and the new choice of
first line equals the old one for every line and pair of first lines (SAT
proofs in Yosys); the old and the new pixel input gave the same outputs in
every cycle of a four-state Icarus run with random gaps, framing errors,
enable changes and 139 core resets asserted in each cycle of the squarer's
stages; no state survives a reset, a partial pixel's sum is never used, and
the input's idle condition still covers the products; the broadcast (4 of 5
cycles), the merge (6) and the line (65,536 cycles) do not move; the
partition's settings are unchanged. With ideal wires at the slow corner,
``in_data`` to the products took 3.93 ns (the whole square 5.82 ns), the
products into the sum 3.01 ns (4.69 ns) and the first-line choice 3.86 ns
(5.08 ns).

In the review of the Release 1.4 provisions: a spare flop has its scan
input, scan enable and D tied low and is held in reset, so ``scan_en`` does
nothing to it and the scan flush never meets it; in the four-state reset
simulation its output is 0 and drives nothing; no spare tie drives more than
four pins; the tie repair kept every spare and revision tie; the repair
stages and the buffer-chain removal pass by spares, whose outputs are open;
no spare lies within 40 um of a port; ``ID`` comes from tie cells through the
registered response, so it is right in the first access after ``presetn``
rises; the checksum gate keeps the frozen start and the judged layout one
pair; the GDS writer without time stamps wrote the same file twice; the
equivalence checks list an extra flop without a partner and do not fail on
it; spare flops land on leaves of the tree as ordinary sinks; 32 clocked
spare flops in a partition cost about 0.1 to 0.2% of its power.

In the review of revision 0x02: ``IRQ_ENABLE[2]``'s next state, ``irq``'s D
and ``apb_rdata[2]``'s D, worked from the gate list for every APB word, for
writes and for errors, equal the specification; a write of ``IRQ_ENABLE`` in
the cycle that the idle state changes gives no pulse on ``irq`` in any of the
four combinations; a core reset keeps the new bit and an APB reset clears it;
the first accesses after each reset read and write as specified; the chain
order and length (98) and both neighbours' clock are right, and the hop out
of the new flop stays on one clock leaf; no tie drives more than four pins;
the revision pins move the right way for 0x02; the released inverter left
with an open output is harmless.

In the review of the derivative of 128 templates: the outline's 179 rows are
the fewest that hold the core at 56%, and the outline is 957,258 um2 at
2.0005:1, 8% under its goal; the broadcast keeps 4 of 5 cycles and at least
3.9 ns of its 5.5 ns budget at the far pair; the spine holds 83 nets in 87 of
141 tracks; 1.0 ns at the port and the partition's 1.870 ns give 2.870 ns of
insertion against 3.0 ns; IR scaled linearly in the strap length gives about
0.51%, under the plan's 0.54%; the pair chains load in 90.7 us and the top
core's in 89.2 us; the cell counts and template ranges agree. Not shown for
want of a figure in the plan, and left to the runs: fast hold on the near
pair's shared inputs against its delayed clock branch, the far pair's clock
pin latency over the longer spine, and the 0.4 pF ``rpt_data`` load against
the extracted far net.

In the review of the lower-power spin: hold at the fast corner moves by
under 0.02 ns with the partition's smaller tree, since every buffer's delay
falls to 0.52 to 0.54 of its slow value; the four partition clock pins keep
their spread, because each pin's load falls by the same 8 fF; a ``buf_4``
leaf with eight flops gives 0.07 to 0.12 ns of slew at the slow corner and a
``buf_8`` over 200 um about 0.06 ns, against the library's 2.5 ns; the
partition's insertion moves by 4 ps and the broadcast keeps 0.82 to 1.34 ns
of its 5.5 ns budget; static IR drop falls to about 0.34% at the top and
0.050% in the partition; the partition's savings leave 0.67 to 0.8 mW under
its 31.7 mW, and with no saving in the top the block would come to 152.1 to
152.9 mW, so the top's trees must save at least 0.2 mW of their 14.8 mW; the
period, uncertainty, derates, budgets, workload, modes, the partition's
netlist and both outlines are unchanged.
