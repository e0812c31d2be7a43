Run release-6: release 1.3
==========================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit 2178256
with ``build/`` an empty folder. It rebuilt synthesis, the base layout to GDS (route-97), ECO 1 on
it and the ECO revision's hand-off views, ran the whole sign-off of both configurations with the
release bars (nothing open in ``signoff/pending``, figures held to the record of signoff-11 in
``signoff.csv``), then the own checks on both layouts, ``make eco-cases`` and the closure
reports. The whole target took 44 minutes and exited 0: every own check passed on both layouts
(scan test, four-state reset, shift-mode IR drop, grid current density, clock trunks with 1,061
trunk nets whole, SRAM reads), and the views' model check passed.

.. code-block:: text

   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte_eco1: 32 passed; not applicable: levels, faults

The record groups found every recorded figure equal to signoff-11's:

.. code-block:: text

   mte:      synth_cells=38998 cell_area_um2=8.2905e+05 wire_length_um=2.9695e+06 power_mw=19.25
             setup_slack_ns=1.2085 hold_slack_ns=0.15633 timed_endpoints=43455
   mte_eco1: synth_cells=38890 cell_area_um2=8.2905e+05 wire_length_um=2.9805e+06 power_mw=19.253
             setup_slack_ns=1.2085 hold_slack_ns=0.15635 timed_endpoints=43463

The base's final DEF is byte for byte the one of signoff-11 (MD5 a28854b3...), and so is the ECO's
(MD5 c208e153...); ``rebuilt`` found the ECO revision's hand-off views as committed, and ``make
picture`` and ``make eco-picture`` drew the committed pictures byte for byte. So this is route-97
and its ECO 1 again, and the slack table, the other figures and the notes that the run printed are
those of ``signoff-11.rst``.

Release 1.3's items by number, as this run leaves them:

1. Plan and review: not a run; ``doc/design_review.rst`` (SR-1 to SR-14, the five cases).
2. Spares in the base: 2,571 spare cells, 33,144 um2, in ``make cell-growth`` of this run.
3. Base targets: all met (SIGNOFF PASS of ``signoff/mte.toml`` and the own checks).
4. The ECO flow: ``make eco`` ran in this run and its checks passed; ``make eco-cases`` failed
   them on their bad inputs as it should.
5. ECO sign-off: SIGNOFF PASS of ``signoff/mte_eco1.toml`` with frozen 4 of 4 and goals 11 of 11.
6. Tests: the patched bench, its mutants and gate-level runs passed in the ECO's sign-off.
7. Checks that cannot serve: none.
8. Records: this file and ``signoff-11.rst``.
9. Release: this run.
