Design review
=============

The plan was reviewed before design work by readers who saw only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show. A second reading of the plan added cases C1 to C3,
a reading of the clock-gating change for release 1.1 added G1 to G6, a
review of what release 1.1 landed added P1 to P7, a reading of the plan for
release 1.3's functional ECO added E1 to E5, a reading of the plan for
release 1.4's spare cells added S1 to S6, and a reading of the plan for
release 1.5's power recovery added W1 to W6.
Each finding is below with its fix and the test or run that covers it. Bench
runs are named by their ``+test=`` argument.

========= ================================================= ========= ==================================================== =============================
Finding   Failing case                                      Severity  Fix, or reason for none                              Covered by
========= ================================================= ========= ==================================================== =============================
R1        Host loads the shadow after reset and runs        serious   A coefficient write makes the state NEWER. In OLDER  bench ``regload``
          imaging frames only: no update sets NEWER, so               it is held without acknowledge until the copy has
          the unmixer keeps reading an unwritten bank. A              made the state EQUAL.
          write in OLDER is overwritten by the copy.
R2        The last set of a calibration frame arrives       serious   The copy is never abandoned. It runs in flyback      bench ``lms`` (short
          about 12 cycles into the flyback, so the copy               cycles without a pass and resumes at the row it      flybacks)
          starts and is abandoned at every flyback, and               reached. The specification states the minimum
          the state stays OLDER.                                      flyback (290 cycles).
R3        State NEWER, a slice read at t and a              serious   While a frame-start pass waits, no slice operation   bench ``swap``; RTL assertion
          frame-start pop at t+2: the write lands in the              starts, and the pass starts only when the slice is   in frame_ctrl
          bank that has just become the shadow.                       idle.
R4        A group disabled with a set in its FIFO blocks    serious   Heads of a group that is not included are discarded  bench ``disable``
          the copy, which waited for empty FIFOs.                     as they arrive. The copy does not wait for FIFOs.
R5        A pix reset in mid-frame: the group rejoins at    serious   After its reset or enable the group waits for        bench ``resets``
          once, 5 samples into a pixel, and its sets mix              adc_sof and joins at a frame-start pass.
          two pixels.
R6        One group loses adc_sof: the others hold frame    serious   On disagreeing frame-start flags, or a head missing  bench ``realign``
          N's sets, overflow and pair frame N with N+1.               for 36 cycles, the included groups discard up to
                                                                      their next frame start and the lost frame is
                                                                      counted.
R7        The ADC capture fails by 52 ps against the mean   serious   The ADC budget is taken against the pin; the capture sign-off timing of adc*
          register arrival.                                           registers get at least 100 ps of insertion at SS.    ports; insertion script
R8        60 ps of bank clock offset at SS is 33 ps at FF,  minor     The bank group is planned 100 ps early at SS.        hold at FF; offset and
          short of the macros' 50 ps hold.                                                                                 hold-buffer scripts
R9        25,000 cells in 76 x 84 um is under 50%           minor     The outline is derived from the measured area at     floorplan check
          utilization.                                                58% (doc/floorplan.rst).
R10       360 ps output delay against 595 ps of insertion.  none      Port budgets count from the mean clock arrival at    sign-off timing of pixel*
                                                                      the port registers, so insertion cancels.            ports
C1        A flat calibration field: one update rounds to    serious   Stochastic rounding. A dither from a 41-bit          bench ``dither``
          1 at s = 26 and the tap overshoots to -977 in a             generator per partition is added below the LSB
          frame; at s = 27 it rounds to 0 and never moves.            before the shift, and s reaches 40.
C2        A frame start in the middle of a host load        serious   CTRL.LOAD_OPEN: while it is set a frame start never  bench ``regload``
          swaps in a half-written bank.                               swaps the banks.
C3        A core reset in OLDER leaves the state EQUAL      serious   Core reset enters RESTORE: active (bank A) is        bench ``core_reset``
          while the banks differ; a later swap brings                 copied to the shadow at once, sets are discarded
          rows of two generations live.                               and coefficient accesses held until it ends.
C4        A group that rejoins with its frame start a few   serious   A frame-start pass waits up to 17 cycles for every   bench ``lag``
          cycles after the others' has it discarded at                waiting group's frame-start head. The interface
          the next pass; the lag is the same every frame,             bounds the groups' frame starts to 12 ns apart at
          so the group never rejoins.                                 the pins.
C5        A coefficient write in OLDER waits for a copy     serious   While such a write waits, the copy also runs outside bench ``regstall``
          that runs only in flyback, so with the scan                 the flyback. The interface gives the longest access
          stopped after a swap the register port is                   (2.77 us with every clock running).
          blocked until a reset.
C6        The falling-edge capture assumes a 50% duty       serious   The interface requires 45% to 55%. The constraints   sign-off timing of adc*
          cycle; at 45% it fails by about 57 ps with 100              take the falling edge 5% early for setup and 5% late ports, both modes; clock
          ps of capture insertion.                                    for hold, and the partition's pix_clk tree is        insertion scripts
                                                                      delayed at its root so that the capture gets at
                                                                      least 210 ps of insertion at SS inside the
                                                                      partition.
G1        The top builds core_clk over listed nets, and a   serious   Every gated net is listed in its level's tree call   top tree trials of
          net behind a gate gets a tree only if listed. An            and built before the tree above it, so that the tree runs/gating-1.rst (skew 204
          LMS queue slot of 158 flip-flops on one ICG slews           is balanced against each gate's own insertion. A     ps unlisted, 163 ps listed
          about 457 ps, and listed nets are left                      branch still early is padded at its gate.            together, 43 ps built first);
          unbalanced, which moves the bank group and adds                                                                  clocks check of the top sign-
          to the core skew.                                                                                                off run; flat skew and
                                                                                                                           schedule checks
G2        A gate of eight flip-flops may get no tree, and   serious   Registers on one load condition share one gate of    gate report after the tree
          sign-off fails a clock of ten registers or fewer            more than ten flip-flops. After the tree every       and the ECO (buffers below
          without one.                                                gate's output that still drives a register gets a    each gate); clocks check of
                                                                      buffer. The banks' gates drive one macro each, with  both sign-off runs
                                                                      a buffer.
G3        update_offer writes its outputs every cycle (the  serious   Registers are listed by their real load condition.   RTL assertions on upd_valid,
          offer or zeros), and the register file's                    The offer and pixel output gates also open for the   the offer fields, px_data and
          counters, read data and start pulses load every             cycle that clears them. Counters, pulses and cleared pcfg_start; bench ``lms``,
          cycle. A gate that opens only on the offer would            read data stay ungated. upd_valid can be high in two ``workload`` and ``edges``
          leave upd_valid high.                                       cycles in a row for two offers (beam 15 of one pass  with assertions on
                                                                      and beam 0 of the next), so its assertion forbids a
                                                                      held offer, not two offers.
G4        The flow's timer passes no edge through a gate    minor     The own timing check counts unclocked registers in   own timing check, seen to
          whose test enable is held at 1, so in the shift             each mode and fails on any. In the shift mode it     fail with scan_en held at the
          mode the gated registers go untimed and a timing            holds the scan flops' enables in place of scan_en,   port (runs/gating-1.rst)
          check still passes.                                         so that the gates pass the clock.
G5        The LMS operand registers end release 1.0's worst minor     Enables on the LMS loop and the bank read path come  gate enable slacks in the
          path (+36.0 ps), and an ICG's enable needs 55 to            from registers (lms_pending, s1_valid, reg_rd_d,     tree and ECO reports (184 ps
          66 ps of setup at a clock pin that sees the edge            ce). The engine's operand registers stay ungated,    and more on top-route-7);
          early.                                                      since the engine is left ungated for routing         sign-off slack
                                                                      (runs/gating-1.rst). Every gate's enable is reported
                                                                      against its clock pin after the tree and the ECO.
G6        The FIFO count included synchronizer and read-    minor     The specification lists each group from the RTL,     group table of the
          side flip-flops that load every cycle, and the              with its duty measured at the workload.              specification;
          window's set register (256 flip-flops) was not                                                                   tests/duty/run.sh
          listed.
P1        The power workload sent 118 sets in 14 short      serious   The specification states the raster scan (Raster     bench ``workload`` and
          frames, so the data paths worked in 2.4% of                 scan). The workload streams twelve 256-set lines at  ``realign``; runs/bench-4.rst
          their cycles, and its throughput figure was the             the stated rate, with pix_clk that differ by up to   (passes of 19 cycles: the
          input rate by construction. The four pix_clk had            0.1% in six of them, and measures 62.5 Mpixel/s at   FIFOs overflow at set 65)
          the same period.                                            the pixel pins over 192 set periods, which is also
                                                                      the power window. realign runs a 1,200-set line
                                                                      with one pix_clk 0.1% fast.
P2        The power goals (3.95 and 55.6 mW) and the drop   serious   Goals are the conservative projections at the        sign-off goals and ir;
          rested on that idle workload.                               streaming workload, 8.25 and 94.7 mW, below          runs/power-1.2.rst
                                                                      release 1.0's 9.69 and 114.0 mW measured there. The
                                                                      drop is judged at that power.
P3        The handed-off shift SDC holds scan_en at the     serious   make handoff holds scan_en at the scan flops' SE     make handoff-check, which
          port, and a plain timer then drops the ICG's                pins and the partitions' pins, and leaves the gates' fails on an unclocked
          rising arc and leaves 1,362 gated flip-flops and            SE free. The read-back changes no case analysis.     register (1,370 with the old
          the banks unclocked in shift.                                                                                    file); runs/handoff-2.rst
P4        The top's clocks moved from tree to route: the    serious   The group is tuned against the mean of the balanced  own flat clock and schedule
          bank group at -113 ps after routing and -118 ps             registers, not on global routes (25 ps misread), and checks; runs/correlation-2.rst
          in flat timing (plan -100), skew over both                  again on the extracted route in the ECO stage. The
          levels 77 ps.                                               tree builder is bounded at 20 ps and late or early
                                                                      leaves are resized or padded.
P5        Mutants 108 and 109 survived: no run reached a    minor     resets sweeps a core reset over each cycle of an     mutant check; runs/bench-4.rst
          core reset inside an offset access, nor a set               offset access, and realign sends samples without
          whose first sample comes without valid.                     valid. 109 is caught. 108 still survives: it only
                                                                      shows under a core reset of a few cycles, which
                                                                      the specification does not allow.
P6        The release run compared no lock, because its     minor     The release clone stands beside the folder that      runs/release-1.2.rst
          clone stood where the lock could not be found.              holds the lock, and no project file names it.
P7        A line longer than about 3,400 sets at 0.1%       minor     The specification states the longest line (2,600     scratch runs of the bench,
          drift fills the faster group's FIFO. A set is               sets with the 12 ns frame-start window) and what     runs/bench-4.rst; E1 to E5
                                                                      happens beyond it. Release 1.3 counts
          then lost without a count and later passes pair             the overflow as a lost frame, as a functional ECO
          sets n and n+1 until the next frame start.                  (E1 to E5).
E1        make signoff rebuilds release 1.2, whose top GDS  serious   The top's GDS is merged again with the ECO'd         top ECO sign-off (levels,
          merges the release 1.2 partition. The ECO                   partition and its hand-off views are written again.  lvs, drc on the merged GDS);
          rewrites the partition's GDS and views, but with            The top's ECO configuration names the ECO'd          make eco-handoff-check
          the top's layout unchanged nothing merges the top           partition's views, GDS and sign-off run, and keeps
          again, so the block's GDS keeps the integrator              its own layout whole under [frozen] with targets of
          that drops sets silently.                                   zero.
E2        A 3,200-set line at 0.1% leads by 51 ns at its    minor     The overflow case streams 4,000 sets with one        bench ``realign``, passing on
          end, under the 55 ns that fills the FIFO, so                pix_clk 0.1% fast and checks the pixels, the         the patched RTL; make
          nothing is dropped on either RTL. On a 4,000-set            pairing, FRAMES_LOST in mid-line and after, and that eco-bench12 fails on release
          line release 1.2 also counts one lost frame at              no pass starts more than six set periods after the   1.2's; runs/eco-2.rst
          the line's end.                                             first drop.
E3        The specification said a set that finds the FIFO  minor     Integration, Raster scan, the resets and the         bench ``realign`` (second
          full cannot be dropped while the group is                   interface's table of requests that meet state the    group 0.09% fast)
          included. With a second group 0.09% fast, its               new outcome. The second group's sets are discarded
          FIFO can also fill during the 36-cycle stall                with the rest of the line.
          after the first group's drop.
E4        The plan let the new flip-flop stay off the       minor     The discard register is a scan flip-flop, stitched   floorplan and scan check on
          chains, while every flip-flop must be on a chain.           into the rising pix_clk chain of its partition ahead the ECO'd layout (fails with
                                                                      of the chain's flop nearest to it. Chain 0 is 1,729  the register unstitched);
                                                                      flops long.                                          scan shift simulation
E5        The patch's logic is one flip-flop and a few      minor     The ECO's goals count the patch's cone, the stitch   goals and frozen of the
          gates, but the ECO also swaps in a scan flip-               and an allowance of 4 hold buffers, 4 diodes and 6   partition's ECO sign-off;
          flop, joins three existing nets for its clock,              neighbouring nets. The sign-off check does not count runs/eco-2.rst
          scan and enable, takes fillers out and may add              fillers that are taken out and put back.
          hold buffers or antenna diodes.
S1        With a spare flip-flop in only some of the        serious   Every group holds a scan flip-flop. The partition's  floorplan check on the placed
          groups, logic cells lie farther from a spare                groups stand on a 5 by 5 grid, within 15 um of every and final layouts of both
          register than the distance rule allows, and a fix           logic cell. At the top the groups are within 30 um,  levels (a flip-flop in every
          that adds a register would need a long wire.                45 um beside the partitions where no group may       group, distance rules);
                                                                      stand, and the clock gates are placed by a cover of  runs/release-1.4.rst
                                                                      their own, within 60 um.
S2        A spare flip-flop with its clock tied low is an   serious   The floorplan check writes the list of spares, and   own checks and the place gate
          unclocked register, and a tied spare clock gate             flat timing, clock insertion and skew, the scan      on release 1.4's layouts;
          an unclocked gate. The own timing checks, the               shift check and the place gate leave out exactly the runs/release-1.4.rst
          clock insertion and skew check, the scan check              listed instances. Each still fails on any other
          and CI's endpoint check fail on them.                       unclocked register or flop off a chain, on a listed
                                                                      spare that a clock reaches or that stands on a
                                                                      chain, and on a list that is missing, unparsed or
                                                                      names a cell that the layout lacks.
S3        Made after global placement, the spares would be  serious   The spares are made in the placement stage before    ``bash .ci/run`` (floorplan
          missing from the placed partition that CI checks,           global placement. The floorplan check fails a layout check and place gate on the
          so CI would test none of their rules.                       that holds no spare while the settings plan them.    placed partition)
S4        The plan compared no abstract of the top with     minor     The release record compares both levels' LEF and     runs/release-1.4.rst
          release 1.3's, so a change of the top's pins                pin-order tables with release 1.3's.
          would reach chip integration unseen.
S5        The spares raise the partition's utilization by   minor     The sizing stays at 58.0%. The floorplan check's     floorplan check of the placed
          about one point, which the sizing does not plan             placement window leaves the spares out, and the      partition; utilization check
          and the placement window does not allow for.                utilization check of the final layout counts them    of the final layout;
                                                                      and still accepts only 57 to 65%.                    runs/release-1.4.rst
S6        Release 1.2's RTL, eco/ and the ECO stage should  none      Not accepted. Release 1.4 is a new base, with the    release records
          stay in the build, and cells that drive nothing             discard register in its RTL and no ECO. Releases 1.3 runs/release-1.2.rst and
          should not be allowed.                                      and 1.2 are rebuilt from their own commits (0e558fd, runs/release-1.3.rst
                                                                      e8a87d8). A spare drives nothing until a fix after
                                                                      tape-out puts it to use, which is what it is for.
W1        The plan enabled each slot's gate with the slot's serious   Each slot's enable is the partition's upd_valid and  enable slack after the tree
          write, whose full and pop terms come from the               the group's write pointer at that slot, or the       and the ECO; the RTL
          round robin that starts the engine's longest                reset; the full and pop terms stay in the load       assertion on each slot;
          path. At the gate's early clock pin the enable              condition. The slots were not guided into columns:   sign-off setup;
          would start about 150 ps short.                             their data selects, which hold those terms, missed   runs/top-trial-13.rst and
                                                                      setup by 245 ps there (top-trial-13).                runs/top-route-10.rst
W2        The partition's goal of 7.35 mW lay under its own serious   Goals from a conservative projection, rounded up:    the sign-off goals on
          projection of 7.357 mW, and the top's goal kept             recovery at 2% of the partition's logic power and    power_mw at both levels;
          about 10 uW.                                                1.2 uW for each gate, with the product phases and    runs/release-1.5.rst
                                                                      the top's own recovery left as margin. The locked
                                                                      goals are 7.42 mW and 89.3 mW.
W3        The operand, dither-stage and issue registers     serious   One gate for each load condition, each with a        RTL assertions on each gated
          load on three different conditions several cycles           registered superset as enable: the take's            load; bench runs lms,
          apart. One enable registered ahead of one load              forerunner, b_valid with b_last, and d_valid.        workload and edges; enable
          would leave lms_q unclocked when it must load.                                                                   slack after the tree
W4        The product registers' duty was the unit's, 89%,  minor     Each phase has its own gate, enabled by b_valid and  duty harness
          not each phase's, about 22%.                                its own phase index. The specification's table gives (tests/duty/run.sh top);
                                                                      each group's duty on its own.                        power by unit in
                                                                                                                           runs/power-1.5.rst
W5        The routing criterion's baseline had never been   minor     Release 1.4's share of the die over routing          runs/top-trial-13.rst and
          measured.                                                   capacity, 9.2% at the route stage after the tree,    runs/top-route-10.rst
                                                                      was measured first with the same settings on its own
                                                                      database. The gated top read 11.7% on release 1.4's
                                                                      flow and 9.5% with the placement guides released
                                                                      before the tree, and its released layout 9.4%
                                                                      (top-route-10).
W6        The gates' own power was taken as 0.3 uW, a       minor     The projection charges 1.2 uW for each gate.         power by kind in
          quarter of what release 1.4's top gates draw.                                                                    runs/power-1.5.rst
========= ================================================= ========= ==================================================== =============================

Also checked and found sound: occupancy of 16 in 18 cycles; LMS capacity of
4.5 offers per set against 4; the integrator and unmixer widths (a sum within
30 bits, saturation to 22 bits needed); the one-cycle LMS loop with parity;
the seq input, register port and core reset paths; the pin count of the
south edge; the split of the IR-drop budget.
