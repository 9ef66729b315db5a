Four-state remedy trial
=======================

The four-state run of the netlist fails in runs 009 to 011 because a delay-line start value
reaches a butterfly's feedback select, where synthesis joins a bit and its inverse through an
OR (run 010). This trial makes the remedy named there and takes it as far as global route. It
was commit adea272, one commit after 459bfe0 on a branch of its own, and it is not on
``main``. The change is kept as ``runs/patches/four_state_remedy.diff`` (``git apply`` on
459bfe0).

The change
----------

Each SDF stage gets a flag ``filled`` that reset clears and the first block after reset sets
once its sample DELAY-2 is at the input. While the flag is low, a flip-flop line loads zero
into its last register, and a register-file line loads zero into its read register. Both
gates sit off the butterfly paths. A stage of DELAY 1 (forward stage 6, inverse stage 1) has no
register before the butterfly, so there the flag is ``aligned || in_first`` and the gate ends
the feedback path. The delayed sample is read only ahead of a stage's first output, as output
and never as feedback, so only discarded samples change. It adds 11 flip-flops. The clone
step also gets unique inverter and net names when a copy is cloned again in a later round,
which this netlist needed (it stopped on a taken name), and the fan-out and clone lists learn
the flag.

Function
--------

On the RTL, ``make bench`` passed with 16 of 16 bench items, coverage 99.195% of lines and
99.039% of branches, and mutants 27 of 30 and 19 of 20 with the same survivors; the latency
stayed 386 cycles and the block 128 cycles in every run. ``make bench-random-start`` passed
108 of 108 and ``make bench-interface`` 12 of 12. ``.ci/run`` on a clean clone of adea272 with
an empty ``HOME`` passed in 1,495 s, beside two flows.

.. list-table::
   :header-rows: 1

   * - Netlist of the four-state run
     - 459bfe0's RTL
     - adea272
   * - floorplan
     - fail, ``m_axis_tdata`` unknown on 60 of 64 beats
     - pass, 20 of 20 items
   * - placed
     - fail, 60 of 64 beats
     - pass, 10 of 10 netlist items
   * - clock tree
     - not run
     - pass, 10 of 10 netlist items

Timing
------

``make signoff`` of a clean clone of adea272 was stopped in the timing repair after global
route, because it did not converge:

.. list-table::
   :header-rows: 1

   * - Step, setup at SS in ps
     - 459bfe0 (run 011)
     - adea272
   * - Synthesis
     - 74,681 cells
     - 74,282 cells, 11,885 flip-flops
   * - Clone step
     - 618 copies of 280 registers, two rounds
     - 649 copies of 287, three rounds
   * - Repair after the clock tree, final
     - -4.3 on 4 endpoints, 723 buffers, 4,394 hold buffers
     - -83.1 on 154 endpoints, 1,406 buffers, 7,133 hold buffers
   * - Repair after global route
     - -7.9 on 7 endpoints (final)
     - -108.5 at the start, -104.8 after 2,630 iterations, stopped

The worst endpoints are in ``u_cross_spectrum`` (``ring``) and ``u_fit`` (the CORDIC's
``x_out`` and ``y_out``), which the change does not touch. On the synthesized netlists
without wires, paths through them are already 50 to 100 ps slower than with 459bfe0's RTL
(``u_fit.u_cordic.y_out`` from +40.7 to -57.6 ps, ``u_cross_spectrum.ring`` from +52.0 to
-14.3 ps), and a build with only the register-file gating lost as much. ABC maps the flat
design in one run, so a small change anywhere moves its result everywhere, and the slack
that runs 009 to 011 close with rests on one mapping. A tighter ABC clock target (780 ps)
gave the same cells and area.

The remedy therefore stays off ``main``. Before it can go in, ``u_cross_spectrum`` and
``u_fit`` need margin that does not depend on one mapping, so that the design closes with
either netlist. Neither the detailed route nor sign-off ran for adea272, so its gate-level
runs, comparisons and the folded check on it are not known.

Run 013 (``runs/013_four_state_remedy_run.rst``) takes the remedy into the design at commit
22f0409, with the cross-spectrum and CORDIC adders mapped as modules of their own.
