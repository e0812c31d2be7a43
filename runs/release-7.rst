Run release-7: release 1.4
==========================

``make signoff SIGNOFF_ARGS=--release NUM_CORES=4`` ran in a clean checkout of commit 45c511b
with ``build/`` an empty folder, from 05:52 to 07:14 (81 minutes). It rebuilt both syntheses, the
base layout to GDS (route-97), ECO 1 on it and, side by side, the wide derivative (route-109),
then the hand-off views of the ECO revision and of the derivative, and ran the whole sign-off of
the three configurations with the release bars (nothing open in ``signoff/pending``, figures held
to the record of signoff-12 in ``signoff.csv``), then the own checks on the three layouts, ``make
eco-cases`` and the closure reports. The target exited 0: every own check passed on the three
layouts, and both views' model checks passed (2,844 port checks in 4 runs each).

.. code-block:: text

   PASS  goals        7 of 7 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte: 30 passed; not applicable: frozen, rebuilt, levels, faults

   PASS  rebuilt      9 of 9 items passed
   PASS  frozen       4 of 4 items passed
   PASS  goals        11 of 11 items passed
   PASS  record       18 of 18 items passed
   SIGNOFF PASS mte_eco1: 32 passed; not applicable: levels, faults

   PASS  rebuilt      9 of 9 items passed
   PASS  goals        10 of 10 items passed
   PASS  record       19 of 19 items passed
   SIGNOFF PASS mte_wide: 31 passed; not applicable: frozen, levels, faults

The record groups found every recorded figure within its bar of signoff-12's, and each of the
figures below equal to it:

.. code-block:: text

   mte:      synth_cells=38998 cell_area_um2=8.2905e+05 wire_length_um=2.9695e+06 power_mw=19.25
             setup_slack_ns=1.2085 hold_slack_ns=0.15633 timed_endpoints=43455
   mte_eco1: synth_cells=38890 cell_area_um2=8.2905e+05 wire_length_um=2.9805e+06 power_mw=19.253
             setup_slack_ns=1.2085 hold_slack_ns=0.15635 timed_endpoints=43463
   mte_wide: synth_cells=38890 cell_area_um2=8.3153e+05 wire_length_um=2.7649e+06 power_mw=18.863
             setup_slack_ns=0.81151 hold_slack_ns=0.15328 timed_endpoints=43719
             die_area_um2=2.3926e+06 die_aspect=1.2501

The three final DEFs are byte for byte those of signoff-12 and of the runs that chose them: the
base MD5 a28854b3..., the ECO c208e153... (both as release-6 built them for release 1.3) and the
derivative 8babfe80.... ``rebuilt`` found the committed views in ``views/`` and ``views/wide`` as
built. So these are route-97, its ECO 1 and route-109 again, and the slack tables, figures and
notes that the run printed are those of ``signoff-12.rst``.

Own checks of this run:

.. code-block:: text

   base:       scan shift lengths [1625, 1625, 1625, 1626]; ir shift VDD 0.43%, VSS 0.39%;
               clock trunks: 1061 trunk nets, 0 break the rule; current density, SRAM reads,
               four-state reset (RTL and synthesis): PASS
   ECO 1:      the same chains, drops and trunk count; every check PASS
   derivative: scan shift lengths [1636, 1636, 1636, 1637]; ir shift VDD 0.62%, VSS 0.53%;
               clock trunks: 1157 trunk nets, 0 break the rule; spares: 44712 cells checked,
               the farthest 95.94 um from a cluster centre; current density, SRAM reads,
               four-state reset: PASS

``make eco-cases`` fed the ECO's checks their five bad inputs (a moved spare, the base netlist
as the ECO's, a setup of 0.7990 ns, spares run out, a flop on a gated clock), and each failed
with its reason. ``make picture VARIANT=wide`` and ``make eco-picture`` drew the committed
derivative and ECO pictures byte for byte. The base's ``make picture`` differs from the files
that release 1.3 committed in the band names and boundary marks beside the die only, since the
picture reads the bands from ``flow/plans/base.plan``; ``doc/layout.png`` and
``doc/layout_small.png`` are now this run's, of the same layout.

Release 1.4's items by number, as this run leaves them:

1. Plan and review: not a run; ``doc/design_review.rst`` (WR-1 to WR-10, DR-39 to DR-44, the five
   cases).
2. One flow, two outlines: the base and ECO 1 rebuilt byte for byte at this commit from the same
   flow that built the derivative.
3. Derivative targets: all met (SIGNOFF PASS of ``signoff/mte_wide.toml`` with goals 10 of 10,
   the own checks, and the figures of ``signoff-12.rst``).
4. Sign-off: SIGNOFF PASS of the derivative's configuration with rebuilt 9 of 9.
5. Extra design rules: not part of a release run; ``drc-extra-1.rst``.
6. Records: this file, ``signoff-12.rst``, ``closure-7.rst`` and the pictures.
7. Release: this run.
