Hold buffers of the clock tree stage
====================================

Release 1.0 (run 013) reported 7,184 hold buffers after the clock tree against 4,394 in run
011, for about as many endpoints. This trace reads the clock tree databases of both runs
(``4_cts.odb`` of 22f0409 and of 459bfe0) and their logs. No flow stage was run. The scripts are
in ``runs/probes/hold/``: ``count_hold.py`` counts the hold cells of a database, and
``hold_paths.tcl`` follows each hold buffer to the pins it feeds, then removes the buffers and
writes every hold path under the flow's 15 ps margin at both corners, with placement
parasitics as the stage timed them. ``hold_classify.py`` sorts those paths.

The count
---------

Run 011 inserted 6,746 hold buffers, not 4,394. OpenROAD's repair sets its buffer counter back
to zero each time it takes out buffers that hurt setup or slew (``RepairHold::repairEndHold``
in the public OpenROAD source; the installed binary was not traced). In run 011 the Buffers
column of the repair table falls from 1,421 to 0 at iteration 880 and from 921 to 9 at
iteration 1790, and the database holds 6,746 cells ``hold14605`` to ``hold21352`` without a
gap. Run 010 repeats those log lines and cells. Run 013 took no buffer out, so its 7,184 is
right. The figures of runs 009 to 013 that came from the log line (4,394) are that counter.
The real increase is 438 buffers (6.5%) for 355 more endpoints, about 1.29 buffers an
endpoint in both runs.

.. list-table::
   :header-rows: 1

   * - Hold buffers feeding
     - Run 011
     - Run 013
   * - scan inputs only
     - 4,538
     - 4,905
   * - register-file inputs only
     - 1,181
     - 1,208
   * - functional D pins only
     - 307
     - 388
   * - more than one class
     - 720
     - 683
   * - total in ``4_cts.odb``
     - 6,746
     - 7,184

Corner and margin
-----------------

The fast corner drove the repair. Every endpoint under the margin at SS is also under it at
FF, with lower slack there. The rebuilt state gives the log's worst slacks within 0.7 ps and
its endpoint counts within 1%.

.. list-table::
   :header-rows: 1

   * - Endpoints under 15 ps (under 0 ps)
     - SS
     - FF
   * - run 011
     - 439 (118)
     - 5,237 (638)
   * - run 013
     - 376 (115)
     - 5,592 (681)

The margin decides most of the count: only 229 of run 013's 4,855 scan-input endpoints were
below 0 ps. With ideal clocks on ``3_place.odb``, about 400 endpoints are under the margin at
FF, nearly all register-file inputs (50 ps library hold time).

Skew
----

On the repaired paths at FF in run 013, the timed skew is 10.1 ps on average (10.4 ps in run
011). Only 1.6 ps of it lies above the region taps, because 86% of the paths launch and
capture in one clock region. The 651 paths that cross regions see 5 to 12 ps above the taps.
In 84% of the paths the two registers hang on different clock-gate copies or ungated
stand-ins and share no leaf tree.

Cause
-----

About a third of the increase sits in front of the last register of each FFT delay line. In
22f0409 that register takes zero with ``if (!filled) line[DELAY-1] <= '0;`` after the shift,
so synthesis maps it with the reset over the enable, and the clock-gating step leaves it on
the free clock. All 320 such registers moved from their line's gate to the regions' ungated
stand-ins (1,264 to 1,626 ungated registers in the clock tree log). Their endpoints under the
margin went from 85 to 205, the mean skew of their scan paths from 5.8 to 8.7 ps, and the
buffers in front of them from 90 to 232. A small module through the project's pass order
(``runs/probes/hold/gate_test``) reproduces it, and writing the register as
``line[DELAY-1] <= filled ? line[DELAY-2] : '0;``, the form of ``read_data_q``, keeps all of
it under the gate. The other 296 or so buffers are spread over units that 22f0409 does not
touch and were not traced; a new placement and scan order after resynthesis may explain them,
but that was not shown.

The select form acts at the cause and does not change the function, so it went into the RTL
(df1c2a6). Not checked in this trace: the full synthesis log for the reset-over-enable mapping,
run 009's database, and routed parasitics.

Run 016 took f54253a, which holds the select form, through the clock tree at 8 threads. The
last registers are back under their gates, but the hold buffers stay where they were:

.. list-table::
   :header-rows: 1

   * - Clock tree stage
     - Run 013 (22f0409)
     - Run 016 (f54253a)
   * - ungated registers
     - 1,626
     - 1,285
   * - endpoints with hold violations before repair
     - 5,627
     - 5,456
   * - hold buffers (log, and ``hold*`` cells in ``4_cts.odb``)
     - 7,184
     - 7,180
   * - setup endpoints failing before repair, worst after
     - 1,248, +1.2 ps
     - 1,551, +5.1 ps

171 fewer endpoints needed 4 fewer buffers, so the buffers that the fill flag's registers drew
in run 013 are now drawn elsewhere. Where they went was not traced. The count is left for a
later power and area job.
