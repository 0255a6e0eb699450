Run eco-1
=========

The new ECO stage after routing (``6_eco.tcl`` of each level, ``make
eco-partition`` and ``make eco-top``) on copies of the routed databases of
partition-route-3 and top-route-5, with the margins of runs/correlation-1.rst:
23 ps of setup and 10 ps of hold at the partition, 28 ps and 12 ps at the top.
The stage extracts the routed database, times the four scenes, repairs only
what some scene misses, legalizes with every other cell locked, routes the
changed nets again incrementally and times the result. We ran it with
``NUM_CORES=4`` and with ``make -o`` on the routed databases and the
partition's views, because the new margins in ``settings.tcl`` would otherwise
have started both levels again from the floorplan.

Results
-------

Worst slack in ps on the router's timer and extraction, before and after the
stage:

======================= ========= ========= ========= =========
Scene                   Setup     Hold      Setup     Hold
                        before    before    after     after
======================= ========= ========= ========= =========
Partition, func_ss      23.17     19.82     23.17     19.82
Partition, func_ff      66.97     9.58      66.97     10.39
Partition, shift_ss     140.63    19.82     140.63    19.82
Partition, shift_ff     339.15    9.58      339.15    10.39
Top, func_ss            -5.43     31.63     1.64      36.86
Top, func_ff            76.09     8.34      76.09     12.06
Top, shift_ss           181.58    31.63     181.61    36.86
Top, shift_ff           541.33    8.34      541.33    12.06
======================= ========= ========= ========= =========

====================================== ============= =====================
Change                                 Partition     Top
====================================== ============= =====================
Repairs                                hold          setup and hold
Cells added                            0             10 (BUFx2_ASAP7_75t_R)
Cells resized                          1             27
Cells moved                            1, resized    8, all resized
Unchanged cells put back after repair  0             3
Nets routed again                      2             1,154
Router markers                         0             0
Detailed route                         under 1 s     55 to 71 s
Whole stage                            21 s          110 to 150 s
====================================== ============= =====================

At the partition the only miss was hold at ``u_unmixer.row[109]`` (9.58 ps),
and the repair made one hold buffer stronger (hold2414, BUFx2 to BUFx4).
Setup, at 23.17 ps, meets its margin, so the stage left it alone.

At the top the setup repair stopped at +1.64 ps, 26 ps short of the margin.
It found 153 endpoints under the margin, resized 21 cells on the LMS engine
paths and then stopped, since further steps would have cost more area than
they gained. The times in the table span four runs of the stage, which
changed the same cells each time.

A scratch copy of the top's stage with the router's own setting that makes
area cheaper against period went no further (+0.62 ps, 30 cells resized,
128 s of detailed routing). The top's setup margin has to come from the clock tree
and route stages, which still repair to 10 ps. The top's hold before the
stage reads 8.34 ps, against 9.01 in ``7_finish``, because the stage reads
the constraints again after extraction, as sign-off does (correlation-1).

Of the 1,154 nets routed again at the top, 88 had changed or moved pins. The
repair had taken the wires off the others while it tried cells that it later
put back.

Fixes during the run
--------------------

- The router's hold repair also pads ends that meet the margin narrowly. For
  the partition's single missed end it first inserted 202 hold buffers and
  resized 66 cells (hold 12.72 ps). The make include now gives the hold
  repair the router's option to mend only the ends that miss.
- After the setup repair at the top, three cells of unchanged size stood in
  new places despite the option against cell moves. The stage puts such
  cells back before it locks them.

A scratch copy of the partition's stage with margins of 10 ps and 5 ps
changed nothing and said so, and its ``6_eco.def`` and ``6_eco.spef`` were
identical to ``6_route.def`` and ``6_route.spef``.

Not checked
-----------

Neither ECO result went on to fill, sign-off or equivalence. The figures
above are the router's. Run correlation-1 shows it reading setup up to 6 ps
better than sign-off on some endpoints and about 4 ps worse on the median
one.
